# ============================================================================
# views.mk  Hand-off views of the routed block
# ============================================================================

VIEWS_SOURCE   ?= $(VT_RESULTS)
VIEWS_DIR      ?= $(FLOW_WORK)/views
VIEWS_THREADS  ?= 4
PYTHON         ?= python3
VIEWS_WORK      = $(VIEWS_DIR)/work
VIEWS_SCRIPTS   = $(FLOW_ROOT)/flow/views
VIEWS_TESTS     = $(FLOW_ROOT)/tests/views
VIEWS_OPENROAD  = openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit

VIEWS_ODB       = $(VIEWS_SOURCE)/6_final.odb
VIEWS_GDS       = $(VIEWS_SOURCE)/6_final.gds

VIEWS_CORNERS   = slow typical fast
VIEWS_MODES     = func shift capture
VIEWS_FILES     = $(addprefix $(VIEWS_DIR)/,fec_rx.gds fec_rx.lef fec_rx.v fec_rx_nofill.v \
                    fec_rx_slow.spef fec_rx_fast.spef \
                    $(foreach mode,$(VIEWS_MODES),fec_rx_$(mode).sdc) \
                    $(foreach corner,$(VIEWS_CORNERS),fec_rx_$(corner).lib fec_rx_$(corner)_early.lib))

# ----------------------------------------------------------------------------
# Liberty of the kit by corner
# ----------------------------------------------------------------------------
# Every Vt flavour that the block uses, and the macros' single view at every
# corner. The sequential cells come from copies (open_clock_gates.py).
VIEWS_KIT_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_MACROS    = $(VIEWS_KIT_LIB)/fakeram7_128x64.lib $(VIEWS_KIT_LIB)/fakeram7_64x21.lib
VIEWS_VTS       = RVT LVT SLVT

views_kit_corner  = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
views_seq         = $(foreach vt,$(VIEWS_VTS),asap7sc7p5t_SEQ_$(vt)_$(call views_kit_corner,$(1))_nldm_220123.lib)
views_libs        = $(foreach vt,$(VIEWS_VTS),$(addprefix $(VIEWS_KIT_LIB)/asap7sc7p5t_, \
                      AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
                      OA_$(vt)_$(2)_nldm_211120.lib.gz SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)) \
                    $(addprefix $(VIEWS_WORK)/liberty/,$(call views_seq,$(1))) $(VIEWS_MACROS)
views_corner_libs = $(call views_libs,$(1),$(call views_kit_corner,$(1)))

VIEWS_ENV         = PROJECT_ROOT=$(FLOW_ROOT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB)

.PHONY: views views-check views-self-test

views: $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# GDS and abstract
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/fec_rx.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/fec_rx.lef: $(VIEWS_GDS) $(VIEWS_SCRIPTS)/write_lef.py $(FLOW_ROOT)/flow/reserved_track_grid.tcl
	@mkdir -p $(VIEWS_WORK)
	openroad -python -no_splash -exit $(VIEWS_SCRIPTS)/write_lef.py --odb $(VIEWS_ODB) \
	    --grid $(FLOW_ROOT)/flow/reserved_track_grid.tcl --out $@ > $(VIEWS_WORK)/lef.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }
	@tail -3 $(VIEWS_WORK)/lef.log

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/fec_rx.v $(VIEWS_DIR)/fec_rx_nofill.v $(VIEWS_WORK)/extracted.spef &: $(VIEWS_GDS) $(VIEWS_SCRIPTS)/extract.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/extract.tcl \
	    > $(VIEWS_WORK)/extract.log 2>&1 || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	@grep -E 'RCX-0045' $(VIEWS_WORK)/extract.log

# Flat names hold '/', so the divider becomes '|', as in sign-off's SPEF.
$(VIEWS_DIR)/fec_rx_slow.spef: $(VIEWS_WORK)/extracted.spef
	sed '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' $< > $@
	@grep -q '^\*DIVIDER |' $@

$(VIEWS_DIR)/fec_rx_fast.spef: $(VIEWS_DIR)/fec_rx_slow.spef
	cp $< $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each corner's list of Liberty files serves the sessions and the checks.
$(VIEWS_WORK)/liberty.stamp: $(VIEWS_SCRIPTS)/open_clock_gates.py
	$(PYTHON) $< --out $(VIEWS_WORK)/liberty \
	    $(addprefix $(VIEWS_KIT_LIB)/,$(foreach corner,$(VIEWS_CORNERS),$(call views_seq,$(corner))))
	@$(foreach corner,$(VIEWS_CORNERS),printf '%s\n' $(call views_corner_libs,$(corner)) \
	    > $(VIEWS_WORK)/liberty/$(corner).list;)
	touch $@

VIEWS_SDC_INPUTS = $(VIEWS_SCRIPTS)/write_sdc.tcl $(VIEWS_SCRIPTS)/load_block.tcl \
                   $(foreach mode,$(VIEWS_MODES),$(FLOW_ROOT)/constraints/fec_rx_$(mode).sdc)

$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/fec_rx_$(mode).sdc) &: $(VIEWS_DIR)/fec_rx_slow.spef $(VIEWS_WORK)/liberty.stamp $(VIEWS_SDC_INPUTS)
	$(VIEWS_ENV) VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_SPEF=$< \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_sdc.tcl > $(VIEWS_WORK)/sdc.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc.log; exit 1; }
	@grep '^write_sdc: .* from ' $(VIEWS_WORK)/sdc.log

# write_timing_model counts the driving cell of the clock port into every
# arc, so the models come from the functional constraints without it.
$(VIEWS_WORK)/fec_rx_func_model.sdc: $(VIEWS_DIR)/fec_rx_func.sdc
	grep -v '^set_driving_cell' $< > $@

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------
# Each session writes the late model and then the early one, whose outputs
# carry the earliest clock-to-output paths for hold.
# The arcs of a pin with two related clocks come out in a varying order, so
# each pin's arcs are sorted before sign-off compares the models.
# The SPEF of the slow corner serves the typical one too (one extraction).
$(VIEWS_DIR)/fec_rx_%.lib $(VIEWS_DIR)/fec_rx_%_early.lib: $(VIEWS_WORK)/fec_rx_func_model.sdc $(VIEWS_DIR)/fec_rx_slow.spef \
                           $(VIEWS_WORK)/liberty.stamp $(VIEWS_SCRIPTS)/write_liberty.tcl $(VIEWS_SCRIPTS)/load_block.tcl \
                           $(VIEWS_SCRIPTS)/write_early_liberty.tcl $(VIEWS_SCRIPTS)/order_arcs.py
	$(VIEWS_ENV) VIEWS_CORNERS=$* VIEWS_SPEF=$(VIEWS_DIR)/fec_rx_slow.spef VIEWS_SDC=$< \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	@grep -E '^write_(early_)?liberty: ' $(VIEWS_WORK)/liberty_$*.log
	$(PYTHON) $(VIEWS_SCRIPTS)/order_arcs.py $(VIEWS_DIR)/fec_rx_$*.lib
	$(PYTHON) $(VIEWS_SCRIPTS)/order_arcs.py $(VIEWS_DIR)/fec_rx_$*_early.lib

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------
# Timing sessions of the checks run side by side, each on one thread.
VIEWS_CHECK_JOBS ?= 3
VIEWS_CHECK_ARGS  = --views $(VIEWS_DIR) --threads $(VIEWS_CHECK_JOBS)
VIEWS_SIGNOFF    ?= $(FLOW_ROOT)/build/signoff/full/report.json

views-check: views
	@status=0; \
	$(PYTHON) $(VIEWS_TESTS)/check_lef.py --lef $(VIEWS_DIR)/fec_rx.lef || status=1; \
	$(PYTHON) $(VIEWS_TESTS)/check_liberty.py $(VIEWS_CHECK_ARGS) || status=1; \
	$(PYTHON) $(VIEWS_TESTS)/check_sdc.py $(VIEWS_CHECK_ARGS) --report $(VIEWS_SIGNOFF) || status=1; \
	exit $$status

views-self-test: views
	@status=0; \
	$(PYTHON) $(VIEWS_TESTS)/check_lef.py --lef $(VIEWS_DIR)/fec_rx.lef --self-test || status=1; \
	$(PYTHON) $(VIEWS_TESTS)/check_liberty.py $(VIEWS_CHECK_ARGS) --self-test || status=1; \
	$(PYTHON) $(VIEWS_TESTS)/check_sdc.py $(VIEWS_CHECK_ARGS) --report $(VIEWS_SIGNOFF) --self-test || status=1; \
	exit $$status
