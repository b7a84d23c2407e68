# ==============================================================================
# eco.mk  Patched sources of the erasure threshold ECO
# ==============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_WORK    ?= $(ECO_ROOT)/build/eco
ECO_SRC      = $(ECO_WORK)/src
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch eco/model.patch

# Every file of the patched folders is copied, so the copy stands alone
ECO_COPIED  := $(shell cd $(ECO_ROOT) && find rtl tb model -type f ! -path '*/__pycache__/*' | sort)

.PHONY: eco-sources eco-model-test

eco-sources: $(ECO_WORK)/design.json

# ------------------------------------------------------------------------------
# Inputs by content
# ------------------------------------------------------------------------------
# The stamp is rewritten only when a checksum differs, so the copy is
# patched again only after a change of content.
$(ECO_WORK)/sources.stamp: FORCE
	@mkdir -p $(@D)
	@{ cd $(ECO_ROOT) && sha256sum eco/eco.mk design.json $(ECO_PATCHES) $(ECO_COPIED); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco: sources changed"; fi

# ------------------------------------------------------------------------------
# Patched copy and its design description
# ------------------------------------------------------------------------------
# A hunk must match exactly (no fuzz): a patch that no longer fits the
# committed files fails here, before anything is built from it.
$(ECO_WORK)/design.json: $(ECO_WORK)/sources.stamp
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp --parents $(ECO_COPIED) $(ECO_SRC)
	cd $(ECO_ROOT) && for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	cd $(ECO_ROOT) && $(PYTHON) -c "$$ECO_DESIGN_SCRIPT" design.json $(ECO_SRC) $@

$(ECO_WORK)/design.json: export ECO_DESIGN_SCRIPT = $(ECO_DESIGN)

define ECO_DESIGN
import json
import os
import sys

design = json.load(open(sys.argv[1]))
source = os.path.relpath(sys.argv[2])

def patched(path):
    return os.path.join(source, path) if path.split("/")[0] in ("rtl", "tb", "model") else path

design["files"] = [patched(path) for path in design["files"]]
design["inc"] = [patched(path) for path in design["inc"] or []]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [patched(path) for path in design["bench"]["inc"] or []]
design["model"] = patched(design["model"])
json.dump(design, open(sys.argv[3], "w"), indent=2)
endef

# ------------------------------------------------------------------------------
# Reference model tests on the patched model
# ------------------------------------------------------------------------------
eco-model-test: $(ECO_WORK)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest model/tests -q -p no:cacheprovider
