export DESIGN_NAME = turmeric
export DESIGN_NICKNAME = turmeric
export PLATFORM = asap7

export TURMERIC_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# synthesis
# the patched copy of the frozen RTL (make source); the layout starts from
# the frozen RTL's netlist with the ACC slot mend added to it (Makefile.inc)
export VERILOG_FILES ?= $(sort $(wildcard $(TURMERIC_HOME)/build/source/rtl/*.v))
export SYNTH_NETLIST_FILES ?= $(TURMERIC_HOME)/build/acc_slot/turmeric.v
export SDC_FILE = $(TURMERIC_HOME)/constraints/turmeric.sdc
export SYNTH_HDL_FRONTEND = slang
# the platform maps at the fast corner unless told otherwise
export CORNER = WC
# LVT comes first, so flops and clock buffers are LVT; RVT also carries the clock gate
export ASAP7_USE_VT = LVT RVT SLVT
# no full-adder map and no abc pass inside synth, so the flow's own abc run maps for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# constraints for the flow: function with scan_en left free (see the constraints)
export SIGNOFF_MODE ?= flow
export TURMERIC_SDC = $(SDC_FILE)

# timing corners for every openroad stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# trial synthesis: 12,671 um2 of cells, 13,634 um2 once the flops are scan flops,
# and 6,882 um2 of macros; at 54% that is a core of 275.40 x 137.70 um
export DIE_AREA ?= 0 0 279.72 142.02
export CORE_AREA ?= 2.16 2.16 277.56 139.86
# each side holds a 14 um logic strip, a two-port RAM column and a 256x128 pair
# with its 8 um channel, so the decoder array starts 68 um in from either edge
export TURMERIC_SIDE_WIDTH = 68
# the footprint hook places macros and pins ahead of tie repair, and the io placer then stays out
export FOOTPRINT_TCL = $(TURMERIC_HOME)/flow/floorplan.tcl
# 4 um in x leaves no rows in the 8 um channels or the 4 um gaps between macros
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(TURMERIC_HOME)/flow/scan_swap.tcl
export PDN_TCL = $(TURMERIC_HOME)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TURMERIC_HOME)/flow/place.tcl
export POST_DETAIL_PLACE_TCL = $(TURMERIC_HOME)/flow/connect_supplies.tcl

# clock tree
# timing is repaired in the post-tree hook, once the constraints have been read
# against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TURMERIC_HOME)/flow/cts_pre.tcl
export POST_CTS_TCL = $(TURMERIC_HOME)/flow/cts_post.tcl
# no dummy loads: one of the large inverters that the builder adds for balance
# found no legal site beside the history RAMs (DPL-0036)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
export TNS_END_PERCENT = 100

# routing and finish
# the register files have no layout, so their GDS cells stay empty
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TURMERIC_HOME)/flow/final_layer_rc.tcl
