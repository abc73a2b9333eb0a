# ============================================================================
# config.mk : top-level flow settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME     = umq
export DESIGN_NICKNAME = umq
export PLATFORM        = asap7
export NUM_CORES       = 8

# DONT_USE_CELLS must also bar DFFHQx4*, which has no scan twin. The
# platform sets that variable itself, so only make's command line can.

# ============================================================================
# Bank views
# ============================================================================
# The banks are hard macros, read as the abstract and timing views that the
# bank's own flow writes, one session per corner. These plain view lists
# stand in for the flow's BLOCKS mechanism, which would build the bank inside
# this flow's work area from a configuration beside this one.
BANK_VIEWS ?= $(PROJECT_ROOT)/build/views

# With BANK_BLACKBOX=1 the top is synthesized before the bank has views, for
# the early check in CI alone. umq_bank is then a black box with its RTL
# ports, and no step after synthesis can run without a bank LEF. Slang still
# resolves every module that the bank's RTL names, so the SRAMs are read as
# their Liberty cells.
BANK_BLACKBOX ?= 0

ifeq ($(BANK_BLACKBOX),1)
export SYNTH_BLACKBOXES = umq_bank
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
else
export ADDITIONAL_LEFS = $(BANK_VIEWS)/umq_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/umq_bank_slow.lib
export ADDITIONAL_GDS  = $(BANK_VIEWS)/umq_bank.gds
endif

# ============================================================================
# Corners
# ============================================================================
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/umq_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/umq_bank_fast.lib

# LVT, named first, gives the flops and clock buffers. SLVT is counted
# against its cap of 28% of cells after placement.
export ASAP7_USE_VT = LVT RVT SLVT

# ============================================================================
# Synthesis
# ============================================================================
# The top's RTL is the design's file list without the bank's own units. The
# Liberty view then makes umq_bank a black box.
BANK_RTL = $(addprefix rtl/,umq_key_ram.sv umq_desc_ram.sv umq_filter.sv \
             umq_keystore.sv umq_rows.sv umq_scan.sv umq_descstore.sv \
             umq_report.sv umq_bank.sv)
DESIGN_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
                $(PROJECT_ROOT)/designs/umq.json)

ifeq ($(BANK_BLACKBOX),1)
export VERILOG_FILES           = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_RTL))
else
export VERILOG_FILES           = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(BANK_RTL),$(DESIGN_RTL)))
endif
export SDC_FILE                = $(PROJECT_ROOT)/flow/umq/umq.flow.sdc
export TOP_FUNC_SDC            = $(PROJECT_ROOT)/flow/umq/umq.func.sdc
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# ============================================================================
# Floorplan
# ============================================================================
# The floorplan script replaces this outline with one derived from the bank
# abstract; these are the planned figures.
export DIE_AREA           = 0 0 465 232
export CORE_AREA          = 0 0 465 232
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/top_floorplan.tcl
# The spine carries the broadcast buses and the banks' results east and west
# beside its own cells. At 25 um its global route overflowed (run 18), so it
# takes what the outline allows: 29.4 um rounds up to 29.6 um in a die
# 249.48 um high.
export TOP_SPINE_HEIGHT  ?= 29.4
export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(FLOW_SCRIPTS)/top_pdn.tcl

# Scan flops replace every flop but the reset synchronizer's two
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
export SCAN_KEEP          = u_rst_sync/*

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_repair.tcl

# Pins go into the pin script's regions once the cells have a first place,
# one track apart on two layers each, as the 5 um channel takes about 100.
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M3 M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# ============================================================================
# Clock tree
# ============================================================================
# The port budgets need the built tree, so timing repair runs in the post
# hook with the constraints read again.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC           = $(PROJECT_ROOT)/flow/umq/umq.flow.sdc
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl

# From pass 9 on, run 30 cleared about eight violations a pass of four
# minutes, so the route stops at pass 20 rather than at the router's 64,
# and what is left stands in its report. Run 31 ended clean after 14.
export DETAILED_ROUTE_END_ITERATION = 20

# ============================================================================
# Finish
# ============================================================================
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_pre.tcl

