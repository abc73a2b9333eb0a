# ============================================================================
# views.mk : top hand-off views from the closed database
# ============================================================================

# The rules below name the source in their prerequisites, so TOP_WORK must
# be set before this file is read
ifeq ($(TOP_WORK),)
$(error TOP_WORK is not set: include flow/umq/views.mk after the top's flow settings)
endif

TOP_VIEWS_SOURCE  ?= $(TOP_WORK)/results/asap7/umq/eco_close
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
TOP_VIEWS_SDC     = $(TOP_VIEWS_DIR)/umq.func.sdc $(TOP_VIEWS_DIR)/umq.shift.sdc
TOP_VIEWS_COPIES  = $(TOP_VIEWS_DIR)/umq.gds $(TOP_VIEWS_DIR)/umq.v $(TOP_VIEWS_DIR)/umq.spef
TOP_VIEWS_FILES   = $(TOP_VIEWS_DIR)/umq.lef $(TOP_VIEWS_LIBERTY) $(TOP_VIEWS_SDC) $(TOP_VIEWS_COPIES)

.PHONY: top-views top-views-lef top-views-sdc top-views-check top-views-check-fault $(VIEWS_CORNERS:%=top-views-%)

top-views: $(TOP_VIEWS_FILES)
	$(call TOP_VIEWS_CHECK,$(TOP_VIEWS_DIR),$(TOP_VIEWS_WORK))

top-views-lef: $(TOP_VIEWS_DIR)/umq.lef

top-views-sdc: $(TOP_VIEWS_SDC)

$(VIEWS_CORNERS:%=top-views-%): top-views-%: $(TOP_VIEWS_DIR)/umq_%.lib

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
$(TOP_VIEWS_LIBERTY): $(TOP_VIEWS_DIR)/umq_%.lib: $(TOP_VIEWS_TIMING) flow/umq/umq.func.sdc \
                                                  $(TOP_VIEWS_BANK)/umq_bank_%.lib
	mkdir -p $(@D)
	$(TOP_VIEWS_ROUTED) VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_SDC=$(abspath flow/umq/umq.func.sdc) \
	  VIEWS_LIBERTY=$(abspath $@).part \
	  $(TOP_VIEWS_ORFS) $(TOP_VIEWS_RUN) RUN_LOG_NAME_STEM=views_$*
	mv $@.part $@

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
