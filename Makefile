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
# Equivalence with the frozen RTL
# ------------------------------------------------------------------------------

# Sequential equivalence of rtl/ with the RTL of commit RTL_REFERENCE, the
# last one before the restructuring for setup at SS. Only a decided proof
# passes.
RTL_REFERENCE ?= 99da787

# Entries of both copies. CI proves the built size of 32; the specification
# allows up to 64, which takes about 10 minutes.
EQUIVALENCE_ENTRIES ?= 32

# The reference carries the same mends of later faults as the present RTL
export EQUIVALENCE_REFERENCE_PATCH ?= tests/cases/equivalence_reference_mends.patch

.PHONY: rtl-equivalence rtl-equivalence-bad
rtl-equivalence:
	EQUIVALENCE_ENTRIES=$(EQUIVALENCE_ENTRIES) \
	  bash scripts/rtl_equivalence.sh $(RTL_REFERENCE) build/equivalence_$(EQUIVALENCE_ENTRIES)

# The proof must fail on the RTL with a reserved response kind no longer
# taken as CLEAN; the target fails if it does not.
rtl-equivalence-bad:
	@EQUIVALENCE_ENTRIES=$(EQUIVALENCE_ENTRIES) \
	  bash scripts/rtl_equivalence.sh $(RTL_REFERENCE) build/equivalence_bad_$(EQUIVALENCE_ENTRIES) \
	    tests/cases/equivalence_reserved_kind.patch | tee build/equivalence_bad_$(EQUIVALENCE_ENTRIES).log || true
	@if grep -q "^equivalence of the RTL with .*: FAIL" build/equivalence_bad_$(EQUIVALENCE_ENTRIES).log; then \
	  echo "the equivalence failed on tests/cases/equivalence_reserved_kind.patch, as it must"; \
	else \
	  echo "the equivalence did not fail on a changed RTL"; exit 1; \
	fi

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
