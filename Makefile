# ==============================================================================
# Makefile  Build, test and sign-off targets of fec_rx
# ==============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/fec_rx.toml
THREADS ?= 8

.PHONY: all ci model-test unit-test fourstate function early check-floorplan scan-shift signoff clean

all: place

# ------------------------------------------------------------------------------
# Flow stages (synth, floorplan, place, ...)
# ------------------------------------------------------------------------------
include flow/flow.mk

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest model/tests -q

unit-test:
	bash tests/unit/run_all.sh

fourstate:
	bash tests/fourstate/run.sh

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

check-floorplan: place
	$(PYTHON) tests/check_floorplan.py --odb $(PLACED_ODB)

scan-shift: place
	$(PYTHON) tests/scan/scan_shift.py --odb $(PLACED_ODB)

# The test command of the README, run by CI on a clean checkout
ci:
	bash tests/ci_steps.sh

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/flow build/signoff
