# ============================================================================
# views.mk : bank hand-off views from the routed database
# ============================================================================

VIEWS_SOURCE  ?= $(BANK_CLOSED)
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK    ?= $(VIEWS_DIR)/work
VIEWS_CORNERS := slow typical fast

VIEWS_ROUTED   = VIEWS_ODB=$(abspath $(VIEWS_SOURCE)/6_final.odb) \
                 VIEWS_SPEF=$(abspath $(VIEWS_SOURCE)/6_final.spef)
VIEWS_ORFS     = $(MAKE) -j 1 -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(abspath flow/umq_bank/config.mk) \
                   WORK_HOME=$(abspath $(VIEWS_WORK)) \
                   NUM_CORES=2
VIEWS_TIMING   = $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/scripts/bank_views.tcl
VIEWS_LIBERTY  = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/umq_bank_%.lib)
VIEWS_SDC      = $(VIEWS_DIR)/umq_bank.func.sdc $(VIEWS_DIR)/umq_bank.shift.sdc
VIEWS_FILES    = $(VIEWS_DIR)/umq_bank.lef $(VIEWS_LIBERTY) $(VIEWS_SDC) \
                 $(VIEWS_DIR)/umq_bank.gds $(VIEWS_DIR)/umq_bank.v $(VIEWS_DIR)/umq_bank.spef

# Every view read back, by the script that writes the top's
VIEWS_CHECK    = VIEWS_STEP=check VIEWS_CHECK_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CHECK_DESIGN=umq_bank \
                   $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) RUN_LOG_NAME_STEM=views_check

.PHONY: bank-views bank-views-lef bank-views-sdc bank-views-check bank-views-lef-fault $(VIEWS_CORNERS:%=bank-views-%)

bank-views: $(VIEWS_FILES)
	$(VIEWS_CHECK)

bank-views-lef: $(VIEWS_DIR)/umq_bank.lef

bank-views-sdc: $(VIEWS_SDC)

bank-views-check:
	$(VIEWS_CHECK)

$(VIEWS_CORNERS:%=bank-views-%): bank-views-%: $(VIEWS_DIR)/umq_bank_%.lib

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
