# ============================================================================
# config.mk : ORFS settings of the bank partition umq_bank
# ============================================================================

UMQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UMQ_FLOW := $(UMQ_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = umq_bank
export DESIGN_NICKNAME = umq_bank

export VERILOG_FILES = $(addprefix $(UMQ_ROOT)/rtl/, \
                         umq_h3_pkg.sv \
                         umq_pkg.sv \
                         umq_hash.sv \
                         umq_clock_gate.sv \
                         umq_key_ram.sv \
                         umq_desc_ram.sv \
                         umq_filter.sv \
                         umq_keystore.sv \
                         umq_rows.sv \
                         umq_scan.sv \
                         umq_descstore.sv \
                         umq_report.sv \
                         umq_bank.sv)
export SDC_FILE      = $(UMQ_ROOT)/flow/umq_bank/umq_bank.flow.sdc
export BANK_FUNC_SDC = $(UMQ_ROOT)/flow/umq_bank/umq_bank.func.sdc

export NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT ?= LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The SRAMs have a typical view only, so both corners read it.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Synthesis gives 3,525 um2 of cells, and the floorplan 3,976 um2 once scan
# flops, taps and its own sizing are in. At 50% of the core outside the
# SRAMs' 4,517 um2 that asks for a core of 12,469 um2: 121.55 um by 102.60 um.
# The height sets the descriptor SRAMs' pins on M4 tracks 0.12 um below the
# core's top edge.
export DIE_AREA  = 0 0 125.874 104.94
export CORE_AREA = 2.16 2.16 123.714 104.76

export MACRO_PLACEMENT_TCL = $(UMQ_FLOW)/bank_floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(UMQ_FLOW)/scan_insert.tcl
export PDN_TCL             = $(UMQ_FLOW)/bank_pdn.tcl

# The band's 607 M6 tracks less the 39 that its three strap pairs take leave
# 568 to the top, above a third of the bank's 1,640.
export BANK_BAND_HEIGHT    = 38.88
export POST_PDN_TCL        = $(UMQ_FLOW)/bank_band.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(UMQ_FLOW)/bank_pins.tcl
export IO_PLACER_V           = M3 M5
export POST_GLOBAL_PLACE_TCL = $(UMQ_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(UMQ_FLOW)/vt_limit.tcl
export PRE_DETAIL_PLACE_TCL  = $(UMQ_FLOW)/place_repair.tcl
export PLACE_DENSITY         = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM clock pins join the register tree after it is built, and the
# port budgets need the built tree, so timing repair runs in the post hook
# with the constraints read again.
export PRE_CTS_TCL            = $(UMQ_FLOW)/bank_cts_pre.tcl
export POST_CTS_TCL           = $(UMQ_FLOW)/bank_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_FLOW_SDC          = $(UMQ_ROOT)/flow/umq_bank/umq_bank.flow.sdc
export SRAM_CLOCK_LEVELS      = 2

# Flat timing inside the top reads hold 4 to 6 ps worse than the bank alone
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export PRE_GLOBAL_ROUTE_TCL = $(UMQ_FLOW)/bank_grt_pre.tcl
