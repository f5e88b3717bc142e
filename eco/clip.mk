# clipped-sample counter, an ECO on release 1.2: the patches apply to a copy
# of the frozen sources, and the frozen sources stay as they are
CLIP := $(BUILD)/clip
CLIP_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
CLIP_SOURCES := $(RTL) $(BENCH) $(wildcard model/*.py) design.json eco/clip_design.py

.PHONY: clip-source clip-sim clip-function

clip-source: $(CLIP)/design.json

$(CLIP)/design.json: $(CLIP_PATCHES) $(CLIP_SOURCES)
	rm -rf $(CLIP)
	mkdir -p $(CLIP)
	cp -r rtl tb model design.json $(CLIP)/
	for patch in $(CLIP_PATCHES); do \
	  patch -d $(CLIP) -p1 --forward --no-backup-if-mismatch -s <$$patch || exit 1; \
	done
	$(PYTHON) $(CLIP)/model/turmeric_model.py --selftest
	$(PYTHON) $(CLIP)/model/generate_cases.py --out $(CLIP)/tests/cases
	$(PYTHON) eco/clip_design.py $(CLIP)/design.json $(CLIP) >$@.new
	mv $@.new $@

CLIP_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CLIP)/design.json'))['files']))" 2>/dev/null)
CLIP_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CLIP)/design.json'))['bench']['files']))" 2>/dev/null)
CLIP_TESTS = $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(CLIP)/design.json'))['bench']['plusargs']))" 2>/dev/null)

# the patched bench on the patched RTL, as `make sim` runs the frozen one
clip-sim: $(CLIP)/design.json
	mkdir -p $(CLIP)/sim
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module turmeric_tb --timescale 1ns/1ps \
	  -Mdir $(CLIP)/sim -o Vturmeric_tb $(CLIP_RTL) $(MODELS) $(CLIP_BENCH) >$(CLIP)/sim/build.log 2>&1 || (tail -30 $(CLIP)/sim/build.log; false)
	@status=0; \
	for t in $(CLIP_TESTS); do \
	  printf '%-14s ' $$t; \
	  timeout 120 $(CLIP)/sim/Vturmeric_tb +test=$$t +period_ns=1.0 >$(CLIP)/sim/$$t.log 2>&1; \
	  grep -E '^BENCH (PASS|FAIL)' $(CLIP)/sim/$$t.log | tail -1 || echo "no verdict"; \
	  grep -q '^BENCH PASS' $(CLIP)/sim/$$t.log || status=1; \
	done; \
	exit $$status

# the checks that CI runs on the patched copy
clip-function: $(CLIP)/design.json macro-views
	signoff run signoff/turmeric_clip.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/clip-function -j 6

# synthesis of the patched RTL: the ECO's cells come from a small patch of
# their own, and this netlist names the new flops and is what equivalence
# proves the ECO against
CLIP_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/turmeric/clip_synth
CLIP_RESULTS = $(FLOW_WORK)/results/asap7/turmeric/clip

.PHONY: clip-synth clip-layout

clip-synth: $(CLIP_SYNTH_RESULTS)/1_2_yosys.v

$(CLIP_SYNTH_RESULTS)/1_2_yosys.v: $(CLIP)/design.json flow/config.mk
	rm -rf $(CLIP_SYNTH_RESULTS) $(FLOW_WORK)/logs/asap7/turmeric/clip_synth
	$(ORFS) FLOW_VARIANT=clip_synth \
	  VERILOG_FILES="$$($(PYTHON) -c "import json, os; print(' '.join(os.path.abspath(f) for f in json.load(open('$(CLIP)/design.json'))['files']))")" \
	  synth

# the ECO on release 1.2's final database, which must be the released one
CLIP_START_MD5 = e4f8c3401764b0128017ec75a6a30f62
CLIP_INPUTS = $(ECO_RESULTS)/6_final.odb $(CLIP_SYNTH_RESULTS)/1_2_yosys.v eco/clip_patch.v \
	flow/clip_patch.tcl flow/clip_eco.tcl flow/eco_route_procs.tcl flow/scan_procs.tcl flow/clock_procs.tcl

clip-layout: $(CLIP_RESULTS)/6_final.gds

$(CLIP_RESULTS)/6_final.gds: $(CLIP_INPUTS)
	@sum=$$(md5sum $(ECO_RESULTS)/6_final.odb | cut -d' ' -f1); \
	  echo "clip: start database $(ECO_RESULTS)/6_final.odb MD5 $$sum"; \
	  [ "$$sum" = "$(CLIP_START_MD5)" ] || { echo "clip: not release 1.2's final database ($(CLIP_START_MD5))"; exit 1; }
	rm -rf $(CLIP_RESULTS) $(FLOW_WORK)/logs/asap7/turmeric/clip $(FLOW_WORK)/reports/asap7/turmeric/clip
	mkdir -p $(CLIP_RESULTS)/patch
	cp $(ECO_RESULTS)/6_final.odb $(CLIP_RESULTS)/clip_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(CLIP_RESULTS)/clip_start.sdc
	CLIP_PATCH_DIR=$(CLIP_RESULTS)/patch TURMERIC_HOME=$(CURDIR) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
	  yosys -q -c flow/clip_patch.tcl >$(CLIP_RESULTS)/patch/yosys.log 2>&1
	@start=$$(date +%s); \
	$(ORFS) FLOW_VARIANT=clip CLIP_PATCH_JSON=$(CLIP_RESULTS)/patch/clip_patch.json \
	  CLIP_SYNTH_NETLIST=$(CLIP_SYNTH_RESULTS)/1_2_yosys.v \
	  run RUN_SCRIPT=$(CURDIR)/flow/clip_eco.tcl RUN_LOG_NAME_STEM=clip_eco || exit 1; \
	echo "clip: ECO stage took $$(( ($$(date +%s) - start) / 60 )) minutes"
	@start=$$(date +%s); \
	$(ORFS) FLOW_VARIANT=clip do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds || exit 1; \
	echo "clip: fill, final report and GDS took $$(( ($$(date +%s) - start) / 60 )) minutes"
