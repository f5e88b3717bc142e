.PHONY: scan-shift

# SCAN_NETLIST=path shifts another netlist of the block
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v

scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) bash scripts/scan_shift.sh
