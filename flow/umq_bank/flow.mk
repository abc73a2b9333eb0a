# ============================================================================
# flow.mk : bank partition runs through ORFS
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
BANK_WORK     ?= $(BUILD)/flow/umq_bank
BANK_RESULTS   = $(BANK_WORK)/results/asap7/umq_bank/base
BANK_THREADS  ?= 8
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan
# twin, can only be barred from make's command line. The flow's make runs
# its stages one at a time (-j 1) even under a parallel make: its rule for
# 2_floorplan.sdc names 2_1_floorplan.sdc, which only the floorplan step
# makes, so on an empty build folder a parallel make stops with 'no rule'.
BANK_ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(abspath flow/umq_bank/config.mk) \
              WORK_HOME=$(abspath $(BANK_WORK)) \
              NUM_CORES=$(BANK_THREADS) \
              DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-place bank-place-report bank-cts bank-route bank-final bank-views-place bank-final-only bank-place-image bank-route-image

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) floorplan

bank-place:
	$(BANK_ORFS) place

# Setup at the slow corner and hold at the fast one, each read alone
bank-place-report:
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_report.tcl) \
	  CORNERS=slow RUN_LOG_NAME_STEM=3_place_report_slow
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/bank_report.tcl) \
	  CORNERS=fast RUN_LOG_NAME_STEM=3_place_report_fast

# Layout pictures of the placed bank and of the closed bank (the closing
# round's result); $(1) is the database, $(2) the picture
BANK_IMAGE = LAYOUT_DB=$(1) LAYOUT_PNG=$(2) \
               QT_QPA_PLATFORM=offscreen openroad -no_settings -no_splash -exit flow/scripts/bank_image.tcl
BANK_ROUTE_PNG ?= runs/umq_bank_route.png

bank-place-image:
	$(call BANK_IMAGE,$(BANK_RESULTS)/3_place.odb,runs/umq_bank_place.png)

bank-route-image:
	$(call BANK_IMAGE,$(BANK_CLOSED)/6_final.odb,$(BANK_ROUTE_PNG))

bank-cts:
	$(BANK_ORFS) cts

bank-route:
	$(BANK_ORFS) route

bank-final:
	$(BANK_ORFS) finish

# The finish steps alone, on the routed database as it stands, without
# make's check of earlier stages against newer sources
bank-final-only:
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds

# One stage alone (cts, route or finish) on the previous stage's database,
# also without that check. A source shared with the top, such as the
# package, otherwise sends the bank back to synthesis when only the top's
# use of it changed.
bank-stage-%:
	$(BANK_ORFS) do-$*

# Abstract and timing views of the placed bank, for the top's synthesis and
# its early check. One session a corner: with both loaded, the fast view
# takes the slow clock-to-output.
bank-views-place:
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast

# ----------------------------------------------------------------------------
# ECO round on the routed bank
# ----------------------------------------------------------------------------
# Edits, repair and an incremental route on the routed database, written as
# a variant of its own, whose finish report and GDS follow. BANK_ECO_EDIT
# names an edit script (a functional ECO's from eco/), BANK_ECO_REROUTE nets
# whose wires go although their pins stay (those of a DRT-1231 stop among
# them). The parasitics must belong to the input database: the flow's own
# extraction at the finish stage, or sign-off's.
BANK_ECO_VARIANT      ?= eco_round
BANK_ECO_INPUT        ?= $(BANK_RESULTS)
BANK_ECO_SPEF         ?= slow $(abspath $(BANK_ECO_INPUT))/6_final.spef \
                         fast $(abspath $(BANK_ECO_INPUT))/6_final.spef
BANK_ECO_EDIT         ?=
BANK_ECO_REROUTE      ?=
BANK_ECO_SETUP_MARGIN ?= 2
# Flat timing across the levels has read hold inside a block 4 to 6 ps worse
# than the block alone (the port's clock slew and the top's common path),
# and run 21 closed at +0.29 ps, so the round repairs hold to 6 ps.
BANK_ECO_HOLD_MARGIN  ?= 6
BANK_ECO_RESULTS       = $(BANK_WORK)/results/asap7/umq_bank/$(BANK_ECO_VARIANT)

# The router's first four passes visit every tile, changed or not, and took
# 50 minutes on 4 threads. A violation that outlives them is not cleared by
# more passes, each of up to two minutes, so the round stops at pass 10.
BANK_ECO_ROUTE_PASSES ?= 10

# The round reads the flow SDC again once the parasitics are in, so that
# the input budgets count from this layout's mean clock arrival as
# sign-off's do. With the written SDC, which keeps the flow's reference
# pin, the round read hold 5.86 ps above sign-off's at ins_desc[39] (run 45).
BANK_ECO_MODE_SDC     ?= flow/umq_bank/umq_bank.flow.sdc

.PHONY: bank-eco-round

bank-eco-round:
	$(BANK_ORFS) FLOW_VARIANT=$(BANK_ECO_VARIANT) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_round.tcl) RUN_LOG_NAME_STEM=6_eco_round \
	  ECO_INPUT_ODB=$(abspath $(BANK_ECO_INPUT))/6_final.odb \
	  ECO_INPUT_SDC=$(abspath $(BANK_ECO_INPUT))/6_final.sdc \
	  ECO_SPEF='$(BANK_ECO_SPEF)' \
	  ECO_EDIT_TCL=$(if $(BANK_ECO_EDIT),$(abspath $(BANK_ECO_EDIT))) \
	  ECO_REROUTE_NETS='$(BANK_ECO_REROUTE)' \
	  ECO_SETUP_MARGIN=$(BANK_ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) \
	  DETAILED_ROUTE_END_ITERATION=$(BANK_ECO_ROUTE_PASSES) \
	  ECO_MODE_SDC=$(if $(BANK_ECO_MODE_SDC),$(abspath $(BANK_ECO_MODE_SDC)))
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ORFS) FLOW_VARIANT=$(BANK_ECO_VARIANT) do-6_report
	$(BANK_ORFS) FLOW_VARIANT=$(BANK_ECO_VARIANT) do-gds

# ----------------------------------------------------------------------------
# Closed bank
# ----------------------------------------------------------------------------
# The routed bank's last misses are repaired by one ECO round, whose result
# is the bank that sign-off, the views and the traffic-class ECO read.
BANK_CLOSED = $(BANK_WORK)/results/asap7/umq_bank/eco_round

.PHONY: bank-close

bank-close:
	$(MAKE) bank-eco-round BANK_ECO_EDIT=flow/scripts/bank_close.tcl
