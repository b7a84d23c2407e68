# ============================================================================
# flow.mk  Flow targets through ORFS, synthesis to GDS
# ============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_VARIANT ?= base
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES   ?= 8
DESIGN_JSON  ?= $(FLOW_ROOT)/design.json

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/fec_rx/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/fec_rx/$(FLOW_VARIANT)
FLOW_STAMPS   = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb
FINAL_ODB     = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     = $(FLOW_RESULTS)/6_final.gds

# Vt recovery works on a copy of the routed block in a variant of its own
VT_VARIANT    = $(FLOW_VARIANT)_vt
VT_RESULTS    = $(FLOW_WORK)/results/asap7/fec_rx/$(VT_VARIANT)
VT_ODB        = $(VT_RESULTS)/6_final.odb
VT_GDS        = $(VT_RESULTS)/6_final.gds
VT_RECORD     = $(FLOW_WORK)/vt_recovery_$(FLOW_VARIANT).txt

# ----------------------------------------------------------------------------
# Cells the flow may not use
# ----------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and synthesis must map plain flops only;
# after the swap the scan flops may be sized.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG*
SYNTH_DONT_USE    = $(PLATFORM_DONT_USE) SDF* DFFHQx4*
LAYOUT_DONT_USE   = $(PLATFORM_DONT_USE) DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
            FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) DESIGN_JSON=$(DESIGN_JSON)

# ----------------------------------------------------------------------------
# Inputs of each stage, by content
# ----------------------------------------------------------------------------
FLOW_DESIGN_FILES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_INCLUDE_DIRS := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)

SYNTH_INPUTS     = $(FLOW_DESIGN_FILES) $(foreach dir,$(FLOW_INCLUDE_DIRS),$(wildcard $(dir)/*))
FLOORPLAN_INPUTS = flow/fec_rx_flow.sdc constraints/fec_rx_func.sdc \
                   flow/scan_swap.tcl flow/floorplan.tcl flow/pin_placement.tcl flow/macro_placement.tcl \
                   flow/routing_layers.tcl flow/pdn.tcl flow/reserved_track_grid.tcl \
                   flow/reserved_tracks.tcl
PLACE_INPUTS     = flow/global_place_post.tcl flow/scan_stitch.tcl flow/spare_cells.tcl \
                   flow/spare_padding.tcl flow/place_report.tcl flow/place_picture.py
CTS_INPUTS       = flow/cts_pre.tcl flow/cts_post.tcl flow/gate_sizing.tcl flow/scan_order.tcl \
                   flow/spare_padding.tcl flow/fec_rx_flow.sdc constraints/fec_rx_func.sdc
ROUTE_INPUTS     = flow/routing_layers.tcl flow/spare_padding.tcl
VT_INPUTS        = flow/eco_vt.tcl flow/eco_slew.tcl

# A stage reads only the sections of config.mk above the next stage's title;
# routing, the last stage with settings, reads all of them.
config_above = $(shell sed '/^\# $(1)/,$$d' $(FLOW_ROOT)/flow/config.mk | sha256sum | cut -c1-16)
SYNTH_SETTINGS     = $(call config_above,Floorplan)
FLOORPLAN_SETTINGS = $(call config_above,Placement)
PLACE_SETTINGS     = $(call config_above,Clock tree)
CTS_SETTINGS       = $(call config_above,Routing)
ROUTE_SETTINGS     = $(shell sha256sum $(FLOW_ROOT)/flow/config.mk | cut -c1-16)

# A stamp holds the settings and the checksums of a stage's inputs. It is
# rewritten only when they differ, so its time moves only with a change of
# content, and the stage behind it reruns only then.
define flow_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cd $(FLOW_ROOT) && sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $(@F) changed"; fi
endef

.PHONY: synth floorplan place cts grt route final vt FORCE
FORCE:

synth:     $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place:     $(PLACED_ODB)
cts:       $(FLOW_RESULTS)/4_cts.odb
grt:       $(FLOW_RESULTS)/5_1_grt.odb
route:     $(FLOW_RESULTS)/5_route.odb
final:     $(FINAL_GDS)
vt:        $(VT_GDS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/synth.stamp: FORCE
	$(call flow_stamp,$(SYNTH_DONT_USE) $(SYNTH_SETTINGS),$(SYNTH_INPUTS))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.stamp
	$(FLOW_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth
	$(FLOW_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	@grep -A3 -i "chip area" $(FLOW_REPORTS)/synth_stat.txt | head -4

# ----------------------------------------------------------------------------
# Floorplan: scan swap, outline, macros, pins, taps, power grid
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/floorplan.stamp: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call flow_stamp,$(LAYOUT_DONT_USE) $(CORE_UTILIZATION) $(FLOORPLAN_SETTINGS),$(FLOORPLAN_INPUTS) $(FLOW_RESULTS)/1_2_yosys.v)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.stamp
	cp $(FLOW_ROOT)/flow/fec_rx_flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-floorplan

# ----------------------------------------------------------------------------
# Placement: global, scan stitch, repair, detailed, slow-corner report
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/place.stamp: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_stamp,$(LAYOUT_DONT_USE) $(PLACE_SETTINGS),$(PLACE_INPUTS) $(FLOW_STAMPS)/floorplan.stamp)

# The legalizer holds the spare cells' padding only within its own session, so
# each stage that legalizes sets it again (cts_pre.tcl for the clock tree).
$(PLACED_ODB): $(FLOW_STAMPS)/place.stamp
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	    PRE_DETAIL_PLACE_TCL=$(FLOW_ROOT)/flow/spare_padding.tcl do-place
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

# ----------------------------------------------------------------------------
# Clock tree, with the constraints read again once it is built
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/cts.stamp: $(PLACED_ODB) FORCE
	$(call flow_stamp,$(LAYOUT_DONT_USE) $(CTS_SETTINGS),$(CTS_INPUTS) $(FLOW_STAMPS)/place.stamp)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.stamp
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-cts

# ----------------------------------------------------------------------------
# Global routing with repair, then detailed routing and fillers
# ----------------------------------------------------------------------------
$(FLOW_STAMPS)/route.stamp: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_stamp,$(LAYOUT_DONT_USE) $(ROUTE_SETTINGS),$(ROUTE_INPUTS) $(FLOW_STAMPS)/cts.stamp)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.stamp
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	    PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/spare_padding.tcl do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# ----------------------------------------------------------------------------
$(FINAL_GDS): $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-finish
	$(FLOW_ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-gds

# ----------------------------------------------------------------------------
# Vt recovery and slew repair on the routed block, then final views and GDS
# ----------------------------------------------------------------------------
# Flavours of one cell share a footprint and pins, so the Vt swaps keep every
# wire. The slew repair then adds a few buffers and routes only their nets.
# The route stamp stands for everything upstream of the routed block.
$(FLOW_STAMPS)/vt.stamp: $(FINAL_GDS) FORCE
	$(call flow_stamp,$(LAYOUT_DONT_USE),$(VT_INPUTS) $(FLOW_STAMPS)/route.stamp)

$(VT_GDS): $(FLOW_STAMPS)/vt.stamp
	mkdir -p $(VT_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/1_2_yosys.v $(VT_RESULTS)/
	$(FLOW_ORFS) FLOW_VARIANT=$(VT_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=7_eco_vt
	cp $(VT_RESULTS)/6_final.sdc $(VT_RESULTS)/6_1_fill.sdc
	$(FLOW_ORFS) FLOW_VARIANT=$(VT_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco_slew
	$(FLOW_ORFS) FLOW_VARIANT=$(VT_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-6_report
	$(FLOW_ORFS) FLOW_VARIANT=$(VT_VARIANT) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-gds
	rm -f $(VT_RECORD)
	python3 $(FLOW_ROOT)/tests/vt_mix.py --odb $(FINAL_ODB) --label before --figure-only --record $(VT_RECORD)
	-python3 $(FLOW_ROOT)/tests/vt_mix.py --odb $(VT_ODB) --label after --record $(VT_RECORD)
