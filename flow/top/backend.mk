# Stages after placement: clock tree, global route, detailed route, then the final database, GDS and report.
# Each is keyed on the content of its inputs, as the stages before it are.

# Scan chains are stitched after global placement.
TOP_PLACE += flow/scripts/top_scan_stitch.tcl

TOP_CTS = flow/top/cts.mk flow/scripts/top_cts_detach.tcl flow/scripts/cts_sram_attach.tcl flow/scripts/top_cts_attach.tcl \
  flow/scripts/top_cts_repair.tcl flow/scripts/top_port_clocks.tcl flow/scripts/top_partition_delay.tcl \
  flow/scripts/top_sram_clocks.tcl flow/scripts/top_clock_wires.tcl \
  flow/scripts/top_clock_report.tcl \
  flow/scripts/scan_controls.tcl
TOP_ROUTE = flow/top/route.mk flow/scripts/top_grt_setup.tcl flow/scripts/top_grt_report.tcl
TOP_FINAL = flow/scripts/top_layer_rc.tcl flow/scripts/top_final_report.tcl flow/scripts/top_clock_report.tcl
TOP_LOGS = $(TOP)/logs/asap7/tandil_bmod/base

.PHONY: cts-top grt-top route-top final-top
cts-top: $(TOP)/cts.done
grt-top: $(TOP)/grt.done
route-top: $(TOP)/route.done
final-top: $(TOP)/final.done

# The partition's views set its clock pin's load and insertion delay, so they key the tree.
$(TOP)/cts.key: $(TOP)/place.done FORCE
	@$(STAMP) $@ $< $(PART)/abstract.done $(TOP_CTS) $(TOP_SDCS) $(SETTINGS)

$(TOP)/cts.done: $(TOP)/cts.key
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts
	grep "^SRAM\|^Partition\|^figure" $(TOP_LOGS)/4_1_cts.log
	cp $< $@

# Global routing is judged on its own, congestion map included, before the detailed route.
$(TOP)/grt.key: $(TOP)/cts.done FORCE
	@$(STAMP) $@ $< $(TOP_ROUTE) $(SETTINGS)

$(TOP)/grt.done: $(TOP)/grt.key
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-grt
	grep "GRT-0096\|GRT-0018\|Total \|^figure" $(TOP_LOGS)/5_1_grt.log
	cp $< $@

$(TOP)/route.key: $(TOP)/grt.done FORCE
	@$(STAMP) $@ $< $(SETTINGS)

$(TOP)/route.done: $(TOP)/route.key
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep "DRT-0267\|Number of violations" $(TOP_LOGS)/5_2_route.log | tail -2
	cp $< $@

# The GDS takes the partition's layout once the partition has been routed, so that layout keys it too.
PART_GDS = $(wildcard $(PART_RESULTS)/6_final.gds)

$(TOP)/final.key: $(TOP)/route.done FORCE
	@$(STAMP) $@ $< $(PART_GDS) $(TOP_FINAL) $(GDS_NO_DATES) $(TOP_SDCS) $(SETTINGS)

$(TOP)/final.done: $(TOP)/final.key
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds
	$(call gds_no_dates,$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)')
	rm -f $(TOP)/final_report.log
	full=1; for sdc in $(TOP_SDCS); do \
	  $(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=flow/scripts/top_final_report.tcl \
	    RUN_LOG_NAME_STEM=final_report_$$(basename $$sdc .sdc) BMOD_SDC_FILE=$$sdc \
	    BMOD_FULL_REPORT=$$full >> $(TOP)/final_report.log || exit 1; \
	  full=0; \
	done
	grep "^figure" $(TOP)/final_report.log
	cp $< $@
