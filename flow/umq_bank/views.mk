# ============================================================================
# views.mk : bank hand-off views from the routed database
# ============================================================================

VIEWS_SOURCE  ?= $(BANK_CLOSED)
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK    ?= $(VIEWS_DIR)/work
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS ?= 2

VIEWS_ROUTED   = VIEWS_ODB=$(abspath $(VIEWS_SOURCE)/6_final.odb) \
                 VIEWS_SPEF=$(abspath $(VIEWS_SOURCE)/6_final.spef)
VIEWS_ORFS     = $(MAKE) -j 1 -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(abspath flow/umq_bank/config.mk) \
                   WORK_HOME=$(abspath $(VIEWS_WORK)) \
                   NUM_CORES=$(VIEWS_THREADS)
VIEWS_TIMING   = $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/scripts/bank_views.tcl
VIEWS_LIBERTY  = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/umq_bank_%.lib)
VIEWS_MIN      = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/umq_bank_%_min.lib)
VIEWS_SDC      = $(VIEWS_DIR)/umq_bank.func.sdc $(VIEWS_DIR)/umq_bank.shift.sdc
VIEWS_LATE     = $(VIEWS_DIR)/umq_bank.lef $(VIEWS_LIBERTY) $(VIEWS_SDC) \
                 $(VIEWS_DIR)/umq_bank.gds $(VIEWS_DIR)/umq_bank.v $(VIEWS_DIR)/umq_bank.spef
VIEWS_FILES    = $(VIEWS_LATE) $(VIEWS_MIN)

# Every view read back, by the script that writes the top's
VIEWS_CHECK    = VIEWS_STEP=check VIEWS_CHECK_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CHECK_DESIGN=umq_bank \
                   $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) RUN_LOG_NAME_STEM=views_check

# Each early view against the flat figures of the session that wrote it.
# $(1) is the views folder, $(2) the corner, $(3) the work folder of the run.
VIEWS_MIN_CHECK = VIEWS_CHECK_DIR=$(abspath $(1)) VIEWS_CHECK_DESIGN=umq_bank VIEWS_CHECK_CORNER=$(2) \
                    VIEWS_CHECK_FIGURES=$(abspath $(VIEWS_WORK))/umq_bank_$(2)_min.tsv \
                    VIEWS_CHECK_WORK=$(abspath $(3)) sta -no_splash -exit flow/scripts/views_min_check.tcl

.PHONY: bank-views bank-views-late bank-views-lef bank-views-sdc bank-views-check bank-views-lef-fault bank-views-min-check \
        bank-views-min-check-fault $(VIEWS_CORNERS:%=bank-views-%)

bank-views: $(VIEWS_FILES)
	$(VIEWS_CHECK)
	$(MAKE) bank-views-min-check

# What the top's flow reads, checked without the early views
bank-views-late: $(VIEWS_LATE)
	VIEWS_CHECK_EARLY=0 $(VIEWS_CHECK)

bank-views-lef: $(VIEWS_DIR)/umq_bank.lef

bank-views-sdc: $(VIEWS_SDC)

bank-views-check:
	$(VIEWS_CHECK)

$(VIEWS_CORNERS:%=bank-views-%): bank-views-%: $(VIEWS_DIR)/umq_bank_%.lib $(VIEWS_DIR)/umq_bank_%_min.lib

bank-views-min-check:
	for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_MIN_CHECK,$(VIEWS_DIR),$${corner},$(VIEWS_WORK)/min_check) || exit 1; \
	done

# The check must fail on the late fast view given as the early one
VIEWS_MIN_FAULT = $(VIEWS_WORK)/fault_min

bank-views-min-check-fault:
	rm -rf $(VIEWS_MIN_FAULT)
	mkdir -p $(VIEWS_MIN_FAULT)/views
	ln -s $(abspath $(VIEWS_DIR))/umq_bank_fast.lib $(VIEWS_MIN_FAULT)/views/umq_bank_fast.lib
	sed 's/^library (umq_bank_fast) {$$/library (umq_bank_fast_min) {/' $(VIEWS_DIR)/umq_bank_fast.lib \
	  > $(VIEWS_MIN_FAULT)/views/umq_bank_fast_min.lib
	! $(call VIEWS_MIN_CHECK,$(VIEWS_MIN_FAULT)/views,fast,$(VIEWS_MIN_FAULT)) > $(VIEWS_MIN_FAULT)/check.log 2>&1
	grep -q "^FAIL early_clock_to_output " $(VIEWS_MIN_FAULT)/check.log
	grep -q "^FAIL early_hold " $(VIEWS_MIN_FAULT)/check.log
	echo "early view check failed on the late fast view given as the early one, as it must"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The script checks the abstract as read back, so a file that fails its
# check is never moved into place
$(VIEWS_DIR)/umq_bank.lef: $(VIEWS_SOURCE)/6_final.odb flow/scripts/bank_lef.tcl
	mkdir -p $(@D)
	$(VIEWS_ROUTED) VIEWS_LEF=$(abspath $@).part \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_lef.tcl) RUN_LOG_NAME_STEM=views_lef
	mv $@.part $@

# The check must fail on the stock abstract, which obstructs all of M6
bank-views-lef-fault:
	mkdir -p $(VIEWS_WORK)/fault
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' \
	  $(abspath $(VIEWS_SOURCE)/6_final.odb) $(abspath $(VIEWS_WORK))/fault/umq_bank.lef \
	  > $(VIEWS_WORK)/fault/stock_abstract.tcl
	openroad -no_init -no_splash -threads 2 -exit $(VIEWS_WORK)/fault/stock_abstract.tcl \
	  > $(VIEWS_WORK)/fault/stock_abstract.log 2>&1
	! $(VIEWS_ROUTED) VIEWS_LEF=$(abspath $(VIEWS_WORK))/fault/umq_bank.lef VIEWS_LEF_CHECK_ONLY=1 \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_lef.tcl) RUN_LOG_NAME_STEM=views_lef_fault \
	  > $(VIEWS_WORK)/fault/check.log 2>&1
	grep -q "^FAIL lef_band_tracks " $(VIEWS_WORK)/fault/check.log
	echo "abstract check failed on the stock abstract's M6 band, as it must"

# ----------------------------------------------------------------------------
# Liberty, one corner a job, and the resolved SDC of each mode
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/umq_bank_%.lib: $(VIEWS_TIMING) flow/umq_bank/umq_bank.func.sdc
	mkdir -p $(@D)
	$(VIEWS_ROUTED) VIEWS_CORNER=$* VIEWS_LIBERTY=$(abspath $@).part \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_views.tcl) RUN_LOG_NAME_STEM=views_$*
	mv $@.part $@

# The early view of a corner takes a session of its own, off the path of
# the top, which reads the late views only. That session writes the late
# view again into the work folder as the early view's template, and keeps
# the flat figures for the read-back.
$(VIEWS_DIR)/umq_bank_%_min.lib: $(VIEWS_TIMING) flow/umq_bank/umq_bank.func.sdc flow/scripts/views_common.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	$(VIEWS_ROUTED) VIEWS_CORNER=$* VIEWS_LIBERTY=$(abspath $(VIEWS_WORK))/umq_bank_$*_template.lib \
	  VIEWS_MIN_LIBERTY=$(abspath $@).part \
	  VIEWS_MIN_FIGURES=$(abspath $(VIEWS_WORK))/umq_bank_$*_min.tsv \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_views.tcl) RUN_LOG_NAME_STEM=views_$*_min
	mv $@.part $@

# Each mode's constraints as sign-off reads them, clock driver included,
# with the port budgets resolved at the slow corner
$(VIEWS_SDC): $(VIEWS_DIR)/umq_bank.%.sdc: $(VIEWS_TIMING) flow/umq_bank/umq_bank.%.sdc
	mkdir -p $(@D)
	$(VIEWS_ROUTED) VIEWS_CORNER=slow VIEWS_SDC=$(abspath flow/umq_bank/umq_bank.$*.sdc) \
	  VIEWS_RESOLVED_SDC=$(abspath $@).part \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_views.tcl) RUN_LOG_NAME_STEM=views_sdc_$*
	mv $@.part $@

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics as the flow wrote them
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so one SPEF serves every corner
$(VIEWS_DIR)/umq_bank.gds: $(VIEWS_SOURCE)/6_final.gds
$(VIEWS_DIR)/umq_bank.v: $(VIEWS_SOURCE)/6_final.v
$(VIEWS_DIR)/umq_bank.spef: $(VIEWS_SOURCE)/6_final.spef
$(VIEWS_DIR)/umq_bank.gds $(VIEWS_DIR)/umq_bank.v $(VIEWS_DIR)/umq_bank.spef:
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Trial views of the bank's clock tree stage
# ----------------------------------------------------------------------------
# For a trial of the top while the bank is routed: the abstract and the two
# flow corners from the clock tree database, with placement estimates
TRIAL_VIEWS ?= $(BUILD)/views_trial
TRIAL_CTS    = VIEWS_ODB=$(abspath $(BANK_RESULTS)/4_cts.odb) VIEWS_SPEF=placement

.PHONY: bank-views-trial

bank-views-trial:
	mkdir -p $(TRIAL_VIEWS)
	$(TRIAL_CTS) VIEWS_LEF=$(abspath $(TRIAL_VIEWS))/umq_bank.lef \
	  $(VIEWS_ORFS) WORK_HOME=$(abspath $(TRIAL_VIEWS))/work run \
	  RUN_SCRIPT=$(abspath flow/scripts/bank_lef.tcl) RUN_LOG_NAME_STEM=trial_lef
	for corner in slow fast; do \
	  $(TRIAL_CTS) VIEWS_CORNER=$$corner VIEWS_LIBERTY=$(abspath $(TRIAL_VIEWS))/umq_bank_$$corner.lib \
	    $(VIEWS_ORFS) WORK_HOME=$(abspath $(TRIAL_VIEWS))/work run \
	    RUN_SCRIPT=$(abspath flow/scripts/bank_views.tcl) RUN_LOG_NAME_STEM=trial_$$corner || exit 1; \
	done

# ----------------------------------------------------------------------------
# Early views from the placed bank
# ----------------------------------------------------------------------------
# Abstract and slow and fast Liberty of the placed bank, with placement
# estimates for its wires, so that the top can be placed and its route tried
# while the bank routes. Nothing is signed off on them. Their clock is
# ideal, with the routed bank's mean register arrival at SS (224.6 ps, run
# 19) at both corners, so hold across the bank pins is not judged on them.
EARLY_VIEWS_DIR     ?= $(BUILD)/views_early
EARLY_VIEWS_LATENCY ?= 224.6
EARLY_VIEWS_ODB      = VIEWS_ODB=$(abspath $(BANK_RESULTS)/3_place.odb) VIEWS_SPEF=placement \
                       VIEWS_PLACED_LATENCY=$(EARLY_VIEWS_LATENCY)

.PHONY: bank-views-early

bank-views-early: VIEWS_WORK = $(EARLY_VIEWS_DIR)/work
bank-views-early:
	mkdir -p $(EARLY_VIEWS_DIR)
	$(EARLY_VIEWS_ODB) VIEWS_LEF=$(abspath $(EARLY_VIEWS_DIR))/umq_bank.lef \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_lef.tcl) RUN_LOG_NAME_STEM=views_lef
	for corner in slow fast; do \
	  $(EARLY_VIEWS_ODB) VIEWS_CORNER=$$corner VIEWS_LIBERTY=$(abspath $(EARLY_VIEWS_DIR))/umq_bank_$$corner.lib \
	    $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    || exit 1; \
	done

# ----------------------------------------------------------------------------
# Hold across the bank's pins, flat against the views
# ----------------------------------------------------------------------------
# The bank alone, once as its netlist and SPEF and once as its late and
# early views under a wrapper, both under the bank's functional constraints
# with the port budgets counted from the clock port. $(1) is flat or views,
# $(2) the corner, $(3) the early view, $(4) the output folder.
BANK_HOLD_OUT     ?= $(VIEWS_WORK)/hold
BANK_HOLD_CORNERS ?= slow typical fast
BANK_HOLD_SESSION  = UMQ_LEVEL=bank UMQ_SOURCE=$(1) UMQ_CORNER=$(2) UMQ_SDC=flow/umq_bank/umq_bank.func.sdc \
                       UMQ_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
                       UMQ_BANK_NETLIST=$(VIEWS_DIR)/umq_bank.v UMQ_BANK_SPEF=$(VIEWS_DIR)/umq_bank.spef \
                       UMQ_BANK_LATE=$(VIEWS_DIR)/umq_bank_$(2).lib UMQ_BANK_EARLY=$(3) UMQ_OUT=$(4) \
                       sta -no_splash -exit scripts/hold_views.tcl > $(4)/hold_bank_$(1)_$(2).log 2>&1 \
                       || { tail -n 5 $(4)/hold_bank_$(1)_$(2).log; exit 1; }
BANK_HOLD_TABLES   = $(foreach corner,$(BANK_HOLD_CORNERS),$(BANK_HOLD_OUT)/hold_bank_flat_$(corner).tsv \
                                                             $(BANK_HOLD_OUT)/hold_bank_views_$(corner).tsv)

.PHONY: bank-hold-views bank-hold-views-fault

bank-hold-views: $(VIEWS_FILES)
	mkdir -p $(BANK_HOLD_OUT)
	for corner in $(BANK_HOLD_CORNERS); do \
	  for source in flat views; do \
	    $(call BANK_HOLD_SESSION,$${source},$${corner},$(VIEWS_DIR)/umq_bank_$${corner}_min.lib,$(BANK_HOLD_OUT)); \
	  done; \
	done
	python3 scripts/hold_views.py --out $(BANK_HOLD_OUT) $(BANK_HOLD_TABLES)

# The comparison must fail on the late fast view given as the early one
BANK_HOLD_FAULT = $(BANK_HOLD_OUT)/fault

bank-hold-views-fault: $(VIEWS_FILES)
	rm -rf $(BANK_HOLD_FAULT)
	mkdir -p $(BANK_HOLD_FAULT)
	sed 's/^library (umq_bank_fast) {$$/library (umq_bank_fast_min) {/' $(VIEWS_DIR)/umq_bank_fast.lib \
	  > $(BANK_HOLD_FAULT)/umq_bank_fast_min.lib
	$(call BANK_HOLD_SESSION,flat,fast,,$(BANK_HOLD_FAULT))
	$(call BANK_HOLD_SESSION,views,fast,$(BANK_HOLD_FAULT)/umq_bank_fast_min.lib,$(BANK_HOLD_FAULT))
	! python3 scripts/hold_views.py --out $(BANK_HOLD_FAULT) \
	  $(BANK_HOLD_FAULT)/hold_bank_flat_fast.tsv $(BANK_HOLD_FAULT)/hold_bank_views_fast.tsv \
	  > $(BANK_HOLD_FAULT)/verdict.log
	tail -n 1 $(BANK_HOLD_FAULT)/verdict.log | \
	  grep -q "^HOLD_VIEWS FAIL [0-9]* pins hold more optimistically on the views than flat, first: bank fast "
	echo "hold comparison failed on the late fast view given as the early one, as it must"
