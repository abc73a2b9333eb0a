# ============================================================================
# views.mk : top hand-off views from the closed database
# ============================================================================

# The rules below name the source in their prerequisites, so TOP_WORK must
# be set before this file is read
ifeq ($(TOP_WORK),)
$(error TOP_WORK is not set: include flow/umq/views.mk after the top's flow settings)
endif

TOP_VIEWS_SOURCE  ?= $(TOP_WORK)/results/asap7/umq/eco_final
TOP_VIEWS_SPEF    ?= $(TOP_VIEWS_SOURCE)/6_final.spef
TOP_VIEWS_BANK    ?= $(VIEWS_DIR)
TOP_VIEWS_DIR     ?= $(BUILD)/views_top
TOP_VIEWS_WORK    ?= $(TOP_VIEWS_DIR)/work
TOP_VIEWS_THREADS ?= 2

TOP_VIEWS_ROUTED  = VIEWS_ODB=$(abspath $(TOP_VIEWS_SOURCE)/6_final.odb) \
                    VIEWS_SPEF=$(abspath $(TOP_VIEWS_SPEF)) \
                    VIEWS_BANK=$(abspath $(TOP_VIEWS_BANK))
TOP_VIEWS_ORFS    = $(MAKE) -j 1 -C $(FLOW_HOME) \
                      DESIGN_CONFIG=$(abspath flow/umq/config.mk) \
                      WORK_HOME=$(abspath $(TOP_VIEWS_WORK)) \
                      BANK_VIEWS=$(abspath $(TOP_VIEWS_BANK)) \
                      NUM_CORES=$(TOP_VIEWS_THREADS)
TOP_VIEWS_RUN     = run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl)
TOP_VIEWS_TIMING  = $(TOP_VIEWS_SOURCE)/6_final.odb $(TOP_VIEWS_SPEF) flow/scripts/top_views.tcl

TOP_VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(TOP_VIEWS_DIR)/umq_%.lib)
TOP_VIEWS_MIN     = $(VIEWS_CORNERS:%=$(TOP_VIEWS_DIR)/umq_%_min.lib)
TOP_VIEWS_SDC     = $(TOP_VIEWS_DIR)/umq.func.sdc $(TOP_VIEWS_DIR)/umq.shift.sdc
TOP_VIEWS_COPIES  = $(TOP_VIEWS_DIR)/umq.gds $(TOP_VIEWS_DIR)/umq.v $(TOP_VIEWS_DIR)/umq.spef
TOP_VIEWS_FILES   = $(TOP_VIEWS_DIR)/umq.lef $(TOP_VIEWS_LIBERTY) $(TOP_VIEWS_MIN) $(TOP_VIEWS_SDC) $(TOP_VIEWS_COPIES)

.PHONY: top-views top-views-lef top-views-sdc top-views-check top-views-check-fault top-views-min-check \
        $(VIEWS_CORNERS:%=top-views-%)

top-views: $(TOP_VIEWS_FILES)
	$(call TOP_VIEWS_CHECK,$(TOP_VIEWS_DIR),$(TOP_VIEWS_WORK))
	$(MAKE) top-views-min-check

top-views-lef: $(TOP_VIEWS_DIR)/umq.lef

top-views-sdc: $(TOP_VIEWS_SDC)

$(VIEWS_CORNERS:%=top-views-%): top-views-%: $(TOP_VIEWS_DIR)/umq_%.lib $(TOP_VIEWS_DIR)/umq_%_min.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The script reads the abstract back and compares its pins with the top's
# ports, so a file that fails is never moved into place
$(TOP_VIEWS_DIR)/umq.lef: $(TOP_VIEWS_SOURCE)/6_final.odb flow/scripts/top_views.tcl
	mkdir -p $(@D)
	$(TOP_VIEWS_ROUTED) VIEWS_STEP=lef VIEWS_LEF=$(abspath $@).part \
	  $(TOP_VIEWS_ORFS) $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_lef
	mv $@.part $@

# ----------------------------------------------------------------------------
# Liberty, one corner a job, and the resolved SDC of each mode
# ----------------------------------------------------------------------------
# The late and early views of a corner come from one session, which also
# keeps the flat figures of the early view for its read-back
$(TOP_VIEWS_DIR)/umq_%.lib $(TOP_VIEWS_DIR)/umq_%_min.lib: $(TOP_VIEWS_TIMING) flow/umq/umq.func.sdc \
                                                          flow/scripts/views_common.tcl \
                                                          $(TOP_VIEWS_BANK)/umq_bank_%.lib \
                                                          $(TOP_VIEWS_BANK)/umq_bank_%_min.lib
	mkdir -p $(@D) $(TOP_VIEWS_WORK)
	$(TOP_VIEWS_ROUTED) VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_SDC=$(abspath flow/umq/umq.func.sdc) \
	  VIEWS_LIBERTY=$(abspath $(TOP_VIEWS_DIR))/umq_$*.lib.part \
	  VIEWS_MIN_LIBERTY=$(abspath $(TOP_VIEWS_DIR))/umq_$*_min.lib.part \
	  VIEWS_MIN_FIGURES=$(abspath $(TOP_VIEWS_WORK))/umq_$*_min.tsv \
	  $(TOP_VIEWS_ORFS) $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_$*
	mv $(TOP_VIEWS_DIR)/umq_$*.lib.part $(TOP_VIEWS_DIR)/umq_$*.lib
	mv $(TOP_VIEWS_DIR)/umq_$*_min.lib.part $(TOP_VIEWS_DIR)/umq_$*_min.lib

# Each mode's constraints as sign-off reads them, clock drivers included,
# with the port budgets resolved at the slow corner
$(TOP_VIEWS_SDC): $(TOP_VIEWS_DIR)/umq.%.sdc: $(TOP_VIEWS_TIMING) flow/umq/umq.%.sdc \
                                              $(TOP_VIEWS_BANK)/umq_bank_slow.lib
	mkdir -p $(@D)
	$(TOP_VIEWS_ROUTED) VIEWS_STEP=sdc VIEWS_CORNER=slow VIEWS_SDC=$(abspath flow/umq/umq.$*.sdc) \
	  VIEWS_RESOLVED_SDC=$(abspath $@).part \
	  $(TOP_VIEWS_ORFS) $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_$*
	mv $@.part $@

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics as the flow wrote them
# ----------------------------------------------------------------------------
$(TOP_VIEWS_DIR)/umq.gds: $(TOP_VIEWS_SOURCE)/6_final.gds
$(TOP_VIEWS_DIR)/umq.v: $(TOP_VIEWS_SOURCE)/6_final.v
$(TOP_VIEWS_DIR)/umq.spef: $(TOP_VIEWS_SPEF)
$(TOP_VIEWS_COPIES):
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# $(1) is the views folder, $(2) the work folder of the run
TOP_VIEWS_CHECK = VIEWS_STEP=check VIEWS_CHECK_DIR=$(abspath $(1)) VIEWS_CHECK_DESIGN=umq \
                    $(TOP_VIEWS_ORFS) WORK_HOME=$(abspath $(2)) $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_check

top-views-check:
	$(call TOP_VIEWS_CHECK,$(TOP_VIEWS_DIR),$(TOP_VIEWS_WORK))

# Each early view against the flat figures of the session that wrote it
top-views-min-check:
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CHECK_DIR=$(abspath $(TOP_VIEWS_DIR)) VIEWS_CHECK_DESIGN=umq VIEWS_CHECK_CORNER=$$corner \
	    VIEWS_CHECK_FIGURES=$(abspath $(TOP_VIEWS_WORK))/umq_$${corner}_min.tsv \
	    VIEWS_CHECK_WORK=$(abspath $(TOP_VIEWS_WORK))/min_check \
	    sta -no_splash -exit flow/scripts/views_min_check.tcl || exit 1; \
	done

# The check must fail on a slow Liberty view cut off halfway
TOP_VIEWS_FAULT = $(TOP_VIEWS_WORK)/fault

top-views-check-fault:
	rm -rf $(TOP_VIEWS_FAULT)
	mkdir -p $(TOP_VIEWS_FAULT)/views
	for file in $(notdir $(TOP_VIEWS_FILES)); do \
	  ln -s $(abspath $(TOP_VIEWS_DIR))/$$file $(TOP_VIEWS_FAULT)/views/$$file || exit 1; \
	done
	rm $(TOP_VIEWS_FAULT)/views/umq_slow.lib
	head -c $$(( $$(stat -c %s $(TOP_VIEWS_DIR)/umq_slow.lib) / 2 )) $(TOP_VIEWS_DIR)/umq_slow.lib \
	  > $(TOP_VIEWS_FAULT)/views/umq_slow.lib
	! $(call TOP_VIEWS_CHECK,$(TOP_VIEWS_FAULT)/views,$(TOP_VIEWS_FAULT)/work) > $(TOP_VIEWS_FAULT)/check.log 2>&1
	grep -q "^FAIL view_liberty_slow umq_slow.lib 0 signal pins, supplies {} error: " $(TOP_VIEWS_FAULT)/check.log
	echo "views check failed on the truncated slow Liberty, as it must"

# ----------------------------------------------------------------------------
# Hold across the bank pins of the routed top, flat against the views
# ----------------------------------------------------------------------------
# The top's netlist and SPEF from TOP_HOLD_RESULTS, with the banks once as
# their netlist and SPEF and once as their late and early views, both under
# the top's functional constraints with the port budgets counted from the
# clock ports. $(1) is flat or views, $(2) the corner, $(3) the banks'
# early view, $(4) the output folder.
TOP_HOLD_RESULTS ?= $(TOP_VIEWS_SOURCE)
TOP_HOLD_BANK    ?= $(TOP_VIEWS_BANK)
TOP_HOLD_OUT     ?= $(TOP_VIEWS_WORK)/hold
TOP_HOLD_CORNERS ?= slow fast
TOP_HOLD_SESSION  = UMQ_LEVEL=top UMQ_SOURCE=$(1) UMQ_CORNER=$(2) UMQ_SDC=flow/umq/umq.func.sdc \
                      UMQ_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
                      UMQ_TOP_NETLIST=$(TOP_HOLD_RESULTS)/6_final.v UMQ_TOP_SPEF=$(TOP_HOLD_RESULTS)/6_final.spef \
                      UMQ_BANK_NETLIST=$(TOP_HOLD_BANK)/umq_bank.v UMQ_BANK_SPEF=$(TOP_HOLD_BANK)/umq_bank.spef \
                      UMQ_BANK_LATE=$(TOP_HOLD_BANK)/umq_bank_$(2).lib UMQ_BANK_EARLY=$(3) UMQ_OUT=$(4) \
                      sta -no_splash -exit scripts/hold_views.tcl > $(4)/hold_top_$(1)_$(2).log 2>&1 \
                      || { tail -n 5 $(4)/hold_top_$(1)_$(2).log; exit 1; }
TOP_HOLD_TABLES   = $(foreach corner,$(TOP_HOLD_CORNERS),$(TOP_HOLD_OUT)/hold_top_flat_$(corner).tsv \
                                                           $(TOP_HOLD_OUT)/hold_top_views_$(corner).tsv)

.PHONY: top-hold-views top-hold-views-fault

top-hold-views:
	mkdir -p $(TOP_HOLD_OUT)
	for corner in $(TOP_HOLD_CORNERS); do \
	  for source in flat views; do \
	    $(call TOP_HOLD_SESSION,$${source},$${corner},$(TOP_HOLD_BANK)/umq_bank_$${corner}_min.lib,$(TOP_HOLD_OUT)); \
	  done; \
	done
	python3 scripts/hold_views.py --out $(TOP_HOLD_OUT) $(TOP_HOLD_TABLES)

# The comparison must fail on the banks' late fast view given as the early one
TOP_HOLD_FAULT = $(TOP_HOLD_OUT)/fault

top-hold-views-fault:
	rm -rf $(TOP_HOLD_FAULT)
	mkdir -p $(TOP_HOLD_FAULT)
	sed 's/^library (umq_bank_fast) {$$/library (umq_bank_fast_min) {/' $(TOP_HOLD_BANK)/umq_bank_fast.lib \
	  > $(TOP_HOLD_FAULT)/umq_bank_fast_min.lib
	$(call TOP_HOLD_SESSION,flat,fast,,$(TOP_HOLD_FAULT))
	$(call TOP_HOLD_SESSION,views,fast,$(TOP_HOLD_FAULT)/umq_bank_fast_min.lib,$(TOP_HOLD_FAULT))
	! python3 scripts/hold_views.py --out $(TOP_HOLD_FAULT) \
	  $(TOP_HOLD_FAULT)/hold_top_flat_fast.tsv $(TOP_HOLD_FAULT)/hold_top_views_fast.tsv \
	  > $(TOP_HOLD_FAULT)/verdict.log
	tail -n 1 $(TOP_HOLD_FAULT)/verdict.log | \
	  grep -q "^HOLD_VIEWS FAIL [0-9]* pins hold more optimistically on the views than flat, first: top fast "
	echo "top hold comparison failed on the banks' late fast view given as the early one, as it must"
