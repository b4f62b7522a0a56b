BUILD ?= ../build/models
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck
CHECKER_FLAGS = -O2 -mcx16

CHECKS = $(addprefix $(BUILD)/,messages_two_tensors messages_two_lines pipeline_base pipeline_eco)
WINDOW = $(BUILD)/pipeline_base_no_window
FAULTS = $(addprefix $(BUILD)/fault_,write_lookup_skips_register install_without_drain \
           aw_overtakes_open integrity_without_forwarding base_against_eco_property \
           eco_without_write_register eco_without_update_register)
RUNS = $(CHECKS) $(WINDOW) $(FAULTS)

.PHONY: all faults window clean
.SECONDARY:

all: $(CHECKS:=.log)

faults: $(FAULTS:=.log)

window: $(WINDOW:=.log)

clean:
	rm -rf $(BUILD)

# MODEL VARIANTS
# Each run checks the model with a few lines replaced. A replacement must change the file, so
# that an edit of the model cannot silently turn a variant into a copy of it.

$(BUILD)/messages_%.m $(BUILD)/fault_write_%.m $(BUILD)/fault_install_%.m: SOURCE = mee_messages.m
$(BUILD)/pipeline_%.m $(BUILD)/fault_aw_%.m $(BUILD)/fault_integrity_%.m $(BUILD)/fault_base_%.m \
  $(BUILD)/fault_eco_%.m: SOURCE = mee_table_pipeline.m

$(BUILD)/messages_two_tensors.m $(BUILD)/pipeline_base.m: EDIT =
$(BUILD)/messages_two_lines.m: EDIT = -e 's/^  TENSOR_COUNT: 2;/  TENSOR_COUNT: 1;/' \
                                      -e 's/^  LINE_MAX: 1;/  LINE_MAX: 2;/' \
                                      -e 's/^  VERSION_MAX: 1;/  VERSION_MAX: 2;/'
$(BUILD)/pipeline_eco.m: EDIT = -e 's/^  ECO: false;/  ECO: true; /'
$(BUILD)/pipeline_base_no_window.m: EDIT = -e 's/^  STALE_CYCLES: 3;/  STALE_CYCLES: 0;/' \
                                           -e '/cover "pass open sent within the stale window"/d'

# SEEDED FAULTS
# A write-channel lookup that reads the table alone, past a pass open still queued.
$(BUILD)/fault_write_lookup_skips_register.m: EDIT = \
  -e '/^function line_taken/,/^end;/s/entry := latest(aw.tensor);/entry := table[aw.tensor];/'
fault_write_lookup_skips_register_error = write line of an open pass refused

# A key install that does not wait for requests held in the request unit.
$(BUILD)/fault_install_without_drain.m: EDIT = \
  -e 's/^  key.install & !aw.valid & !ar.valid & all_tags_free()$$/  key.install \& all_tags_free()/'
fault_install_without_drain_error = computed with a key other than its request's|open taken although it must be refused

# An AW lookup that does not wait behind a pass open in stages 2 and 3.
$(BUILD)/fault_aw_overtakes_open.m: EDIT = \
  -e 's/^  aw_go := bank_for_aw & lookup_free & !open_in_flight$$/  aw_go := bank_for_aw \& lookup_free/'
fault_aw_overtakes_open_error = write line of an open pass refused

# An integrity read that is not forwarded from the update register.
$(BUILD)/fault_integrity_without_forwarding.m: EDIT = -e 's/^      if update.forward_update then$$/      if false then/'
fault_integrity_without_forwarding_error = integrity update lost or applied twice

# The base revision held to the ECO revision's property: a lookup sees every write queued before
# its data register is loaded.
$(BUILD)/fault_base_against_eco_property.m: EDIT = -e 's/^    if ECO & next_stage3.data != /    if next_stage3.data != /'
fault_base_against_eco_property_error = lookup missed a table write queued before its data register

# The ECO revision's bypass without the table write register, which holds a write queued in the
# lookup's read cycle.
$(BUILD)/fault_eco_without_write_register.m: EDIT = -e 's/^  ECO: false;/  ECO: true; /' \
  -e 's/^      if write.valid & write.tensor = stage2.tensor then$$/      if false then/'
fault_eco_without_write_register_error = lookup missed a table write queued before its data register

# The ECO revision's bypass without the integrity update register, which holds an update queued
# in the cycle in which the table data register is loaded.
$(BUILD)/fault_eco_without_update_register.m: EDIT = -e 's/^  ECO: false;/  ECO: true; /' \
  -e 's/^      if queued.valid & queued.tensor = stage2.tensor then$$/      if false then/'
fault_eco_without_update_register_error = lookup missed a table write queued before its data register

$(RUNS:=.m): mee_messages.m mee_table_pipeline.m Makefile
	@mkdir -p $(BUILD)
	sed -e '' $(EDIT) $(SOURCE) > $@
	$(if $(EDIT),@if cmp -s $(SOURCE) $@; then echo "$@: replacement did not apply"; rm -f $@; exit 1; fi)

# CHECKERS

$(RUNS:=.c): %.c: %.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(RUNS): %: %.c
	$(CC) $(CHECKER_FLAGS) -o $@ $< -lpthread

# A run passes when the checker finds no error, which includes reaching every cover.
$(CHECKS:=.log) $(WINDOW:=.log): %.log: %
	@echo "checking $(notdir $*)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.running; status=$$?; \
	echo "wall clock $$(( $$(date +%s) - start )) s" >> $@.running; \
	grep -E "states, .* rules fired|wall clock" $@.running; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.running; then \
	  echo "$(notdir $*): failed (exit $$status), see $@.running"; exit 1; fi; \
	mv $@.running $@

# A seeded fault passes when the checker stops on the expected error.
$(FAULTS:=.log): %.log: %
	@echo "checking $(notdir $*)"
	@timeout $(TIME_LIMIT) $< > $@.running; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -Eq "$($(notdir $*)_error)" $@.running; then \
	  echo "$(notdir $*): expected error not found (exit $$status), see $@.running"; exit 1; fi; \
	grep -A2 "error trace for the error" $@.running | tail -1; \
	grep -E "states, .* rules fired" $@.running; \
	mv $@.running $@
