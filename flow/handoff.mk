# HAND-OFF VIEWS
# The views that chip integration takes from a routed revision of the top, each revision
# given by the folder of its final database. The slices are frozen, so every revision takes
# the same slice netlist, parasitics and timing views.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_SOURCE_base := $(BUILD)/mee
HANDOFF_SOURCE_eco := $(BUILD)/mee_eco_metal
HANDOFF_SLICE := $(BUILD)/mee_slice
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/views/mee_slice.lef \
	$(foreach corner,ss tt ff,$(HANDOFF_SLICE)/views/mee_slice_$(corner).lib)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := mee.gds mee.lef $(foreach corner,$(HANDOFF_CORNERS),mee_$(corner).lib) mee.v \
	mee.spef mee_slice.spef $(foreach mode,$(HANDOFF_MODES),mee_$(mode).sdc)
HANDOFF_SCRIPTS := flow/common.tcl flow/settings/mee.tcl

# $(1) routed top, $(2) output folder
handoff_env = LEVEL=mee BUILD_DIR=$(1) BLOCK_DIR=$(HANDOFF_SLICE)/views FLOW_HOME=$(FLOW_HOME) \
	THREADS=$(THREADS) HANDOFF_DIR=$(2)

# $(1) output folder, $(2) script, $(3) log name, $(4) environment
define handoff_run
	@mkdir -p $(1)/reports
	$(4) $(PNR) -no_splash -threads $(THREADS) -exit $(2) > $(1)/reports/$(3).log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(1)/reports/$(3).log || tail -n 30 $(1)/reports/$(3).log; exit 1; }
	@grep -E '^(handoff|netlist|parasitics|timing|lef|liberty|PASS): ' $(1)/reports/$(3).log || true
endef

define require_view
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
endef

# The merged GDS: one top cell, the four slices in it, and the outline of the LEF
define handoff_gds_check
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("mee")
slices = 0
if top is not None:
    slices = sum(1 for inst in top.each_inst() if inst.cell.name == "mee_slice")
size = None
with open(sys.argv[2]) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
box = top.dbbox() if top is not None else None
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print("gds: top cells %s, %d slice instances, %d cells" % (tops, slices, layout.cells()))
print("gds: outline %s, LEF size %s" % (box, size))
print("gds: cells without shapes %s" % empty)
problems = []
if tops != ["mee"]:
    problems.append("top cells are %s" % tops)
if slices != 4:
    problems.append("%d slice instances" % slices)
if size is None or box is None or box.left < 0 or box.bottom < 0 \
        or box.right > size[0] + 1e-3 or box.top > size[1] + 1e-3:
    problems.append("outline %s outside the LEF size %s" % (box, size))
for problem in problems:
    print("FAIL: " + problem)
if problems:
    sys.exit(1)
print("PASS: GDS read back")
endef
export handoff_gds_check

# $(1) revision, $(2) routed top, $(3) output folder
define handoff_rules
# SOURCES
$(call stamp_rule,$(3)/reports/source.sha256,$(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.v \
	$(2)/6_final.gds $(HANDOFF_SLICE)/6_final.v $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_SLICE_VIEWS),)
$(3)/reports/source.sha256: $(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.v $(2)/6_final.gds \
	$(HANDOFF_SLICE)/6_final.v $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_SLICE_VIEWS)

# LIBERTY AND LEF
# One session a corner; the SS session also writes the abstract
$(foreach corner,$(HANDOFF_CORNERS),$(call stamp_rule,$(3)/reports/liberty_$(corner).sha256,\
	$(3)/reports/source.sha256 flow/handoff.tcl $(HANDOFF_SCRIPTS) constraints/mee_func.sdc \
	constraints/mee_interface.sdc,$(TOOL_VERSIONS))
$(3)/reports/liberty_$(corner).sha256: $(3)/reports/source.sha256
)

$(3)/mee_ss.lib $(3)/mee.lef &: $(3)/reports/liberty_ss.sha256
	$$(call handoff_run,$(3),flow/handoff.tcl,liberty_ss,$(call handoff_env,$(2),$(3)) CORNER=ss \
	  MODE_SDC=constraints/mee_func.sdc)
	$$(call require_view,$(3)/mee_ss.lib)
	$$(call require_view,$(3)/mee.lef)

$(3)/mee_%.lib: $(3)/reports/liberty_%.sha256
	$$(call handoff_run,$(3),flow/handoff.tcl,liberty_$$*,$(call handoff_env,$(2),$(3)) CORNER=$$* \
	  MODE_SDC=constraints/mee_func.sdc)
	$$(call require_view,$$@)

# SDC OF EACH MODE
$(foreach mode,$(HANDOFF_MODES),$(call stamp_rule,$(3)/reports/sdc_$(mode).sha256,\
	$(3)/reports/source.sha256 flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS) constraints/mee_$(mode).sdc \
	constraints/mee_interface.sdc,$(TOOL_VERSIONS))
$(3)/reports/sdc_$(mode).sha256: $(3)/reports/source.sha256
)

$(3)/mee_%.sdc: $(3)/reports/sdc_%.sha256
	$$(call handoff_run,$(3),flow/handoff_sdc.tcl,sdc_$$*,$(call handoff_env,$(2),$(3)) \
	  MODE_SDC=constraints/mee_$$*.sdc)
	$$(call require_view,$$@)

# GDS, NETLIST AND SPEF
# Copied from the routed levels. The netlist holds the slice's module ahead of the top, so it
# stands alone. The slice's SPEF serves each of the four instances.
$(3)/mee.gds: $(3)/reports/source.sha256
	cp $(2)/6_final.gds $$@
	$$(call require_view,$$@)

$(3)/mee.v: $(3)/reports/source.sha256
	cat $(HANDOFF_SLICE)/6_final.v $(2)/6_final.v > $$@
	$$(call require_view,$$@)

$(3)/mee.spef: $(3)/reports/source.sha256
	cp $(2)/6_final.spef $$@
	$$(call require_view,$$@)

$(3)/mee_slice.spef: $(3)/reports/source.sha256
	cp $(HANDOFF_SLICE)/6_final.spef $$@
	$$(call require_view,$$@)

# CHECKS
# Every view is read back: the GDS by KLayout, the netlist with both SPEF files and each
# mode's SDC, then the LEF and Liberty against the netlist's ports
$(3)/reports/gds.pass: $(3)/mee.gds $(3)/mee.lef
	python3 -c "$$$$handoff_gds_check" $(3)/mee.gds $(3)/mee.lef > $(3)/reports/gds.log 2>&1; \
	  status=$$$$?; cat $(3)/reports/gds.log; test $$$$status -eq 0
	@touch $$@

$(3)/reports/netlist_%.pass: $(3)/mee.v $(3)/mee.spef $(3)/mee_slice.spef $(3)/mee_%.sdc \
		flow/handoff_netlist.tcl
	$$(call handoff_run,$(3),flow/handoff_netlist.tcl,netlist_$$*,$(call handoff_env,$(2),$(3)) MODE=$$*)
	@touch $$@

$(3)/reports/views.pass: $(3)/mee.lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/mee_$(corner).lib) \
		$(3)/reports/netlist_func.pass flow/handoff_check.tcl
	$$(call handoff_run,$(3),flow/handoff_check.tcl,views,$(call handoff_env,$(2),$(3)))
	@touch $$@

handoff-$(1): $(addprefix $(3)/,$(HANDOFF_VIEWS)) $(3)/reports/gds.pass $(3)/reports/views.pass \
		$(foreach mode,$(HANDOFF_MODES),$(3)/reports/netlist_$(mode).pass)
	@cd $(3) && ls -l $(HANDOFF_VIEWS)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision),$(HANDOFF_SOURCE_$(revision)),$(HANDOFF_DIR)/$(revision))))

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
