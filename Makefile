# ==============================================================================
# Makefile  Build, test and sign-off targets of fec_rx
# ==============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/fec_rx.toml
THREADS ?= 8
# Extra arguments of the whole sign-off run, e.g. SIGNOFF_FLAGS=--record after
# a change that moves the main figures of runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all ci model-test unit-test fourstate formal function early check-floorplan scan-shift signoff signoff-base signoff-eco clean \
        vt-mix clock-report reserved-tracks clock-tree layout-checks layout-self-test

all: place

# ------------------------------------------------------------------------------
# Flow stages (synth, floorplan, place, ...)
# ------------------------------------------------------------------------------
include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include flow/eco.mk

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest model/tests -q

unit-test:
	bash tests/unit/run_all.sh

fourstate:
	bash tests/fourstate/run.sh

# Proof that sign-off's surviving mutant 94 changes no output
formal:
	bash tests/formal/run.sh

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
# Layout targets that signoff does not measure
# ------------------------------------------------------------------------------
vt-mix: vt
	$(PYTHON) tests/vt_mix.py --odb $(VT_ODB)

clock-report: vt
	$(PYTHON) tests/clock_report.py --dir $(VT_RESULTS)

reserved-tracks: vt
	$(PYTHON) tests/check_reserved_tracks.py --odb $(VT_ODB)

# Insertion and skew of every clock branch, for the run record
clock-tree: vt
	$(PYTHON) tests/clock_tree.py --dir $(VT_RESULTS) | tee $(VT_RESULTS)/clock_tree.txt

layout-checks: vt-mix clock-report reserved-tracks clock-tree

# Each check on a bad case that it builds itself, which it must fail
layout-self-test: vt
	$(PYTHON) tests/vt_mix.py --odb $(VT_ODB) --self-test
	$(PYTHON) tests/clock_report.py --dir $(VT_RESULTS) --corners slow --self-test
	$(PYTHON) tests/check_reserved_tracks.py --odb $(VT_ODB) --self-test
	$(PYTHON) tests/clock_tree.py --dir $(VT_RESULTS) --self-test

# ------------------------------------------------------------------------------
# Full sign-off of both releases: the base (release 1.2, signoff/fec_rx.toml)
# and its metal-only change of the erasure candidate rule (release 1.3,
# signoff/fec_rx_eco.toml), each with the project's own checks
# ------------------------------------------------------------------------------
# Every step runs, and the target fails if any of them failed. The views are
# built first, since sign-off compares the committed ones with them, and
# checked last against each run's figures. The change starts from the base's
# final database, so its builds follow the base's.
ECO_SIGNOFF_CONFIG := signoff/fec_rx_eco.toml
ECO_SPARES_REPORT   = $(ECO_REPORTS)/eco_spares.txt

signoff: vt views eco-sources eco-synth eco eco-views eco-paths
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-base: vt views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(PYTHON) tests/vt_mix.py --odb $(VT_ODB) || status=1; \
	$(PYTHON) tests/clock_report.py --dir $(VT_RESULTS) || status=1; \
	$(PYTHON) tests/check_reserved_tracks.py --odb $(VT_ODB) || status=1; \
	$(PYTHON) tests/check_spares.py --odb $(VT_ODB) || status=1; \
	$(PYTHON) tests/clock_tree.py --dir $(VT_RESULTS) > $(VT_RESULTS)/clock_tree.txt || status=1; \
	$(PYTHON) tests/scan/scan_shift.py --odb $(VT_ODB) --report $(FLOW_REPORTS)/scan_chains_tree.txt || status=1; \
	bash tests/fourstate/run.sh || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_SIGNOFF=$(FLOW_ROOT)/build/signoff/full/report.json || status=1; \
	exit $$status

# The change keeps every cell, so the Vt mix, the reserved tracks and the
# scan chains (against the base's chain report) are checked again on its
# database; the spares that it used are named by its spare report. The four-state check runs on the patched
# RTL. The clock tree is frozen with the cells, so its report is not redone.
signoff-eco: eco eco-views
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	$(PYTHON) tests/vt_mix.py --odb $(ECO_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) tests/check_reserved_tracks.py --odb $(ECO_RESULTS)/6_final.odb || status=1; \
	$(PYTHON) tests/check_spares.py --odb $(ECO_RESULTS)/6_final.odb --used $(ECO_SPARES_REPORT) || status=1; \
	$(PYTHON) tests/scan/scan_shift.py --odb $(ECO_RESULTS)/6_final.odb --report $(FLOW_REPORTS)/scan_chains_tree.txt || status=1; \
	FOURSTATE_RTL=build/eco/src/rtl FOURSTATE_BUILD=build/fourstate_eco bash tests/fourstate/run.sh || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO_VIEWS) VIEWS_SOURCE=$(ECO_RESULTS) \
	    VIEWS_SIGNOFF=$(FLOW_ROOT)/build/signoff/eco/report.json || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
