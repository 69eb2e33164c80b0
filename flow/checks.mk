# ==============================================================================
# checks.mk    Own sign-off checks of the final layout
# ==============================================================================

CHECKS_STAGE   ?= 6_final
CHECKS_OUT     ?= build/own_checks
CHECKS_ODB      = $(FLOW_RESULTS)/$(CHECKS_STAGE).odb
CHECKS_NETLIST  = $(FLOW_RESULTS)/$(CHECKS_STAGE).v
CHECKS_SPEF     = $(FLOW_RESULTS)/$(CHECKS_STAGE).spef
CHECKS_SDC      = constraints/func.sdc
CHECKS_SHIFT_SDC = constraints/shift.sdc
CHECKS_THREADS  = 4

CHECK_SLVT        = python3 scripts/check_slvt.py --odb $(CHECKS_ODB) --out $(CHECKS_OUT)/slvt
CHECK_CLOCK_TREE  = python3 scripts/check_clock_tree.py --odb $(CHECKS_ODB) --sdc $(CHECKS_SDC) \
                      --spef $(CHECKS_SPEF) --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/clock_tree
CHECK_POWER_RATIO = python3 scripts/check_power_ratio.py --netlist $(CHECKS_NETLIST) --odb $(CHECKS_ODB) \
                      --sdc $(CHECKS_SDC) --spef $(CHECKS_SPEF) --jobs $(CHECKS_THREADS) \
                      --out $(CHECKS_OUT)/power_ratio
POWER_BREAKDOWN   = python3 scripts/power_breakdown.py --odb $(CHECKS_ODB) --sdc $(CHECKS_SDC) \
                      --spef $(CHECKS_SPEF) --activity $(CHECKS_OUT)/power_ratio \
                      --out $(CHECKS_OUT)/power_breakdown
CHECK_XPROP       = python3 scripts/check_xprop.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_OUT)/xprop
CHECK_SCAN_SHIFT  = python3 scripts/check_scan_shift.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_OUT)/scan_shift
CHECK_SHIFT_EXCEPTIONS = python3 scripts/check_shift_exceptions.py --netlist $(CHECKS_NETLIST) \
                           --sdc $(CHECKS_SHIFT_SDC)

.PHONY: check-own check-slvt check-clock-tree check-power-ratio check-xprop check-scan-shift \
        check-shift-exceptions check-own-bad power-breakdown

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-slvt:
	$(CHECK_SLVT)

check-clock-tree:
	$(CHECK_CLOCK_TREE)

check-power-ratio:
	$(CHECK_POWER_RATIO)

check-xprop:
	$(CHECK_XPROP)

# Standard-cell power of both windows by unit and clock gate, from the
# activity that check-power-ratio left
power-breakdown:
	mkdir -p $(CHECKS_OUT)
	set -o pipefail; $(POWER_BREAKDOWN) | tee $(CHECKS_OUT)/power_breakdown.txt

check-scan-shift:
	$(CHECK_SCAN_SHIFT)

check-shift-exceptions:
	$(CHECK_SHIFT_EXCEPTIONS)

# Every check runs, and the target fails if any of them failed.
check-own:
	@failed=""; \
	$(CHECK_SLVT)        || failed="$$failed check-slvt"; \
	$(CHECK_CLOCK_TREE)  || failed="$$failed check-clock-tree"; \
	$(CHECK_POWER_RATIO) || failed="$$failed check-power-ratio"; \
	$(CHECK_XPROP)       || failed="$$failed check-xprop"; \
	$(CHECK_SCAN_SHIFT)  || failed="$$failed check-scan-shift"; \
	$(CHECK_SHIFT_EXCEPTIONS) || failed="$$failed check-shift-exceptions"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each check must fail on its bad input; the target fails if one passes.
check-own-bad:
	@passed=""; \
	python3 scripts/check_slvt.py --cells tests/cases/own_slvt_bad.tsv \
	  && passed="$$passed check_slvt"; \
	python3 scripts/check_clock_tree.py --sinks tests/cases/own_clock_tree_bad \
	  --out $(CHECKS_OUT)/clock_tree_bad && passed="$$passed check_clock_tree"; \
	python3 scripts/check_power_ratio.py --reports tests/cases/own_power_ratio_bad \
	  --out $(CHECKS_OUT)/power_ratio_bad && passed="$$passed check_power_ratio"; \
	python3 scripts/check_xprop.py --netlist tests/cases/own_xprop_bad.v \
	  --out $(CHECKS_OUT)/xprop_bad && passed="$$passed check_xprop"; \
	python3 scripts/check_scan_shift.py --netlist tests/cases/own_scan_shift_bad.v \
	  --out $(CHECKS_OUT)/scan_shift_bad && passed="$$passed check_scan_shift"; \
	python3 scripts/check_shift_exceptions.py --netlist tests/cases/own_shift_exceptions_bad.v \
	  --sdc $(CHECKS_SHIFT_SDC) && passed="$$passed check_shift_exceptions"; \
	if [ -n "$$passed" ]; then echo "passed a bad input:$$passed"; exit 1; fi; \
	echo "every own check failed on its bad input, as it must"
