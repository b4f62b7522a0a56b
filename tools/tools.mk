# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Tool versions go into every content stamp, so that a new release redoes the stages it runs
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) --version 2>&1 | head -n 1; $(EQUIV) --version 2>&1 | head -n 1)

# SLOW-CORNER LIBRARIES
# Cells of the three threshold voltages, then the level's macros
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS_mee_slice := $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
MACRO_LIBS_mee := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Kit cells and macros that the RTL instantiates, as the project models them
CELL_MODELS := $(sort $(wildcard sim/cells/*.sv)) $(sort $(wildcard sim/macros/*.sv))

# The top keeps each slice as a black box
BLACKBOX_mee_slice :=
BLACKBOX_mee := mee_slice

# LINT
# $(1) level
define lint_rtl
	@echo "lint of $(1)"
	@$(SYNTH) lint --rules chip --portable --rising-only --no-three-state \
	  $(addprefix --ours ,$(CELL_MODELS)) $(addprefix --blackbox ,$(BLACKBOX_$(1))) \
	  --top $(1) $(RTL_$(1))
endef

# SYNTHESIS
# $(1) build folder under $(BUILD), $(2) top module, $(3) RTL files. Runs in $(BUILD)/$(1)/synth/run,
# which keeps the stages for the equivalence check and the reports, and replaces
# $(BUILD)/$(1)/synth/$(2).v only when the netlist changes, so that an unchanged netlist starts no
# layout stage.
define synthesize_revision
	@echo "synthesis of $(2) in $(1)"
	@rm -rf $(BUILD)/$(1)/synth/run
	@mkdir -p $(BUILD)/$(1)/synth/run
	@LEVEL=$(2) RTL_FILES="$(3)" SDC=constraints/$(2)_func.sdc OUT_DIR=$(BUILD)/$(1)/synth/run \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/synth/run/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/synth/run/synth.log; exit 1; }
	@grep -E '^(Warning|Note: \[FLOW-040\])' $(BUILD)/$(1)/synth/run/synth.log || true
	@cmp -s $(BUILD)/$(1)/synth/run/$(2).v $(BUILD)/$(1)/synth/$(2).v \
	  || cp $(BUILD)/$(1)/synth/run/$(2).v $(BUILD)/$(1)/synth/$(2).v
endef

# $(1) level, synthesized from its own RTL
synthesize = $(call synthesize_revision,$(1),$(1),$(RTL_$(1)))

# NETLIST OF A LAYOUT
# $(1) level, $(2) DEF, $(3) Verilog written from it
define def_netlist
	@echo "netlist of $(2)"
	@LEF_FILES="$(LEF_FILES_$(1))" DEF_FILE=$(2) NETLIST_OUT=$(3) \
	  $(PNR) -no_splash -threads $(THREADS) -exit tools/def_netlist.tcl > $(3).log 2>&1 \
	  || { tail -n 30 $(3).log; exit 1; }
endef

# EQUIVALENCE
# Inputs of each level's equivalence job, which its content stamp covers
EQUIV_INPUTS_mee_slice := tools/eqcheck/mee_slice.yml.in tools/eqcheck/remove_port.py tools/tools.mk
EQUIV_INPUTS_mee := tools/eqcheck/mee.yml.in tools/eqcheck/remove_port.py tools/tools.mk

# $(1) level, $(2) netlist, $(3) working folder. The checker refuses inputs in its working
# folder and paths through links, so the inputs go one folder below and it runs from the real
# path. Scan outputs leave both designs: the chains are stitched in layout only.
define equivalence
	@echo "equivalence of $(2) with the RTL of $(1)"
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOX_$(1))) --remove-port scan_out \
	  -o $(3)/in/ref.v --findings $(3)/in/findings.txt $(RTL_$(1)) > $(3)/ref.log 2>&1 \
	  || { tail -n 30 $(3)/ref.log; exit 1; }
	@python3 tools/eqcheck/remove_port.py scan_out $(2) $(3)/in/net.v
	@cp -r $(BUILD)/$(1)/synth/run/stages $(3)/in/stages
	@sed -e "s|@LIBERTY_FILES@|$(call quoted_list,$(CELL_LIBS) $(MACRO_LIBS_$(1)))|" \
	  -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/$(1).yml.in > $(3)/job.yml
	@cd "$$(realpath $(3))" && $(EQUIV) --config job.yml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 8 run.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# SIMULATION OF A FILE LIST
# $(1) folder, $(2) file list in it, $(3) top module; the log stays in the folder
define simulate_file_list
	cd $(1) && $(SIM) sim -f $(2) --top $(3) > sim.log 2>&1; \
	  status=$$?; tail -n 5 sim.log; exit $$status
endef

# SIMULATION OF A NETLIST FILE LIST
# $(1) folder, $(2) file list in it, $(3) top module; cells without their timing
define simulate_netlist_list
	cd $(1) && $(SIM) sim -f $(2) -nospecify --top $(3) > sim.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|xcheck)' sim.log | tail -n 22; exit $$status
endef
