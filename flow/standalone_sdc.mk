# STAND-ALONE SDC
# Each level and revision's SDCs for a timer without the sign-off command, one per mode and corner,
# with the port budgets counted from the reference registers of its sign-off run, and their check
# against that run's worst setup and hold slack. A level or revision without its run fails.
STANDALONE = build/standalone_sdc
STANDALONE_RUNS ?= partition/A0 partition/B0 top/A0 top/B0
# The run folders are those of the hand-off (eco/eco.mk), so that one setting serves both.
standalone_run = $(if $(filter partition/A0,$(1)),$(A0_PART_RUN),$(if $(filter partition/B0,$(1)),$(B0_PART_RUN),\
  $(if $(filter top/A0,$(1)),$(A0_TOP_RUN),$(B0_TOP_RUN))))

.PHONY: standalone-sdc check-standalone-sdc check-standalone-sdc-bad
# The SDCs alone, as the hand-off takes them (a few seconds).
standalone-sdc:
	status=0; $(foreach run,$(STANDALONE_RUNS),rm -rf $(STANDALONE)/sdc/$(run); \
	  $(PYTHON) scripts/write_standalone_sdc.py --level $(firstword $(subst /, ,$(run))) \
	    --revision $(lastword $(subst /, ,$(run))) --run $(strip $(call standalone_run,$(run))) $(STANDALONE)/sdc/$(run) || status=1;) \
	exit $$status

check-standalone-sdc: standalone-sdc
	$(PYTHON) scripts/check_standalone_sdc.py --sdcs $(STANDALONE)/sdc $(addprefix --run-set ,$(STANDALONE_RUNS)) \
	  $(foreach run,$(STANDALONE_RUNS),--run $(run)=$(strip $(call standalone_run,$(run))))

# The check must reject a copy of the partition's A0 shift SDC at SS whose input budget is 10 ps later,
# on its setup figure: the target passes only then.
STANDALONE_BAD = $(STANDALONE)/bad/partition/A0/bmod_partition_shift_SS.sdc
check-standalone-sdc-bad:
	rm -rf $(STANDALONE)/bad
	$(PYTHON) scripts/write_standalone_sdc.py --level partition --revision A0 $(STANDALONE)/bad/partition/A0
	sed -i 's/^set_input_delay {\*}$$outside -max 3000 $$inputs$$/set_input_delay {*}$$outside -max 3010 $$inputs/' $(STANDALONE_BAD)
	grep -q -- '-max 3010 $$inputs' $(STANDALONE_BAD)
	! $(PYTHON) scripts/check_standalone_sdc.py --sdcs $(STANDALONE)/bad --run-set partition/A0 --mode shift --corner SS \
	  --output $(STANDALONE)/bad/check
	grep -q '^partition A0 *shift *SS *setup ps .* -10.000  FAIL$$' $(STANDALONE)/bad/check/standalone_sdc.txt
