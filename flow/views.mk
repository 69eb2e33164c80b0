# ==============================================================================
# views.mk    Hand-off views for chip integration
# ==============================================================================

# The views come from the final database. A stage named on the command line
# (FLOW_STAGE=4_cts) gives views of that stage, which are not a hand-off.
VIEWS_STAGE     = $(if $(filter command line,$(origin FLOW_STAGE)),$(FLOW_STAGE),6_final)
VIEWS_ODB       = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_OUT      ?= build/views
VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_REPORTS   = $(VIEWS_OUT)/reports
VIEWS_THREADS  ?= 4
VIEWS_SCRIPT    = flow/scripts/views.tcl
VIEWS_MODEL_SDC = $(VIEWS_WORK)/func_model.sdc
VIEWS_PORTS_SDC = $(VIEWS_WORK)/func_ports.sdc
VIEWS_CORNERS   = ss tt ff
VIEWS_MODES     = func shift mbist
VIEW            = $(VIEWS_OUT)/nsanje_bie

# Port figures of the flat block, for the models at the outer corners
VIEWS_PORT_CORNERS = ss ff

VIEWS_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc)

# One OpenROAD session: the view, the corner, the constraints and the mode.
# The flow's settings export BIE_SDC, which would override a variable of that
# name, so the constraints go by BIE_VIEWS_SDC.
VIEWS_RUN = BIE_VIEW=$(1) BIE_CORNER=$(2) BIE_VIEWS_SDC=$(CURDIR)/$(3) BIE_MODE=$(4) \
            BIE_ODB=$(CURDIR)/$(VIEWS_ODB) BIE_OUT=$(CURDIR)/$(VIEWS_OUT) \
            $(call ORFS_RUN,views,views_$(1)_$(if $(4),$(4),$(2))) NUM_CORES=$(VIEWS_THREADS) > /dev/null

.PHONY: views view-gds view-lef view-netlist \
        $(foreach corner,$(VIEWS_CORNERS),view-liberty-$(corner) view-spef-$(corner)) \
        $(foreach mode,$(VIEWS_MODES),view-sdc-$(mode)) \
        check-views check-views-bad check-liberty-ports check-liberty-ports-bad \
        check-liberty-outputs-bad

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

views: $(VIEWS_FILES)
	python3 scripts/check_views.py $(VIEWS_OUT)

view-gds:     $(VIEW).gds
view-lef:     $(VIEW).lef
view-netlist: $(VIEW).v
$(foreach corner,$(VIEWS_CORNERS),view-liberty-$(corner)): view-liberty-%: $(VIEW)_%.lib
$(foreach corner,$(VIEWS_CORNERS),view-spef-$(corner)):    view-spef-%:    $(VIEW)_%.spef
$(foreach mode,$(VIEWS_MODES),view-sdc-$(mode)):           view-sdc-%:     $(VIEW)_%.sdc

$(VIEW).gds: $(FLOW_RESULTS)/$(VIEWS_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

# write_timing_model counts the driving cell of the clock port into every
# arc, so the timing views are written from a copy of the constraints
# without set_driving_cell. The loads go as well, since the top supplies its
# own drivers and loads. The reference of the port check keeps the loads.
$(VIEWS_MODEL_SDC): constraints/func.sdc
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@
	@if grep -q -e 'set_driving_cell' -e 'set_load' $@; then echo "$@ still sets a driver or a load"; exit 1; fi

$(VIEWS_PORTS_SDC): constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@ still sets a driving cell"; exit 1; fi

# Each corner in a session of its own, extraction included. The session
# writes the model and its outputs timed at each load, and the view is the
# model with those output tables.
$(VIEW)_%.lib $(VIEW)_%.spef: $(VIEWS_ODB) $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPT) scripts/liberty_outputs.py
	mkdir -p $(@D)
	rm -f $(VIEW)_$*.lib
	$(call VIEWS_RUN,timing,$*,$(VIEWS_MODEL_SDC))
	python3 scripts/liberty_outputs.py $(VIEWS_WORK)/nsanje_bie_$*.lib $(VIEWS_REPORTS)/outputs_$*.tsv $(VIEW)_$*.lib

$(VIEW).lef $(VIEW).v &: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	mkdir -p $(@D)
	$(call VIEWS_RUN,layout,none,constraints/func.sdc)

# The written constraints resolve the port budgets against the slow
# corner's parasitics, so each mode's session follows the slow one.
$(VIEW)_%.sdc: constraints/%.sdc constraints/func.sdc $(VIEWS_ODB) $(VIEWS_SCRIPT) $(VIEW)_ss.lib
	$(call VIEWS_RUN,constraints,ss,$<,$*)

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

# Sign-off keeps no figure for each port, so the reference is a session of
# its own on the database, the SPEF and the constraints without drivers.
$(VIEWS_REPORTS)/ports_%.tsv: $(VIEW)_%.lib $(VIEWS_PORTS_SDC) $(VIEWS_SCRIPT)
	$(call VIEWS_RUN,ports,$*,$(VIEWS_PORTS_SDC))

check-liberty-ports: $(foreach corner,$(VIEWS_PORT_CORNERS),$(VIEWS_REPORTS)/ports_$(corner).tsv)
	python3 scripts/check_liberty_ports.py \
	  $(foreach corner,$(VIEWS_PORT_CORNERS),--corner $(corner) $(VIEW)_$(corner).lib $(VIEWS_REPORTS)/ports_$(corner).tsv)

# The check must pass the good case and fail each bad one: a setup figure
# 8 ps off, a report cut short, a model without its output arc and a model
# that is missing. The target fails if it does not.
LIBERTY_PORTS_CASE = tests/cases/liberty_ports
LIBERTY_PORTS_GOOD = $(LIBERTY_PORTS_CASE)/nsanje_bie.lib $(LIBERTY_PORTS_CASE)/ports.tsv
LIBERTY_PORTS_BAD  = "nsanje_bie.lib ports_off.tsv" "nsanje_bie.lib ports_cut.tsv" \
                     "nsanje_bie_no_arc.lib ports.tsv" "missing.lib ports.tsv"

check-liberty-ports-bad:
	@if ! python3 scripts/check_liberty_ports.py --corner ss $(LIBERTY_PORTS_GOOD) \
	    --corner ff $(LIBERTY_PORTS_GOOD) > /dev/null; then \
	  echo "check_liberty_ports.py failed the good case"; exit 1; \
	fi
	@for bad in $(LIBERTY_PORTS_BAD); do \
	  set -- $$bad; \
	  if python3 scripts/check_liberty_ports.py --corner ss $(LIBERTY_PORTS_CASE)/$$1 $(LIBERTY_PORTS_CASE)/$$2 \
	      --corner ff $(LIBERTY_PORTS_GOOD) > /dev/null; then \
	    echo "check_liberty_ports.py passed $$1 with $$2"; exit 1; \
	  fi; \
	  echo "check_liberty_ports.py failed on $$1 with $$2, as it must"; \
	done

# The rewrite must pass the good case and refuse each bad one: a delay at no
# load 3.4 ps off the model's, a table cut short, a load index missing, an
# output missing, a table that falls with the load and a model whose output
# arc holds a power table, each for its own reason (the word after the
# table). The target fails if it does not.
LIBERTY_OUTPUTS_CASE = tests/cases/liberty_outputs
LIBERTY_OUTPUTS_OUT  = build/liberty_outputs
LIBERTY_OUTPUTS_BAD  = "$(LIBERTY_PORTS_CASE)/nsanje_bie.lib outputs_off.tsv differ" \
                       "$(LIBERTY_PORTS_CASE)/nsanje_bie.lib outputs_cut.tsv short" \
                       "$(LIBERTY_PORTS_CASE)/nsanje_bie.lib outputs_gap.tsv index" \
                       "$(LIBERTY_PORTS_CASE)/nsanje_bie.lib outputs_missing.tsv row" \
                       "$(LIBERTY_PORTS_CASE)/nsanje_bie.lib outputs_stale.tsv stale" \
                       "$(LIBERTY_OUTPUTS_CASE)/nsanje_bie_power.lib outputs.tsv unparsed"

check-liberty-outputs-bad:
	@mkdir -p $(LIBERTY_OUTPUTS_OUT)
	@if ! python3 scripts/liberty_outputs.py $(LIBERTY_PORTS_CASE)/nsanje_bie.lib \
	    $(LIBERTY_OUTPUTS_CASE)/outputs.tsv $(LIBERTY_OUTPUTS_OUT)/good.lib > /dev/null; then \
	  echo "liberty_outputs.py refused the good case"; exit 1; \
	fi
	@for bad in $(LIBERTY_OUTPUTS_BAD); do \
	  set -- $$bad; \
	  rm -f $(LIBERTY_OUTPUTS_OUT)/bad.lib; \
	  if python3 scripts/liberty_outputs.py $$1 $(LIBERTY_OUTPUTS_CASE)/$$2 $(LIBERTY_OUTPUTS_OUT)/bad.lib \
	      > $(LIBERTY_OUTPUTS_OUT)/bad.log; then \
	    echo "liberty_outputs.py passed $$1 with $$2"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL .*$$3" $(LIBERTY_OUTPUTS_OUT)/bad.log; then \
	    echo "liberty_outputs.py refused $$1 with $$2, but not for a reason naming '$$3'"; exit 1; \
	  fi; \
	  if [ -e $(LIBERTY_OUTPUTS_OUT)/bad.lib ]; then \
	    echo "liberty_outputs.py wrote a model from $$1 with $$2"; exit 1; \
	  fi; \
	  echo "liberty_outputs.py refused $$1 with $$2, as it must"; \
	done
