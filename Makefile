BUILD := build
THREADS := 4
# Cores of the top's sign-off checks in CI, the longest of the four CI jobs
SIGNOFF_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEVELS := mee_slice mee

.PHONY: eco-bench-on-base eco-frozen eco-frozen-check eco-metal-frozen eco-metal-frozen-check eco-metal pictures eco-sources eco-layout all rtl-lint model vectors-check model-test synth-slice synth-top equiv-slice equiv-top \
	signoff-early signoff signoff-slice signoff-top signoff-eco signoff-eco-all-layer release release-slice release-top \
	release-eco ci ci-signoff ci-signoff-top ci-signoff-slice \
	ci-signoff-eco ci-flow test FORCE
.DELETE_ON_ERROR:

all: synth-slice synth-top

# SOURCES
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_mee_slice := $(RTL_COMMON) $(RTL_SLICE)
RTL_mee := $(RTL_COMMON) $(RTL_TOP) $(RTL_SLICE)

include tools/tools.mk

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds
# the inputs' sha256 sums and settings, and is rewritten only when they differ.
# $(1) stamp, $(2) input files, $(3) settings
define stamp_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# CHECKS OF THE SOURCES
rtl-lint:
	$(call lint_rtl,mee_slice)
	$(call lint_rtl,mee)

model:
	$(MAKE) -C models

vectors-check:
	python3 model/gen_vectors.py --check

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# SYNTHESIS
# Each level is synthesized with its functional constraints. The top holds the slices as black
# boxes.
define synthesis_rules
$(call stamp_rule,$(BUILD)/$(1)/synth/inputs.sha256,$(RTL_$(1)) constraints/$(1)_func.sdc constraints/$(1)_interface.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/$(1)/synth/done: $(BUILD)/$(1)/synth/inputs.sha256
	$$(call synthesize,$(1))
	@touch $$@

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/done
	@test -f $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth-slice: $(BUILD)/mee_slice/synth/mee_slice.v
synth-top: $(BUILD)/mee/synth/mee.v

# LAYOUT STAGES
# flow/flow.mk holds the layout's stage rules. Each stage runs from the repository root with
# these variables in its environment, which $(call stage_env,LEVEL) spells out:
#   LEVEL         mee_slice or mee
#   BUILD_DIR     $(BUILD)/LEVEL, where every stage reads and writes its database and DEF
#   NETLIST       $(BUILD)/LEVEL/synth/LEVEL.v, the synthesized netlist
#   SDC           constraints/LEVEL_layout.sdc: functional clocks with scan_en free, so that
#                 repair sees the shift paths too
#   MODE_SDCS     constraints/LEVEL_func.sdc and constraints/LEVEL_shift.sdc, the sign-off modes
#   BLOCK_DIR     $(BUILD)/mee_slice, the slice's abstract and timing views for the top
#   FLOW_HOME     the installed flow scripts, whose asap7 platform gives the kit's views
#   PLATFORM_DIR  $(FLOW_HOME)/platforms/asap7
#   THREADS       threads of each tool run
# The stage files that the targets below take are $(BUILD)/LEVEL/3_place.def after global
# placement and its repair, and $(BUILD)/LEVEL/6_final.def and 6_final.gds at the end.
# The ECO revision mee_eco is the top mee, built in a folder of its own.
design_of = $(if $(filter mee_eco%,$(1)),mee,$(1))
stage_env = LEVEL=$(call design_of,$(1)) BUILD_DIR=$(BUILD)/$(1) \
	NETLIST=$(BUILD)/$(1)/synth/$(call design_of,$(1)).v SDC=constraints/$(call design_of,$(1))_layout.sdc \
	MODE_SDCS="constraints/$(call design_of,$(1))_func.sdc constraints/$(call design_of,$(1))_shift.sdc" \
	BLOCK_DIR=$(BUILD)/mee_slice FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

include flow/flow.mk

# NETLISTS OF LAYOUTS
# Written from a stage's DEF with the views that the layout read
LEF_DIR := $(PLATFORM_DIR)/lef
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEF_FILES_mee_slice := $(CELL_LEFS) $(LEF_DIR)/fakeram_32x46.lef $(LEF_DIR)/fakeram7_128x64.lef
LEF_FILES_mee := $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef \
	$(BUILD)/mee_slice/mee_slice.lef
LEF_FILES_mee_eco = $(LEF_FILES_mee)
LEF_FILES_mee_eco_metal = $(LEF_FILES_mee)

# The stages after placement expand the view lists above when they are read
include flow/backend.mk

$(BUILD)/mee_slice/3_place.v: $(BUILD)/mee_slice/3_place.def
	$(call def_netlist,mee_slice,$<,$@)

# EQUIVALENCE
# The slice's placed netlist (scan stitched) and the top's synthesized netlist, each against
# its RTL. A check reruns only when its netlist, RTL or job changes.

EQUIV_NETLIST_mee_slice := $(BUILD)/mee_slice/3_place.v
EQUIV_NETLIST_mee := $(BUILD)/mee/synth/mee.v

define equivalence_rules
$(call stamp_rule,$(BUILD)/$(1)/equiv.sha256,$(EQUIV_NETLIST_$(1)) $(RTL_$(1)) $(EQUIV_INPUTS_$(1)),$(TOOL_VERSIONS))

$(BUILD)/$(1)/equiv.pass: $(BUILD)/$(1)/equiv.sha256 $(BUILD)/$(1)/synth/done
	$$(call equivalence,$(1),$(EQUIV_NETLIST_$(1)),$(BUILD)/$(1)/equiv)
	@touch $$@
endef
$(BUILD)/mee_slice/equiv.sha256: $(EQUIV_NETLIST_mee_slice)
$(BUILD)/mee/equiv.sha256: $(EQUIV_NETLIST_mee)
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

equiv-slice: $(BUILD)/mee_slice/equiv.pass
equiv-top: $(BUILD)/mee/equiv.pass

# ECO REVISION
# The ECO's RTL and testbench are the base files with the patches in eco/ applied to a copy under
# $(BUILD)/eco/src, so that the base sources stay as they were at the base's sign-off.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(eval $(call stamp_rule,$(BUILD)/eco/src.sha256,$(RTL_mee) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES),))

$(ECO_SRC)/done: $(BUILD)/eco/src.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/done

RTL_mee_eco := $(addprefix $(ECO_SRC)/,$(RTL_mee))

# Synthesis of the changed RTL, with the base's script and constraints
$(eval $(call stamp_rule,$(BUILD)/mee_eco/synth/inputs.sha256,$(BUILD)/eco/src.sha256 constraints/mee_func.sdc \
	constraints/mee_interface.sdc tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS)))
$(BUILD)/mee_eco/synth/inputs.sha256: $(BUILD)/eco/src.sha256

$(BUILD)/mee_eco/synth/done: $(BUILD)/mee_eco/synth/inputs.sha256 $(ECO_SRC)/done
	$(call synthesize_revision,mee_eco,mee,$(RTL_mee_eco))
	@touch $@

$(BUILD)/mee_eco/synth/mee.v: $(BUILD)/mee_eco/synth/done
	@test -f $@

# The patch: gates and registers of the changed cones, against the base's netlist and layout
$(BUILD)/mee_eco/eco_patch.tcl: $(BUILD)/mee_eco/synth/mee.v $(BUILD)/mee/synth/mee.v \
		$(BUILD)/mee/6_final.def scripts/eco_cones.py $(SLICE_FINAL_VIEWS)
	@mkdir -p $(@D)/reports
	awk '/^NETS/ {inside = 1; next} /^END NETS/ {inside = 0} inside && /^ +- / {print $$2}' \
	  $(BUILD)/mee/6_final.def | tr -d '\\' > $(@D)/base_nets.txt
	python3 scripts/eco_cones.py --base $(BUILD)/mee/synth/mee.v --changed $(BUILD)/mee_eco/synth/mee.v \
	  --lef $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef \
	  $(SLICE_VIEW_DIR)/mee_slice.lef --liberty $(CELL_LIBS) --layout-nets $(@D)/base_nets.txt --out $@ \
	  > $(@D)/reports/eco_cones.log || { tail -n 5 $(@D)/reports/eco_cones.log; exit 1; }
	head -n 1 $(@D)/reports/eco_cones.log

# The change on the base's routed database
$(eval $(call stamp_rule,$(BUILD)/mee_eco/eco.sha256,$(BUILD)/mee_eco/eco_patch.tcl $(BUILD)/mee/6_final.def \
	$(BUILD)/mee/reports/scan_chains.txt flow/eco.tcl flow/backend.tcl flow/common.tcl flow/settings/mee.tcl \
	constraints/mee_layout.sdc constraints/mee_interface.sdc $(wildcard tools/hooks/eco.tcl) \
	$(SLICE_FINAL_VIEWS),$(TOOL_VERSIONS)))
$(BUILD)/mee_eco/eco.sha256: $(BUILD)/mee_eco/eco_patch.tcl $(BUILD)/mee/6_final.odb

$(BUILD)/mee_eco/6_final.odb: $(BUILD)/mee_eco/eco.sha256
	$(call backend_run,mee_eco,flow/eco.tcl,eco,BASE_DB=$(BUILD)/mee/6_final.odb \
	  BASE_CHAINS=$(BUILD)/mee/reports/scan_chains.txt ECO_PATCH=$(BUILD)/mee_eco/eco_patch.tcl)

$(BUILD)/mee_eco/6_final.def $(BUILD)/mee_eco/6_final.v $(BUILD)/mee_eco/6_final.spef: $(BUILD)/mee_eco/6_final.odb
	@test -f $@

eco-layout: $(BUILD)/mee_eco/6_final.gds

# METAL-ONLY ECO
# The same change made with the base's spare cells alone, so that only wires and vias differ from
# the base. Built in a folder of its own, it is the ECO revision that ships, signed off as mee_eco
# (signoff/mee_eco.toml); the all-layer stage above stays buildable as the fallback
# (signoff/mee_eco_all_layer.toml).
$(eval $(call stamp_rule,$(BUILD)/mee_eco_metal/eco.sha256,$(BUILD)/mee_eco/eco_patch.tcl $(BUILD)/mee/6_final.def \
	$(BUILD)/mee/reports/scan_chains.txt flow/eco_metal.tcl flow/backend.tcl flow/common.tcl flow/settings/mee.tcl \
	constraints/mee_layout.sdc constraints/mee_interface.sdc $(SLICE_FINAL_VIEWS),$(TOOL_VERSIONS)))
$(BUILD)/mee_eco_metal/eco.sha256: $(BUILD)/mee_eco/eco_patch.tcl $(BUILD)/mee/6_final.odb

$(BUILD)/mee_eco_metal/6_final.odb: $(BUILD)/mee_eco_metal/eco.sha256
	$(call backend_run,mee_eco_metal,flow/eco_metal.tcl,eco_metal,BASE_DB=$(BUILD)/mee/6_final.odb \
	  BASE_CHAINS=$(BUILD)/mee/reports/scan_chains.txt ECO_PATCH=$(BUILD)/mee_eco/eco_patch.tcl)

$(BUILD)/mee_eco_metal/6_final.def $(BUILD)/mee_eco_metal/6_final.v $(BUILD)/mee_eco_metal/6_final.spef: \
		$(BUILD)/mee_eco_metal/6_final.odb
	@test -f $@

# The two GDS files layer by layer: the target fails where a cell layer differs
eco-metal: $(BUILD)/mee/6_final.gds $(BUILD)/mee_eco_metal/6_final.gds scripts/gds_layers.py
	python3 scripts/gds_layers.py --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(BUILD)/mee/6_final.gds $(BUILD)/mee_eco_metal/6_final.gds > $(BUILD)/mee_eco_metal/reports/gds_layers.txt; \
	  status=$$?; cat $(BUILD)/mee_eco_metal/reports/gds_layers.txt; exit $$status

# Floorplan and scan checks of each routed ECO revision: its chains, with the new registers in
# them, are traced on the layout and shifted in simulation of its netlist. The ECO region is where
# the bypass bank's region part stands.
define eco_revision_rules
check-floorplan-$(1): $(BUILD)/$(1)/6_final.def $(BUILD)/mee/6_final.def
	$$(call stage_env,$(1)) DEF_FILE=$(BUILD)/$(1)/6_final.def BANK_PLAN=$(BUILD)/mee/bank_plan.tcl \
	  ECO_REVISION=1 SPARES_IN_USE=1 $$(PNR) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_floorplan_6_final.log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|[0-9]+ passed)' $(BUILD)/$(1)/reports/check_floorplan_6_final.log; \
	  test $$$$status -eq 0

scan-shift-$(1): $(BUILD)/$(1)/6_final.v $(BUILD)/mee_slice/3_place.v
	python3 scripts/scan_shift.py --level mee --netlist $(BUILD)/$(1)/6_final.v \
	  --chains $(BUILD)/$(1)/reports/scan_chains.txt $$(SCAN_BLOCK_mee) --platform $$(PLATFORM_DIR) \
	  --macro-models $$(SCAN_MODELS_mee) --out $(BUILD)/$(1)/scan_shift
	$$(call simulate_file_list,$(BUILD)/$(1)/scan_shift,files.f,scan_shift_tb)

.PHONY: check-floorplan-$(1) scan-shift-$(1)
endef
$(foreach revision,mee_eco mee_eco_metal,$(eval $(call eco_revision_rules,$(revision))))

# SIGN-OFF
# Early runs hold each level's constraints to its limits before routing: the slice on its
# placed DEF, the top on its synthesized netlist.
# The top's run times the slices by their views of the placed slice.
SLICE_EARLY_VIEWS := $(BUILD)/mee_slice/mee_slice.lef $(BUILD)/mee_slice/mee_slice_ss.lib \
	$(BUILD)/mee_slice/mee_slice_tt.lib $(BUILD)/mee_slice/mee_slice_ff.lib

signoff-early: $(BUILD)/mee_slice/3_place.def $(BUILD)/mee/synth/mee.v $(SLICE_EARLY_VIEWS)
	signoff run signoff/mee_slice.toml --early $(BUILD)/mee_slice/3_place.def
	signoff run signoff/mee.toml --early $(BUILD)/mee/synth/mee.v -D slice_views=$(BUILD)/mee_slice

# The whole run of every level, from a clean checkout to GDS. The slice is signed off first,
# because the top's run and the ECO's need the slice's pass on the same GDS and RTL. Each run
# records its figures in runs/signoff.csv, which a release run then holds the figures to.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 12
RELEASE_JOBS ?= 6

# Peak memory of each sign-off and release run, in $(BUILD)/memory/TARGET.txt
watch_memory = python3 scripts/peak_memory.py --pid $$$$ --out $(BUILD)/memory/$@.txt &

signoff-slice: $(BUILD)/mee_slice/6_final.def $(BUILD)/mee_slice/6_final.gds
	$(watch_memory) signoff run signoff/mee_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice $(BUILD)/mee/6_final.def $(BUILD)/mee/6_final.gds $(SLICE_FINAL_VIEWS)
	$(watch_memory) signoff run signoff/mee.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) -D slice_views=$(SLICE_VIEW_DIR)

signoff-eco: signoff-slice eco-metal-frozen-check $(BUILD)/mee_eco_metal/6_final.def \
		$(BUILD)/mee_eco_metal/6_final.gds $(SLICE_FINAL_VIEWS)
	$(watch_memory) signoff run signoff/mee_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) -D slice_views=$(SLICE_VIEW_DIR)

# The all-layer fallback, outside make signoff and make release
signoff-eco-all-layer: signoff-slice eco-frozen-check $(BUILD)/mee_eco/6_final.def $(BUILD)/mee_eco/6_final.gds \
		$(SLICE_FINAL_VIEWS)
	$(watch_memory) signoff run signoff/mee_eco_all_layer.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  -D slice_views=$(SLICE_VIEW_DIR)

SIGNOFF_CHECKS := backend-checks eco-checks eco-metal-checks eco-bench-on-base handoff pictures \
	$(foreach level,$(LEVELS),check-floorplan-$(level) scan-shift-$(level))

signoff: signoff-top signoff-eco $(SIGNOFF_CHECKS)

# RELEASE
# The release bars on the same layouts. A release run reads runs/signoff.csv without the file's
# lock, so it waits for every record run that rewrites the file; the slice's may go beside its
# sign-off only when that records nothing.
release-slice: $(BUILD)/mee_slice/6_final.def $(BUILD)/mee_slice/6_final.gds \
	$(if $(filter --record,$(SIGNOFF_FLAGS)),signoff-slice)
	$(watch_memory) signoff run signoff/mee_slice.toml --release -j $(RELEASE_JOBS) --out $(BUILD)/release/mee_slice

release-top: signoff-top
	$(watch_memory) signoff run signoff/mee.toml --release -j $(RELEASE_JOBS) -D slice_views=$(SLICE_VIEW_DIR) \
	  --out $(BUILD)/release/mee

release-eco: signoff-eco
	$(watch_memory) signoff run signoff/mee_eco.toml --release -j $(RELEASE_JOBS) -D slice_views=$(SLICE_VIEW_DIR) \
	  --out $(BUILD)/release/mee_eco

release: signoff release-slice release-top release-eco

# RUN ORDER
# Each top-level sign-off or release run grows to about 13 GB, so on this 47 GB machine at most
# two run at once, and none beside the slice's runs or the project's checks. The order holds only
# among the targets of one make call, so a target named alone pulls in nothing more; under
# make -k a failed check holds the top's runs back.
PLANNED_RUNS := $(MAKECMDGOALS) \
	$(if $(filter signoff release,$(MAKECMDGOALS)),signoff-slice signoff-top signoff-eco $(SIGNOFF_CHECKS)) \
	$(if $(filter release,$(MAKECMDGOALS)),release-slice release-top release-eco)

signoff-top signoff-eco signoff-eco-all-layer release-top release-eco: | \
	$(filter signoff-slice release-slice $(SIGNOFF_CHECKS),$(PLANNED_RUNS))
release-top release-eco: | $(filter signoff-top signoff-eco,$(PLANNED_RUNS))
signoff-eco-all-layer: | $(filter signoff-top signoff-eco release-top release-eco,$(PLANNED_RUNS))

# CI
# The top's bench, coverage and mutant checks compile the top-level bench, which takes most of
# CI's time, so they run side by side with the slice's checks, the ECO revision's bench and the
# slice's flow. Each target prints when it starts and ends.
ci_stamp = @echo "$@: $(1) $$(date +%T)"

ci-signoff-top:
	$(call ci_stamp,start)
	signoff run signoff/mee.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)
	$(call ci_stamp,end)

ci-signoff-slice:
	$(call ci_stamp,start)
	signoff run signoff/mee_slice.toml --only lock,design,bench,coverage,mutants -j 3
	$(call ci_stamp,end)

ci-signoff-eco: $(ECO_SRC)/done
	$(call ci_stamp,start)
	signoff run signoff/mee_eco.toml --only lock,design,bench -j 3
	$(call ci_stamp,end)

ci-signoff: ci-signoff-top ci-signoff-slice ci-signoff-eco

# The slice's flow runs through placement, whose netlist is proved against the RTL
ci-flow:
	$(call ci_stamp,start)
	$(MAKE) model-test vectors-check place-slice equiv-slice signoff-early check-floorplan-mee_slice
	$(call ci_stamp,end)

ci:
	$(MAKE) -j 4 ci-signoff-top ci-signoff-slice ci-signoff-eco ci-flow

test: ci

# PICTURES
# The routed levels with every cell coloured by its unit, for the README and the run records
pictures: $(BUILD)/mee/unit_picture.png $(BUILD)/mee_slice/unit_picture.png $(BUILD)/mee_eco/unit_picture.png \
	$(BUILD)/mee_eco_metal/unit_picture.png

$(BUILD)/mee_slice/unit_picture.png: $(BUILD)/mee_slice/6_final.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --width 800 --platform-lef $(PLATFORM_DIR)/lef $< $@

$(BUILD)/mee/unit_picture.png $(BUILD)/mee_eco/unit_picture.png $(BUILD)/mee_eco_metal/unit_picture.png: \
		$(BUILD)/%/unit_picture.png: \
		$(BUILD)/%/6_final.def $(SLICE_VIEW_DIR)/mee_slice.lef scripts/unit_picture.py
	python3 scripts/unit_picture.py --width 1000 --platform-lef $(PLATFORM_DIR)/lef \
	  --lef $(SLICE_VIEW_DIR)/mee_slice.lef $< $@

# HAND-OFF VIEWS
include flow/handoff.mk

# ECO TESTBENCH ON THE BASE RTL
# The ECO's testbench runs the base RTL too, where its run without the fence must fail on the
# reads that take the old version before the last B, and every other run must pass.
ECO_ON_BASE := $(BUILD)/eco/on_base
ECO_FENCE_LOG := '$(ECO_ON_BASE)/signoff/bench/run.test=ordering,no_fence.log'

eco-bench-on-base: $(ECO_SRC)/done
	@mkdir -p $(ECO_ON_BASE)
	sed 's#$(ECO_SRC)/rtl/#rtl/#' designs/mee_eco.json > $(ECO_ON_BASE)/design.json
	sed 's#^design = .*#design = "$(ECO_ON_BASE)/design.json"#' signoff/mee.toml > $(ECO_ON_BASE)/mee.toml
	signoff run $(ECO_ON_BASE)/mee.toml --only design,bench --out $(ECO_ON_BASE)/signoff -j 2 \
	  > $(ECO_ON_BASE)/signoff.log 2>&1; test $$? -eq 1
	grep -q '^PASS  design' $(ECO_ON_BASE)/signoff.log
	grep -q '^FAIL  bench        15 of 16 items passed' $(ECO_ON_BASE)/signoff.log
	for offset in -6 -5 -4 -3; do \
	  grep -q "taken $$offset cycles from the last B of its write pass used version 0, not the committed 1" \
	    $(ECO_FENCE_LOG) || exit 1; \
	done
	test "$$(grep -c '^BENCH FAIL cycle' $(ECO_FENCE_LOG))" -eq 5
	@echo "eco-bench-on-base: the run without the fence fails on the base RTL as it should"

# ECO SIGN-OFF LISTS
# The [frozen] table of each ECO revision excepts what its stage changed. The lists are
# generated from the stages' reports and committed; sign-off of a revision first checks its list.
# The all-layer stage's list holds its new registers and the gates that it removed.
eco-frozen: $(BUILD)/mee_eco/6_final.odb
	python3 scripts/eco_frozen.py --config signoff/mee_eco_all_layer.toml \
	  --removed $(BUILD)/mee_eco/reports/eco_removed.txt --registers $(BUILD)/mee_eco/reports/eco_registers.txt

eco-frozen-check: $(BUILD)/mee_eco/6_final.odb
	python3 scripts/eco_frozen.py --config signoff/mee_eco_all_layer.toml \
	  --removed $(BUILD)/mee_eco/reports/eco_removed.txt --registers $(BUILD)/mee_eco/reports/eco_registers.txt --check

# The metal-only revision's list, from its own stage's reports: it removes no gate
eco-metal-frozen: $(BUILD)/mee_eco_metal/6_final.odb
	python3 scripts/eco_frozen.py --config signoff/mee_eco.toml --metal-only \
	  --registers $(BUILD)/mee_eco_metal/reports/eco_registers.txt

eco-metal-frozen-check: $(BUILD)/mee_eco_metal/6_final.odb
	python3 scripts/eco_frozen.py --config signoff/mee_eco.toml --metal-only \
	  --registers $(BUILD)/mee_eco_metal/reports/eco_registers.txt --check
