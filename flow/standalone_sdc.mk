# STAND-ALONE SDC
# Each level and revision's SDCs for a timer without the sign-off command, one per mode and corner,
# with the port budgets counted from the reference registers of its sign-off run, and their check
# against that run's worst setup and hold slack. A level or revision without its run fails.
STANDALONE = build/standalone_sdc
STANDALONE_RUNS ?= partition/A0 partition/B0 top/A0 top/B0

.PHONY: standalone-sdc check-standalone-sdc check-standalone-sdc-bad
# The SDCs alone, as the hand-off takes them (a few seconds).
standalone-sdc:
	status=0; for run in $(STANDALONE_RUNS); do \
	  rm -rf $(STANDALONE)/sdc/$$run; \
	  $(PYTHON) scripts/write_standalone_sdc.py --level $${run%/*} --revision $${run#*/} $(STANDALONE)/sdc/$$run || status=1; \
	done; \
	exit $$status

check-standalone-sdc: standalone-sdc
	$(PYTHON) scripts/check_standalone_sdc.py --sdcs $(STANDALONE)/sdc $(addprefix --run-set ,$(STANDALONE_RUNS))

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
