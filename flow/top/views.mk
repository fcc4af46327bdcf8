# TOP VIEWS
# The top's LEF abstract and its Liberty views at slow, typical and fast for chip integration, one
# folder a revision under build/views/top. Each stage is keyed on the content of its inputs, as the
# flow's own stages are.
VIEWS = build/views/top
REVISIONS ?= A0 B0
VIEWS_ODB_A0 ?= build/eco/top/results/asap7/tandil_bmod/a0/7_eco.odb
VIEWS_ODB_B0 ?= build/b0/top/results/asap7/tandil_bmod/b0/7_b0.odb
VIEWS_PARTITION_A0 ?= build/partition/abstract
VIEWS_PARTITION_B0 ?= build/b0/partition/abstract
# The sign-off runs are those of the hand-off (eco/eco.mk).
VIEWS_RUN_A0 ?= $(A0_TOP_RUN)
VIEWS_RUN_B0 ?= $(B0_TOP_RUN)
VIEWS_SDC_A0 = flow/top/tandil_bmod_func.sdc
VIEWS_SDC_B0 = flow/top/tandil_bmod_b0_func.sdc
VIEWS_SDCS = flow/top/tandil_bmod_func.sdc flow/top/tandil_bmod_b0_func.sdc
VIEWS_PINS = doc/pins/tandil_bmod.pins

# Each session runs at two threads and low priority beside the flows.
VIEWS_OPENROAD = nice $(OPENROAD) -threads 2 -exit -no_splash
VIEWS_ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=2 \
  RTL_DIR=$(RTL_DIR) DESIGN_CONFIG=flow/top/config.mk DONT_USE_CELLS='$(DONT_USE)'
# The top's flow loads no typical corner, so the views' session is given one, as the B0 ECO is.
VIEWS_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib \
  $$(SRAM_VIEWS)/lib/NLDM/fakeram7_256x32.lib $$(BMOD_PARTITION_VIEWS)/bmod_partition_typical.lib'
views_spefs = $(foreach corner,SS TT FF,$(VIEWS_RUN_$(1))/parasitics/$(corner).spef)
views_partition = $(foreach corner,slow typical fast,$(VIEWS_PARTITION_$(1))/bmod_partition_$(corner).lib)
views_facts = $(foreach corner,SS TT FF,$(VIEWS_RUN_$(1))/timing/func/$(corner)/sta.tsv \
  $(VIEWS_RUN_$(1))/timing/func/$(corner)/effective.sdc)

.PHONY: top-views check-top-views check-top-views-bad
.PRECIOUS: $(VIEWS)/%/lef.key $(VIEWS)/%/liberty.key $(VIEWS)/%/liberty.done $(VIEWS)/%/compare.key
top-views: $(foreach revision,$(REVISIONS),$(VIEWS)/$(revision)/lef.done $(VIEWS)/$(revision)/compare.done)

# LEF
$(VIEWS)/%/lef.key: FORCE
	@$(STAMP) $@ $(VIEWS_ODB_$*) flow/scripts/write_top_lef.py

$(VIEWS)/%/lef.done: $(VIEWS)/%/lef.key
	$(VIEWS_OPENROAD) -python flow/scripts/write_top_lef.py $(VIEWS_ODB_$*) $(VIEWS)/$*/tandil_bmod.lef
	cp $< $@

# LIBERTY
# One corner a session, on the sign-off run's extraction of that corner and the partition's views of
# the same revision. Each session also writes the port registers' clock insertion delay.
$(VIEWS)/%/liberty.key: FORCE
	@$(STAMP) $@ $(VIEWS_ODB_$*) $(call views_spefs,$*) $(call views_partition,$*) $(VIEWS_SDCS) \
	  flow/scripts/write_top_views.tcl flow/top/config.mk $(SETTINGS)

$(VIEWS)/%/liberty.done: $(VIEWS)/%/liberty.key
	rm -f $(VIEWS)/$*/tandil_bmod_*.lib $(VIEWS)/$*/tandil_bmod_*.insertion
	for pair in slow:SS typical:TT fast:FF; do \
	  $(VIEWS_ORFS) WORK_HOME=$(VIEWS)/$*/orfs BMOD_PARTITION_VIEWS=$(VIEWS_PARTITION_$*) $(VIEWS_TYPICAL) run \
	    RUN_SCRIPT=flow/scripts/write_top_views.tcl RUN_LOG_NAME_STEM=views_$${pair%:*} BMOD_CORNER=$${pair%:*} \
	    BMOD_ODB=$(VIEWS_ODB_$*) BMOD_SPEF=$(VIEWS_RUN_$*)/parasitics/$${pair#*:}.spef BMOD_SDC=$(VIEWS_SDC_$*) \
	    BMOD_VIEWS=$(VIEWS)/$* || exit 1; \
	done
	cat $(VIEWS)/$*/tandil_bmod_slow.insertion $(VIEWS)/$*/tandil_bmod_typical.insertion \
	  $(VIEWS)/$*/tandil_bmod_fast.insertion > $(VIEWS)/$*/clock_insertion.txt
	grep -v "^#" $(VIEWS)/$*/clock_insertion.txt
	cp $< $@

# PORT ARCS AGAINST SIGN-OFF
$(VIEWS)/%/compare.key: $(VIEWS)/%/liberty.done FORCE
	@$(STAMP) $@ $< $(call views_facts,$*) scripts/compare_top_views.py

$(VIEWS)/%/compare.done: $(VIEWS)/%/compare.key
	$(PYTHON) scripts/compare_top_views.py $(VIEWS_RUN_$*) $(VIEWS)/$* $(VIEWS)/$*/port_arcs.txt
	cp $< $@

# LEF CHECK
# Each revision's LEF against its database and the committed pin list.
check-top-views: $(foreach revision,$(REVISIONS),$(VIEWS)/$(revision)/lef.done)
	status=0; $(foreach revision,$(REVISIONS),$(VIEWS_OPENROAD) -python scripts/check_top_views.py \
	  --lef $(VIEWS)/$(revision)/tandil_bmod.lef --odb $(VIEWS_ODB_$(revision)) --pins $(VIEWS_PINS) || status=1;) \
	exit $$status

# The check must reject a copy of the first revision's LEF in which dac_i[0] and dac_i[1] have
# swapped places, and name them: the target passes only then.
VIEWS_BAD = $(firstword $(REVISIONS))
check-top-views-bad: $(VIEWS)/$(VIEWS_BAD)/lef.done
	mkdir -p $(VIEWS)/bad
	sed -e 's/dac_i\[0\]/@/g' -e 's/dac_i\[1\]/dac_i[0]/g' -e 's/@/dac_i[1]/g' $(VIEWS)/$(VIEWS_BAD)/tandil_bmod.lef \
	  > $(VIEWS)/bad/tandil_bmod_swapped.lef
	! $(VIEWS_OPENROAD) -python scripts/check_top_views.py --lef $(VIEWS)/bad/tandil_bmod_swapped.lef \
	  --odb $(VIEWS_ODB_$(VIEWS_BAD)) --pins $(VIEWS_PINS) > $(VIEWS)/bad/check.log 2>&1
	cat $(VIEWS)/bad/check.log
	grep -q 'FAIL .*dac_i\[[01]\]' $(VIEWS)/bad/check.log
	grep -q 'differences between' $(VIEWS)/bad/check.log
