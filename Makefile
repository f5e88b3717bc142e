SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator
BUILD := build

# the design after its freeze: rtl/, tb/ and model/ stay as frozen, and the
# patches in patches/ apply to a copy of them in build/source, which every
# simulation, synthesis and sign-off run reads
SOURCE := $(BUILD)/source
SOURCE_PATCHES := $(sort $(wildcard patches/*.patch))
SOURCE_INPUTS := $(wildcard rtl/*.v tb/* model/*.py) design.json scripts/source_design.py

.PHONY: source
source: $(SOURCE)/design.json

$(SOURCE)/design.json: $(SOURCE_PATCHES) $(SOURCE_INPUTS)
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)
	cp -r rtl tb model design.json $(SOURCE)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -d $(SOURCE) -p1 --forward --no-backup-if-mismatch -s <$$patch || exit 1; \
	done
	$(PYTHON) scripts/source_design.py $(SOURCE)/design.json $(SOURCE) >$@.new
	mv $@.new $@

# lists from the copy's design description
design_list = $(shell $(PYTHON) -c "import json; d = json.load(open('$(SOURCE)/design.json')); print(' '.join($(1)))")
RTL = $(call design_list,d['files'])
BENCH = $(call design_list,d['bench']['files'])
TESTS = $(call design_list,a.split('=')[1] for a in d['bench']['plusargs'])
MODELS := $(wildcard models/*.v)

.PHONY: all sim vectors check-vectors lint reset-x check-function check-flow signoff clean

all: sim

include flow/Makefile.inc
include flow/handoff.mk
include scripts/layout_checks.mk
include scripts/checks.mk

# macro Liberty views without their power groups: sign-off's power and IR
# then count each memory at the specification's stated power alone
MACRO_VIEWS = $(foreach name,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(BUILD)/views/$(name).lib)

$(BUILD)/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.py
	$(PYTHON) scripts/macro_views.py --out $(BUILD)/views $<

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# reference model and vectors
vectors:
	$(PYTHON) model/generate_cases.py

check-vectors:
	$(PYTHON) model/turmeric_model.py --selftest
	$(PYTHON) model/generate_cases.py --out $(BUILD)/cases
	diff -r -x README tests/cases $(BUILD)/cases

# own bench build, same sources as the signoff bench
$(BUILD)/sim/Vturmeric_tb: $(SOURCE)/design.json $(MODELS)
	mkdir -p $(BUILD)/sim
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module turmeric_tb --timescale 1ns/1ps \
	  -Mdir $(BUILD)/sim -o Vturmeric_tb $(RTL) $(MODELS) $(BENCH) >$(BUILD)/sim/build.log 2>&1 || (tail -30 $(BUILD)/sim/build.log; false)

sim: $(BUILD)/sim/Vturmeric_tb
	@status=0; \
	for t in $(TESTS); do \
	  printf '%-14s ' $$t; \
	  timeout 120 $(BUILD)/sim/Vturmeric_tb +test=$$t +period_ns=1.0 >$(BUILD)/sim/$$t.log 2>&1; \
	  grep -E '^BENCH (PASS|FAIL)' $(BUILD)/sim/$$t.log | tail -1 || echo "no verdict"; \
	  grep -q '^BENCH PASS' $(BUILD)/sim/$$t.log || status=1; \
	done; \
	exit $$status

lint: source
	$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module turmeric $(RTL) $(MODELS)

reset-x: source
	RTL_DIR=$(SOURCE)/rtl bash scripts/check_reset_x.sh

# checks that CI runs on every landing
check-function: source macro-views
	signoff run signoff/turmeric.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j 6

check-flow: place-check

# the whole level from a clean checkout: the patched sources, the layout to
# GDS with its routed repair, hand-off views, the sign-off run and the
# project's own checks; every step runs even after a failure so that the run
# shows all misses, and the time goes to the log
RELEASE_CORES ?= 12
signoff: source macro-views
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); status=0; \
	step() { echo "$$1 ended after $$(( ($$(date +%s) - start) / 60 )) minutes"; }; \
	$(MAKE) --no-print-directory finish FLOW_CORES=$(RELEASE_CORES) >$(BUILD)/logs/finish.log 2>&1 || { echo "flow failed, see $(BUILD)/logs/finish.log"; status=1; }; \
	step "flow"; \
	$(MAKE) --no-print-directory eco FLOW_CORES=$(RELEASE_CORES) >$(BUILD)/logs/eco.log 2>&1 || { echo "routed repair failed, see $(BUILD)/logs/eco.log"; status=1; }; \
	step "routed repair"; \
	$(MAKE) --no-print-directory handoff >$(BUILD)/logs/handoff.log 2>&1 || { echo "hand-off views failed"; status=1; }; \
	step "hand-off views"; \
	signoff run signoff/turmeric.toml --out $(BUILD)/signoff/turmeric -j $(RELEASE_CORES) >$(BUILD)/logs/signoff.log 2>&1 || status=1; \
	tail -1 $(BUILD)/logs/signoff.log; \
	step "sign-off run"; \
	for check in own-checks tree-targets scan-shift reset-x-netlist reset-x; do \
	  $(MAKE) --no-print-directory $$check >$(BUILD)/logs/$$check.log 2>&1 || { echo "$$check failed"; status=1; }; \
	  tail -1 $(BUILD)/logs/$$check.log; \
	done; \
	echo "make signoff took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/cases
