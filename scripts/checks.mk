.PHONY: scan-shift reset-x-netlist

# SCAN_NETLIST=path shifts another netlist of the block
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v

scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) bash scripts/scan_shift.sh

# RESET_NETLIST=path checks another netlist of the block
RESET_NETLIST ?= $(FINAL_RESULTS)/6_final.v

reset-x-netlist:
	bash scripts/check_reset_x.sh '$(RESET_NETLIST)'
