# ============================================================================
# eco.mk  Erasure candidate rule as a metal-only change
# ============================================================================

# The change starts from the final routed database of the frozen release,
# with the patched RTL synthesized on its own for the equivalence check.
ECO_DESIGN_JSON    ?= $(FLOW_ROOT)/build/eco/design.json
ECO_START_VARIANT  ?= $(VT_VARIANT)
ECO_SYNTH_VARIANT   = eco_synth
ECO_VARIANT         = eco
ECO_TOP_LAYER      ?= M6
ECO_THREADS        ?= 4
# Both lanes read one AOI22 of the selected threshold bit. sym_first enters
# it through a spare inverter on the flop's own output, since its only true
# copy sits behind an INVx4 with 33 loads (about 75 ps slower at SS).
ECO_LANES          ?= a=shared,b=shared
ECO_FIND_OPTIONS   ?= --inverter
ECO_OPENROAD       ?= openroad

ECO_START          = $(FLOW_WORK)/results/asap7/fec_rx/$(ECO_START_VARIANT)
ECO_SYNTH_RESULTS  = $(FLOW_WORK)/results/asap7/fec_rx/$(ECO_SYNTH_VARIANT)
ECO_RESULTS        = $(FLOW_WORK)/results/asap7/fec_rx/$(ECO_VARIANT)
ECO_REPORTS        = $(FLOW_WORK)/reports/asap7/fec_rx/$(ECO_VARIANT)
ECO_LOGS           = $(FLOW_WORK)/logs/asap7/fec_rx/$(ECO_VARIANT)
ECO_STAMPS         = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_GDS            = $(ECO_RESULTS)/6_final.gds
ECO_VIEWS          = $(FLOW_WORK)/views_eco

ECO_PYTHON         = $(ECO_OPENROAD) -python -no_splash -exit
ECO_SCRIPTS        = flow/eco_candidate.tcl flow/eco/cell_functions.py flow/eco/netlist.py \
                     flow/eco/find_candidate.py flow/eco/spares.py flow/eco/check_edit.py \
                     flow/eco/held_route.py flow/eco/route_held.tcl flow/eco/check_spliced.tcl

ECO_SYNTH_FILES   := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(ECO_DESIGN_JSON) 2>/dev/null)

.PHONY: eco-synth eco eco-views eco-paths

eco-synth: $(ECO_SYNTH_RESULTS)/1_synth.odb
eco:       $(ECO_GDS)
eco-views:
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) views VIEWS_SOURCE=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same synthesis as the frozen release, on the sources that the eco
# patches wrote into build/eco.
$(ECO_STAMPS)/synth.stamp: FORCE
	@test -f $(ECO_DESIGN_JSON) || { echo "eco: $(ECO_DESIGN_JSON) is missing, run make eco-sources"; exit 1; }
	$(call flow_stamp,$(SYNTH_DONT_USE) $(SYNTH_SETTINGS),$(ECO_SYNTH_FILES))

$(ECO_SYNTH_RESULTS)/1_synth.odb: $(ECO_STAMPS)/synth.stamp
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_SYNTH_VARIANT) DESIGN_JSON=$(ECO_DESIGN_JSON) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_SYNTH_VARIANT) DESIGN_JSON=$(ECO_DESIGN_JSON) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    do-yosys-canonicalize do-yosys do-1_synth
	@grep -A3 -i "chip area" $(FLOW_WORK)/reports/asap7/fec_rx/$(ECO_SYNTH_VARIANT)/synth_stat.txt | head -4

# ----------------------------------------------------------------------------
# Layout change on the frozen database
# ----------------------------------------------------------------------------
$(ECO_STAMPS)/eco.stamp: FORCE
	@test -f $(ECO_START)/6_final.odb || { echo "eco: $(ECO_START)/6_final.odb is missing"; exit 1; }
	$(call flow_stamp,$(ECO_TOP_LAYER) $(ECO_LANES) $(ECO_FIND_OPTIONS),$(ECO_SCRIPTS) $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc)

# Steps: find the compare and pick the spares; edit; check the edited logic
# by simulation; hold every other net as special wires and route the touched
# nets alone (releasing held nets that block a pin); splice their wires into
# the edited database and check it with the router's rules, since the router
# checks no corner spacing against special wires (a marker found there gets a
# keep-out in the next routing session); compare the result with the start
# shape by shape. Each step fails the target on its own.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.stamp
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	$(ECO_PYTHON) $(FLOW_ROOT)/flow/eco/find_candidate.py --odb $(ECO_RESULTS)/6_start.odb \
	    --report $(ECO_REPORTS)/eco_candidate.txt --spares-report $(ECO_REPORTS)/eco_spares.txt \
	    --tcl $(ECO_RESULTS)/eco_edits.tcl --lanes $(ECO_LANES) $(ECO_FIND_OPTIONS) > $(ECO_LOGS)/7_1_eco_find.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/7_1_eco_find.log; exit 1; }
	ECO_START_ODB=$(ECO_RESULTS)/6_start.odb ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl \
	ECO_TOUCHED=$(ECO_RESULTS)/eco_touched_nets.txt ECO_PATCHED_ODB=$(ECO_RESULTS)/7_2_edited.odb \
	    $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_candidate.tcl \
	    RUN_LOG_NAME_STEM=7_2_eco_edit
	$(ECO_PYTHON) $(FLOW_ROOT)/flow/eco/check_edit.py --start $(ECO_RESULTS)/6_start.odb \
	    --edited $(ECO_RESULTS)/7_2_edited.odb --report $(ECO_REPORTS)/eco_check_edit.txt \
	    > $(ECO_LOGS)/7_3_eco_check.log 2>&1 || { tail -20 $(ECO_LOGS)/7_3_eco_check.log; exit 1; }
	$(ECO_PYTHON) $(FLOW_ROOT)/flow/eco/held_route.py route --edited $(ECO_RESULTS)/7_2_edited.odb \
	    --nets $(ECO_RESULTS)/eco_touched_nets.txt --output $@.new --routed-nets $(ECO_RESULTS)/eco_routed_nets.txt \
	    --drc-report $(ECO_REPORTS)/7_eco_route_drc.rpt --script $(FLOW_ROOT)/flow/eco/route_held.tcl --check-script $(FLOW_ROOT)/flow/eco/check_spliced.tcl \
	    --start $(ECO_RESULTS)/6_start.odb \
	    --log $(ECO_LOGS)/7_5_eco_route.log --top-layer $(ECO_TOP_LAYER) --threads $(ECO_THREADS) \
	    > $(ECO_LOGS)/7_4_eco_hold_route.log 2>&1 || { tail -20 $(ECO_LOGS)/7_4_eco_hold_route.log; exit 1; }
	$(ECO_PYTHON) $(FLOW_ROOT)/flow/eco/held_route.py compare --before $(ECO_RESULTS)/6_start.odb \
	    --after $@.new --nets $(ECO_RESULTS)/eco_routed_nets.txt --report $(ECO_REPORTS)/eco_compare.txt \
	    > $(ECO_LOGS)/7_7_eco_compare.log 2>&1 || { cat $(ECO_REPORTS)/eco_compare.txt; exit 1; }
	cp $(ECO_RESULTS)/6_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv -f $@.new $@
	@cat $(ECO_REPORTS)/eco_compare.txt

$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-6_report
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-gds

# ----------------------------------------------------------------------------
# Slack of the changed paths, before and after, one corner a session
# ----------------------------------------------------------------------------
# The endpoints come from the fan-out of the routed nets in the changed
# block; the start is judged on the same endpoints with its own views.
ECO_PATHS_CORNERS ?= slow typical fast
ECO_PATHS_ENV      = PROJECT_ROOT=$(FLOW_ROOT) ECO_SDC=$(FLOW_ROOT)/constraints/fec_rx_func.sdc

eco-paths:
	@test -f $(ECO_VIEWS)/fec_rx_slow.spef || { echo "eco-paths: run make eco-views first"; exit 1; }
	@test -f $(FLOW_WORK)/views/fec_rx_slow.spef || { echo "eco-paths: run make views first"; exit 1; }
	@set -e; for corner in $(ECO_PATHS_CORNERS); do \
	    $(ECO_PATHS_ENV) VIEWS_CORNERS=$$corner VIEWS_DIR=$(ECO_VIEWS) VIEWS_ODB=$(ECO_RESULTS)/6_final.odb \
	        VIEWS_SPEF=$(ECO_VIEWS)/fec_rx_slow.spef ECO_NETS=$(ECO_RESULTS)/eco_routed_nets.txt \
	        ECO_ENDPOINTS=$(ECO_REPORTS)/eco_endpoints.txt ECO_PATHS_REPORT=$(ECO_REPORTS)/eco_paths_after_$$corner.txt \
	        $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/eco/changed_paths.tcl > $(ECO_LOGS)/8_paths_after_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/8_paths_after_$$corner.log; exit 1; }; \
	    $(ECO_PATHS_ENV) VIEWS_CORNERS=$$corner VIEWS_DIR=$(FLOW_WORK)/views VIEWS_ODB=$(ECO_START)/6_final.odb \
	        VIEWS_SPEF=$(FLOW_WORK)/views/fec_rx_slow.spef ECO_NETS= \
	        ECO_ENDPOINTS=$(ECO_REPORTS)/eco_endpoints.txt ECO_PATHS_REPORT=$(ECO_REPORTS)/eco_paths_before_$$corner.txt \
	        $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/eco/changed_paths.tcl > $(ECO_LOGS)/8_paths_before_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/8_paths_before_$$corner.log; exit 1; }; \
	    grep -h '^changed_paths' $(ECO_LOGS)/8_paths_before_$$corner.log $(ECO_LOGS)/8_paths_after_$$corner.log; \
	done
