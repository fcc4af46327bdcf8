FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
RTL_DIR ?= rtl
PYTHON ?= python3
OPENROAD ?= openroad

# Yosys maps flops to DFFHQx4, which has no scan twin, so it is barred with the platform's own list.
# Synthesis maps to LVT alone, and repair takes SLVT only where a path needs it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

RTL_PACKAGES = $(RTL_DIR)/bmod_pkg.sv $(RTL_DIR)/bmod_const_pkg.sv
RTL_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)
STAMP = $(PYTHON) flow/scripts/stamp.py
GDS_NO_DATES = flow/scripts/gds_no_dates.py
GDS_VARS = print-DESIGN_NAME print-RESULTS_DIR print-OBJECTS_DIR print-GDSOAS_FILES print-WRAPPED_GDSOAS \
  print-SEAL_GDSOAS print-GDS_LAYER_MAP print-GDS_ALLOW_EMPTY print-UTILS_DIR
# The final GDS streamed again without dates, from the variables of the ORFS command given.
gds_no_dates = $(1) $(GDS_VARS) | $(PYTHON) $(GDS_NO_DATES)
SETTINGS = -- "$(RTL_DIR)" "$(DONT_USE)"

.PHONY: FORCE
FORCE:

# Each stage runs when the content key of its inputs changes, and keeps that key in its .done file.

# PARTITION
PART = build/partition
PART_RESULTS = $(PART)/results/asap7/bmod_partition/base
PART_ORFS = $(ORFS) DESIGN_CONFIG=flow/partition/config.mk WORK_HOME=$(PART)
PART_SDCS = flow/partition/bmod_partition_func.sdc flow/partition/bmod_partition_shift.sdc
PART_FLOORPLAN = flow/partition/floorplan.mk flow/scripts/partition_macros.tcl flow/scripts/scan_controls.tcl \
  flow/scripts/partition_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/partition_pdn.tcl
PART_PLACE = flow/partition/place.mk flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl \
  flow/scripts/place_connect.tcl

PART_CTS = flow/partition/cts.mk flow/scripts/cts_sram_detach.tcl flow/scripts/cts_sram_attach.tcl \
  flow/scripts/cts_repair.tcl flow/scripts/cts_report.tcl flow/scripts/scan_controls.tcl

.PHONY: synth-partition floorplan-partition place-partition ci-flow abstract-partition
.PHONY: cts-partition grt-partition route-partition final-partition
synth-partition: $(PART)/synth.done
floorplan-partition: $(PART)/floorplan.done
place-partition: $(PART)/report.done
cts-partition: $(PART)/cts.done
grt-partition: $(PART)/grt.done
route-partition: $(PART)/route.done
final-partition: $(PART)/final.done
abstract-partition: $(PART)/abstract.done

$(PART)/synth.key: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/partition/config.mk $(SETTINGS)

$(PART)/synth.done: $(PART)/synth.key
	rm -f $(PART_RESULTS)/1_*
	$(PART_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	grep "cells$$" $(PART)/reports/asap7/bmod_partition/base/synth_stat.txt
	cp $< $@

$(PART)/floorplan.key: $(PART)/synth.done FORCE
	@$(STAMP) $@ $< $(PART_FLOORPLAN) flow/partition/config.mk $(PART_SDCS) $(SETTINGS)

$(PART)/floorplan.done: $(PART)/floorplan.key
	$(PYTHON) flow/scripts/outline.py $(PART)/reports/asap7/bmod_partition/base/synth_stat.txt \
	  flow/partition/config.mk > $(PART)/outline.mk.tmp
	mv $(PART)/outline.mk.tmp $(PART)/outline.mk
	grep "^#" $(PART)/outline.mk
	$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	cp $< $@

$(PART)/place.key: $(PART)/floorplan.done FORCE
	@$(STAMP) $@ $< $(PART_PLACE) $(SETTINGS)

$(PART)/place.done: $(PART)/place.key
	$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place
	cp $< $@

$(PART)/report.key: $(PART)/place.done FORCE
	@$(STAMP) $@ $< flow/scripts/place_report.tcl $(PART_SDCS) $(SETTINGS)

$(PART)/report.done: $(PART)/report.key
	rm -f $(PART)/place_report.log
	full=1; for sdc in $(PART_SDCS); do \
	  $(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=flow/scripts/place_report.tcl \
	    RUN_LOG_NAME_STEM=place_report_$$(basename $$sdc .sdc) BMOD_STAGE=3_place BMOD_SDC_FILE=$$sdc \
	    BMOD_FULL_REPORT=$$full >> $(PART)/place_report.log || exit 1; \
	  full=0; \
	done
	grep "^figure" $(PART)/place_report.log
	cp $< $@

$(PART)/cts.key: $(PART)/place.done FORCE
	@$(STAMP) $@ $< $(PART_CTS) $(PART_SDCS) $(SETTINGS)

$(PART)/cts.done: $(PART)/cts.key
	$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts
	grep "^SRAM\|^figure" $(PART)/logs/asap7/bmod_partition/base/4_1_cts.log
	cp $< $@

# Global routing is judged on its own before the detailed route.
$(PART)/grt.key: $(PART)/cts.done FORCE
	@$(STAMP) $@ $< $(SETTINGS)

$(PART)/grt.done: $(PART)/grt.key
	$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-grt
	grep "GRT-0096\|GRT-0018\|Total " $(PART)/logs/asap7/bmod_partition/base/5_1_grt.log
	cp $< $@

$(PART)/route.key: $(PART)/grt.done FORCE
	@$(STAMP) $@ $< $(SETTINGS)

$(PART)/route.done: $(PART)/route.key
	$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep "DRT-0267\|Number of violations" $(PART)/logs/asap7/bmod_partition/base/5_2_route.log | tail -2
	cp $< $@

$(PART)/final.key: $(PART)/route.done FORCE
	@$(STAMP) $@ $< flow/scripts/final_report.tcl $(GDS_NO_DATES) $(PART_SDCS) $(SETTINGS)

$(PART)/final.done: $(PART)/final.key
	$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds
	$(call gds_no_dates,$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)')
	$(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=flow/scripts/final_report.tcl \
	  RUN_LOG_NAME_STEM=final_report BMOD_SDC_FILE=flow/partition/bmod_partition_func.sdc > $(PART)/final_report.log
	grep "^figure" $(PART)/final_report.log
	cp $< $@

ci-flow: $(PART)/report.done
	$(PYTHON) flow/scripts/ci_check.py $(PART)/place_report.log $(PART_SDCS)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PART_RESULTS)/3_place.odb \
	  flow/partition/config.mk $(PART)/outline.mk

# The floorplan check must reject a copy of the settings whose utilization target the outline misses.
.PHONY: ci-floorplan-bad
ci-floorplan-bad: $(PART)/report.done
	mkdir -p $(PART)/bad
	sed 's/^export BMOD_UTILIZATION = .*/export BMOD_UTILIZATION = 0.60/' flow/partition/floorplan.mk \
	  > $(PART)/bad/floorplan.mk
	sed 's|^include flow/partition/floorplan.mk|include $(PART)/bad/floorplan.mk|' flow/partition/config.mk \
	  > $(PART)/bad/config.mk
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PART_RESULTS)/3_place.odb \
	  $(PART)/bad/config.mk $(PART)/outline.mk

# The views come from the routed database once the partition has been routed, else from placement,
# so that the top can start early and CI's top synthesis never waits for a route.
PART_VIEW_DONE = $(if $(wildcard $(PART)/final.done),final,place)
PART_VIEW_STAGE = $(if $(wildcard $(PART)/final.done),6_final,3_place)

$(PART)/abstract.key: $(PART)/$(PART_VIEW_DONE).done FORCE
	@$(STAMP) $@ $< flow/scripts/write_abstract.tcl flow/partition/bmod_partition_func.sdc $(SETTINGS)

$(PART)/abstract.done: $(PART)/abstract.key
	mkdir -p $(PART)/abstract
	for corner in slow typical fast; do \
	  $(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=flow/scripts/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner BMOD_CORNER=$$corner BMOD_STAGE=$(PART_VIEW_STAGE) \
	    BMOD_ABSTRACT=$(PART)/abstract || exit 1; \
	done
	cp $< $@

# SCAN
# The shift simulation runs on the final netlist. It must reject a copy in which one scan flop's
# enable is tied low, so that the flop loads its functional input in the middle of the chain.
.PHONY: check-scan check-scan-bad
check-scan: $(PART)/final.done
	$(PYTHON) scripts/check_scan.py $(PART_RESULTS)/6_final.v $(PART)/check_scan

check-scan-bad: $(PART)/final.done
	mkdir -p $(PART)/bad
	perl -0pe 's/(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\()[^()]*\)/$${1}1\x27b0)/' $(PART_RESULTS)/6_final.v \
	  > $(PART)/bad/6_final_scan_enable.v
	$(PYTHON) scripts/check_scan.py $(PART)/bad/6_final_scan_enable.v $(PART)/bad/check_scan

# TOP
TOP = build/top
TOP_RESULTS = $(TOP)/results/asap7/tandil_bmod/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP) BMOD_PARTITION_VIEWS=$(PART)/abstract
TOP_SDCS = flow/top/tandil_bmod_func.sdc flow/top/tandil_bmod_shift.sdc
TOP_FLOORPLAN = flow/top/floorplan.mk flow/scripts/top_macros.tcl flow/scripts/top_pins.tcl flow/scripts/scan_controls.tcl \
  flow/scripts/top_floorplan_post.tcl flow/scripts/port_registers.tcl flow/scripts/top_blockages.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/top_pdn.tcl flow/scripts/top_outline.py
TOP_PLACE = flow/top/place.mk flow/scripts/place_repair.tcl flow/scripts/place_connect.tcl

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
place-top: $(TOP)/report.done

# Synthesis reads the partition as a black box, so it needs the abstract to exist but not to be current.
$(TOP)/synth.key: FORCE | $(PART)/abstract.done
	@$(STAMP) $@ $(RTL_FILES) flow/top/config.mk $(SETTINGS)

$(TOP)/synth.done: $(TOP)/synth.key
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	grep "cells$$" $(TOP)/reports/asap7/tandil_bmod/base/synth_stat.txt
	cp $< $@

$(TOP)/floorplan.key: $(TOP)/synth.done $(PART)/abstract.done FORCE
	@$(STAMP) $@ $< $(PART)/abstract.done $(TOP_FLOORPLAN) flow/top/config.mk $(TOP_SDCS) $(SETTINGS)

$(TOP)/floorplan.done: $(TOP)/floorplan.key
	$(PYTHON) flow/scripts/top_outline.py $(PART)/abstract/bmod_partition.lef flow/top/config.mk \
	  > $(TOP)/outline.mk.tmp
	mv $(TOP)/outline.mk.tmp $(TOP)/outline.mk
	grep "^#" $(TOP)/outline.mk
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	cp $< $@

$(TOP)/place.key: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $< $(TOP_PLACE) $(SETTINGS)

$(TOP)/place.done: $(TOP)/place.key
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place
	cp $< $@

$(TOP)/report.key: $(TOP)/place.done FORCE
	@$(STAMP) $@ $< flow/scripts/place_report.tcl $(TOP_SDCS) $(SETTINGS)

$(TOP)/report.done: $(TOP)/report.key
	rm -f $(TOP)/place_report.log
	full=1; for sdc in $(TOP_SDCS); do \
	  $(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=flow/scripts/place_report.tcl \
	    RUN_LOG_NAME_STEM=place_report_$$(basename $$sdc .sdc) BMOD_STAGE=3_place BMOD_SDC_FILE=$$sdc \
	    BMOD_FULL_REPORT=$$full >> $(TOP)/place_report.log || exit 1; \
	  full=0; \
	done
	grep "^figure" $(TOP)/place_report.log
	cp $< $@

# TOP BACK END
# Clock tree, routing, views and GDS of the top.
-include flow/top/backend.mk

.PHONY: check-scan-top check-scan-top-bad
# The top's A0 netlist is its closure ECO's (eco/eco.mk).
TOP_A0_NETLIST = build/eco/top/results/asap7/tandil_bmod/a0/7_eco.v
check-scan-top: build/eco/top/eco.done $(PART)/final.done
	$(PYTHON) scripts/check_scan.py --level top $(TOP_A0_NETLIST) $(PART_RESULTS)/6_final.v $(TOP)/check_scan

check-scan-top-bad: build/eco/top/eco.done $(PART)/final.done
	mkdir -p $(TOP)/bad
	perl -0pe 's/(bmod_partition u_part3 \([^;]*?\.scan_en\()[^()]*\)/$${1}1\x27b0)/' $(TOP_A0_NETLIST) \
	  > $(TOP)/bad/6_final_scan_enable.v
	$(PYTHON) scripts/check_scan.py --level top $(TOP)/bad/6_final_scan_enable.v $(PART_RESULTS)/6_final.v \
	  $(TOP)/bad/check_scan

# FLAT TIMING
# Both levels' netlists and SPEFs in one session, a corner and a mode at a time.
FLAT_RUNS = SS_func SS_shift FF_func FF_shift
.PHONY: flat-timing flat-timing-bad
flat-timing: $(TOP)/final.done $(PART)/final.done
	status=0; for run in $(FLAT_RUNS); do \
	  $(PYTHON) scripts/flat_timing.py --corner $${run%_*} --mode $${run#*_} --threads $(NUM_CORES) || status=1; \
	done; exit $$status

# The flat check must reject a copy of the functional SDC with a 500 ps core clock.
flat-timing-bad: $(TOP)/final.done $(PART)/final.done
	mkdir -p build/flat/bad
	sed 's/^create_clock -name clk -period 941.2/create_clock -name clk -period 500/' flow/top/tandil_bmod_func.sdc \
	  > build/flat/bad/tandil_bmod_func_500ps.sdc
	$(PYTHON) scripts/flat_timing.py --corner SS --mode func --top-sdc build/flat/bad/tandil_bmod_func_500ps.sdc \
	  --out build/flat/bad

# B0 CHECKS
# The B0 delta is counted on each level's first clock-tree database, and the B0 SDCs must set B0's
# hold uncertainty and max transition. Each check is shown to reject a bad input.
.PHONY: check-b0-sdc check-b0-sdc-bad check-b0-delta check-b0-delta-bad
check-b0-sdc: $(PART)/synth.done $(TOP)/synth.done
	$(PYTHON) scripts/check_b0_sdc.py

check-b0-sdc-bad: $(PART)/synth.done
	$(PYTHON) scripts/check_b0_sdc.py --level partition --mode func --sdc flow/partition/bmod_partition_func.sdc

check-b0-delta: $(PART)/cts.done $(TOP)/cts.done
	$(OPENROAD) -python -exit -no_splash scripts/check_b0_delta.py --level partition --threads $(NUM_CORES)
	$(OPENROAD) -python -exit -no_splash scripts/check_b0_delta.py --level top --threads $(NUM_CORES)

check-b0-delta-bad: $(PART)/place.done
	$(OPENROAD) -python -exit -no_splash scripts/check_b0_delta.py --level partition --odb $(PART_RESULTS)/3_place.odb

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then the project's own checks
# (scripts/signoff_steps.sh). It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/signoff_steps.sh

# CI
# The steps themselves and their order are in scripts/ci_steps.sh.
.PHONY: ci
ci:
	bash scripts/ci_steps.sh
include eco/eco.mk
include flow/top/views.mk
include flow/standalone_sdc.mk
