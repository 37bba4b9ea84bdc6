# Scan shift simulation

SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt

.PHONY: scan-flush scan-flush-final scan-flush-bad

scan-flush: $(FLOW_STAMPS)/place.done
	sh scripts/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

scan-flush-final: $(FLOW_STAMPS)/gds.done
	sh scripts/scan_flush.sh $(FINAL_RESULTS)/6_final.odb $(SCAN_CHAINS)

# A chain list with one wrong length, and a netlist with one chain cut, must both fail
# The bad chain list is the flow's own with chain 9 one flop shorter.
scan-flush-bad: $(FLOW_STAMPS)/place.done
	@mkdir -p $(BUILD)/scan
	awk '$$1 == "chain" && $$2 == 9 { $$4 = $$4 - 1 } { print }' $(SCAN_CHAINS) > $(BUILD)/scan/chains_bad_length.txt
	@echo "scan: expecting the flush to fail with chain 9 listed one flop short"
	@if sh scripts/scan_flush.sh $(SCAN_NETLIST) $(BUILD)/scan/chains_bad_length.txt; then \
	  echo "scan: the flush passed a wrong chain length"; exit 1; \
	else echo "scan: the flush failed as expected"; fi
	@echo "scan: expecting the flush to fail with chain 3 cut"
	@if SCAN_OUT=$(abspath $(BUILD)/scan/cut) sh scripts/scan_flush.sh --cut 3 $(SCAN_NETLIST) $(SCAN_CHAINS); then \
	  echo "scan: the flush passed a cut chain"; exit 1; \
	else echo "scan: the flush failed as expected"; fi
