# LAYOUT AFTER PLACEMENT
# Clock tree, routing, GDS, pictures and the slice's final views. Each stage keeps a content
# stamp of its inputs, scripts and tool versions, and is redone only when one of them changes.
# From the clock tree on, the top reads the slice's views of its routed layout.
SLICE_VIEW_DIR := $(BUILD)/mee_slice/views
SLICE_FINAL_VIEWS := $(SLICE_VIEW_DIR)/mee_slice.lef \
	$(foreach corner,ss tt ff,$(SLICE_VIEW_DIR)/mee_slice_$(corner).lib)
BACKEND_INPUTS_mee_slice :=
BACKEND_INPUTS_mee := $(SLICE_FINAL_VIEWS)
BACKEND_INPUTS_mee_eco := $(SLICE_FINAL_VIEWS)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLOCK_SLEW_LIMIT := 60                   # ps, sign-off's clock pin limit on ASAP7, held at SS and FF too
CHECK_MODES := func shift
CHECK_CORNERS := ss ff

# A stage sources tools/hooks/STAGE.tcl, where one exists, for settings of the layout tool's own
# $(1) level, $(2) script, $(3) log name, $(4) more environment
define backend_run
	@mkdir -p $(BUILD)/$(1)/reports
	$(call stage_env,$(1)) BLOCK_DIR=$(SLICE_VIEW_DIR) $(4) \
	  $(if $(wildcard tools/hooks/$(3).tcl),STAGE_HOOK=tools/hooks/$(3).tcl) $(PNR) -no_splash -threads $(THREADS) \
	  -exit $(2) > $(BUILD)/$(1)/reports/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/$(3).log; exit 1; }
	@grep -E '^[a-z_0-9]+: ' $(BUILD)/$(1)/reports/$(3).log || true
endef

define backend_rules
# CLOCK TREE
$(call stamp_rule,$(BUILD)/$(1)/cts.sha256,$(BUILD)/$(1)/3_place.odb flow/cts.tcl flow/backend.tcl \
	flow/common.tcl flow/settings/$(1).tcl constraints/$(1)_layout.sdc constraints/$(1)_interface.sdc \
	$(wildcard tools/hooks/cts.tcl) $(BACKEND_INPUTS_$(1)),$(TOOL_VERSIONS))
$(BUILD)/$(1)/cts.sha256: $(BUILD)/$(1)/3_place.odb $(BACKEND_INPUTS_$(1))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.sha256
	$$(call backend_run,$(1),flow/cts.tcl,cts)

# ROUTING
# Writes 6_final.odb with its DEF, Verilog netlist and SPEF
$(call stamp_rule,$(BUILD)/$(1)/route.sha256,$(BUILD)/$(1)/4_cts.odb flow/route.tcl flow/backend.tcl \
	flow/common.tcl flow/settings/$(1).tcl constraints/$(1)_layout.sdc constraints/$(1)_interface.sdc \
	$(wildcard tools/hooks/route.tcl) $(BACKEND_INPUTS_$(1)),$(TOOL_VERSIONS))
$(BUILD)/$(1)/route.sha256: $(BUILD)/$(1)/4_cts.odb

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/route.sha256
	$$(call backend_run,$(1),flow/route.tcl,route)

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb
	@test -f $$@

endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# RESULTS OF A ROUTED LEVEL
# The ECO revision's layout comes from its own stage, and shares these rules with the two levels
define final_rules
# GDS
$(call stamp_rule,$(BUILD)/$(1)/gds.sha256,$(BUILD)/$(1)/6_final.def flow/gds_merge.py \
	$(if $(filter mee mee_eco mee_eco_metal,$(1)),$(BUILD)/mee_slice/6_final.gds $(SLICE_VIEW_DIR)/mee_slice.lef),)
$(BUILD)/$(1)/gds.sha256: $(BUILD)/$(1)/6_final.def \
	$(if $(filter mee mee_eco mee_eco_metal,$(1)),$(BUILD)/mee_slice/6_final.gds $(SLICE_VIEW_DIR)/mee_slice.lef)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.sha256
	python3 flow/gds_merge.py --def $(BUILD)/$(1)/6_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(filter-out %/mee_slice.lef,$(LEF_FILES_$(1))) $(if $(filter mee mee_eco mee_eco_metal,$(1)),$(SLICE_VIEW_DIR)/mee_slice.lef) \
	  --gds $(CELL_GDS) $(if $(filter mee mee_eco mee_eco_metal,$(1)),$(BUILD)/mee_slice/6_final.gds) \
	  --allow-empty 'fakeram*' --out $$@ > $(BUILD)/$(1)/reports/gds.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/gds.log; exit 1; }
	tail -n 1 $(BUILD)/$(1)/reports/gds.log

# PICTURE
$(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/6_final.def flow/picture.tcl $(BACKEND_INPUTS_$(1))
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=500 \
	  $(if $(filter mee mee_eco mee_eco_metal,$(1)),BLOCK_LEF=$(SLICE_VIEW_DIR)/mee_slice.lef) \
	  $(LAYOUT_VIEWER) -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/reports/picture.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/picture.log; exit 1; }

# CHECKS OF THE ROUTED LEVEL
# Every mode and corner is reported before the target fails
clock-report-$(1): $(BUILD)/$(1)/6_final.spef $(BACKEND_INPUTS_$(1))
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(call stage_env,$(1)) BLOCK_DIR=$(SLICE_VIEW_DIR) CORNER=$$$$corner \
	    MODE_SDC=constraints/$(call design_of,$(1))_$$$$mode.sdc CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(PNR) -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl \
	    > $(BUILD)/$(1)/reports/clock_report_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS|[a-z_]+: )' $(BUILD)/$(1)/reports/clock_report_$$$${mode}_$$$$corner.log; \
	done; done; exit $$$$status

vt-share-$(1): $(BUILD)/$(1)/6_final.odb $(BACKEND_INPUTS_$(1))
	@$(call stage_env,$(1)) BLOCK_DIR=$(SLICE_VIEW_DIR) $(PNR) -no_splash -exit scripts/vt_share.tcl \
	  > $(BUILD)/$(1)/reports/vt_share.log 2>&1; status=$$$$?; \
	  grep -E '^(FAIL|PASS)' $(BUILD)/$(1)/reports/vt_share.log; exit $$$$status

# Four-state simulation of the routed netlist from reset, with the kit's cell models
xcheck-$(1): $(BUILD)/$(1)/6_final.v $(if $(filter mee mee_eco mee_eco_metal,$(1)),$(BUILD)/mee_slice/6_final.v) scripts/xcheck.py
	python3 scripts/xcheck.py --level $(call design_of,$(1)) --netlist $(BUILD)/$(1)/6_final.v \
	  $(if $(filter mee mee_eco mee_eco_metal,$(1)),--block-netlist $(BUILD)/mee_slice/6_final.v) --platform $(PLATFORM_DIR) \
	  --macro-models $(sort $(wildcard sim/macros/*.sv)) --out $(BUILD)/$(1)/xcheck
	$$(call simulate_netlist_list,$(BUILD)/$(1)/xcheck,files.f,xcheck_$(call design_of,$(1)))

.PHONY: clock-report-$(1) vt-share-$(1) xcheck-$(1)
endef
$(foreach level,$(LEVELS) mee_eco mee_eco_metal,$(eval $(call final_rules,$(level))))

# SLICE VIEWS FOR THE TOP
# One session a corner, from the routed slice and its extracted parasitics
define slice_view_rules
$(call stamp_rule,$(BUILD)/mee_slice/views_$(1).sha256,$(BUILD)/mee_slice/6_final.odb \
	$(BUILD)/mee_slice/6_final.spef flow/views.tcl flow/common.tcl constraints/mee_slice_layout.sdc \
	constraints/mee_slice_interface.sdc,$(TOOL_VERSIONS))
$(BUILD)/mee_slice/views_$(1).sha256: $(BUILD)/mee_slice/6_final.odb $(BUILD)/mee_slice/6_final.spef

$(SLICE_VIEW_DIR)/mee_slice_$(1).lib: $(BUILD)/mee_slice/views_$(1).sha256
	$$(call backend_run,mee_slice,flow/views.tcl,views_$(1),CORNER=$(1))
endef
$(foreach corner,ss tt ff,$(eval $(call slice_view_rules,$(corner))))

$(SLICE_VIEW_DIR)/mee_slice.lef: $(SLICE_VIEW_DIR)/mee_slice_ss.lib
	@test -f $@

# FLAT TIMING
# Both levels' routed netlists and parasitics, the slices by instance, in every mode and corner,
# for the base top and for the ECO revision
define flat_timing_rules
flat-timing-$(1): $(BUILD)/$(1)/6_final.spef $(BUILD)/mee_slice/6_final.spef
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(call stage_env,$(1)) SLICE_BUILD_DIR=$(BUILD)/mee_slice CORNER=$$$$corner \
	    MODE_SDC=constraints/mee_$$$$mode.sdc \
	    $(PNR) -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(BUILD)/$(1)/reports/flat_timing_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS)' $(BUILD)/$(1)/reports/flat_timing_$$$${mode}_$$$$corner.log; \
	done; done; exit $$$$status

.PHONY: flat-timing-$(1)
endef
$(foreach level,mee mee_eco mee_eco_metal,$(eval $(call flat_timing_rules,$(level))))

flat-timing: flat-timing-mee

.PHONY: cts-slice route-slice gds-slice views-slice cts-top route-top gds-top final-images \
	flat-timing backend-checks eco-checks eco-metal-checks $(foreach level,$(LEVELS),check-floorplan-routed-$(level))

cts-slice: $(BUILD)/mee_slice/4_cts.odb
route-slice: $(BUILD)/mee_slice/6_final.odb
gds-slice: $(BUILD)/mee_slice/6_final.gds
views-slice: $(SLICE_FINAL_VIEWS)
cts-top: $(BUILD)/mee/4_cts.odb
route-top: $(BUILD)/mee/6_final.odb
gds-top: $(BUILD)/mee/6_final.gds
final-images: $(BUILD)/mee_slice/6_final.png $(BUILD)/mee/6_final.png

# The floorplan and scan check on each routed level, where the spare flops' leaves exist
define routed_floorplan_rules
check-floorplan-routed-$(1): $(BUILD)/$(1)/6_final.def $(if $(filter mee,$(1)),$(SLICE_FINAL_VIEWS))
	$(call stage_env,$(1)) BLOCK_DIR=$(SLICE_VIEW_DIR) DEF_FILE=$(BUILD)/$(1)/6_final.def $(PNR) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_floorplan_6_final.log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|[0-9]+ passed)' $(BUILD)/$(1)/reports/check_floorplan_6_final.log; \
	  test $$$$status -eq 0
endef
$(foreach level,$(LEVELS),$(eval $(call routed_floorplan_rules,$(level))))

backend-checks: flat-timing $(foreach level,$(LEVELS),clock-report-$(level) vt-share-$(level) xcheck-$(level) \
	check-floorplan-routed-$(level))

# The all-layer ECO stage's own checks, on its routed netlist (the fallback revision)
eco-checks: flat-timing-mee_eco clock-report-mee_eco vt-share-mee_eco xcheck-mee_eco check-floorplan-mee_eco \
	scan-shift-mee_eco

# The same checks on the metal-only revision, which ships as mee_eco, and its GDS against the
# base's layer by layer
eco-metal-checks: flat-timing-mee_eco_metal clock-report-mee_eco_metal vt-share-mee_eco_metal xcheck-mee_eco_metal \
	check-floorplan-mee_eco_metal scan-shift-mee_eco_metal eco-metal
