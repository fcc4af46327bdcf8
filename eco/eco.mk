# ECO STAGES
# eco/eco_repair.tcl repairs a level's routed database into a stage of its own: the A0
# closure round on the A0 SDCs, and the B0 round on the B0 SDCs. Every stage is keyed on the
# content of its inputs, as the flow's own stages are.
ECO_SCRIPT = eco/eco_repair.tcl
ECO_FILES = $(ECO_SCRIPT) eco/clock_gates.tcl $(GDS_NO_DATES)
ECO_SETTINGS = BMOD_ECO_SLEW_MARGIN=10 BMOD_ECO_SETUP_MARGIN=5 BMOD_ECO_HOLD_MARGIN=3
# B0 also mends the pins that the extraction puts over its limit (eco/eco_repair.tcl), with a
# buffer only where 50 ps of setup slack can carry one.
B0_ECO_SETTINGS = $(ECO_SETTINGS) BMOD_ECO_EXTRACTED_SLEW_MARGIN=3 BMOD_ECO_MEND_MIN_SLACK=50 \
  BMOD_ECO_OPEN_GATES=1

# Start databases and the sign-off run's parasitics, which must come from the same database.
# Without them the stage estimates from placement.
PART_A0_ODB ?= $(PART_RESULTS)/6_final.odb
PART_A0_SPEF ?= build/signoff/partition/parasitics
# The top's A0 closure ECO starts from the routed database with the parasitics of a sign-off run
# on it alone (make signoff runs that), and its result is the top's A0 database, which B0 starts
# from with the A0 sign-off run's parasitics.
TOP_ROUTED_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_ROUTED_SPEF ?= build/signoff/top_routed/parasitics
TOP_A0_ODB ?= build/eco/top/results/asap7/tandil_bmod/a0/7_eco.odb
TOP_A0_SPEF ?= build/signoff/top/parasitics
A0_PART_VIEWS ?= $(PART)/abstract
eco_spefs = $(wildcard $(1)/SS.spef $(1)/FF.spef)

B0_PART_B0_SDCS = flow/partition/bmod_partition_b0_func.sdc flow/partition/bmod_partition_b0_shift.sdc
B0_TOP_B0_SDCS = flow/top/tandil_bmod_b0_func.sdc flow/top/tandil_bmod_b0_shift.sdc

# A0 PARTITION
ECO_PART = build/eco/partition
ECO_PART_RESULTS = $(ECO_PART)/results/asap7/bmod_partition/a0
ECO_PART_ORFS = $(ORFS) DESIGN_CONFIG=flow/partition/config.mk WORK_HOME=$(ECO_PART) FLOW_VARIANT=a0 \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco-partition eco-top b0-partition b0-abstract-partition b0-top
eco-partition: $(ECO_PART)/eco.done

$(ECO_PART)/eco.key: FORCE
	@$(STAMP) $@ $(PART_A0_ODB) $(call eco_spefs,$(PART_A0_SPEF)) $(ECO_FILES) $(PART_SDCS) \
	  flow/partition/config.mk $(SETTINGS) "$(ECO_SETTINGS)"

$(ECO_PART)/eco.done: $(ECO_PART)/eco.key
	rm -f $(ECO_PART_RESULTS)/7_eco.*
	$(ECO_PART_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_eco $(ECO_SETTINGS) \
	  BMOD_ECO_START=$(PART_A0_ODB) BMOD_ECO_SPEF=$(PART_A0_SPEF) BMOD_ECO_SDCS='$(PART_SDCS)' \
	  BMOD_ECO_REPAIR='design setup hold' BMOD_ECO_RESULTS=$(ECO_PART_RESULTS) BMOD_ECO_STEM=7_eco
	$(ECO_PART_ORFS) do-gds
	$(call gds_no_dates,$(ECO_PART_ORFS))
	cp $(ECO_PART_RESULTS)/6_final.gds $(ECO_PART_RESULTS)/7_eco.gds
	grep "^figure" $(ECO_PART)/logs/asap7/bmod_partition/a0/7_eco.log
	cp $< $@

# A0 TOP
ECO_TOP = build/eco/top
ECO_TOP_RESULTS = $(ECO_TOP)/results/asap7/tandil_bmod/a0
ECO_TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(ECO_TOP) FLOW_VARIANT=a0 \
  DONT_USE_CELLS='$(DONT_USE)'

eco-top: $(ECO_TOP)/eco.done

# The round starts with the partition clock pins (eco/partition_clock.tcl): u_part0's own clock
# cells take the next faster threshold, since t24's flat timing put its port registers 30.0 ps
# after the top's registers that face them at SS. The repair then starts from that database.
TOP_A0_CLOCK_SCRIPT = eco/partition_clock.tcl
TOP_A0_CLOCK_SETTINGS = BMOD_ECO_FAST_PARTITION_CLOCKS=u_part0

$(ECO_TOP)/eco.key: FORCE
	@$(STAMP) $@ $(TOP_ROUTED_ODB) $(call eco_spefs,$(TOP_ROUTED_SPEF)) $(ECO_FILES) $(TOP_A0_CLOCK_SCRIPT) \
	  $(TOP_SDCS) $(A0_PART_VIEWS)/bmod_partition_slow.lib $(A0_PART_VIEWS)/bmod_partition_fast.lib \
	  flow/top/config.mk $(SETTINGS) "$(ECO_SETTINGS) $(TOP_A0_CLOCK_SETTINGS)"

$(ECO_TOP)/eco.done: $(ECO_TOP)/eco.key
	rm -f $(ECO_TOP_RESULTS)/7_eco.* $(ECO_TOP_RESULTS)/7_clock.*
	$(ECO_TOP_ORFS) BMOD_PARTITION_VIEWS=$(A0_PART_VIEWS) run RUN_SCRIPT=$(TOP_A0_CLOCK_SCRIPT) \
	  RUN_LOG_NAME_STEM=7_clock $(TOP_A0_CLOCK_SETTINGS) \
	  BMOD_ECO_START=$(TOP_ROUTED_ODB) BMOD_ECO_SPEF=$(TOP_ROUTED_SPEF) BMOD_ECO_SDCS='$(TOP_SDCS)' \
	  BMOD_ECO_RESULTS=$(ECO_TOP_RESULTS) BMOD_ECO_STEM=7_clock
	grep "^figure" $(ECO_TOP)/logs/asap7/tandil_bmod/a0/7_clock.log
	$(ECO_TOP_ORFS) BMOD_PARTITION_VIEWS=$(A0_PART_VIEWS) run RUN_SCRIPT=$(ECO_SCRIPT) \
	  RUN_LOG_NAME_STEM=7_eco $(ECO_SETTINGS) \
	  BMOD_ECO_START=$(ECO_TOP_RESULTS)/7_clock.odb BMOD_ECO_SPEF=$(TOP_ROUTED_SPEF) BMOD_ECO_SDCS='$(TOP_SDCS)' \
	  BMOD_ECO_REPAIR='design setup hold' BMOD_ECO_RESULTS=$(ECO_TOP_RESULTS) BMOD_ECO_STEM=7_eco \
	  BMOD_ECO_CLOCK_PORT=clk
	$(ECO_TOP_ORFS) BMOD_PARTITION_VIEWS=$(A0_PART_VIEWS) do-gds
	$(call gds_no_dates,$(ECO_TOP_ORFS) BMOD_PARTITION_VIEWS=$(A0_PART_VIEWS))
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/7_eco.gds
	grep "^figure" $(ECO_TOP)/logs/asap7/tandil_bmod/a0/7_eco.log
	cp $< $@

# B0 PARTITION
# B0 repairs hold and transition on the A0 database, and leaves setup as it stands. In that one
# round the partition lost 0.1 to 1.3 ps of setup at TT and FF against its A0 run (p13): its
# worst TT paths come from ports, whose reference, the registers' mean clock arrival, moved 1.4 ps
# later with the rerouted nets beside the tree. A second round on the first's database and
# extraction loads the typical corner as well, repairs nothing, and raises each mode and corner to
# the A0 run's slack (the goals of the B0 configuration) plus a margin by threshold swaps alone,
# which keep every wire.
B0_FLOOR_SETTINGS = BMOD_ECO_FLOOR_MARGIN=2
# The same round takes the data cells to each scan output one threshold faster (SCAN OUTPUTS in
# eco/eco_repair.tcl), since the top's functional modes see those arcs in the partition's views and
# have no cell of their own to win back what the partition's B0 adds to them (t23).
B0_PART_SCAN_SETTINGS = BMOD_ECO_FAST_SCAN_OUTPUTS=1
B0_PART = build/b0/partition
B0_PART_RESULTS = $(B0_PART)/results/asap7/bmod_partition/b0
B0_PART_ORFS = $(ORFS) DESIGN_CONFIG=flow/partition/config.mk WORK_HOME=$(B0_PART) FLOW_VARIANT=b0 \
  DONT_USE_CELLS='$(DONT_USE)'

b0-partition: $(B0_PART)/b0.done
b0-abstract-partition: $(B0_PART)/abstract.done

$(B0_PART)/b0.key: FORCE
	@$(STAMP) $@ $(PART_A0_ODB) $(call eco_spefs,$(PART_A0_SPEF)) $(ECO_FILES) $(PART_SDCS) \
	  $(B0_PART_B0_SDCS) flow/partition/config.mk signoff/bmod_partition_b0.toml $(SETTINGS) \
	  "$(B0_ECO_SETTINGS) $(B0_FLOOR_SETTINGS) $(B0_PART_SCAN_SETTINGS)"

$(B0_PART)/b0.done: $(B0_PART)/b0.key
	rm -f $(B0_PART_RESULTS)/7_b0.* $(B0_PART_RESULTS)/7_b0_1.*
	$(B0_PART_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_b0_1 $(B0_ECO_SETTINGS) \
	  BMOD_ECO_START=$(PART_A0_ODB) BMOD_ECO_SPEF=$(PART_A0_SPEF) BMOD_ECO_SDCS='$(B0_PART_B0_SDCS)' \
	  BMOD_ECO_REPAIR='design hold' BMOD_ECO_RESULTS=$(B0_PART_RESULTS) BMOD_ECO_STEM=7_b0_1
	grep "^figure" $(B0_PART)/logs/asap7/bmod_partition/b0/7_b0_1.log
	$(B0_PART_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_b0 $(B0_ECO_SETTINGS) $(B0_FLOOR_SETTINGS) \
	  $(B0_PART_SCAN_SETTINGS) CORNERS='slow typical fast' BMOD_ECO_START=$(B0_PART_RESULTS)/7_b0_1.odb \
	  BMOD_ECO_SPEF=$(B0_PART_RESULTS)/7_b0_1.spef BMOD_ECO_SDCS='$(B0_PART_B0_SDCS)' BMOD_ECO_REPAIR=none \
	  BMOD_ECO_SETUP_FLOORS=signoff/bmod_partition_b0.toml BMOD_ECO_RESULTS=$(B0_PART_RESULTS) BMOD_ECO_STEM=7_b0
	$(B0_PART_ORFS) do-gds
	$(call gds_no_dates,$(B0_PART_ORFS))
	cp $(B0_PART_RESULTS)/6_final.gds $(B0_PART_RESULTS)/7_b0.gds
	grep "^figure" $(B0_PART)/logs/asap7/bmod_partition/b0/7_b0.log
	cp $< $@

# The views are written one corner a session by the flow's own writer. It reads the final stage
# of its results folder, so the B0 database and its extraction are linked there under those names.
$(B0_PART)/abstract.key: $(B0_PART)/b0.done FORCE
	@$(STAMP) $@ $< flow/scripts/write_abstract.tcl $(B0_PART_B0_SDCS) $(PART_SDCS) $(SETTINGS)

$(B0_PART)/abstract.done: $(B0_PART)/abstract.key
	ln -sf 7_b0.odb $(B0_PART_RESULTS)/6_final.odb
	ln -sf 7_b0.spef $(B0_PART_RESULTS)/6_final.spef
	mkdir -p $(B0_PART)/abstract
	for corner in slow typical fast; do \
	  $(B0_PART_ORFS) run RUN_SCRIPT=flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    BMOD_CORNER=$$corner BMOD_STAGE=6_final BMOD_SDC=flow/partition/bmod_partition_b0_func.sdc \
	    BMOD_ABSTRACT=$(B0_PART)/abstract || exit 1; \
	done
	cp $< $@

# B0 TOP
# The top reads the partition's B0 views and takes the partition's B0 layout into its GDS.
# Its ECO takes three rounds. The first repairs hold and transition on the A0 run's parasitics, as
# the partition's first round does; at the top that left setup at -10.4 ps at SS, on a rotator path
# through two of its transition buffers, and 11 pins over 110 ps on nets that it had buffered on
# placement estimates (t17). The second starts from the first's database with the first's own
# extraction, so that its setup repair and its extracted-slew mend see the routed wires of the
# first round's buffers; in t19 it left no pin over 110 ps, but its new buffers' routed wires took
# setup at SS from +9.4 ps on estimates to -3.2 ps. The third starts from the second's database
# and extraction, repairs nothing, and raises each mode and corner to the A0 run's setup slack by
# threshold swaps alone, as the partition's second round does, which keep every wire. The top's
# flow loads no typical corner, so the second and third rounds are given one: the kit's TT cells,
# the SRAMs' one view and the partition's typical view, which ORFS's make expands.
# The third round judges each corner's floor with the port budgets' reference registers of the
# A0 run's SDC for that mode and corner (eco/eco_repair.tcl, SETUP FLOORS): with every corner in
# one session, t19's second round saw the worst shift path at FF 9 ps apart from the run's figure.
B0_TOP_REFERENCES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(A0_TOP_RUN)/timing/$(mode)/$(corner)/effective.sdc))
B0_TOP_TYPICAL = CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) \
  $$(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $$(SRAM_VIEWS)/lib/NLDM/fakeram7_256x32.lib \
  $$(BMOD_PARTITION_VIEWS)/bmod_partition_typical.lib'
B0_TOP = build/b0/top
B0_TOP_RESULTS = $(B0_TOP)/results/asap7/tandil_bmod/b0
B0_TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(B0_TOP) FLOW_VARIANT=b0 \
  DONT_USE_CELLS='$(DONT_USE)' BMOD_PARTITION_VIEWS=$(B0_PART)/abstract \
  ADDITIONAL_GDS=$(B0_PART_RESULTS)/7_b0.gds

b0-top: $(B0_TOP)/b0.done

# Each round is a stage of its own, so that a stopped build takes up again at the round it left.
B0_TOP_ROUND1 = BMOD_ECO_SDCS='$(B0_TOP_B0_SDCS)' BMOD_ECO_REPAIR='design hold'
B0_TOP_ROUND2 = BMOD_ECO_SDCS='$(B0_TOP_B0_SDCS)' BMOD_ECO_REPAIR='design setup hold' $(B0_FLOOR_SETTINGS) \
  BMOD_ECO_SETUP_FLOORS=signoff/tandil_bmod_b0.toml
B0_TOP_ROUND3 = BMOD_ECO_SDCS='$(B0_TOP_B0_SDCS)' BMOD_ECO_REPAIR=none $(B0_FLOOR_SETTINGS) \
  BMOD_ECO_SETUP_FLOORS=signoff/tandil_bmod_b0.toml BMOD_ECO_FLOOR_REFERENCES=$(A0_TOP_RUN)/timing

$(B0_TOP)/round1.key: $(B0_PART)/abstract.done FORCE
	@$(STAMP) $@ $< $(TOP_A0_ODB) $(call eco_spefs,$(TOP_A0_SPEF)) $(ECO_FILES) $(TOP_SDCS) \
	  $(B0_TOP_B0_SDCS) flow/top/config.mk $(SETTINGS) "$(B0_ECO_SETTINGS) $(B0_TOP_ROUND1)"

$(B0_TOP)/round1.done: $(B0_TOP)/round1.key
	rm -f $(B0_TOP_RESULTS)/7_b0_1.*
	$(B0_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_b0_1 $(B0_ECO_SETTINGS) $(B0_TOP_ROUND1) \
	  BMOD_ECO_START=$(TOP_A0_ODB) BMOD_ECO_SPEF=$(TOP_A0_SPEF) BMOD_ECO_RESULTS=$(B0_TOP_RESULTS) \
	  BMOD_ECO_STEM=7_b0_1
	grep "^figure" $(B0_TOP)/logs/asap7/tandil_bmod/b0/7_b0_1.log
	cp $< $@

$(B0_TOP)/round2.key: $(B0_TOP)/round1.done FORCE
	@$(STAMP) $@ $< $(ECO_FILES) signoff/tandil_bmod_b0.toml $(SETTINGS) \
	  "$(B0_ECO_SETTINGS) $(B0_TOP_ROUND2) $(B0_TOP_TYPICAL)"

$(B0_TOP)/round2.done: $(B0_TOP)/round2.key
	rm -f $(B0_TOP_RESULTS)/7_b0_2.*
	$(B0_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_b0_2 $(B0_ECO_SETTINGS) $(B0_TOP_ROUND2) \
	  $(B0_TOP_TYPICAL) BMOD_ECO_START=$(B0_TOP_RESULTS)/7_b0_1.odb BMOD_ECO_SPEF=$(B0_TOP_RESULTS)/7_b0_1.spef \
	  BMOD_ECO_RESULTS=$(B0_TOP_RESULTS) BMOD_ECO_STEM=7_b0_2
	grep "^figure" $(B0_TOP)/logs/asap7/tandil_bmod/b0/7_b0_2.log
	cp $< $@

$(B0_TOP)/b0.key: $(B0_TOP)/round2.done FORCE
	@$(STAMP) $@ $< $(ECO_FILES) signoff/tandil_bmod_b0.toml $(B0_TOP_REFERENCES) $(B0_PART_RESULTS)/7_b0.gds \
	  $(SETTINGS) "$(B0_ECO_SETTINGS) $(B0_TOP_ROUND3) $(B0_TOP_TYPICAL)"

$(B0_TOP)/b0.done: $(B0_TOP)/b0.key
	rm -f $(B0_TOP_RESULTS)/7_b0.*
	$(B0_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=7_b0 $(B0_ECO_SETTINGS) $(B0_TOP_ROUND3) \
	  $(B0_TOP_TYPICAL) BMOD_ECO_START=$(B0_TOP_RESULTS)/7_b0_2.odb BMOD_ECO_SPEF=$(B0_TOP_RESULTS)/7_b0_2.spef \
	  BMOD_ECO_RESULTS=$(B0_TOP_RESULTS) BMOD_ECO_STEM=7_b0
	$(B0_TOP_ORFS) do-gds
	$(call gds_no_dates,$(B0_TOP_ORFS))
	cp $(B0_TOP_RESULTS)/6_final.gds $(B0_TOP_RESULTS)/7_b0.gds
	grep "^figure" $(B0_TOP)/logs/asap7/tandil_bmod/b0/7_b0.log
	cp $< $@

# UNTIMED REGISTERS
# Registers that get no clock edge in each kind of repair session, by mode and corner: the flow's
# placement repair (its stage SDC) and tree repair (the functional SDC, scan controls free), and the
# ECO's repair (scan controls free) and figures and floors (each mode as signed off), the latter
# without and with the gates opened as the ECO now opens them. The gates' connections are frozen,
# so each level's A0 database serves every revision. UNTIMED_LEVELS picks the levels.
UNTIMED = build/untimed
UNTIMED_LEVELS ?= partition top
UNTIMED_CORNERS = CORNERS='slow typical fast'
UNTIMED_TOP_CORNERS = CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) \
  $$(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $$(SRAM_VIEWS)/lib/NLDM/fakeram7_256x32.lib \
  $$(BMOD_PARTITION_VIEWS)/bmod_partition_typical.lib'
untimed_partition = $(PART_ORFS) DONT_USE_CELLS='$(DONT_USE)' $(UNTIMED_CORNERS)
untimed_top = $(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' $(UNTIMED_TOP_CORNERS)
untimed_sessions_partition = \
  flow_placement:$(PART_RESULTS)/3_place.odb:$(PART_RESULTS)/3_place.sdc:1:0 \
  flow_tree:$(PART_RESULTS)/4_cts.odb:flow/partition/bmod_partition_func.sdc:1:0 \
  $(foreach sdc,$(PART_SDCS) $(B0_PART_B0_SDCS),$(call untimed_modes,$(PART_A0_ODB),$(sdc)))
untimed_sessions_top = \
  flow_placement:$(TOP_RESULTS)/3_place.odb:$(TOP_RESULTS)/3_place.sdc:1:0 \
  flow_tree:$(TOP_RESULTS)/4_cts.odb:flow/top/tandil_bmod_func.sdc:1:0 \
  $(foreach sdc,$(TOP_SDCS) $(B0_TOP_B0_SDCS),$(call untimed_modes,$(TOP_A0_ODB),$(sdc)))
# label:database:SDC:scan controls free:gates opened
untimed_modes = eco_repair_$(notdir $(basename $(2))):$(1):$(2):1:0 \
  eco_figures_$(notdir $(basename $(2))):$(1):$(2):0:0 \
  eco_figures_opened_$(notdir $(basename $(2))):$(1):$(2):0:1

.PHONY: count-untimed count-untimed-bad
count-untimed:
	mkdir -p $(UNTIMED)
	for level in $(UNTIMED_LEVELS); do \
	  rm -f $(UNTIMED)/$$level.txt; \
	  for session in $(untimed_sessions_partition:%=partition/%) $(untimed_sessions_top:%=top/%); do \
	    [ "$${session%%/*}" = $$level ] || continue; \
	    set -- $$(echo "$${session#*/}" | tr : ' '); label=$$1 odb=$$2 sdc=$$3 free=$$4 opened=$$5; \
	    $(MAKE) --no-print-directory untimed-session LEVEL=$$level LABEL=$$label ODB=$$odb SDC=$$sdc \
	      FREE=$$free OPENED=$$opened EXPECT_ZERO=$$([ $$opened = 1 ] && echo 1 || echo 0) || exit 1; \
	    grep "^untimed" $(UNTIMED)/$$level/$$label.log >> $(UNTIMED)/$$level.txt; \
	  done; \
	done
	cat $(addprefix $(UNTIMED)/,$(addsuffix .txt,$(UNTIMED_LEVELS)))

untimed-session:
	mkdir -p $(UNTIMED)/$(LEVEL)
	$(untimed_$(LEVEL)) NUM_CORES=2 run RUN_SCRIPT=scripts/count_untimed.tcl RUN_LOG_NAME_STEM=untimed_$(LABEL) \
	  BMOD_COUNT_ODB=$(ODB) BMOD_COUNT_SDC=$(SDC) BMOD_COUNT_FREE_SCAN=$(FREE) BMOD_COUNT_OPEN_GATES=$(OPENED) \
	  BMOD_COUNT_EXPECT_ZERO=$(EXPECT_ZERO) BMOD_COUNT_LABEL=$(LEVEL)_$(LABEL) > $(UNTIMED)/$(LEVEL)/$(LABEL).log

# The count must fail where it expects none and the shift mode's gates stay shut.
count-untimed-bad:
	! $(MAKE) --no-print-directory untimed-session LEVEL=partition LABEL=bad_shift ODB=$(PART_A0_ODB) \
	  SDC=flow/partition/bmod_partition_shift.sdc FREE=0 OPENED=0 EXPECT_ZERO=1
	grep "^untimed" $(UNTIMED)/partition/bad_shift.log

# GDS WITHOUT DATES
# The partition's final GDS is streamed again from its final database, once as ORFS streams it and
# once without dates, in a folder of its own. The second must equal the final GDS byte for byte,
# and the first must differ from it in the dates of BGNLIB and BGNSTR alone.
GDS_REPEAT = build/gds_repeat
GDS_REPEAT_RESULTS = $(GDS_REPEAT)/results/asap7/bmod_partition/base
.PHONY: gds-repeat gds-repeat-bad
gds-repeat: $(PART)/final.done
	rm -rf $(GDS_REPEAT)
	mkdir -p $(GDS_REPEAT)/logs/asap7/bmod_partition/base
	cp -r $(PART)/results $(PART)/objects $(GDS_REPEAT)/
	rm -f $(GDS_REPEAT_RESULTS)/6_*.gds
	$(PART_ORFS) WORK_HOME=$(GDS_REPEAT) DONT_USE_CELLS='$(DONT_USE)' do-gds
	$(call gds_no_dates,$(PART_ORFS) WORK_HOME=$(GDS_REPEAT) DONT_USE_CELLS='$(DONT_USE)') \
	  $(GDS_REPEAT_RESULTS)/6_final_no_dates.gds
	sha256sum $(PART_RESULTS)/6_final.gds $(GDS_REPEAT_RESULTS)/6_final_no_dates.gds
	cmp $(PART_RESULTS)/6_final.gds $(GDS_REPEAT_RESULTS)/6_final_no_dates.gds
	$(PYTHON) scripts/gds_records.py $(GDS_REPEAT_RESULTS)/6_1_merged.gds $(PART_RESULTS)/6_final.gds

# The record comparison must reject a GDS with one shape more.
gds-repeat-bad: $(PART)/final.done
	mkdir -p $(GDS_REPEAT)
	$(PYTHON) scripts/gds_add_shape.py $(PART_RESULTS)/6_final.gds $(GDS_REPEAT)/one_shape_more.gds
	! $(PYTHON) scripts/gds_records.py $(PART_RESULTS)/6_final.gds $(GDS_REPEAT)/one_shape_more.gds

# HANDOFF
# Each level and revision is gathered into build/handoff/LEVEL/REVISION from its build and its
# sign-off run, and doc/handoff_manifest.csv lists every file. A B0 SDC reads its A0 SDC, so
# both go along. The top's clock attachment reads each view's port-register latency, so the
# .ports files travel with the Liberty views. The top is a hard block of the transmitter chip, so
# it hands off its own LEF and Liberty per corner (flow/top/views.mk) with their port-arc
# comparison and clock insertion delays. Each level and revision also hands off its SDCs with the
# budgets resolved, one per mode and corner, for a timer without the sign-off command
# (flow/standalone_sdc.mk).
HANDOFF = build/handoff
HANDOFF_MANIFEST ?= doc/handoff_manifest.csv
HANDOFF_LEVELS ?= partition top
A0_PART_RUN ?= build/signoff/partition
A0_TOP_RUN ?= build/signoff/top
B0_PART_RUN ?= build/signoff/bmod_partition_b0
B0_TOP_RUN ?= build/signoff/tandil_bmod_b0
HANDOFF_COPY = $(PYTHON) scripts/handoff_manifest.py copy --output $(HANDOFF)
handoff_spefs = $(foreach corner,SS TT FF,$(1)_$(corner).spef=$(2)/parasitics/$(corner).spef)
handoff_libs = $(foreach corner,slow typical fast,bmod_partition_$(corner).lib=$(1)/bmod_partition_$(corner).lib \
  bmod_partition_$(corner).ports=$(1)/bmod_partition_$(corner).ports)
handoff_sdcs = $(foreach sdc,$(1),$(notdir $(sdc))=$(sdc))

handoff_standalone = $(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(1)_$(mode)_$(corner).sdc=$(STANDALONE)/sdc/$(2)/$(1)_$(mode)_$(corner).sdc))
handoff_top_views = tandil_bmod.lef=$(VIEWS)/$(1)/tandil_bmod.lef \
  $(foreach corner,slow typical fast,tandil_bmod_$(corner).lib=$(VIEWS)/$(1)/tandil_bmod_$(corner).lib) \
  tandil_bmod_clock_insertion.txt=$(VIEWS)/$(1)/clock_insertion.txt tandil_bmod_port_arcs.txt=$(VIEWS)/$(1)/port_arcs.txt

HANDOFF_NEEDS = $(if $(filter partition,$(HANDOFF_LEVELS)),$(B0_PART)/abstract.done) \
  $(if $(filter top,$(HANDOFF_LEVELS)),$(B0_TOP)/b0.done top-views)

.PHONY: handoff a0-baseline pin-order
handoff: $(HANDOFF_NEEDS)
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory standalone-sdc STANDALONE_RUNS='$(foreach level,$(HANDOFF_LEVELS),$(level)/A0 $(level)/B0)'
ifneq ($(filter partition,$(HANDOFF_LEVELS)),)
	$(HANDOFF_COPY) --level partition --revision A0 --run $(A0_PART_RUN) \
	  bmod_partition.odb=$(PART_RESULTS)/6_final.odb bmod_partition.gds=$(PART_RESULTS)/6_final.gds \
	  bmod_partition.v=$(PART_RESULTS)/6_final.v bmod_partition.lef=$(A0_PART_VIEWS)/bmod_partition.lef \
	  $(call handoff_libs,$(A0_PART_VIEWS)) $(call handoff_spefs,bmod_partition,$(A0_PART_RUN)) \
	  $(call handoff_sdcs,$(PART_SDCS)) $(call handoff_standalone,bmod_partition,partition/A0)
	$(HANDOFF_COPY) --level partition --revision B0 --run $(B0_PART_RUN) \
	  bmod_partition.odb=$(B0_PART_RESULTS)/7_b0.odb bmod_partition.gds=$(B0_PART_RESULTS)/7_b0.gds \
	  bmod_partition.v=$(B0_PART_RESULTS)/7_b0.v bmod_partition.lef=$(B0_PART)/abstract/bmod_partition.lef \
	  $(call handoff_libs,$(B0_PART)/abstract) $(call handoff_spefs,bmod_partition,$(B0_PART_RUN)) \
	  $(call handoff_sdcs,$(B0_PART_B0_SDCS) $(PART_SDCS)) $(call handoff_standalone,bmod_partition_b0,partition/B0)
endif
ifneq ($(filter top,$(HANDOFF_LEVELS)),)
	$(HANDOFF_COPY) --level top --revision A0 --run $(A0_TOP_RUN) \
	  tandil_bmod.odb=$(TOP_A0_ODB) tandil_bmod.gds=$(ECO_TOP_RESULTS)/7_eco.gds \
	  tandil_bmod.v=$(ECO_TOP_RESULTS)/7_eco.v $(call handoff_spefs,tandil_bmod,$(A0_TOP_RUN)) \
	  $(call handoff_sdcs,$(TOP_SDCS)) $(call handoff_standalone,tandil_bmod,top/A0) $(call handoff_top_views,A0)
	$(HANDOFF_COPY) --level top --revision B0 --run $(B0_TOP_RUN) \
	  tandil_bmod.odb=$(B0_TOP_RESULTS)/7_b0.odb tandil_bmod.gds=$(B0_TOP_RESULTS)/7_b0.gds \
	  tandil_bmod.v=$(B0_TOP_RESULTS)/7_b0.v $(call handoff_spefs,tandil_bmod,$(B0_TOP_RUN)) \
	  $(call handoff_sdcs,$(B0_TOP_B0_SDCS) $(TOP_SDCS)) $(call handoff_standalone,tandil_bmod_b0,top/B0) \
	  $(call handoff_top_views,B0)
endif
	$(PYTHON) scripts/handoff_manifest.py manifest $(HANDOFF) $(HANDOFF_MANIFEST)

# A0 BASELINE
# The signed-off A0 layout of each level, for comparison with later revisions.
a0-baseline:
	$(OPENROAD) -python -exit -no_splash scripts/record_baseline.py $(BASELINE_ARGS) \
	  partition=$(A0_PART_RUN) top=$(A0_TOP_RUN) doc/a0_baseline.csv

# PIN ORDER
# Edge, layer, position and order of every signal pin, from each level's routed database.
pin-order:
	$(OPENROAD) -python -exit -no_splash scripts/write_pin_order.py $(PART_RESULTS)/6_final.odb \
	  doc/pins/bmod_partition.pins
	$(OPENROAD) -python -exit -no_splash scripts/write_pin_order.py $(TOP_RESULTS)/6_final.odb \
	  doc/pins/tandil_bmod.pins

# ECO REPORTS
# Instances added, resized and moved, and setup before and after, from each level's A0 and B0
# sign-off runs.
.PHONY: eco-reports
eco-reports:
	$(PYTHON) eco/eco_report.py bmod_partition_b0 $(A0_PART_RUN) $(B0_PART_RUN) eco/reports/bmod_partition_b0.txt
	$(PYTHON) eco/eco_report.py tandil_bmod_b0 $(A0_TOP_RUN) $(B0_TOP_RUN) eco/reports/tandil_bmod_b0.txt
