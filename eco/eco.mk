# ============================================================================
# eco.mk : traffic-class ECO tree, its bench and its cell count
# ============================================================================

# The sign-off configurations of the ECO name this tree by its path
ECO_TREE    := $(BUILD)/eco/tree
ECO_PATCH   := eco/umq_eco.patch
ECO_COPY    := rtl sim tb model tests designs scripts flow signoff doc
ECO_DESIGNS := $(BUILD)/eco/designs

ECO_BANK_RESULTS ?= $(BUILD)/eco/flow/umq_bank/results/asap7/umq_bank/eco
ECO_BASE_ODB     ?= $(BANK_CLOSED)/6_final.odb
ECO_ODB          ?= $(ECO_BANK_RESULTS)/6_final.odb

.PHONY: eco-tree eco-sim eco-class-base eco-class-fault signoff-eco-function eco-count eco-count-fault
.PHONY: eco-synth eco-cones eco-cones-check eco-bank-route eco-bank

# ----------------------------------------------------------------------------
# ECO tree
# ----------------------------------------------------------------------------
# A hunk that lands at an offset or with fuzz fails too, because the base
# files it meets are then not the frozen ones the patch was made against.
eco-tree:
	rm -rf $(ECO_TREE) $(ECO_DESIGNS)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPY) $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 -F 0 -N --no-backup-if-mismatch < $(ECO_PATCH) > $(BUILD)/eco/patch.log \
	  || { cat $(BUILD)/eco/patch.log; false; }
	cat $(BUILD)/eco/patch.log
	! grep -Eiq "offset|fuzz|fail|ignor|revers" $(BUILD)/eco/patch.log
	python3 eco/eco_design.py $(ECO_TREE)/designs/umq_bank.json $(ECO_DESIGNS)/umq_bank.json --prefix $(ECO_TREE)
	python3 eco/eco_design.py $(ECO_TREE)/designs/umq.json $(ECO_DESIGNS)/umq.json --prefix $(ECO_TREE)

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# Every run of the ECO tree's bench, with the class rule in the model
eco-sim: eco-tree
	python3 scripts/run_bench.py --design $(ECO_DESIGNS)/umq.json --threads $(THREADS) --out $(BUILD)/eco/sim

# The class run on the base revision, under the base rule
eco-class-base:
	python3 eco/eco_design.py designs/umq.json $(BUILD)/eco/class_base.json --runs "+test=class"
	python3 scripts/run_bench.py --design $(BUILD)/eco/class_base.json --threads $(THREADS) --out $(BUILD)/eco/class_base

# The class run must fail when the model's class rule meets the base RTL
eco-class-fault:
	python3 eco/eco_design.py designs/umq.json $(BUILD)/eco/class_fault.json --runs "+test=class +eco"
	! python3 scripts/run_bench.py --design $(BUILD)/eco/class_fault.json --threads $(THREADS) \
	  --out $(BUILD)/eco/class_fault > $(BUILD)/eco/class_fault.log 2>&1
	grep -Eq "^ERROR cycle [0-9]+: post tag [0-9]+ key [0-9a-f]+ mask [0-9a-f]+ accepted in cycle [0-9]+: got hit .*expected miss" \
	  $(BUILD)/eco/class_fault/test=class,eco.log
	echo "class run failed on the base RTL under the class rule, as it must"

# Function sign-off of the ECO revision at both levels
signoff-eco-function: eco-tree
	signoff run signoff/umq_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_umq_eco
	signoff run signoff/umq_bank_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_umq_bank_eco

# ----------------------------------------------------------------------------
# ECO netlist
# ----------------------------------------------------------------------------
ECO_WORK    ?= $(BUILD)/eco/flow/umq_bank
ECO_THREADS ?= 2

ECO_ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath eco/umq_bank_eco.config.mk) \
             UMQ_ECO_TREE=$(abspath $(ECO_TREE)) \
             WORK_HOME=$(abspath $(ECO_WORK)) \
             FLOW_VARIANT=eco \
             NUM_CORES=$(ECO_THREADS) \
             DONT_USE_CELLS='$(BANK_DONT_USE)'

# Synthesis of the patched tree with the base's settings
eco-synth: eco-tree
	$(ECO_ORFS) synth

# The class term goes in at each compare lane's match net first, one gate
# a point. Whatever still differs takes ECO nets matched to routed base nets
# by simulation and then proven equal by SAT; only unmatched logic is added,
# at patch points whose old drivers stay in place, before the round.
ECO_CONES_WORK ?= $(BUILD)/eco/cones
ECO_CONES_ODB  ?= $(ECO_BANK_RESULTS)/5_eco_cones.odb
ECO_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS        = $(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                  $(ECO_LIB_DIR)/fakeram7_64x256.lib $(ECO_LIB_DIR)/fakeram_256x64.lib
ECO_NETLIST     = printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(1) $(2) \
                  | openroad -exit -no_splash -threads 1 > $(2).log 2>&1 || { tail -5 $(2).log; false; }

eco-cones:
	mkdir -p $(ECO_CONES_WORK)
	$(call ECO_NETLIST,$(ECO_BASE_ODB),$(ECO_CONES_WORK)/base_final.v)
	python3 eco/eco_cones.py $(ECO_CONES_WORK)/base_final.v $(ECO_BANK_RESULTS)/1_2_yosys.v --libs $(ECO_LIBS) \
	  --edit $(ECO_CONES_WORK)/edit.tcl --report $(ECO_CONES_WORK)/cones.txt
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_EDIT=$(ECO_CONES_WORK)/edit.tcl ECO_OUT_ODB=$(ECO_CONES_ODB) \
	  openroad -exit -no_splash -threads $(ECO_THREADS) eco/eco_cones.tcl > $(ECO_CONES_WORK)/eco_cones.log 2>&1 \
	  || { tail -20 $(ECO_CONES_WORK)/eco_cones.log; false; }
	grep "^ECO cones" $(ECO_CONES_WORK)/eco_cones.log

# The patched database against the ECO netlist, at every register input and
# port, by simulation and by proof
eco-cones-check:
	$(call ECO_NETLIST,$(ECO_CONES_ODB),$(ECO_CONES_WORK)/edited.v)
	python3 eco/eco_cones.py $(ECO_CONES_WORK)/base_final.v $(ECO_BANK_RESULTS)/1_2_yosys.v --libs $(ECO_LIBS) \
	  --check $(ECO_CONES_WORK)/edited.v

# The check must fail on the edit with one copied XOR2 made an XNOR2
.PHONY: eco-cones-check-fault

eco-cones-check-fault:
	mkdir -p $(ECO_CONES_WORK)/fault
	sed -E '0,/XOR2x2_ASAP7_75t_(R|L|SL) eco_cell_/s//XNOR2x2_ASAP7_75t_\1 eco_cell_/' \
	  $(ECO_CONES_WORK)/edited.v > $(ECO_CONES_WORK)/fault/edited.v
	! cmp -s $(ECO_CONES_WORK)/edited.v $(ECO_CONES_WORK)/fault/edited.v
	! python3 eco/eco_cones.py $(ECO_CONES_WORK)/base_final.v $(ECO_BANK_RESULTS)/1_2_yosys.v --libs $(ECO_LIBS) \
	  --check $(ECO_CONES_WORK)/fault/edited.v > $(ECO_CONES_WORK)/fault/check.log 2>&1
	grep -q "^ECO CONES FAIL" $(ECO_CONES_WORK)/fault/check.log
	echo "ECO cones check failed on the inverted XOR2, as it must"

# ----------------------------------------------------------------------------
# Physical ECO on the routed bank
# ----------------------------------------------------------------------------
# Synthesis and the cones edit are files, so that eco-bank redoes neither
# while its inputs stand. The parasitics are the base's own extraction.
ECO_SYNTH_V        := $(ECO_BANK_RESULTS)/1_2_yosys.v
ECO_BASE_SDC       ?= $(dir $(ECO_BASE_ODB))6_final.sdc
ECO_SPEF           ?= slow $(abspath $(dir $(ECO_BASE_ODB)))/6_final.spef \
                      fast $(abspath $(dir $(ECO_BASE_ODB)))/6_final.spef
ECO_REPAIR         ?= setup hold
ECO_SETUP_MARGIN   ?= 10
ECO_SETUP_MOVES    ?= vt_swap,swap,buffer
ECO_HOLD_MARGIN    ?= $(BANK_ECO_HOLD_MARGIN)
ECO_ROUTE_PASSES   ?= $(BANK_ECO_ROUTE_PASSES)
ECO_REROUTE        ?=

$(ECO_DESIGNS)/umq_bank.json: $(ECO_PATCH) $(wildcard rtl/*.sv) designs/umq_bank.json designs/umq.json
	$(MAKE) eco-tree

$(ECO_SYNTH_V): $(ECO_DESIGNS)/umq_bank.json flow/umq_bank/config.mk eco/umq_bank_eco.config.mk
	$(ECO_ORFS) synth

$(ECO_CONES_ODB): $(ECO_BASE_ODB) $(ECO_SYNTH_V) eco/eco_cones.py eco/eco_cones.tcl
	$(MAKE) eco-cones

# The first round places and routes the cones. Its parasitics are the
# base's, which leave the new nets as bare pins, so it repairs setup to a
# margin of 10 ps, by swapping flavours and pins and adding buffers only:
# a larger cell is moved in legalisation, and the frozen placement allows
# no base cell to move. It routes the nets whose pins the edit changed.
ECO_ROUTE_RESULTS := $(dir $(ECO_BANK_RESULTS))eco_route

eco-bank-route: $(ECO_CONES_ODB)
	$(ECO_ORFS) FLOW_VARIANT=eco_route run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_round.tcl) RUN_LOG_NAME_STEM=6_eco_round \
	  ECO_INPUT_ODB=$(abspath $(ECO_CONES_ODB)) \
	  ECO_INPUT_SDC=$(abspath $(ECO_BASE_SDC)) \
	  ECO_SPEF='$(ECO_SPEF)' \
	  ECO_EDIT_TCL= \
	  ECO_REROUTE_NETS='$(ECO_REROUTE)' \
	  ECO_REPAIR='$(ECO_REPAIR)' \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SETUP_MOVES=$(ECO_SETUP_MOVES) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_PASSES)
	cp $(ECO_ROUTE_RESULTS)/6_1_fill.sdc $(ECO_ROUTE_RESULTS)/6_final.sdc
	$(ECO_ORFS) FLOW_VARIANT=eco_route do-6_report

# The second round reads the first's own extraction, in which the cones'
# wires appear (the first round's setup of +10.13 ps read -222 ps at
# sign-off on a new net of 56 loads), and repairs again with the same moves.
ECO_CLOSE_SPEF ?= slow $(abspath $(ECO_ROUTE_RESULTS))/6_final.spef \
                  fast $(abspath $(ECO_ROUTE_RESULTS))/6_final.spef

eco-bank: eco-bank-route
	$(ECO_ORFS) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_round.tcl) RUN_LOG_NAME_STEM=6_eco_round \
	  ECO_INPUT_ODB=$(abspath $(ECO_ROUTE_RESULTS))/6_final.odb \
	  ECO_INPUT_SDC=$(abspath $(ECO_ROUTE_RESULTS))/6_final.sdc \
	  ECO_SPEF='$(ECO_CLOSE_SPEF)' \
	  ECO_EDIT_TCL= \
	  ECO_REROUTE_NETS='$(ECO_REROUTE)' \
	  ECO_REPAIR='$(ECO_REPAIR)' \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SETUP_MOVES=$(ECO_SETUP_MOVES) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_PASSES)
	cp $(ECO_BANK_RESULTS)/6_1_fill.sdc $(ECO_BANK_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	ls $(ECO_BANK_RESULTS)/6_final.odb $(ECO_BANK_RESULTS)/6_final.gds $(ECO_BANK_RESULTS)/6_final.v $(ECO_SYNTH_V)

# ----------------------------------------------------------------------------
# Cells added, removed, resized or moved
# ----------------------------------------------------------------------------
ECO_COUNT_WORK ?= $(BUILD)/eco/count
ECO_COUNT      := openroad -python -exit -no_splash -threads 1 scripts/eco_count.py

eco-count:
	$(ECO_COUNT) $(ECO_BASE_ODB) $(ECO_ODB) --out $(ECO_COUNT_WORK)

# The count must fail on a copy of the base with 3% of its cells moved
eco-count-fault:
	mkdir -p $(ECO_COUNT_WORK)/fault
	UMQ_ODB=$(ECO_BASE_ODB) UMQ_BAD_ODB=$(ECO_COUNT_WORK)/fault/moved.odb UMQ_MOVED_PCT=3 \
	  openroad -exit -no_splash -threads 1 eco/move_cells.tcl
	! $(ECO_COUNT) $(ECO_BASE_ODB) $(ECO_COUNT_WORK)/fault/moved.odb \
	  --out $(ECO_COUNT_WORK)/fault > $(ECO_COUNT_WORK)/fault/run.log 2>&1
	grep -Eq "^ECO COUNT FAIL [0-9]+ of [0-9]+ cells \([0-9.]+%, limit 2%\): 0 added, 0 removed, 0 resized, [0-9]+ moved$$" \
	  $(ECO_COUNT_WORK)/fault/run.log
	echo "ECO count failed on 3% of cells moved, as it must"

# ----------------------------------------------------------------------------
# Views and the top's ECO revision
# ----------------------------------------------------------------------------
# The ECO bank's views are written as the base bank's are. The top's own
# netlist, placement and wiring are the closed base top's, since the ECO
# lies inside the banks. Its database is read anew from the closed top's
# DEF with the ECO bank's LEF (flow/scripts/eco_top_db.tcl), so that the
# banks refer to the abstract their ECO layout was written with, and its
# GDS is merged around the ECO bank's layout.
ECO_VIEWS       ?= $(BUILD)/eco/views
ECO_TOP_VIEWS   ?= $(BUILD)/eco/views_top
ECO_TOP_WORK    ?= $(BUILD)/eco/flow/umq
ECO_TOP_RESULTS ?= $(ECO_TOP_WORK)/results/asap7/umq/eco
ECO_TOP_FILES   := 6_final.sdc 6_final.def 6_final.v 6_final.spef
ECO_TOP_ORFS     = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/umq/config.mk) \
                     WORK_HOME=$(abspath $(ECO_TOP_WORK)) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
                     BANK_VIEWS=$(abspath $(ECO_VIEWS)) DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: eco-views eco-top top-eco-views

eco-views:
	$(MAKE) bank-views VIEWS_SOURCE=$(ECO_BANK_RESULTS) VIEWS_DIR=$(ECO_VIEWS)

top-eco-views:
	$(MAKE) top-views VIEWS_SOURCE=$(ECO_BANK_RESULTS) VIEWS_DIR=$(ECO_VIEWS) \
	  TOP_VIEWS_SOURCE=$(ECO_TOP_RESULTS) TOP_VIEWS_DIR=$(ECO_TOP_VIEWS)

eco-top:
	rm -rf $(ECO_TOP_RESULTS)
	mkdir -p $(ECO_TOP_RESULTS) $(subst /results/,/logs/,$(ECO_TOP_RESULTS)) $(subst /results/,/reports/,$(ECO_TOP_RESULTS))
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(ECO_TOP_RESULTS)/
	cp $(addprefix $(TOP_CLOSED)/,$(ECO_TOP_FILES)) $(ECO_TOP_RESULTS)/
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_top_db.tcl) RUN_LOG_NAME_STEM=6_eco_top \
	  ECO_TOP_DEF=$(abspath $(TOP_CLOSED))/6_final.def ECO_TOP_ODB=$(abspath $(ECO_TOP_RESULTS))/6_final.odb
	$(ECO_TOP_ORFS) do-gds
	ls $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.gds
