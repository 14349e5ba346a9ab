DESIGN := kediri_doa
BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include tools/tools.mk

.PHONY: all synth floorplan place detail cts-trial early check-floorplan clock-tree equivalence ci clean FORCE
all: synth place equivalence detail cts-trial check-floorplan clock-tree

# CONTENT HASHES
# A stage runs again only when the content of one of its inputs changed: its
# hash file is rewritten only then, and make goes by that file's date.
refresh_hash = @mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new \
	&& if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha: $(RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(refresh_hash)
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL))
synth: $(SYNTH_DIR)/$(DESIGN).v

# LAYOUT
# Each stage reads the database of the one before and writes its own.
FLOW_COMMON := flow/settings.tcl $(FLOW_SDC) tools/tools.mk
$(LAYOUT_DIR)/floorplan.sha: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/scan_swap.sha: $(LAYOUT_DIR)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/power_grid.sha: $(LAYOUT_DIR)/scan_swap.odb flow/power_grid.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/global_place.sha: $(LAYOUT_DIR)/power_grid.odb flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/scan_stitch.sha: $(LAYOUT_DIR)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/detail_place.sha: $(LAYOUT_DIR)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/cts_trial.sha: $(LAYOUT_DIR)/detail_place.odb flow/cts_trial.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha
	$(call layout,flow/$*.tcl,$(LAYOUT_DIR)/$*.log,$(SYNTH_DIR)/$(DESIGN).v)

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/scan_stitch.odb
detail: $(LAYOUT_DIR)/detail_place.odb
cts-trial: $(LAYOUT_DIR)/cts_trial.odb

# CHECKS
$(LAYOUT_DIR)/check_floorplan.sha: $(LAYOUT_DIR)/scan_stitch.odb scripts/check_floorplan.tcl flow/settings.tcl FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/check_floorplan.log: $(LAYOUT_DIR)/check_floorplan.sha
	$(call layout,scripts/check_floorplan.tcl,$@.new,)
	@mv $@.new $@ && tail -3 $@
check-floorplan: $(LAYOUT_DIR)/check_floorplan.log

$(LAYOUT_DIR)/clock_tree.sha: $(LAYOUT_DIR)/cts_trial.odb scripts/clock_tree_report.tcl FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/clock_tree.log: $(LAYOUT_DIR)/clock_tree.sha
	$(call layout,scripts/clock_tree_report.tcl,$@.new,)
	@mv $@.new $@ && tail -4 $@
clock-tree: $(LAYOUT_DIR)/clock_tree.log

$(BUILD)/equivalence/inputs.sha: $(LAYOUT_DIR)/scan_stitch.v $(RTL) $(EQUIVALENCE_JOB) tools/tools.mk FORCE
	$(refresh_hash)
$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha
	$(call equivalence,$(BUILD)/equivalence/work,$(LAYOUT_DIR)/scan_stitch.v,$(RTL))
	@touch $@
$(LAYOUT_DIR)/scan_stitch.v $(LAYOUT_DIR)/scan_stitch.def: $(LAYOUT_DIR)/scan_stitch.odb
equivalence: $(BUILD)/equivalence/passed

early: $(LAYOUT_DIR)/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/scan_stitch.def

# CI
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
