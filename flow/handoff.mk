HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(FINAL_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_FILES = turmeric.gds turmeric.v turmeric.lef turmeric_ss.lib turmeric_ff.lib \
	turmeric_ss_clocks.txt turmeric_ff_clocks.txt turmeric_ss.spef turmeric_ff.spef \
	turmeric.sdc turmeric_shift.sdc

# each view is written in an openroad session of its own, with one corner loaded
HANDOFF_RUN = $(ORFS) WORK_HOME=$(abspath $(HANDOFF_DIR))/work RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) run

.PHONY: handoff handoff-check handoff-damaged

handoff:
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	HANDOFF_VIEW=slow SIGNOFF_MODE=func $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_slow
	HANDOFF_VIEW=fast SIGNOFF_MODE=func $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_fast
	HANDOFF_VIEW=abstract SIGNOFF_MODE=func $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_abstract
	HANDOFF_VIEW=abstract SIGNOFF_MODE=shift $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_shift
	if [ -f $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/turmeric.gds; else echo "no layout at $(HANDOFF_GDS)"; fi
	tclsh scripts/check_handoff.tcl $(HANDOFF_DIR)

# the check alone, on views already written
handoff-check:
	tclsh scripts/check_handoff.tcl $(HANDOFF_DIR)

# a damaged copy of the views, on which the check must fail: the abstract
# loses the pin in_sof and the SS parasitics their first net
HANDOFF_DAMAGED ?= build/handoff_damaged

handoff-damaged:
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	for view in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_DAMAGED)/$$view; done
	rm $(HANDOFF_DAMAGED)/turmeric.lef $(HANDOFF_DAMAGED)/turmeric_ss.spef
	awk '/^ *PIN in_sof$$/ {skip = 1} !skip {print} /^ *END in_sof$$/ {skip = 0}' \
	  $(HANDOFF_DIR)/turmeric.lef >$(HANDOFF_DAMAGED)/turmeric.lef
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(HANDOFF_DIR)/turmeric_ss.spef >$(HANDOFF_DAMAGED)/turmeric_ss.spef
