SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8
FLOW_WORK := $(CURDIR)/build/flow
VIEWS := $(FLOW_WORK)/views
VARIANT ?= base
RESULTS = $(FLOW_WORK)/results/sky130hd/dfe/$(VARIANT)
REPORTS = $(FLOW_WORK)/reports/sky130hd/dfe/$(VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT)
SIGNOFF_CONFIG := signoff/dfe.toml

.PHONY: views synth floorplan place cts route finish eco eco-stage eco-round eco-hold eco-clock flow signoff ci ci-flow ci-signoff ci-bench ci-early ci-check clean-flow

# run-time macro views and corner parasitics
views: $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(VIEWS)/layer_rc.tcl

$(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef: flow/macro_views.py
	python3 flow/macro_views.py $(VIEWS)

$(VIEWS)/layer_rc.tcl: flow/layer_rc.py
	python3 flow/layer_rc.py $@

# flow stages
# Synthesis and the floorplan follow ORFS's own dependencies. From placement on, each stage
# starts from the saved database of the one before, so a stage is run again by naming it.
synth: views
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place:
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

cts:
	$(ORFS) do-cts

# Global routing, then the hold repair over both modes (flow/shift_hold.tcl), then detailed
# routing. The repair stage writes its output in place of 5_1_grt.odb, so a failed stage
# leaves no database for the router.
route:
	$(ORFS) do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_repaired.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_grt_repaired.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift_hold \
	  DFE_SHIFT_HOLD_INPUT=$(RESULTS)/5_1_grt_repaired.odb DFE_SHIFT_HOLD_OUTPUT=$(RESULTS)/5_1_grt.odb
	test -f $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) do-finish
	$(ORFS) do-gds

# post-route ECO (flow/eco.tcl) on the parasitics that sign-off extracts from the routed
# database, then the finish again, in ECO_ROUNDS rounds: each round reads the parasitics of
# the layout that the round before left. The routed database before the first round stays as
# 5_route_before_eco.odb, and running the stage again starts more rounds from 6_final.odb.
# Two rounds are the default. With the revision-1 tree a second round left more slew pins
# than it cleared (run 20), but on run 45's layout, with the revision-2 tree, the first round
# left 83 slew pins, most of them antenna diodes that its own reroute had added, and setup at
# -0.054 ns, and a second round cleared every slew pin and met setup (+0.033 ns). The rounds
# copy slow clock-net drivers in the hclk and bb_clk trees; DFE_ECO_MOD_CLK_COPIES=1 in the
# environment copies those of the mod_clk trees too (run 23, variants f2 to f5), and
# DFE_ECO_BALANCE=1 balances the mod_clk branches again (flow/eco_balance.tcl, run 47).
# The clock ECO (flow/eco_clock.tcl) follows the rounds, and one more round after it sizes
# for the slew and setup that its reroute moved (runs 53 and 54).
ECO_SPEF = build/signoff/eco_$(VARIANT)
ECO_ROUNDS ?= 2
LOGS = $(FLOW_WORK)/logs/sky130hd/dfe/$(VARIANT)

eco:
	for round in $$(seq $(ECO_ROUNDS)); do $(MAKE) --no-print-directory eco-round ECO_ROUND=$$round; done
	$(MAKE) --no-print-directory eco-clock
	$(MAKE) --no-print-directory eco-round ECO_ROUND=$$(( $(ECO_ROUNDS) + 1 ))

# one ECO stage on a routed variant: sign-off's parasitics of 6_final.odb, the stage's script
# (ECO_SCRIPT), then the finish again
eco-stage:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --only parasitics --out $(ECO_SPEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=$(ECO_STEM) \
	  DFE_ECO_INPUT=$(RESULTS)/6_final.odb DFE_ECO_SDC=$(RESULTS)/6_final.sdc DFE_ECO_LOG=$(LOGS)/$(ECO_STEM).log \
	  DFE_ECO_SPEF_DIR=$(CURDIR)/$(ECO_SPEF)/parasitics DFE_ECO_OUTPUT=$(RESULTS)/5_4_eco.odb
	test -f $(RESULTS)/5_4_eco.odb
	test -f $(RESULTS)/5_route_before_eco.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_before_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	rm $(RESULTS)/5_4_eco.odb
	$(MAKE) finish

eco-round:
	$(MAKE) --no-print-directory eco-stage ECO_SCRIPT=eco.tcl ECO_STEM=5_4_eco_$(ECO_ROUND)

# hold repair in both modes (flow/eco_hold.tcl), not part of make eco
eco-hold:
	$(MAKE) --no-print-directory eco-stage ECO_SCRIPT=eco_hold.tcl ECO_STEM=5_4_eco_hold

# the routed clock trees brought back to their targets, with hold repaired in both modes
# (flow/eco_clock.tcl)
eco-clock:
	$(MAKE) --no-print-directory eco-stage ECO_SCRIPT=eco_clock.tcl ECO_STEM=5_4_eco_clock

flow: views
	$(MAKE) synth floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) finish
	$(MAKE) eco

# every result from a clean checkout, then the whole sign-off run, the project's own checks
# and the hand-off views from that run's parasitics
signoff: flow
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) || status=$$?; \
	scripts/project_checks.sh $(VARIANT) || status=$$?; \
	$(MAKE) handoff VARIANT=$(VARIANT) SIGNOFF_OUT=build/signoff/dfe || status=$$?; \
	$(MAKE) handoff-check VARIANT=$(VARIANT) SIGNOFF_OUT=build/signoff/dfe || status=$$?; \
	exit $$status

# CI's part of the flow ends at global placement
# Its placement is wirelength driven, which leaves out the resizer's rounds inside global
# placement and keeps CI near 20 minutes. It runs as a variant of its own.
ci-flow: VARIANT = ci
ci-flow: views
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4

# the bench's own build, whose clock gate model logs the gated edges that sign-off's build,
# with cells from Liberty, cannot
ci-bench:
	tb/run.sh

ci-early: VARIANT = ci
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

ci-check: VARIANT = ci
ci-check:
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

ci:
	@mkdir -p $(FLOW_WORK)
	@for step in ci-signoff ci-bench ci-flow ci-early ci-check; do \
	  start=$$(date +%s); \
	  $(MAKE) $$step; \
	  echo "$$step took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_WORK)/ci_times.txt; \
	done
	@echo "ci: 5 passed, 0 failed"

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
include flow/handoff.mk
