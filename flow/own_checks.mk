# ============================================================================
# own_checks.mk : the project's checks beside the sign-off command
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
OWN_BANK      ?= $(BUILD)/flow/umq_bank/results/asap7/umq_bank/eco_round
OWN_TOP       ?= $(BUILD)/flow/umq/results/asap7/umq/eco_final
OWN_BANK_RUN  ?= $(BUILD)/signoff/umq_bank
OWN_TOP_RUN   ?= $(BUILD)/signoff/umq
OWN_OUT       ?= $(BUILD)/own_checks
OWN_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_OPENROAD  := openroad -exit -no_splash -threads 1

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# An empty top SPEF times the top's wires as ideal, and the verdict fails.
FLAT_TOP_NETLIST    ?= $(OWN_TOP)/6_final.v
FLAT_TOP_SPEF_SLOW  ?= $(OWN_TOP)/6_final.spef
FLAT_TOP_SPEF_FAST  ?= $(OWN_TOP)/6_final.spef
FLAT_BANK_NETLIST   ?= $(OWN_BANK)/6_final.v
FLAT_BANK_SPEF_SLOW ?= $(OWN_BANK)/6_final.spef
FLAT_BANK_SPEF_FAST ?= $(OWN_BANK)/6_final.spef
FLAT_SDC_FUNC       ?= flow/umq/umq.func.sdc
FLAT_SDC_SHIFT      ?= flow/umq/umq.shift.sdc
FLAT_OUT            ?= $(OWN_OUT)/flat

IR_BANK_RUN      ?= $(OWN_BANK_RUN)
IR_TOP_RUN       ?= $(OWN_TOP_RUN)
IR_LIMIT_PCT     ?= 3.0
CLOCK_WINDOW_PCT ?= 5.0
CLOCK_WINDOW_PS  ?= 30.0
CLOCK_LEVEL_PS   ?= 15.0
CLOCK_EDGE_PS    ?= 5.0
CHANNEL_ODB      ?= $(OWN_TOP)/6_final.odb
CHANNEL_LIMIT_UM ?= 10.0
SHARE_BANK_ODB   ?= $(OWN_BANK)/6_final.odb
SHARE_TOP_ODB    ?= $(OWN_TOP)/6_final.odb
HOLD_LIMIT_PCT   ?= 8.0
SLVT_LIMIT_PCT   ?= 28.0

.PHONY: own-checks flat-timing flat-timing-fault flat-timing-clock-fault flat-timing-join-fault flat-sessions ir-sum ir-sum-fault clock-skew clock-skew-fault \
        channel-width channel-width-fault hold-share hold-share-fault slvt-share slvt-share-fault

own-checks: flat-timing clock-skew ir-sum channel-width hold-share slvt-share

# ----------------------------------------------------------------------------
# Flat timing sessions
# ----------------------------------------------------------------------------
# One sta session per mode and corner, each on one thread. With common path
# pessimism removal every bank register launches under its own clock tag, so
# a session took 43 to 52 minutes and 17 GB on the placed top, and make -j2
# is the most that fits in 48 GB.
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_TABLES   := $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/flat_$(subst -,_,$(session)).tsv)
FLAT_TARGETS  := $(addprefix flat-session-,$(FLAT_SESSIONS))

.PHONY: $(FLAT_TARGETS)

flat-sessions: $(FLAT_TARGETS)

$(FLAT_TARGETS): flat-session-%:
	mkdir -p $(FLAT_OUT)
	UMQ_MODE=$(word 1,$(subst -, ,$*)) UMQ_CORNER=$(word 2,$(subst -, ,$*)) \
	  UMQ_SDC=$(if $(filter func-%,$*),$(FLAT_SDC_FUNC),$(FLAT_SDC_SHIFT)) \
	  UMQ_TOP_NETLIST=$(FLAT_TOP_NETLIST) UMQ_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  UMQ_TOP_SPEF=$(if $(filter %-slow,$*),$(FLAT_TOP_SPEF_SLOW),$(FLAT_TOP_SPEF_FAST)) \
	  UMQ_BANK_SPEF=$(if $(filter %-slow,$*),$(FLAT_BANK_SPEF_SLOW),$(FLAT_BANK_SPEF_FAST)) \
	  UMQ_LIB_DIR=$(OWN_LIB_DIR) UMQ_OUT=$(FLAT_OUT) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$(subst -,_,$*).log 2>&1 || \
	  { tail -n 5 $(FLAT_OUT)/flat_$(subst -,_,$*).log; exit 1; }
	tail -n 1 $(FLAT_OUT)/flat_$(subst -,_,$*).log

flat-timing: flat-sessions
	python3 scripts/flat_timing.py --out $(OWN_OUT) $(FLAT_TABLES)

# The check must fail on a long chain of delay cells before a bank's data pin
flat-timing-fault:
	rm -rf $(OWN_OUT)/fault_flat
	mkdir -p $(OWN_OUT)/fault_flat
	python3 tests/faults/delay_bank_pin.py $(FLAT_TOP_NETLIST) $(OWN_OUT)/fault_flat/umq.v u_bank3 ins_valid 60 \
	  $(FLAT_TOP_SPEF_SLOW) $(OWN_OUT)/fault_flat/umq.spef
	UMQ_MODE=func UMQ_CORNER=slow UMQ_SDC=$(FLAT_SDC_FUNC) \
	  UMQ_TOP_NETLIST=$(OWN_OUT)/fault_flat/umq.v UMQ_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  UMQ_TOP_SPEF=$(OWN_OUT)/fault_flat/umq.spef UMQ_BANK_SPEF=$(FLAT_BANK_SPEF_SLOW) \
	  UMQ_LIB_DIR=$(OWN_LIB_DIR) UMQ_OUT=$(OWN_OUT)/fault_flat \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(OWN_OUT)/fault_flat/session.log 2>&1
	! python3 scripts/flat_timing.py --out $(OWN_OUT)/fault_flat $(OWN_OUT)/fault_flat/flat_func_slow.tsv \
	  > $(OWN_OUT)/fault_flat/verdict.log
	tail -n 1 $(OWN_OUT)/fault_flat/verdict.log | grep -q "^FLAT_TIMING FAIL negative slack: setup func slow "
	grep -q "^func slow setup across bank pins: worst -[0-9.]* ps from .* to u_bank3/" $(OWN_OUT)/fault_flat/verdict.log
	echo "flat timing failed on the delayed u_bank3/ins_valid, as it must"

# The check must fail on a register that no clock reaches, here the first
# sink of a finished shift session's table with its clock taken away
flat-timing-clock-fault:
	rm -rf $(OWN_OUT)/fault_unclocked
	mkdir -p $(OWN_OUT)/fault_unclocked
	awk -F '\t' -v OFS='\t' '$$1 == "sink" && !done { $$2 = "none"; NF = 3; done = 1 } { print }' \
	  $(FLAT_OUT)/flat_shift_slow.tsv > $(OWN_OUT)/fault_unclocked/flat_shift_slow.tsv
	! python3 scripts/flat_timing.py --out $(OWN_OUT)/fault_unclocked $(OWN_OUT)/fault_unclocked/flat_shift_slow.tsv \
	  > $(OWN_OUT)/fault_unclocked/verdict.log
	tail -n 1 $(OWN_OUT)/fault_unclocked/verdict.log | grep -q "no clock reaches shift slow 1 registers, first "
	echo "flat timing failed on the register without a clock, as it must"

# Both checks must fail on a session whose nets across bank pins were not
# joined, where those nets keep only the top's piece of their parasitics
flat-timing-join-fault:
	rm -rf $(OWN_OUT)/fault_join
	mkdir -p $(OWN_OUT)/fault_join
	UMQ_MODE=func UMQ_CORNER=slow UMQ_SDC=$(FLAT_SDC_FUNC) UMQ_JOIN_BANK_NETS=0 \
	  UMQ_TOP_NETLIST=$(FLAT_TOP_NETLIST) UMQ_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  UMQ_TOP_SPEF=$(FLAT_TOP_SPEF_SLOW) UMQ_BANK_SPEF=$(FLAT_BANK_SPEF_SLOW) \
	  UMQ_LIB_DIR=$(OWN_LIB_DIR) UMQ_OUT=$(OWN_OUT)/fault_join \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(OWN_OUT)/fault_join/session.log 2>&1
	! python3 scripts/flat_timing.py --out $(OWN_OUT)/fault_join $(OWN_OUT)/fault_join/flat_func_slow.tsv \
	  > $(OWN_OUT)/fault_join/verdict.log
	tail -n 1 $(OWN_OUT)/fault_join/verdict.log | grep -q "^FLAT_TIMING FAIL .*drivers whose net is partly without parasitics"
	! python3 scripts/clock_skew.py --out $(OWN_OUT)/fault_join $(OWN_OUT)/fault_join/flat_func_slow.tsv \
	  > $(OWN_OUT)/fault_join/skew.log
	tail -n 1 $(OWN_OUT)/fault_join/skew.log | grep -q "^CLOCK_SKEW FAIL .* drivers have parasitics on only part of their net"
	echo "flat timing and clock skew failed on the unjoined nets across bank pins, as they must"

# ----------------------------------------------------------------------------
# Clock skew and insertion delay across both levels
# ----------------------------------------------------------------------------
clock-skew: flat-sessions
	python3 scripts/clock_skew.py --window-pct $(CLOCK_WINDOW_PCT) --window-ps $(CLOCK_WINDOW_PS) \
	  --level-ps $(CLOCK_LEVEL_PS) --edge-ps $(CLOCK_EDGE_PS) \
	  --out $(OWN_OUT) $(FLAT_TABLES)

# The check must fail on delay cells before one bank's clock pin
clock-skew-fault:
	rm -rf $(OWN_OUT)/fault_clock
	mkdir -p $(OWN_OUT)/fault_clock
	python3 tests/faults/delay_bank_pin.py $(FLAT_TOP_NETLIST) $(OWN_OUT)/fault_clock/umq.v u_bank3 clk 4 \
	  $(FLAT_TOP_SPEF_SLOW) $(OWN_OUT)/fault_clock/umq.spef
	UMQ_MODE=func UMQ_CORNER=slow UMQ_SDC=$(FLAT_SDC_FUNC) \
	  UMQ_TOP_NETLIST=$(OWN_OUT)/fault_clock/umq.v UMQ_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  UMQ_TOP_SPEF=$(OWN_OUT)/fault_clock/umq.spef UMQ_BANK_SPEF=$(FLAT_BANK_SPEF_SLOW) \
	  UMQ_LIB_DIR=$(OWN_LIB_DIR) UMQ_OUT=$(OWN_OUT)/fault_clock \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(OWN_OUT)/fault_clock/session.log 2>&1
	! python3 scripts/clock_skew.py --window-pct $(CLOCK_WINDOW_PCT) --window-ps $(CLOCK_WINDOW_PS) \
	  --level-ps $(CLOCK_LEVEL_PS) --edge-ps $(CLOCK_EDGE_PS) \
	  --out $(OWN_OUT)/fault_clock $(OWN_OUT)/fault_clock/flat_func_slow.tsv > $(OWN_OUT)/fault_clock/verdict.log
	tail -n 1 $(OWN_OUT)/fault_clock/verdict.log | grep -q "^CLOCK_SKEW FAIL .*func slow clk bank u_bank3 mean +"
	echo "clock skew failed on the late u_bank3 clock, as it must"

# ----------------------------------------------------------------------------
# Static IR drop of both levels together
# ----------------------------------------------------------------------------
ir-sum:
	python3 scripts/ir_sum.py --bank $(IR_BANK_RUN) --top $(IR_TOP_RUN) --limit $(IR_LIMIT_PCT) --out $(OWN_OUT)

# The check must fail on a top whose drop, alone within the limit, takes the
# sum over it, and on a log that lost its worst-drop line
ir-sum-fault:
	rm -rf $(OWN_OUT)/fault_ir
	mkdir -p $(OWN_OUT)/fault_ir/top/ir $(OWN_OUT)/fault_ir/cut/ir
	for rail in VDD VSS; do \
	  sed -E -e 's/^(Worstcase IR drop\s*:\s*).*/\12.10e-02 V/' -e 's/^(Percentage drop\s*:\s*).*/\13.00 %/' \
	    $(IR_BANK_RUN)/ir/$$rail.log > $(OWN_OUT)/fault_ir/top/ir/$$rail.log; \
	  grep -v "^Worstcase IR drop" $(IR_BANK_RUN)/ir/$$rail.log > $(OWN_OUT)/fault_ir/cut/ir/$$rail.log; \
	done
	! python3 scripts/ir_sum.py --bank $(IR_BANK_RUN) --top $(OWN_OUT)/fault_ir/top --limit $(IR_LIMIT_PCT) \
	  --out $(OWN_OUT)/fault_ir > $(OWN_OUT)/fault_ir/sum.log
	tail -n 1 $(OWN_OUT)/fault_ir/sum.log | grep -q "^IR_SUM FAIL .*(VDD, VSS over "
	! python3 scripts/ir_sum.py --bank $(IR_BANK_RUN) --top $(OWN_OUT)/fault_ir/cut --limit $(IR_LIMIT_PCT) \
	  --out $(OWN_OUT)/fault_ir > $(OWN_OUT)/fault_ir/cut.log
	tail -n 1 $(OWN_OUT)/fault_ir/cut.log | grep -q "^IR_SUM FAIL .* has 0 lines of Worstcase IR drop"
	echo "IR sum failed on the top's 3% drop and on the missing line, as it must"

# ----------------------------------------------------------------------------
# Channels between banks and to the die edge
# ----------------------------------------------------------------------------
channel-width:
	UMQ_ODB=$(CHANNEL_ODB) UMQ_LIMIT_UM=$(CHANNEL_LIMIT_UM) UMQ_OUT=$(OWN_OUT) \
	  $(OWN_OPENROAD) scripts/channel_width.tcl

# The check must fail on bank 0 pulled 6 um into the spine
channel-width-fault:
	rm -rf $(OWN_OUT)/fault_channel
	mkdir -p $(OWN_OUT)/fault_channel
	UMQ_ODB=$(CHANNEL_ODB) UMQ_BAD_ODB=$(OWN_OUT)/fault_channel/moved.odb UMQ_BANK=u_bank0 UMQ_SHIFT_UM=6 \
	  $(OWN_OPENROAD) tests/faults/move_bank.tcl > $(OWN_OUT)/fault_channel/move.log 2>&1
	! UMQ_ODB=$(OWN_OUT)/fault_channel/moved.odb UMQ_LIMIT_UM=$(CHANNEL_LIMIT_UM) UMQ_OUT=$(OWN_OUT)/fault_channel \
	  $(OWN_OPENROAD) scripts/channel_width.tcl > $(OWN_OUT)/fault_channel/check.log 2>&1
	grep -q "^FAIL  *u_bank0  *north to die edge" $(OWN_OUT)/fault_channel/check.log
	tail -n 1 $(OWN_OUT)/fault_channel/check.log | grep -q "^CHANNEL_WIDTH FAIL "
	echo "channel check failed on the moved bank, as it must"

# ----------------------------------------------------------------------------
# Hold-buffer area and SLVT share at each level
# ----------------------------------------------------------------------------
hold-share:
	UMQ_LEVELS="bank $(SHARE_BANK_ODB) top $(SHARE_TOP_ODB)" UMQ_LIMIT_PCT=$(HOLD_LIMIT_PCT) UMQ_OUT=$(OWN_OUT) \
	  $(OWN_OPENROAD) scripts/hold_share.tcl

# The check must fail on 8,000 more delay cells in the bank
hold-share-fault:
	rm -rf $(OWN_OUT)/fault_hold
	mkdir -p $(OWN_OUT)/fault_hold
	UMQ_ODB=$(SHARE_BANK_ODB) UMQ_BAD_ODB=$(OWN_OUT)/fault_hold/bank.odb UMQ_COUNT=8000 \
	  $(OWN_OPENROAD) tests/faults/add_delay_cells.tcl > $(OWN_OUT)/fault_hold/add.log 2>&1
	! UMQ_LEVELS="bank $(OWN_OUT)/fault_hold/bank.odb" UMQ_LIMIT_PCT=$(HOLD_LIMIT_PCT) UMQ_OUT=$(OWN_OUT)/fault_hold \
	  $(OWN_OPENROAD) scripts/hold_share.tcl > $(OWN_OUT)/fault_hold/check.log 2>&1
	tail -n 1 $(OWN_OUT)/fault_hold/check.log | grep -q "^HOLD_SHARE FAIL bank "
	echo "hold share failed on the added delay cells, as it must"

slvt-share:
	UMQ_LEVELS="top $(SHARE_TOP_ODB) bank $(SHARE_BANK_ODB)" UMQ_LIMIT_PCT=$(SLVT_LIMIT_PCT) UMQ_OUT=$(OWN_OUT) \
	  $(OWN_OPENROAD) scripts/slvt_share.tcl

# The check must fail on a top with every cell swapped to SLVT
slvt-share-fault:
	rm -rf $(OWN_OUT)/fault_slvt
	mkdir -p $(OWN_OUT)/fault_slvt
	UMQ_ODB=$(SHARE_TOP_ODB) UMQ_BAD_ODB=$(OWN_OUT)/fault_slvt/top.odb \
	  $(OWN_OPENROAD) tests/faults/swap_to_slvt.tcl > $(OWN_OUT)/fault_slvt/swap.log 2>&1
	! UMQ_LEVELS="top $(OWN_OUT)/fault_slvt/top.odb" UMQ_LIMIT_PCT=$(SLVT_LIMIT_PCT) UMQ_OUT=$(OWN_OUT)/fault_slvt \
	  $(OWN_OPENROAD) scripts/slvt_share.tcl > $(OWN_OUT)/fault_slvt/check.log 2>&1
	tail -n 1 $(OWN_OUT)/fault_slvt/check.log | grep -q "^SLVT_SHARE FAIL top "
	echo "SLVT share failed on the swapped top, as it must"
