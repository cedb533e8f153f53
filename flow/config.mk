export DESIGN_NAME     = lancetfish_ppp
export DESIGN_NICKNAME = lancetfish_ppp
export PLATFORM        = asap7

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export WORK_HOME    ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base

# Read by the flow SDC and by the hooks, which run from other folders
export PPP_CONSTRAINTS = $(PROJECT_DIR)/constraints
export PPP_SDC         = $(FLOW_DIR)/lancetfish_ppp.sdc
export PPP_FLOW        = $(FLOW_DIR)
export PPP_PLAN        = $(WORK_HOME)/plan/$(FLOW_VARIANT)

SRAM_LEF   = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

# SYNTH
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/ppp_pkg.sv \
                        $(filter-out %/ppp_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PPP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis maps for the slow corner, LVT first (flops and clock buffers) with SLVT beside it.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow arithmetic at 1 GHz.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 1

# The driver named in the port budgets is an RVT buffer; its library is read, and DONT_USE_CELLS bars the RVT cells.
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(call DRIVER_LIB,SS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call DRIVER_LIB,SS) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call DRIVER_LIB,FF) $(SRAM_LIB)

# FLOORPLAN
# Die, core, SRAM places and pin sides come from flow/floorplan.py, after synthesis.
-include $(PPP_PLAN)/floorplan.mk

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MAX_ROUTING_LAYER  = M7

# Wire estimates fitted to the extraction of a routed run (scripts/fit_layer_rc.py)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# PLACE
export PLACE_DENSITY                  = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/hooks/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR)/hooks/post_detail_place.tcl
export SKIP_REPORT_METRICS            = 1
# Repair aims 20% under each slew limit: on the first full pass, extraction read the scan_en
# tree 24% slower than the estimate that repair had left it at.
export SLEW_MARGIN                    = 20

# Registers behind one clock gate that spread wider than this (um) get a gate for each strip
export GATE_SPAN                      = 30

# CTS
# Leaf clusters of at most 16 flip-flops within 20 um, and BUFx12 for the trunk and for the head of
# every gated net. The buffers below the clock gates are then sized down to their loads.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
# Leaves whose registers spread wider than this (um) are split after the build
export LEAF_SPAN   = 20
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets \
                     -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
                     -sink_clustering_size 16 -sink_clustering_max_diameter 20
# Slew (ps) at SS, on the placement estimate, that the buffers below the gates are sized for
export CLOCK_SLEW_TARGET = 35
# Window (ps, SS, placement estimate) about the median register insertion that every gated branch and
# SRAM is brought into
export CLOCK_BALANCE_WINDOW = 50
# Spread (ps, same terms) above which the late leaves of a gated branch are upsized
export CLOCK_BRANCH_SKEW    = 12
# The SDC is read again once the tree is built, so that the port budgets follow it; the hook repairs timing after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
# What the fitted estimate still leaves between global route and extraction on the crossbar's nets
export SETUP_SLACK_MARGIN     = 20

# ROUTE
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl

# FINAL
export GDS_ALLOW_EMPTY    = fakeregfile.*
# Static IR drop is sign-off's, fed at the M9 pins with 2 mW for each SRAM. The flow's own analysis
# can take neither, so it is left out of the flow's reports.
export PWR_NETS_VOLTAGES  =
export GND_NETS_VOLTAGES  =
