# ==============================================================================
# flow.mk    Physical design targets, included from the top Makefile
# ==============================================================================

FLOW_VARIANT ?= base
FLOW_WORK    := build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/nsanje_bie/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/nsanje_bie/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/nsanje_bie/$(FLOW_VARIANT)
# Placement and the tree differ with the thread count, so it is pinned. Runs
# p2, cts_sefix and route_sefix placed on four threads.
FLOW_THREADS        = 4
FLOW_ROUTE_THREADS  = 12

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it.
# DFFHQx4 has no scan twin, and SDF* come in by the swap at floorplan.
# AO222x2 is left out of mapping. In run m1 ABC mapped the set terms of
# the 2,048 P bits (three arm terms each) to 1,897 AO222x2, with about 1,700
# more OR2 and 1,800 more inverters and 3,800 fewer AO221 and OAI21 than in
# run n1 (29 AO222x2), and m1's placement overflowed at global route (2,580
# overflows). Without the cell (trial x4: 72,610 cells against 73,502) a
# ten-round global route of the placement had no overflow, where m1's had 41.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* AO222x2_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: synth floorplan place ci-place place-timing check-floorplan \
        check-floorplan-bad early clean-flow

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth:
	$(ORFS) synth
	python3 scripts/cell_count.py $(FLOW_REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(FLOW_MAKE) place-timing check-floorplan FLOW_STAGE=3_place

# CI stops after global placement and fails on any fault of constraints,
# macros or supplies.
ci-place:
	$(ORFS) 3_3_place_gp
	$(FLOW_MAKE) ci-checks check-floorplan FLOW_STAGE=3_3_place_gp

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

FLOW_STAGE ?= 3_place
FLOW_ODB    = $(CURDIR)/$(FLOW_RESULTS)/$(FLOW_STAGE).odb
FLOW_MODES  = func shift mbist

# Own scripts run inside the flow's environment, which holds the library lists.
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: ci-checks
ci-checks:
	@for mode in $(FLOW_MODES); do \
	  BIE_MODE=$$mode BIE_STAGE=$(FLOW_STAGE) BIE_ODB=$(FLOW_ODB) BIE_CONSTRAINTS=constraints \
	  BIE_OUT=$(CURDIR)/$(FLOW_REPORTS)/ci_$(FLOW_STAGE) \
	    $(call ORFS_RUN,ci_checks,ci_$(FLOW_STAGE)_$$mode) > /dev/null; \
	done
	python3 scripts/ci_report.py $(foreach mode,$(FLOW_MODES),$(FLOW_LOGS)/ci_$(FLOW_STAGE)_$(mode).log)

place-timing:
	BIE_ODB=$(FLOW_ODB) BIE_OUT=$(CURDIR)/$(FLOW_REPORTS)/timing_$(FLOW_STAGE) \
	  $(call ORFS_RUN,report_timing,timing_$(FLOW_STAGE)) > /dev/null
	cat $(FLOW_REPORTS)/timing_$(FLOW_STAGE)/summary.rpt
	python3 scripts/timing_paths.py $(FLOW_REPORTS)/timing_$(FLOW_STAGE)/paths_ss.rpt \
	  | tee $(FLOW_REPORTS)/timing_$(FLOW_STAGE)/paths_ss.txt

check-floorplan:
	BIE_ODB=$(FLOW_ODB) BIE_OUT=$(CURDIR)/$(FLOW_REPORTS)/floorplan_$(FLOW_STAGE).json \
	  $(call ORFS_RUN,dump_floorplan,floorplan_$(FLOW_STAGE)) > /dev/null
	python3 scripts/check_floorplan.py --pending signoff/pending $(FLOW_REPORTS)/floorplan_$(FLOW_STAGE).json

# The check must fail on this floorplan; the target fails if it does not.
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.json; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py failed on tests/cases/floorplan_bad.json, as it must"; \
	fi

# The placement checks must fail on a copy of the global placement with two
# macros overlapping, an open supply pin, a name that matches nothing and an
# unconstrained output; the target fails if they do not.
FLOW_BAD_ODB = $(CURDIR)/$(FLOW_RESULTS)/ci_bad.odb

.PHONY: ci-checks-bad
ci-checks-bad:
	BIE_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb BIE_BAD_ODB=$(FLOW_BAD_ODB) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/ci_bad.tcl RUN_LOG_NAME_STEM=ci_bad_db > /dev/null
	BIE_MODE=func BIE_STAGE=3_3_place_gp BIE_ODB=$(FLOW_BAD_ODB) BIE_CONSTRAINTS=tests/cases/ci_bad \
	  BIE_OUT=$(CURDIR)/$(FLOW_REPORTS)/ci_bad $(call ORFS_RUN,ci_checks,ci_bad_func) > /dev/null || true
	@if python3 scripts/ci_report.py $(FLOW_LOGS)/ci_bad_func.log; then \
	  echo "the placement checks passed a bad database"; exit 1; \
	else \
	  echo "the placement checks failed on the bad database, as they must"; \
	fi

early:
	signoff run signoff/nsanje_bie.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early

# Static drop of the floorplan's grid from the bumps, before placement. Each
# macro draws the 5.5 mW that its Liberty gives its two clock pins at 1 GHz,
# as at sign-off, which adds nothing to it.
# The cells draw the virus run's standard-cell power of run full4, spread
# evenly over the rows. GRID_DROP_ORIGIN places a VSS bump, in um from the
# core's lower left corner, in place of the core centre.
# GRID_DROP_ARRANGEMENT picks the bump array. With alternating, VDD and VSS
# share one array as a checkerboard, 50 um between neighbours of either rail.
# With split, each rail has its own 50 um grid and VSS sits 25 um from VDD in
# x and y, which is a denser array.
GRID_DROP_STAGE       ?= 2_floorplan
GRID_DROP_MACRO_MW    ?= 5.5
GRID_DROP_CELLS_MW    ?= 42.33
GRID_DROP_SCALE       ?= 1.0
GRID_DROP_ORIGIN      ?=
GRID_DROP_ARRANGEMENT ?= alternating
GRID_DROP_OUT          = $(CURDIR)/$(FLOW_REPORTS)/grid_drop

.PHONY: grid-drop
grid-drop:
	mkdir -p $(GRID_DROP_OUT)
	BIE_ODB=$(CURDIR)/$(FLOW_RESULTS)/$(GRID_DROP_STAGE).odb BIE_OUT=$(GRID_DROP_OUT)/straps.json \
	  $(call ORFS_RUN,dump_straps,grid_drop_straps) > /dev/null
	python3 scripts/bump_sources.py $(GRID_DROP_OUT)/straps.json -o $(GRID_DROP_OUT)/power_sources.toml \
	  --vsrc $(GRID_DROP_OUT)/sources --arrangement $(GRID_DROP_ARRANGEMENT) \
	  $(if $(GRID_DROP_ORIGIN),--origin $(GRID_DROP_ORIGIN))
	BIE_ODB=$(CURDIR)/$(FLOW_RESULTS)/$(GRID_DROP_STAGE).odb BIE_OUT=$(GRID_DROP_OUT) \
	  BIE_SOURCES=$(GRID_DROP_OUT)/sources BIE_SUPPLY_V=0.70 BIE_SCALE=$(GRID_DROP_SCALE) \
	  BIE_MACRO_MW=$(GRID_DROP_MACRO_MW) BIE_CELLS_MW=$(GRID_DROP_CELLS_MW) \
	  $(call ORFS_RUN,grid_drop,grid_drop) > /dev/null
	python3 scripts/grid_drop_report.py $(FLOW_LOGS)/grid_drop.log \
	  $(GRID_DROP_OUT)/VDD.voltage.csv $(GRID_DROP_OUT)/VSS.voltage.csv

clean-flow:
	rm -rf $(FLOW_WORK)/*/asap7/nsanje_bie/$(FLOW_VARIANT)

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

.PHONY: cts grt route finish congestion congestion-bad layout-picture picture

cts:
	$(ORFS) cts
	$(FLOW_MAKE) place-timing FLOW_STAGE=4_cts

grt:
	$(ORFS) grt || { $(FLOW_MAKE) congestion FLOW_STAGE=5_1_grt-failed; exit 1; }
	$(FLOW_MAKE) place-timing congestion FLOW_STAGE=5_1_grt

route:
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) route

finish:
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) finish
	$(FLOW_MAKE) place-timing FLOW_STAGE=6_final

# Synthesis to GDS, the stages up to global route on FLOW_THREADS
.PHONY: layout
layout:
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) finish

# Global-route usage over the macro columns, as a table and a picture
congestion:
	BIE_ODB=$(FLOW_ODB) BIE_OUT=$(CURDIR)/$(FLOW_REPORTS)/congestion \
	  $(call ORFS_RUN,congestion,congestion) > /dev/null
	python3 scripts/congestion_report.py $(FLOW_REPORTS)/congestion/gcells.txt
	cat $(FLOW_REPORTS)/congestion/columns.rpt

# The report must fail on a dump cut short; the target fails if it does not.
congestion-bad:
	@if python3 scripts/congestion_report.py tests/cases/congestion_bad.txt --out build/congestion_bad; then \
	  echo "congestion_report.py passed a bad dump"; exit 1; \
	else \
	  echo "congestion_report.py failed on tests/cases/congestion_bad.txt, as it must"; \
	fi

layout-picture:
	BIE_ODB=$(FLOW_ODB) BIE_PNG=$(CURDIR)/$(FLOW_REPORTS)/$(FLOW_STAGE).png \
	  QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_png.tcl \
	  RUN_LOG_NAME_STEM=layout_png OPENROAD_CMD='openroad -gui -exit' > /dev/null

# Units, macro columns, channel and designed clock trunk, 240 pixels wide
# for the README and 480 for the run records
PICTURE_STAGE ?= 4_cts
PICTURE_ODB   ?= $(CURDIR)/$(FLOW_RESULTS)/$(PICTURE_STAGE).odb
PICTURE_OUT    = $(FLOW_REPORTS)/picture

picture:
	mkdir -p $(PICTURE_OUT)
	rm -f $(PICTURE_OUT)/$(PICTURE_STAGE).txt
	BIE_ODB=$(PICTURE_ODB) BIE_OUT=$(CURDIR)/$(PICTURE_OUT)/$(PICTURE_STAGE).txt \
	  $(call ORFS_RUN,picture,picture_$(PICTURE_STAGE)) > /dev/null
	python3 scripts/layout_picture.py $(PICTURE_OUT)/$(PICTURE_STAGE).txt $(PICTURE_OUT)/$(PICTURE_STAGE).png

# Detailed-route violations mapped by place and cause, on the global route's
# cells, nets and grid
# Nets crossing each macro column, by height, on the placed pins
.PHONY: column-crossings
column-crossings:
	BIE_ODB=$(FLOW_ODB) BIE_OUT=$(CURDIR)/$(FLOW_REPORTS)/column_crossings_$(FLOW_STAGE).rpt \
	  $(call ORFS_RUN,column_crossings,column_crossings) > /dev/null
	cat $(FLOW_REPORTS)/column_crossings_$(FLOW_STAGE).rpt

.PHONY: route-violations
route-violations:
	BIE_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb BIE_OUT=$(CURDIR)/$(FLOW_REPORTS)/route_dump.txt \
	  $(call ORFS_RUN,route_dump,route_dump) > /dev/null
	python3 scripts/route_violations.py $(FLOW_REPORTS)/route_dump.txt $(FLOW_REPORTS)/5_route_drc.rpt \
	  --name $(FLOW_VARIANT) --out $(FLOW_REPORTS)/route_violations --window 62 100 97 195

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# One repair round (eco.tcl) on the routed database of ECO_BASE with the
# parasitics of sign-off's last whole run, written as variant ECO_VARIANT and
# taken through the final report and GDS. The variant's synthesized netlist
# is the base's, copied so that sign-off finds it under the variant.
ECO_BASE     ?= base
ECO_VARIANT  ?= eco
ECO_SPEF     ?= build/signoff/nsanje_bie/parasitics
# Nets routed again: "all" (every signal wire destroyed, the route starts
# from the guides) or "touched" (only the nets that the repair changed).
# With the other wires kept, the route of run n1e stopped falling at 9,258
# violations after 30 passes, so "all" is the default.
ECO_REROUTE  ?= all
# Rules of sign-off's DRC markers whose nets are routed again, and the file
# of markers
ECO_DRC_RULES ?=
ECO_DRC       ?= $(ECO_SPEF)/../drc/violations.txt
# Of those rules, the ones whose markers move the cell under them
ECO_DRC_MOVE_RULES ?= V1.S.2

# Flow corner and sign-off corner, in pairs
ECO_CORNERS   = slow SS fast FF
ECO_BASE_DIR  = $(FLOW_WORK)/results/asap7/nsanje_bie/$(ECO_BASE)
ECO_DIR       = $(FLOW_WORK)/results/asap7/nsanje_bie/$(ECO_VARIANT)
ECO_ORFS      = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_ROUTE_THREADS)

.PHONY: eco
eco:
	rm -f $(ECO_DIR)/6_1_fill.odb $(ECO_DIR)/6_eco_repaired.odb
	BIE_ECO_ODB=$(CURDIR)/$(ECO_BASE_DIR)/6_final.odb BIE_ECO_SPEF=$(abspath $(ECO_SPEF)) \
	  BIE_ECO_CORNERS='$(ECO_CORNERS)' \
	  BIE_ECO_REROUTE=$(ECO_REROUTE) \
	  BIE_ECO_DRC=$(abspath $(ECO_DRC)) BIE_ECO_DRC_RULES='$(ECO_DRC_RULES)' \
	  BIE_ECO_DRC_MOVE_RULES='$(ECO_DRC_MOVE_RULES)' \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	BIE_ECO_CORNERS='$(ECO_CORNERS)' \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	test -f $(ECO_DIR)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_BASE_DIR)/1_2_yosys.v $(ECO_BASE_DIR)/1_2_yosys_named.v $(ECO_DIR)/
	$(FLOW_MAKE) place-timing FLOW_STAGE=6_final FLOW_VARIANT=$(ECO_VARIANT)
