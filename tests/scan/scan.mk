SCAN_RESULTS ?= $(if $(FLOW_RESULTS),$(FLOW_RESULTS),build/flow/results/asap7/galliwasp/base)
SCAN_ODB ?= $(SCAN_RESULTS)/6_final.odb
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_BUILD := build/scan

# the self-test chain and position, away from both ends of a core_clk chain
SCAN_BREAK_CHAIN := 5
SCAN_BREAK_POSITION := 100

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	tests/scan/run.sh "$(SCAN_NETLIST)" "$(SCAN_CHAINS)" $(SCAN_BUILD)/shift "$(SCAN_ODB)"

# a netlist whose flop at the break position takes the scan input of the flop
# before it must fail on that chain alone, at that flop, and a listing without
# chain 12 must stop the run before it simulates
scan-shift-selftest:
	@mkdir -p $(SCAN_BUILD)/selftest
	@test -f $(SCAN_ODB) || { echo "scan self-test: no database $(SCAN_ODB)"; exit 1; }
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(SCAN_BUILD)/selftest/broken.v \
	  SCAN_BREAK="$(SCAN_BREAK_CHAIN) $(SCAN_BREAK_POSITION)" \
	  openroad -no_init -exit -threads 1 tests/scan/write_netlist.tcl > $(SCAN_BUILD)/selftest/write_netlist.log 2>&1 \
	  || { tail -5 $(SCAN_BUILD)/selftest/write_netlist.log; exit 1; }
	@tests/scan/run.sh $(SCAN_BUILD)/selftest/broken.v $(SCAN_CHAINS) $(SCAN_BUILD)/selftest/broken; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan self-test: expected status 1, got $$status"; exit 1; fi; \
	log=$(SCAN_BUILD)/selftest/broken/run.log; \
	grep -q '^SCAN FAIL chains 0*10\{$(SCAN_BREAK_CHAIN)\} failed' $$log \
	  || { echo "scan self-test: chain $(SCAN_BREAK_CHAIN) was not the only failure"; exit 1; }; \
	grep -q '^chain $(SCAN_BREAK_CHAIN): .*first wrong flop $(SCAN_BREAK_POSITION)$$' $$log \
	  || { echo "scan self-test: the first wrong flop is not at position $(SCAN_BREAK_POSITION)"; exit 1; }
	@grep -v '^12 ' $(SCAN_CHAINS) > $(SCAN_BUILD)/selftest/no_chain_12.txt
	@tests/scan/run.sh $(SCAN_BUILD)/selftest/broken.v $(SCAN_BUILD)/selftest/no_chain_12.txt $(SCAN_BUILD)/selftest/short \
	  > $(SCAN_BUILD)/selftest/short.log; \
	status=$$?; \
	cat $(SCAN_BUILD)/selftest/short.log; \
	if [ $$status -ne 2 ] || ! grep -q 'chain 12 (rx_wclk3) is missing' $(SCAN_BUILD)/selftest/short.log; then \
	  echo "scan self-test: a missing chain did not stop the run"; exit 1; fi
	@echo "scan self-test: the broken chain and the missing chain were caught"
