# ============================================================================
# Makefile : builds, tests and signs off Gilding-UMQ
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 4
FLOW_THREADS ?= 8

.PHONY: all sim lint model hash ci signoff-function signoff-early-bank check-floorplan check-floorplan-fault xcheck xcheck-fault scan-shift scan-shift-fault top-scan-shift top-scan-shift-fault clean

all: sim

include flow/umq_bank/flow.mk
include flow/umq_bank/views.mk
include flow/own_checks.mk
include eco/eco.mk
include tests/mutants.mk

TOP_WORK    ?= $(BUILD)/flow/umq
TOP_RESULTS  = $(TOP_WORK)/results/asap7/umq/base
TOP_ORFS     = $(MAKE) -j 1 -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(abspath flow/umq/config.mk) \
                 WORK_HOME=$(abspath $(TOP_WORK)) \
                 NUM_CORES=$(BANK_THREADS) \
                 DONT_USE_CELLS='$(BANK_DONT_USE)'

include flow/umq/views.mk

.PHONY: top-synth top-place top-cts top-clock-report top-route top-final top-picture top-spine-cut signoff-early-top print-ci-steps

top-synth:
	$(TOP_ORFS) synth

top-place:
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

# Clock arrival by tap and bank on the top's tree, one corner a session
TOP_CLOCK_ODB    ?= $(TOP_RESULTS)/4_cts.odb
TOP_CLOCK_SDC    ?= $(TOP_RESULTS)/4_cts.sdc
TOP_CLOCK_CORNER ?= slow
TOP_CLOCK_VIEWS  ?= $(BUILD)/views

top-clock-report:
	UMQ_ODB=$(TOP_CLOCK_ODB) UMQ_SDC=$(TOP_CLOCK_SDC) CORNER=$(TOP_CLOCK_CORNER) \
	  UMQ_BANK_VIEWS=$(TOP_CLOCK_VIEWS) UMQ_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  UMQ_OUT=$(BUILD)/top_clock openroad -exit -no_splash -threads 2 flow/scripts/top_clock_report.tcl

top-route:
	$(TOP_ORFS) route

top-final:
	$(TOP_ORFS) finish

# One stage alone on the previous stage's database, as for the bank
top-stage-%:
	$(TOP_ORFS) do-$*

# Picture of the routed top for the README, clock wires alone
top-picture:
	ODB=$(TOP_CLOSED)/6_final.odb PICTURE=runs/umq_route.png PICTURE_CLOCK_ONLY=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/scripts/top_picture.tcl

# Spine cut: east-west nets against free tracks at the selector
top-spine-cut:
	UMQ_ODB=$(TOP_RESULTS)/3_place.odb openroad -exit -no_splash -threads 2 scripts/spine_cut.tcl

# ----------------------------------------------------------------------------
# ECO round on the routed top
# ----------------------------------------------------------------------------
# The bank's round (flow/scripts/eco_round.tcl) on the routed top: repair
# on the given parasitics, legalisation of new and resized cells only, and
# an incremental route, as variant eco_round, whose finish report and GDS
# follow. TOP_ECO_SPEF gives corner and file pairs that belong to the
# input database, the flow's own extraction by default or sign-off's.
# The setup margin is 20 ps and the hold margin 5 ps, since after repair at
# 5 ps and 2 ps on the views (run 33) flat timing read setup misses of up to
# 19 ps and hold misses of 0.3 ps. TOP_ECO_CLEAR_NDR takes the clock root
# nets' rule off their kept wires before the route, and TOP_ECO_MODE_SDC is
# read after the parasitics, so that the port budgets count from the mean
# clock arrival of this layout (both in flow/scripts/eco_round.tcl).
TOP_ECO_VARIANT      ?= eco_round
TOP_ECO_INPUT        ?= $(TOP_RESULTS)
# A round's extraction at both corners, from the results folder $(1)
TOP_ROUND_SPEF        = slow $(abspath $(1))/6_final.spef fast $(abspath $(1))/6_final.spef
TOP_ECO_SPEF         ?= $(call TOP_ROUND_SPEF,$(TOP_ECO_INPUT))
TOP_ECO_REPAIR       ?= design setup hold
TOP_ECO_SLEW_MARGIN  ?= 10
TOP_ECO_CAP_MARGIN   ?= 10
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_HOLD_MARGIN  ?= 5
TOP_ECO_ROUTE_PASSES ?= 10
TOP_ECO_SETUP_PASSES ?= 3
TOP_ECO_CLEAR_NDR    ?= 1
TOP_ECO_MODE_SDC     ?= flow/umq/umq.flow.sdc
TOP_ECO_RESULTS       = $(TOP_WORK)/results/asap7/umq/$(TOP_ECO_VARIANT)

# The closed top, the third round's result (below), which sign-off, the
# own checks, the views and the ECO revision read
TOP_ROUND_RESULTS     = $(TOP_WORK)/results/asap7/umq/eco_round
TOP_CLOSE_RESULTS     = $(TOP_WORK)/results/asap7/umq/eco_close
TOP_CLOSED            = $(TOP_WORK)/results/asap7/umq/eco_final

# The round's first edit trims the banks' clock branch (the flavour of each
# of its seven buffers) to the top's mean clock arrival, from the flat
# sessions' bank offsets: on run 51's top after its first round the banks'
# registers stood -2.8 to +18.2 ps from the top's, unevenly by bank pair.
# The banks' timing views give each output its latest clock to output, so
# hold repair on them passes paths from bank to top registers that flat
# timing fails. The round's second edit puts one delay cell ahead of each
# endpoint that the flat sessions of the routed top list as a hold miss,
# or as meeting hold by less than TOP_FLAT_HOLD_WITHIN ps where setup has
# TOP_FLAT_HOLD_SETUP_ROOM ps to spare.
TOP_ECO_EDIT         ?= flow/scripts/top_bank_clock_trim.tcl flow/scripts/top_flat_hold.tcl \
                        flow/scripts/top_port_buffers.tcl flow/scripts/top_slew_split.tcl
TOP_FLAT_HOLD_OUT    ?= $(BUILD)/own_checks/flat_routed
TOP_FLAT_HOLD_TABLES ?= $(addprefix $(abspath $(TOP_FLAT_HOLD_OUT))/,flat_func_slow.tsv flat_func_fast.tsv \
                          flat_shift_slow.tsv flat_shift_fast.tsv)
TOP_FLAT_HOLD_CELL   ?= HB4xp67_ASAP7_75t_R
TOP_FLAT_HOLD_COVER  ?= 35
TOP_FLAT_HOLD_WITHIN ?= 5
TOP_FLAT_HOLD_SETUP_ROOM ?= 150

# The third edit puts a buffer at each input port whose nearest load
# stands farther than TOP_PORT_BUFFER_REACH um off (run 36: five ports,
# scan_in[1] at 137 um, whose path missed setup by 25.6 ps)
TOP_PORT_BUFFER_CELL  ?= BUFx4f_ASAP7_75t_R
TOP_PORT_BUFFER_REACH ?= 50

# The fourth puts a repeater halfway along each wire whose extracted slew
# at a cell input exceeds TOP_SLEW_SPLIT_LIMIT ps, which repair_design,
# timing wires by the platform's resistance, does not see (run 38:
# place10863/A at 322 ps, 136 ps by the platform's figures)
TOP_SLEW_SPLIT_CELL  ?= BUFx4f_ASAP7_75t_R
TOP_SLEW_SPLIT_LIMIT ?= 290

.PHONY: top-eco-round top-flat-hold-tables

# Flat sessions of the routed top before its round, with the flow's SPEF
top-flat-hold-tables:
	$(MAKE) -j 2 flat-session-func-slow flat-session-func-fast flat-session-shift-slow flat-session-shift-fast \
	  OWN_TOP=$(TOP_ECO_INPUT) FLAT_OUT=$(TOP_FLAT_HOLD_OUT)

top-eco-round:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_round.tcl) RUN_LOG_NAME_STEM=6_eco_round \
	  ECO_INPUT_ODB=$(abspath $(TOP_ECO_INPUT))/6_final.odb \
	  ECO_INPUT_SDC=$(abspath $(TOP_ECO_INPUT))/6_final.sdc \
	  ECO_SPEF='$(TOP_ECO_SPEF)' \
	  ECO_EDIT_TCL='$(if $(TOP_ECO_EDIT),$(abspath $(TOP_ECO_EDIT)))' \
	  TOP_FLAT_HOLD_WITHIN=$(TOP_FLAT_HOLD_WITHIN) \
	  TOP_FLAT_HOLD_SETUP_ROOM=$(TOP_FLAT_HOLD_SETUP_ROOM) \
	  TOP_PORT_BUFFER_CELL=$(TOP_PORT_BUFFER_CELL) \
	  TOP_SLEW_SPLIT_CELL=$(TOP_SLEW_SPLIT_CELL) \
	  TOP_SLEW_SPLIT_LIMIT=$(TOP_SLEW_SPLIT_LIMIT) \
	  TOP_PORT_BUFFER_REACH=$(TOP_PORT_BUFFER_REACH) \
	  TOP_FLAT_HOLD_TABLES='$(TOP_FLAT_HOLD_TABLES)' \
	  TOP_FLAT_HOLD_CELL=$(TOP_FLAT_HOLD_CELL) \
	  TOP_FLAT_HOLD_COVER=$(TOP_FLAT_HOLD_COVER) \
	  ECO_REPAIR='$(TOP_ECO_REPAIR)' \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_SETUP_PASSES=$(TOP_ECO_SETUP_PASSES) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_PASSES) \
	  ECO_CLEAR_NDR=$(TOP_ECO_CLEAR_NDR) \
	  ECO_MODE_SDC=$(if $(TOP_ECO_MODE_SDC),$(abspath $(TOP_ECO_MODE_SDC))) \
	  ECO_FRESH_GLOBAL_ROUTE=$(TOP_ECO_FRESH_GLOBAL_ROUTE)
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds

# The second round (variant eco_close) starts from the first's result. It
# reads the first round's own extraction, in which the nets that the first
# round's repair_design made have wires (they were bare pins in its own
# session, and sign-off of run 36 found setup -25.6 ps and one slew pin
# behind them), and puts a delay cell ahead of each hold miss that flat
# sessions of the first round's result list. Its hold margin on the views
# is 10 ps: run 36's views held 5 ps at the endpoints from bank 2 to 6's
# report_key, where flat timing read up to 1.45 ps of miss.
TOP_CLOSE_FLAT_OUT    ?= $(BUILD)/own_checks/flat_round
TOP_CLOSE_SPEF        ?= $(call TOP_ROUND_SPEF,$(TOP_ROUND_RESULTS))
TOP_CLOSE_HOLD_MARGIN ?= 10

# The second and third rounds route the whole top globally after their
# edits, since the first round's guides stopped the second's repair_design
# (RSZ-0074, run 51; flow/scripts/eco_round.tcl)
TOP_ECO_FRESH_GLOBAL_ROUTE ?= 0

.PHONY: top-close-flat-hold-tables top-eco-close

top-close-flat-hold-tables:
	$(MAKE) top-flat-hold-tables TOP_ECO_INPUT=$(TOP_ROUND_RESULTS) TOP_FLAT_HOLD_OUT=$(TOP_CLOSE_FLAT_OUT)

top-eco-close:
	$(MAKE) top-eco-round TOP_ECO_VARIANT=eco_close TOP_ECO_INPUT=$(TOP_ROUND_RESULTS) \
	  TOP_ECO_SPEF='$(TOP_CLOSE_SPEF)' TOP_FLAT_HOLD_OUT=$(TOP_CLOSE_FLAT_OUT) \
	  TOP_ECO_HOLD_MARGIN=$(TOP_CLOSE_HOLD_MARGIN) TOP_ECO_FRESH_GLOBAL_ROUTE=1

# The third round (variant eco_final) puts a delay cell ahead of each hold
# miss and near miss that flat sessions of the second round's result list,
# with no trim: the second round's trim moves the banks' clock after its
# tables were taken, and on run 51 it left scan_out[2] at -1.21 ps (FF,
# both modes) in flat timing, where the second round's tables had read
# over 10 ps. It then repairs setup and hold on the second round's
# extraction, since the second round times the nets that its repairs make
# on their global routes: on run 52 it ended at +20.25 ps by its own
# timing, and the extracted views read -10.01 ps at u_bank7/ins_desc[47].
TOP_FINAL_FLAT_OUT    ?= $(BUILD)/own_checks/flat_close
TOP_FINAL_SPEF        ?= $(call TOP_ROUND_SPEF,$(TOP_CLOSE_RESULTS))

.PHONY: top-final-flat-hold-tables top-eco-final

top-final-flat-hold-tables:
	$(MAKE) top-flat-hold-tables TOP_ECO_INPUT=$(TOP_CLOSE_RESULTS) TOP_FLAT_HOLD_OUT=$(TOP_FINAL_FLAT_OUT)

top-eco-final:
	$(MAKE) top-eco-round TOP_ECO_VARIANT=eco_final TOP_ECO_INPUT=$(TOP_CLOSE_RESULTS) \
	  TOP_ECO_SPEF='$(TOP_FINAL_SPEF)' TOP_FLAT_HOLD_OUT=$(TOP_FINAL_FLAT_OUT) \
	  TOP_ECO_EDIT=flow/scripts/top_flat_hold.tcl TOP_ECO_REPAIR='setup hold' TOP_ECO_FRESH_GLOBAL_ROUTE=1

# ----------------------------------------------------------------------------
# RTL and bench
# ----------------------------------------------------------------------------
hash:
	python3 tools/gen_h3.py > rtl/umq_h3_pkg.sv

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module umq \
	  $$(python3 -c "import json; print(' '.join(json.load(open('designs/umq.json'))['files']))") \
	  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv

sim:
	python3 scripts/run_bench.py --threads $(THREADS) --out $(BUILD)/sim

model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Sign-off in CI
# ----------------------------------------------------------------------------
.PHONY: signoff-function-top signoff-function-bank bank-global-place top-synth-blackbox

signoff-function: signoff-function-top signoff-function-bank

signoff-function-top:
	signoff run signoff/umq.toml -j $(CI_TOP_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_umq

signoff-function-bank:
	signoff run signoff/umq_bank.toml -j $(CI_BANK_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_umq_bank

# The early run takes the bank at global placement, where the scan chains
# are stitched, while the flow goes on to the placed database. The own
# floorplan check needs that one, as global placement leaves cells in the
# SRAM keep-outs, supply pins open and the SLVT share above its cap.
BANK_GLOBAL_ODB = $(BANK_RESULTS)/3_3_place_gp.odb

bank-global-place:
	$(BANK_ORFS) $(abspath $(BANK_GLOBAL_ODB))

signoff-early-bank:
	signoff run signoff/umq_bank.toml -j 1 --early $(BANK_GLOBAL_ODB) --out $(BUILD)/signoff/early_umq_bank

# The top's early run has no bank Liberty to read yet, so CI synthesizes the
# top with the bank as a black box, in a work area of its own, and need not
# wait for the bank's views.
top-synth-blackbox signoff-early-top: TOP_WORK = $(BUILD)/flow/umq_blackbox

top-synth-blackbox:
	$(TOP_ORFS) BANK_BLACKBOX=1 $(abspath $(TOP_RESULTS))/1_2_yosys.v

signoff-early-top:
	signoff run signoff/umq.toml -j 1 --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early_umq

# Lanes of CI, between bars, run side by side. The stages of a lane run in
# order, and the steps of a stage joined by + run side by side. The top's
# mutants take most of CI's time, so its function step has a lane and 6
# threads of its own; the bank's function step takes 3, the bank flow 4,
# its early run and the third lane one each: at most 15 threads pinned at
# once on the 15 cores, and 9 once the bank flow's lane has ended.
CI_TOP_JOBS     ?= 6
CI_BANK_JOBS    ?= 3
CI_BANK_THREADS ?= 4

CI_STEPS := signoff-function-top \
          | signoff-function-bank \
          | top-synth-blackbox signoff-early-top xcheck xcheck-fault mutant-proof mutant-proof-fault \
          | bank-global-place signoff-early-bank+bank-place check-floorplan+check-floorplan-fault

ci:
	BANK_THREADS=$(CI_BANK_THREADS) bash scripts/ci_lanes.sh

print-ci-steps:
	@echo "$(CI_STEPS)" | tr '|' '\n'

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Both levels and both revisions from the RTL to GDS, their sign-off runs,
# recorded, and the own checks. Steps that do not wait for each other run
# side by side (make -j 3 over the graph below). The thread counts follow
# the longest chain: the bank's layout has the machine to itself, the top's
# layout then takes most of it while the ECO bank and the bank-level
# sign-off runs go beside it on few threads, and the two top-level sign-off
# runs share it at the end. A sign-off step that fails still lets the steps
# after it run; its exit status is kept under $(STAMPS) and the last step
# fails if any of them failed.
SIGNOFF_THREADS      ?= 6
SIGNOFF_SIDE_THREADS ?= 2
SIGNOFF_BANK_THREADS ?= 14
SIGNOFF_TOP_THREADS  ?= 12
STAMPS              := $(BUILD)/stamps

# The runs write their figures to runs/signoff.csv. A release is signed off
# with SIGNOFF_FLAG=--release in place, which applies the release bars and
# compares the figures with the committed runs/signoff.csv.
SIGNOFF_FLAG         ?= --record

.PHONY: signoff signoff-graph signoff-checks signoff-bank signoff-top views release-hashes

views: bank-views top-views

signoff-bank:
	signoff run signoff/umq_bank.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAG) --out $(BUILD)/signoff/umq_bank

signoff-top:
	signoff run signoff/umq.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAG) --out $(BUILD)/signoff/umq

signoff-checks: signoff-bank signoff-top own-checks

# The GDS files carry their time of writing, so only the databases are hashed
RELEASE_FILES = $(foreach results,$(BANK_CLOSED) $(ECO_BANK_RESULTS) $(TOP_CLOSED) $(ECO_TOP_RESULTS), \
                  $(results)/6_final.odb)

release-hashes:
	mkdir -p $(BUILD)/release
	sha256sum $(RELEASE_FILES) | tee $(BUILD)/release/hashes.txt

signoff:
	mkdir -p $(STAMPS)
	$(MAKE) -j 3 signoff-graph

signoff-graph: $(STAMPS)/verdict

# Layout
$(STAMPS)/bank:
	$(MAKE) bank-final BANK_THREADS=$(SIGNOFF_BANK_THREADS)
	$(MAKE) bank-close BANK_THREADS=$(SIGNOFF_BANK_THREADS)
	touch $@

$(STAMPS)/views: $(STAMPS)/bank
	$(MAKE) bank-views-late
	touch $@

$(STAMPS)/top: $(STAMPS)/views
	$(MAKE) top-final BANK_VIEWS=$(abspath $(BUILD)/views) BANK_THREADS=$(SIGNOFF_TOP_THREADS)
	$(MAKE) top-flat-hold-tables
	$(MAKE) top-eco-round BANK_THREADS=$(SIGNOFF_TOP_THREADS)
	$(MAKE) top-close-flat-hold-tables
	$(MAKE) top-eco-close BANK_THREADS=$(SIGNOFF_TOP_THREADS)
	$(MAKE) top-final-flat-hold-tables
	$(MAKE) top-eco-final BANK_THREADS=$(SIGNOFF_TOP_THREADS)
	touch $@

$(STAMPS)/eco-bank: $(STAMPS)/bank
	$(MAKE) eco-bank
	$(MAKE) eco-views
	touch $@

$(STAMPS)/eco-top: $(STAMPS)/top $(STAMPS)/eco-bank
	$(MAKE) eco-top
	touch $@

# Sign-off runs and own checks, each status kept
$(STAMPS)/signoff-bank: $(STAMPS)/bank
	$(MAKE) signoff-bank SIGNOFF_THREADS=$(SIGNOFF_SIDE_THREADS); echo $$? > $@

$(STAMPS)/signoff-top: $(STAMPS)/top $(STAMPS)/signoff-bank
	$(MAKE) signoff-top; echo $$? > $@

$(STAMPS)/signoff-bank-eco: $(STAMPS)/eco-bank $(STAMPS)/signoff-bank
	{ $(MAKE) eco-count && signoff run signoff/umq_bank_eco.toml -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAG) \
	    --out $(BUILD)/signoff/umq_bank_eco; }; echo $$? > $@

$(STAMPS)/signoff-top-eco: $(STAMPS)/eco-top $(STAMPS)/signoff-bank-eco
	signoff run signoff/umq_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAG) --out $(BUILD)/signoff/umq_eco; echo $$? > $@

$(STAMPS)/own-checks: $(STAMPS)/signoff-top
	$(MAKE) -k own-checks top-scan-shift scan-shift; echo $$? > $@

# The bank's early views, beside the top's layout
$(STAMPS)/views-min: $(STAMPS)/views
	$(MAKE) bank-views; echo $$? > $@

# Hand-off views of both levels and revisions, and the hashes of the
# databases that sign-off and the views read. The three corners of a level
# are written side by side (one after another, the top's took about 1 h
# 40 min in run 48).
$(STAMPS)/hand-off: $(STAMPS)/top $(STAMPS)/eco-top $(STAMPS)/views-min
	{ $(MAKE) -j 3 top-views && $(MAKE) -j 3 top-eco-views && $(MAKE) release-hashes; }; echo $$? > $@

$(STAMPS)/verdict: $(STAMPS)/signoff-bank $(STAMPS)/signoff-top $(STAMPS)/signoff-bank-eco \
                   $(STAMPS)/signoff-top-eco $(STAMPS)/own-checks $(STAMPS)/views-min $(STAMPS)/hand-off
	for step in $(notdir $^); do echo "$$step: exit status $$(cat $(STAMPS)/$$step)"; done
	! grep -qv '^0$$' $^

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
BANK_RESULTS ?= $(BUILD)/flow/umq_bank/results/asap7/umq_bank/base
CHECK_ODB    ?= $(BANK_RESULTS)/3_place.odb
OPENROAD     := openroad -exit -no_splash -threads 4

check-floorplan:
	UMQ_STAGE=start UMQ_ODB=$(BANK_RESULTS)/2_floorplan.odb UMQ_CONFIG=flow/umq_bank/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl
	UMQ_STAGE=placed UMQ_ODB=$(CHECK_ODB) UMQ_CONFIG=flow/umq_bank/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a key SRAM turned away from the compare column
check-floorplan-fault:
	mkdir -p $(BUILD)/check
	UMQ_ODB=$(CHECK_ODB) UMQ_BAD_ODB=$(BUILD)/check/rotated.odb $(OPENROAD) tests/faults/rotate_key_ram.tcl
	! UMQ_STAGE=placed UMQ_ODB=$(BUILD)/check/rotated.odb UMQ_CONFIG=flow/umq_bank/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/rotated.log 2>&1
	grep -q "^FAIL macro " $(BUILD)/check/rotated.log
	echo "floorplan check failed on the rotated key SRAM, as it must"

scan-shift:
	SCAN_WORK=$(BUILD)/scan scripts/scan_shift.sh $(BANK_CLOSED)/6_final.v \
	  $(BUILD)/flow/umq_bank/reports/asap7/umq_bank/base/3_scan_chains.rpt

# The shift must fail on two neighbouring flops that swap scan inputs
scan-shift-fault:
	mkdir -p $(BUILD)/scan/fault
	UMQ_NETLIST=$(BANK_CLOSED)/6_final.v UMQ_BAD_NETLIST=$(BUILD)/scan/fault/umq_bank.v \
	  UMQ_CHAIN_REPORT=$(BUILD)/flow/umq_bank/reports/asap7/umq_bank/base/3_scan_chains.rpt \
	  openroad -exit -no_splash -threads 2 tests/faults/swap_scan_inputs.tcl
	! SCAN_WORK=$(BUILD)/scan/fault scripts/scan_shift.sh $(BUILD)/scan/fault/umq_bank.v \
	  $(BUILD)/flow/umq_bank/reports/asap7/umq_bank/base/3_scan_chains.rpt > $(BUILD)/scan/fault/run.log 2>&1
	grep -q "^SCAN FAIL chain 2 cycle " $(BUILD)/scan/fault/run.log
	echo "scan shift failed on the swapped scan inputs, as it must"

# Top chains through the eight banks, on the top's netlist and the bank's
TOP_SCAN_NETLIST  ?= $(TOP_CLOSED)/6_final.v
TOP_SCAN_REPORT   ?= $(TOP_WORK)/reports/asap7/umq/base/3_scan_chains_top.rpt
BANK_SCAN_NETLIST ?= $(BANK_CLOSED)/6_final.v
BANK_SCAN_REPORT  ?= $(BUILD)/flow/umq_bank/reports/asap7/umq_bank/base/3_scan_chains.rpt

top-scan-shift:
	SCAN_WORK=$(BUILD)/scan_top scripts/top_scan_shift.sh $(TOP_SCAN_NETLIST) $(TOP_SCAN_REPORT) \
	  $(BANK_SCAN_NETLIST) $(BANK_SCAN_REPORT)

# The shift must fail on two neighbouring top flops that swap scan inputs
top-scan-shift-fault:
	mkdir -p $(BUILD)/scan_top/fault
	UMQ_NETLIST=$(TOP_SCAN_NETLIST) UMQ_CHAIN_REPORT=$(TOP_SCAN_REPORT) \
	  UMQ_BAD_NETLIST=$(BUILD)/scan_top/fault/umq.v \
	  openroad -exit -no_splash -threads 2 tests/scan/top_swap_scan_inputs.tcl
	! SCAN_WORK=$(BUILD)/scan_top/fault scripts/top_scan_shift.sh $(BUILD)/scan_top/fault/umq.v $(TOP_SCAN_REPORT) \
	  $(BANK_SCAN_NETLIST) $(BANK_SCAN_REPORT) > $(BUILD)/scan_top/fault/run.log 2>&1
	grep -q "^SCAN FAIL chain 1 cycle " $(BUILD)/scan_top/fault/run.log
	echo "top scan shift failed on the swapped scan inputs, as it must"

# Four-state reset check of the control outputs in Icarus
xcheck:
	bash scripts/xcheck.sh $(BUILD)/xcheck

# The check must fail on a result port valid flop without reset, in a patched copy
xcheck-fault:
	rm -rf $(BUILD)/xcheck/fault
	mkdir -p $(BUILD)/xcheck/fault
	cp -r designs rtl sim scripts tests $(BUILD)/xcheck/fault/
	patch -d $(BUILD)/xcheck/fault -p1 < tests/faults/xcheck_lost_reset.patch
	! (cd $(BUILD)/xcheck/fault && bash scripts/xcheck.sh out)
	tail -n 1 $(BUILD)/xcheck/fault/out/xcheck.log | \
	  grep -Eq "^XCHECK FAIL (ins_ready|post_ready|res_valid|res_hit|ahb_hreadyout|ahb_hresp) is "
	echo "xcheck failed on the result port valid flop without reset, as it must"

clean:
	rm -rf $(BUILD)/sim $(BUILD)/signoff
