PYTHON ?= python3
BASE_RESULTS ?= build/flow/results/asap7/turmeric/base
CHECK_RESULTS ?= build/flow/results/asap7/turmeric/eco
CHECK_DATABASE ?= $(CHECK_RESULTS)/6_final.odb
CHECK_FLOORPLAN ?= $(BASE_RESULTS)/2_1_floorplan.odb
CHECK_OUT ?= build/checks
CHECK_OPENROAD = CHECK_DATABASE=$(CHECK_DATABASE) openroad -no_init -no_splash -exit
POWER_RUNS = workload idle half
SIGNOFF_CONFIG ?= signoff/turmeric.toml
SIGNOFF_REPORT ?= build/signoff/turmeric/report.json
OWN_CHECKS = check-gating check-slvt check-utilization check-chains check-power check-port-skew

.PHONY: own-checks $(OWN_CHECKS) power-report

# every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: pass"

check-gating:
	$(CHECK_OPENROAD) scripts/check_gating.tcl

check-slvt:
	$(CHECK_OPENROAD) scripts/check_slvt.tcl

check-utilization:
	CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) $(CHECK_OPENROAD) scripts/check_utilization.tcl

check-port-skew:
	$(PYTHON) scripts/check_port_skew.py $(SIGNOFF_REPORT)

check-chains:
	$(CHECK_OPENROAD) scripts/check_chains.tcl

# the clock tree's own targets, on the final layout once sign-off and
# check-power have run
ECO_LOG ?= $(FLOW_WORK)/logs/asap7/turmeric/eco/eco_repair.log

.PHONY: tree-targets
tree-targets:
	$(PYTHON) scripts/check_tree_targets.py --netlist $(CHECK_RESULTS)/6_final.v --signoff $(SIGNOFF_REPORT) \
	  --power $(CHECK_OUT)/power_workload/report.json --eco-log $(ECO_LOG)

# signoff's power check on the final database, once per bench run. Its exit
# status is left to the ratio script, which rejects a report without a passed
# power check, and the folders are cleared so that no earlier report is read.
check-power: macro-views
	@for run in $(POWER_RUNS); do \
	  rm -rf $(CHECK_OUT)/power_$$run; \
	  signoff run $(SIGNOFF_CONFIG) --only power -D load=$$run --out $(CHECK_OUT)/power_$$run -j 4 || true; \
	done
	$(PYTHON) scripts/check_power_ratios.py \
	  --full $(CHECK_OUT)/power_workload/report.json \
	  --idle $(CHECK_OUT)/power_idle/report.json \
	  --half $(CHECK_OUT)/power_half/report.json

# power by unit of the three power runs that check-power leaves behind
POWER_NETLIST ?= $(CHECK_RESULTS)/6_final.v

power-report:
	$(PYTHON) scripts/power_by_unit.py --netlist $(POWER_NETLIST) --limits signoff/turmeric.limits.toml \
	  --full $(CHECK_OUT)/power_workload --half $(CHECK_OUT)/power_half --idle $(CHECK_OUT)/power_idle

# power ratios before routing, on the placed or clock-tree database: signoff's
# power check writes the activity of that database's gate-level run and then
# stops at extraction, so its verdict is ignored and the estimate reads the
# activity with placement parasitics
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_OUT ?= $(CHECK_OUT)/estimate

.PHONY: power-estimate
power-estimate: macro-views
	@for run in $(POWER_RUNS); do \
	  rm -rf $(ESTIMATE_OUT)/$$run; \
	  signoff run signoff/turmeric.toml --only power -D load=$$run -D stage=$(ESTIMATE_STAGE) -D variant=base \
	    -D results=$(patsubst %/,%,$(dir $(BASE_RESULTS))) --out $(ESTIMATE_OUT)/$$run -j 4 >/dev/null 2>&1 || true; \
	  POWER_DATABASE=$(BASE_RESULTS)/$(ESTIMATE_STAGE).odb \
	  POWER_ACTIVITY=$(ESTIMATE_OUT)/$$run/activity/activity.tcl \
	  POWER_OUT=$(ESTIMATE_OUT)/$$run.txt FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit scripts/power_estimate.tcl | grep '^power estimate' || exit 1; \
	  grep -q standard_cells_mw $(ESTIMATE_OUT)/$$run.txt || exit 1; \
	done
	@$(PYTHON) -c "import sys; v={r: float(open('$(ESTIMATE_OUT)/'+r+'.txt').read().split()[1]) for r in ('workload','idle','half')}; print('power estimate at $(ESTIMATE_STAGE): idle %.2f%%, half %.2f%% of full load (%.2f mW)' % (100*v['idle']/v['workload'], 100*v['half']/v['workload'], v['workload']))"
