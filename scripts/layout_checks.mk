PYTHON ?= python3
CHECK_RESULTS ?= build/flow/results/asap7/turmeric/base
CHECK_DATABASE ?= $(CHECK_RESULTS)/6_final.odb
CHECK_FLOORPLAN ?= $(CHECK_RESULTS)/2_1_floorplan.odb
CHECK_OUT ?= build/checks
CHECK_OPENROAD = CHECK_DATABASE=$(CHECK_DATABASE) openroad -no_init -no_splash -exit
POWER_RUNS = workload idle half
SIGNOFF_REPORT ?= build/signoff/turmeric/report.json
OWN_CHECKS = check-gating check-slvt check-utilization check-chains check-power check-port-skew

.PHONY: own-checks $(OWN_CHECKS)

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

# signoff's power check on the final database, once per bench run. Its exit
# status is left to the ratio script, which rejects a report without a passed
# power check, and the folders are cleared so that no earlier report is read.
check-power:
	@for run in $(POWER_RUNS); do \
	  rm -rf $(CHECK_OUT)/power_$$run; \
	  signoff run signoff/turmeric.toml --only power -D load=$$run --out $(CHECK_OUT)/power_$$run -j 4 || true; \
	done
	$(PYTHON) scripts/check_power_ratios.py \
	  --full $(CHECK_OUT)/power_workload/report.json \
	  --idle $(CHECK_OUT)/power_idle/report.json \
	  --half $(CHECK_OUT)/power_half/report.json
