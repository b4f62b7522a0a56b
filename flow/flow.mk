# LAYOUT THROUGH PLACEMENT
# Each stage reads the last one's database from $(BUILD)/LEVEL and writes its own, with a DEF
# beside it. The top's stages read the slice's abstract and timing views.
LAYOUT_VIEWER ?= openroad
ABSTRACT_STAGE ?= 3_place

# $(1) level, $(2) stage script
define run_stage
	@mkdir -p $(BUILD)/$(1)/reports
	$(call stage_env,$(1)) $(PNR) -no_splash -threads $(THREADS) -exit flow/$(2).tcl \
	  > $(BUILD)/$(1)/reports/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/reports/$(2).log; exit 1; }
	@grep -E '^[a-z_0-9]+: ' $(BUILD)/$(1)/reports/$(2).log | grep -v ' chain [0-9]* on ' || true
endef

SLICE_VIEWS := $(BUILD)/mee_slice/mee_slice.lef $(BUILD)/mee_slice/mee_slice_ss.lib \
	$(BUILD)/mee_slice/mee_slice_tt.lib $(BUILD)/mee_slice/mee_slice_ff.lib
FLOORPLAN_INPUTS_mee_slice :=
FLOORPLAN_INPUTS_mee := $(SLICE_VIEWS)
PLACE_INPUTS_mee_slice :=
PLACE_INPUTS_mee := $(BUILD)/mee/bank_plan.tcl

define layout_rules
$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v constraints/$(1)_layout.sdc \
		flow/floorplan.tcl flow/common.tcl flow/settings/$(1).tcl $(FLOORPLAN_INPUTS_$(1))
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/2_2_macros.odb: $(BUILD)/$(1)/2_1_floorplan.odb flow/macros.tcl
	$$(call run_stage,$(1),macros)

$(BUILD)/$(1)/2_3_pins.odb: $(BUILD)/$(1)/2_2_macros.odb flow/pins.tcl
	$$(call run_stage,$(1),pins)

$(BUILD)/$(1)/2_4_pdn.odb: $(BUILD)/$(1)/2_3_pins.odb flow/pdn.tcl
	$$(call run_stage,$(1),pdn)

$(BUILD)/$(1)/2_5_scan.odb: $(BUILD)/$(1)/2_4_pdn.odb flow/scan.tcl
	$$(call run_stage,$(1),scan)

$(BUILD)/$(1)/2_6_spares.odb: $(BUILD)/$(1)/2_5_scan.odb flow/spares.tcl
	$$(call run_stage,$(1),spares)

$(BUILD)/$(1)/3_1_stitch.odb: $(BUILD)/$(1)/2_6_spares.odb flow/stitch.tcl
	$$(call run_stage,$(1),stitch)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_1_stitch.odb flow/place.tcl constraints/$(1)_layout.sdc \
		constraints/$(1)_interface.sdc $(PLACE_INPUTS_$(1))
	$$(call run_stage,$(1),place)

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_place.odb
	@test -f $$@

$(BUILD)/$(1)/reports/3_place_summary.txt: $(BUILD)/$(1)/3_place.odb flow/report.tcl
	$$(call stage_env,$(1)) STAGE=3_place $(PNR) -no_splash -threads $(THREADS) -exit flow/report.tcl \
	  > $(BUILD)/$(1)/reports/report_3_place.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/report_3_place.log; exit 1; }
	cat $$@

$(BUILD)/$(1)/reports/3_place_congestion.rpt: $(BUILD)/$(1)/3_place.odb flow/congestion.tcl
	$$(call run_stage,$(1),congestion)
	grep -E 'Total|overflow' $(BUILD)/$(1)/reports/congestion.log | tail -n 12

# Pictures come from the open viewer, which reads the DEF
$(BUILD)/$(1)/3_place.png: $(BUILD)/$(1)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$$< IMAGE_PNG=$$@ \
	  $(if $(filter mee,$(1)),BLOCK_LEF=$(BUILD)/mee_slice/mee_slice.lef) \
	  $(LAYOUT_VIEWER) -no_init -exit flow/image.tcl > $(BUILD)/$(1)/reports/image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/image.log; exit 1; }

# Floorplan and scan targets, on the scan netlist before placement and on the placed design
check-floorplan-$(1): $(BUILD)/$(1)/2_5_scan.def $(BUILD)/$(1)/3_place.def
	$(call stage_env,$(1)) DEF_FILE=$(BUILD)/$(1)/2_5_scan.def $(PNR) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_floorplan_2_5_scan.log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|[0-9]+ passed)' $(BUILD)/$(1)/reports/check_floorplan_2_5_scan.log; \
	  test $$$$status -eq 0
	$(call stage_env,$(1)) DEF_FILE=$(BUILD)/$(1)/3_place.def $(PNR) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_floorplan_3_place.log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|[0-9]+ passed)' $(BUILD)/$(1)/reports/check_floorplan_3_place.log; \
	  test $$$$status -eq 0

$(BUILD)/$(1)/2_5_scan.def: $(BUILD)/$(1)/2_5_scan.odb
	@test -f $$@

endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# BYPASS BANK PLAN
# The change's cones against the top's netlist as it enters placement, which tell the placement
# stage where the bank's compare part must stand
$(BUILD)/mee/bank_plan.tcl: $(BUILD)/mee_eco/synth/mee.v $(BUILD)/mee/synth/mee.v $(BUILD)/mee/2_6_spares.def \
		scripts/eco_cones.py $(BUILD)/mee_slice/mee_slice.lef
	awk '/^NETS/ {inside = 1; next} /^END NETS/ {inside = 0} inside && /^ +- / {print $$2}' \
	  $(BUILD)/mee/2_6_spares.def | tr -d '\\' > $(BUILD)/mee/bank_nets.txt
	python3 scripts/eco_cones.py --base $(BUILD)/mee/synth/mee.v --changed $(BUILD)/mee_eco/synth/mee.v \
	  --lef $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef \
	  $(BUILD)/mee_slice/mee_slice.lef --liberty $(CELL_LIBS) --layout-nets $(BUILD)/mee/bank_nets.txt \
	  --out $@ > $(BUILD)/mee/reports/bank_plan.log || { tail -n 5 $(BUILD)/mee/reports/bank_plan.log; exit 1; }
	head -n 1 $(BUILD)/mee/reports/bank_plan.log

$(BUILD)/mee/2_6_spares.def: $(BUILD)/mee/2_6_spares.odb
	@test -f $@

# SLICE VIEWS FOR THE TOP
# One session a corner, so that each view holds its own corner's delays
$(BUILD)/mee_slice/mee_slice_ss.lib $(BUILD)/mee_slice/mee_slice.lef &: $(BUILD)/mee_slice/$(ABSTRACT_STAGE).odb \
		flow/abstract.tcl
	$(call stage_env,mee_slice) CORNER=ss ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR) -no_splash \
	  -threads $(THREADS) -exit flow/abstract.tcl > $(BUILD)/mee_slice/reports/abstract_ss.log 2>&1 \
	  || { tail -n 30 $(BUILD)/mee_slice/reports/abstract_ss.log; exit 1; }

$(BUILD)/mee_slice/mee_slice_%.lib: $(BUILD)/mee_slice/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$(call stage_env,mee_slice) CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR) -no_splash \
	  -threads $(THREADS) -exit flow/abstract.tcl > $(BUILD)/mee_slice/reports/abstract_$*.log 2>&1 \
	  || { tail -n 30 $(BUILD)/mee_slice/reports/abstract_$*.log; exit 1; }

# SCAN SHIFT
# The placed netlists with the kit's cell models; the top's chains into the slices run
# through the slice's netlist.
$(BUILD)/mee/3_place.v: $(BUILD)/mee/3_place.def
	$(call def_netlist,mee,$<,$@)

SCAN_MODELS_mee_slice := sim/macros/fakeram_32x46.sv sim/macros/fakeram7_128x64.sv
SCAN_MODELS_mee := $(SCAN_MODELS_mee_slice) sim/macros/fakeram_256x64.sv sim/macros/fakeram_256x128.sv
SCAN_BLOCK_mee_slice :=
SCAN_BLOCK_mee := --block-netlist $(BUILD)/mee_slice/3_place.v \
	--block-chains $(BUILD)/mee_slice/reports/scan_chains.txt

define scan_shift_rules
scan-shift-$(1): $(BUILD)/$(1)/3_place.v $(if $(filter mee,$(1)),$(BUILD)/mee_slice/3_place.v)
	python3 scripts/scan_shift.py --level $(1) --netlist $(BUILD)/$(1)/3_place.v \
	  --chains $(BUILD)/$(1)/reports/scan_chains.txt $(SCAN_BLOCK_$(1)) --platform $(PLATFORM_DIR) \
	  --macro-models $(SCAN_MODELS_$(1)) --out $(BUILD)/$(1)/scan_shift
	$$(call simulate_file_list,$(BUILD)/$(1)/scan_shift,files.f,scan_shift_tb)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

.PHONY: place-slice place-top abstract-slice congestion-slice congestion-top images \
	$(foreach level,$(LEVELS),check-floorplan-$(level) scan-shift-$(level))

place-slice: $(BUILD)/mee_slice/3_place.def $(BUILD)/mee_slice/reports/3_place_summary.txt \
	$(BUILD)/mee_slice/3_place.png
place-top: $(BUILD)/mee/3_place.def $(BUILD)/mee/reports/3_place_summary.txt $(BUILD)/mee/3_place.png
abstract-slice: $(SLICE_VIEWS)
congestion-slice: $(BUILD)/mee_slice/reports/3_place_congestion.rpt
congestion-top: $(BUILD)/mee/reports/3_place_congestion.rpt
images: $(BUILD)/mee_slice/3_place.png $(BUILD)/mee/3_place.png
