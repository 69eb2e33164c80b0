# ==============================================================================
# views.mk    Hand-off views for chip integration
# ==============================================================================

# The views come from the final database. A stage named on the command line
# (FLOW_STAGE=4_1_cts) gives views of that stage, which are not a hand-off.
VIEWS_STAGE     = $(if $(filter command line,$(origin FLOW_STAGE)),$(FLOW_STAGE),6_final)
VIEWS_ODB       = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_OUT      ?= build/views
VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_THREADS   = 4
VIEWS_SCRIPT    = flow/scripts/views.tcl
VIEWS_SDC       = constraints/func.sdc
VIEWS_MODEL_SDC = $(VIEWS_WORK)/func_model.sdc
VIEW            = $(VIEWS_OUT)/nsanje_bie

VIEWS_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).sdc \
              $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW)_slow.spef $(VIEW)_fast.spef

# One OpenROAD session: timing or layout, the corner and the constraints
VIEWS_RUN = BIE_VIEW=$(1) BIE_CORNER=$(2) BIE_ODB=$(CURDIR)/$(VIEWS_ODB) \
            BIE_SDC=$(CURDIR)/$(3) BIE_OUT=$(CURDIR)/$(VIEWS_OUT) \
            $(call ORFS_RUN,views,views_$(1)_$(2)) NUM_CORES=$(VIEWS_THREADS) > /dev/null

.PHONY: views view-gds view-lef view-netlist view-sdc \
        view-liberty-slow view-liberty-fast view-spef-slow view-spef-fast \
        check-views check-views-bad

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

views: $(VIEWS_FILES)
	python3 scripts/check_views.py $(VIEWS_OUT)

view-gds:          $(VIEW).gds
view-lef:          $(VIEW).lef
view-netlist:      $(VIEW).v
view-sdc:          $(VIEW).sdc
view-liberty-slow: $(VIEW)_slow.lib
view-liberty-fast: $(VIEW)_fast.lib
view-spef-slow:    $(VIEW)_slow.spef
view-spef-fast:    $(VIEW)_fast.spef

$(VIEW).gds: $(FLOW_RESULTS)/$(VIEWS_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

# write_timing_model counts the driving cell of the clock port into every
# arc, so the timing views are written from a copy of the constraints
# without set_driving_cell. The top supplies its own drivers.
$(VIEWS_MODEL_SDC): $(VIEWS_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@ still sets a driving cell"; exit 1; fi

# Each corner in a session of its own, extraction included
$(VIEW)_%.lib $(VIEW)_%.spef: $(VIEWS_ODB) $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPT)
	mkdir -p $(@D)
	$(call VIEWS_RUN,timing,$*,$(VIEWS_MODEL_SDC))

# The written constraints resolve the port budgets against the slow
# corner's parasitics, so this session follows the slow one.
$(VIEW).lef $(VIEW).v $(VIEW).sdc &: $(VIEWS_ODB) $(VIEWS_SDC) $(VIEWS_SCRIPT) $(VIEW)_slow.lib
	$(call VIEWS_RUN,layout,slow,$(VIEWS_SDC))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-views:
	python3 scripts/check_views.py $(VIEWS_OUT)

# The check must fail on these views; the target fails if it does not.
check-views-bad:
	@if python3 scripts/check_views.py tests/cases/views_bad; then \
	  echo "check_views.py passed bad views"; exit 1; \
	else \
	  echo "check_views.py failed on tests/cases/views_bad, as it must"; \
	fi
