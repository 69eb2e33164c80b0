# ==============================================================================
# Makefile    Nsanje-BIE build, test and sign-off targets
# ==============================================================================

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/nsanje_bie.toml
SIGNOFF_CORES  ?= 8

.PHONY: ci test bench function model model-test lock signoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

test: ci

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_function

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

model-test:
	python3 -m pytest -q tests

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

lock:
	signoff lock

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Synthesis to GDS, the whole sign-off run and the project's own checks
signoff:
	SIGNOFF_CORES=$(SIGNOFF_CORES) bash scripts/signoff.sh

# ------------------------------------------------------------------------------
# Physical design
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/views.mk
include flow/checks.mk

# ------------------------------------------------------------------------------
# Timing of the synthesized netlist
# ------------------------------------------------------------------------------

# Setup at SS without wires, from the netlist of make synth. The SS libraries
# of the kit are unpacked under build/, outside the checkout.
SS_LIBRARIES   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*
SS_LIBRARY_DIR = build/ss_libraries
SYNTH_PATHS   ?= 20
SYNTH_TIMING   = $(CURDIR)/$(FLOW_REPORTS)/synth_timing

.PHONY: synth-timing
synth-timing:
	mkdir -p $(SS_LIBRARY_DIR) $(SYNTH_TIMING)
	for lib in $(SS_LIBRARIES); do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then gunzip -c $$lib > $(SS_LIBRARY_DIR)/$$name; else cp $$lib $(SS_LIBRARY_DIR)/$$name; fi; \
	done
	BIE_LIB_DIR=$(SS_LIBRARY_DIR) BIE_MACRO_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	  BIE_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v BIE_SDC=constraints/func.sdc BIE_OUT=$(SYNTH_TIMING) \
	  sta -no_init -no_splash -exit scripts/synth_timing.tcl > $(SYNTH_TIMING)/sta.log
	python3 scripts/timing_paths.py $(SYNTH_TIMING)/paths_ss.rpt $(SYNTH_PATHS) | tee $(SYNTH_TIMING)/paths_ss.txt
	cat $(SYNTH_TIMING)/summary.rpt
