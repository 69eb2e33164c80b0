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
