DESIGN := kediri_doa
GRADE := $(DESIGN)_150
LP := $(DESIGN)_lp

# LEVELS
# Release 1.0 is built by default. LEVEL=kediri_doa_150 builds the 150 MHz
# grade of release 1.1's function with the same rules in a folder of its own,
# with its own constraints and the cell Liberty that sign-off reads.
# LEVEL=kediri_doa_lp builds the low-power base the same way, at release
# 1.0's clocks, from release 1.1's RTL with the power patch on top.
LEVEL ?= $(DESIGN)
export LEVEL
GRADE_PERIOD_NS := 6.666
ECO1_DIR ?= build/$(DESIGN)_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO1_BENCH := $(ECO1_SRC)/tb/$(DESIGN)_tb.sv
MEND_SRC := build/$(DESIGN)_mend/src
MEND_RTL := $(addprefix $(MEND_SRC)/,$(sort $(wildcard rtl/*.v)))
MEND_BENCH := $(MEND_SRC)/tb/$(DESIGN)_tb.sv
LP_DIR := build/$(LP)
LP_SRC := $(LP_DIR)/src
LP_RTL := $(addprefix $(LP_SRC)/,$(sort $(wildcard rtl/*.v)))
LP_BENCH := $(LP_SRC)/tb/$(DESIGN)_tb.sv
# The grade and the base share their layout of the build: a folder, the
# constraints, the sign-off configuration and the pending rows under the
# level's name, the cell Liberty that sign-off reads, release 1.1's pins, so
# that ECO 1 is built first, and a last sizing stage on the routed database,
# as flow/settings.tcl says.
ifneq ($(filter $(LEVEL),$(GRADE) $(LP)),)
BUILD ?= build/$(LEVEL)
SDC_DIR ?= constraints/$(LEVEL)
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
PENDING_KEY ?= $(LEVEL)
RELEASE_BUILD ?= build/$(DESIGN)
CELL_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FINAL_FROM := fix
FLOORPLAN_PINS := $(ECO1_DIR)/layout/final.def
endif
ifeq ($(LEVEL),$(GRADE))
RTL ?= $(MEND_RTL)
BENCH ?= $(MEND_BENCH)
# The bench's own runs take the grade's clock too.
BENCH_PERIOD ?= +period_ns=$(GRADE_PERIOD_NS)
LEVEL_CHECKS := mode-sync
else ifeq ($(LEVEL),$(LP))
RTL ?= $(LP_RTL)
BENCH ?= $(LP_BENCH)
LEVEL_SETTINGS := flow/settings_lp.tcl
# The wake cases of the trunk gate, the spare cells and the timing of the
# mode synchronizer are checked at this level.
LEVEL_CHECKS := wake spares mode-sync
# Idle standard-cell power has a limit of its own here.
POWER_RATIO_FLAGS := --idle-limit-mw 2.0
HANDOFF_POWER_CORNERS := slow fast
else ifneq ($(LEVEL),$(DESIGN))
$(error LEVEL is $(DESIGN), $(GRADE) or $(LP), not $(LEVEL))
endif
BUILD ?= build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
RTL ?= $(sort $(wildcard rtl/*.v))
SDC_DIR ?= constraints
FINAL_FROM ?= detail_route
FLOW_SDC := $(SDC_DIR)/func.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
# --record after a change that moves the main figures
SIGNOFF_FLAGS ?=

# The kit and the layout platform are installed here unless the machine
# says otherwise.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

.PHONY: all synth floorplan place detail cts route final gds views pictures signoff early check-floorplan check-floorplan-final clock-tree equivalence ci clean FORCE
.PHONY: sram-enable power-ratios density clock-tree-final damage handoff handoff-open
.PHONY: mend-sources eco1-sources eco1-synth eco1-design eco1 eco1-gds eco1-views eco1-pictures eco1-checks
.PHONY: handoff-eco1 handoff-open-eco1 signoff-eco1 signoff-level signoff-10
all: synth place equivalence detail cts check-floorplan clock-tree gds views pictures handoff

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
FLOW_COMMON := flow/settings.tcl flow/spare_cells.tcl $(FLOW_SDC) tools/tools.mk $(LEVEL_SETTINGS)
$(LAYOUT_DIR)/floorplan.sha: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl $(FLOORPLAN_PINS) $(FLOW_COMMON) FORCE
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
$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/detail_place.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/global_route.sha: $(LAYOUT_DIR)/cts.odb flow/global_route.tcl flow/useful_skew.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/detail_route.sha: $(LAYOUT_DIR)/global_route.odb flow/detail_route.tcl $(ROUTED_REPAIR) $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/fix.sha: $(LAYOUT_DIR)/detail_route.odb flow/fix.tcl $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/final.sha: $(LAYOUT_DIR)/$(FINAL_FROM).odb flow/final.tcl flow/write_results.tcl $(WIRING_CHECK) $(FLOW_COMMON) FORCE
	$(refresh_hash)

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha
	$(call layout,flow/$*.tcl,$(LAYOUT_DIR)/$*.log,$(SYNTH_DIR)/$(DESIGN).v)

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/scan_stitch.odb
detail: $(LAYOUT_DIR)/detail_place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/detail_route.odb
final: $(LAYOUT_DIR)/final.odb
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.sdc: $(LAYOUT_DIR)/final.odb
$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.odb

# GDS
# The routed layout is streamed with the kit's cell and SRAM layouts, and the
# metal and Activ fill is added to the GDS alone, on the fill datatype.
FILL_JOBS ?= 8
$(LAYOUT_DIR)/unfilled.gds: $(LAYOUT_DIR)/final.def scripts/stream_gds.py tools/tools.mk
	$(call stream,$<,$@)
# The fill keeps farther from clock nets and from the nets of setup paths
# with less slack than this at the slow corner (ns).
FILL_CRITICAL_SLACK := 0.4
$(LAYOUT_DIR)/critical_nets.txt: $(LAYOUT_DIR)/final.odb scripts/critical_nets.tcl scripts/routed_corner.tcl Makefile
	CORNER=slow SLACK=$(FILL_CRITICAL_SLACK) REPORT=$@ $(call layout,scripts/critical_nets.tcl,$(LAYOUT_DIR)/critical_nets.log,)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/unfilled.gds $(LAYOUT_DIR)/critical_nets.txt scripts/fill_gds.py
	python3 scripts/fill_gds.py --input $< --output $(@:.gds=.new.gds) --summary $(LAYOUT_DIR)/fill.txt \
		--def $(LAYOUT_DIR)/final.def --technology $(PLATFORM_DIR)/sg13g2.lyt --lefs "$(STREAM_LEFS)" \
		--critical $(LAYOUT_DIR)/critical_nets.txt --jobs $(FILL_JOBS) > $(LAYOUT_DIR)/fill.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/fill.log; exit 1; }
	@rm -f $(@:.gds=.new.gds).critical.gds
	@mv $(@:.gds=.new.gds) $@ && cat $(LAYOUT_DIR)/fill.txt
gds: $(LAYOUT_DIR)/final.gds

# Density of each layer over the die and its 800 um windows, before and
# after fill, for the run records. TopMetal2 belongs to the SoC and must
# stay empty.
density: $(LAYOUT_DIR)/density_unfilled.txt $(LAYOUT_DIR)/density_final.txt
$(LAYOUT_DIR)/density_%.txt: $(LAYOUT_DIR)/%.gds scripts/density.py
	python3 scripts/density.py $< --empty TopMetal2 --report $@.new && mv $@.new $@

# HAND-OFF VIEWS
# Each corner's timing view comes from a session of its own. The slow one
# also writes the abstract, and copies the netlist and the constraints.
CORNERS := slow typ fast
VIEW_DIR := $(LAYOUT_DIR)/views
$(VIEW_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(@D)
	CORNER=$* $(call layout,flow/views.tcl,$(VIEW_DIR)/$*.log,)
views: $(foreach corner,$(CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

# PICTURES
$(BUILD)/placed.png: $(LAYOUT_DIR)/cts.def scripts/layout_image.tcl
	$(call picture,$<,$@)
$(BUILD)/routed.png: $(LAYOUT_DIR)/final.def scripts/layout_image.tcl
	$(call picture,$<,$@)
pictures: $(BUILD)/placed.png $(BUILD)/routed.png

# CHECKS
# With BUILT_ONLY=1 a layout check judges the saved stage as it is and has no
# prerequisites, so that it can never start the flow.
check_inputs = $(if $(BUILT_ONLY),FORCE,$(1))

$(LAYOUT_DIR)/check_floorplan.sha: $(LAYOUT_DIR)/scan_stitch.odb scripts/check_floorplan.tcl flow/settings.tcl FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/check_floorplan.log: $(call check_inputs,$(LAYOUT_DIR)/check_floorplan.sha)
	$(call layout,scripts/check_floorplan.tcl,$@.new,)
	@mv $@.new $@ && tail -3 $@
check-floorplan: $(LAYOUT_DIR)/check_floorplan.log
$(LAYOUT_DIR)/check_floorplan_final.log: $(call check_inputs,$(LAYOUT_DIR)/final.odb scripts/check_floorplan.tcl flow/settings.tcl)
	STAGE=final $(call layout,scripts/check_floorplan.tcl,$@.new,)
	@mv $@.new $@ && tail -3 $@
check-floorplan-final: $(LAYOUT_DIR)/check_floorplan_final.log

$(LAYOUT_DIR)/clock_tree.sha: $(LAYOUT_DIR)/cts.odb scripts/clock_tree_report.tcl FORCE
	$(refresh_hash)
$(LAYOUT_DIR)/clock_tree.log: $(call check_inputs,$(LAYOUT_DIR)/clock_tree.sha)
	$(call layout,scripts/clock_tree_report.tcl,$@.new,)
	@mv $@.new $@ && tail -4 $@
clock-tree: $(LAYOUT_DIR)/clock_tree.log

# The routed tree is checked on its extracted parasitics.
$(LAYOUT_DIR)/final_clock_tree.log: $(call check_inputs,$(LAYOUT_DIR)/final.odb scripts/clock_tree_report.tcl)
	STAGE=final $(call layout,scripts/clock_tree_report.tcl,$@.new,)
	@mv $@.new $@ && tail -4 $@
clock-tree-final: $(LAYOUT_DIR)/final_clock_tree.log

$(BUILD)/equivalence/inputs.sha: $(SYNTH_DIR)/$(DESIGN).v $(LAYOUT_DIR)/scan_stitch.v $(RTL) \
		$(EQUIVALENCE_JOB) $(EQUIVALENCE_NETLIST_JOB) tools/tools.mk FORCE
	$(refresh_hash)
$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha
	$(call equivalence,$(BUILD)/equivalence/work,$(SYNTH_DIR)/$(DESIGN).v,$(LAYOUT_DIR)/scan_stitch.v,$(RTL))
	@touch $@
$(LAYOUT_DIR)/scan_stitch.v $(LAYOUT_DIR)/scan_stitch.def: $(LAYOUT_DIR)/scan_stitch.odb
equivalence: $(BUILD)/equivalence/passed

early: $(LAYOUT_DIR)/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/scan_stitch.def

# SRAM ENABLES
# The quarter-rate run goes twice: the first gives its window, the second
# counts each macro's enabled and busy cycles over that window.
BENCH ?= tb/kediri_doa_tb.sv
SRAM_ENABLE_DIR := $(BUILD)/sram_enable
SRAM_ENABLE_SOURCES := $(RTL) $(BENCH) tests/sram_enable_top.sv

sram-enable:
	@mkdir -p $(SRAM_ENABLE_DIR)
	$(call simulate,sram_enable_top,$(SRAM_ENABLE_SOURCES),+test=quarter $(BENCH_PERIOD),$(SRAM_ENABLE_DIR)/window.log)
	window=$$(python3 scripts/bench_log.py window $(SRAM_ENABLE_DIR)/window.log quarter_start_ns quarter_end_ns) || exit 1; \
	set -- $$window; \
	$(call simulate,sram_enable_top,$(SRAM_ENABLE_SOURCES),+test=quarter +count_from_ns=$$1 +count_to_ns=$$2 $(BENCH_PERIOD),$(SRAM_ENABLE_DIR)/count.log)
	python3 scripts/sram_enable.py --key $(PENDING_KEY)_sram_enable $(SRAM_ENABLE_DIR)/count.log

# POWER RATIOS
# Each run gives its window on RTL, then runs on the netlist with activity
# recorded over that window, and the router's timer reports its power. The
# routed netlist is used once it exists, the stitched placement until then.
POWER_DIR := $(BUILD)/power
POWER_STAGE := $(if $(wildcard $(LAYOUT_DIR)/final.v),final,scan_stitch)
POWER_NETLIST := $(LAYOUT_DIR)/$(POWER_STAGE).v
POWER_LAYOUT := $(firstword $(wildcard $(LAYOUT_DIR)/$(POWER_STAGE).odb $(LAYOUT_DIR)/$(POWER_STAGE).def)) \
	$(firstword $(wildcard $(LAYOUT_DIR)/$(POWER_STAGE).typ.spef $(LAYOUT_DIR)/$(POWER_STAGE).spef))
POWER_TOP := power_activity_top
power_test_full_load := workload
power_test_quarter := quarter
power_test_idle := idle
power_window_full_load := full_load_start_ns full_load_end_ns
power_window_quarter := quarter_start_ns quarter_end_ns
power_window_idle := idle_start_ns idle_end_ns

.PRECIOUS: $(POWER_DIR)/%.window $(POWER_DIR)/%.saif

$(POWER_DIR)/rtl.sha: $(RTL) $(BENCH) tests/$(POWER_TOP).sv tests/cases/detections.hex FORCE
	$(refresh_hash)
# The layout files are hashed but not made prerequisites, so that the check
# judges the layout that exists and never starts the flow.
$(POWER_DIR)/netlist.sha: FORCE
	@mkdir -p $(@D) && sha256sum $(POWER_NETLIST) $(POWER_LAYOUT) $(BENCH) tests/$(POWER_TOP).sv > $@.new \
		&& if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/%.window: $(POWER_DIR)/rtl.sha
	$(call simulate,$(POWER_TOP),$(RTL) $(BENCH) tests/$(POWER_TOP).sv,+test=$(power_test_$*) $(BENCH_PERIOD),$(POWER_DIR)/$*.rtl.log)
	python3 scripts/bench_log.py window $(POWER_DIR)/$*.rtl.log $(power_window_$*) > $@.new
	@mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.window $(POWER_DIR)/netlist.sha
	set -- $$(cat $<); \
	$(call record_activity,$(POWER_TOP),$(POWER_NETLIST) $(BENCH) tests/$(POWER_TOP).sv,+test=$(power_test_$*) +activity_to_ns=$$2 $(BENCH_PERIOD),$(POWER_DIR)/$*.netlist.log,$@.new,$$1)
	python3 scripts/bench_log.py stopped $(POWER_DIR)/$*.netlist.log $$(cut -d ' ' -f 2 $<) $(POWER_DIR)/$*.rtl.log
	@mv $@.new $@

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.saif scripts/power_report.tcl flow/settings.tcl $(FLOW_SDC)
	STAGE=$(POWER_STAGE) ACTIVITY=$< SCOPE=$(POWER_TOP)/bench/dut REPORT=$@.new WINDOW="$$(cat $(POWER_DIR)/$*.window)" \
	$(call layout,scripts/power_report.tcl,$(POWER_DIR)/$*.log,$(POWER_NETLIST))
	@mv $@.new $@

power-ratios: $(POWER_DIR)/full_load.rpt $(POWER_DIR)/quarter.rpt $(POWER_DIR)/idle.rpt
	python3 scripts/power_ratios.py --key $(PENDING_KEY)_power_ratios $(POWER_RATIO_FLAGS) $(POWER_STAGE) $^

.PHONY: power-corners power-recovery

# POWER AT THE TIMING CORNERS
# The same three runs at the slow and fast corners, each with that corner's
# Liberty and extraction.
define power_at_corner
CORNER=$(1) STAGE=$(POWER_STAGE) ACTIVITY=$< SCOPE=$(POWER_TOP)/bench/dut REPORT=$@.new WINDOW="$$(cat $(POWER_DIR)/$*.window)" \
	$(call layout,scripts/power_report.tcl,$(POWER_DIR)/$*.$(1).log,$(POWER_NETLIST))
@mv $@.new $@
endef
$(POWER_DIR)/%.slow.rpt: $(POWER_DIR)/%.saif scripts/power_report.tcl flow/settings.tcl $(FLOW_SDC)
	$(call power_at_corner,slow)
$(POWER_DIR)/%.fast.rpt: $(POWER_DIR)/%.saif scripts/power_report.tcl flow/settings.tcl $(FLOW_SDC)
	$(call power_at_corner,fast)
power-corners: $(foreach run,full_load quarter idle,$(POWER_DIR)/$(run).slow.rpt $(POWER_DIR)/$(run).fast.rpt)

# POWER RECOVERY
# Where the routed design's power goes and what each lever would save. The
# breakdown joins the clock cells with sign-off's power by instance, from the
# sign-off run that SIGNOFF_RUN names.
RECOVERY_DIR := $(BUILD)/power_recovery
TYP_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIGNOFF_RUN ?=

$(RECOVERY_DIR)/clock_tree.tsv: $(LAYOUT_DIR)/final.odb scripts/clock_tree_power.tcl flow/settings.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	STAGE=final LISTING=$@.new $(call layout,scripts/clock_tree_power.tcl,$(RECOVERY_DIR)/clock_tree.log,)
	@mv $@.new $@

$(RECOVERY_DIR)/gate_activity_groups.svh: $(LAYOUT_DIR)/final.v scripts/gate_activity.py scripts/gate_netlist.py
	@mkdir -p $(@D)
	python3 scripts/gate_activity.py groups --netlist $< --liberty $(TYP_LIBERTY) \
		--register '^u_scan\.(tag|tag_saturated|fact_bank|spec_bank)$$' --out $@

$(RECOVERY_DIR)/gate_activity.log: $(RECOVERY_DIR)/gate_activity_groups.svh $(POWER_DIR)/full_load.window $(RTL) $(BENCH) tests/gate_activity_top.sv
	set -- $$(cat $(POWER_DIR)/full_load.window); \
	$(call simulate,gate_activity_top,$(RTL) $(BENCH) tests/gate_activity_top.sv +incdir+$(RECOVERY_DIR),+test=workload +count_from_ns=$$1 +count_to_ns=$$2 $(BENCH_PERIOD),$@.new)
	python3 scripts/gate_activity.py table $@.new > $(RECOVERY_DIR)/gate_activity.txt
	@mv $@.new $@

$(RECOVERY_DIR)/breakdown.txt: $(RECOVERY_DIR)/clock_tree.tsv $(RECOVERY_DIR)/gate_activity.log scripts/power_breakdown.py
	@test -n "$(SIGNOFF_RUN)" || { echo "SIGNOFF_RUN must name the folder of a sign-off run"; exit 1; }
	python3 scripts/power_breakdown.py --clock-tree $< --instances $(SIGNOFF_RUN)/power/instances.tsv \
		--report $(SIGNOFF_RUN)/report.json --netlist $(LAYOUT_DIR)/final.v --liberty $(TYP_LIBERTY) \
		--gate-activity $(RECOVERY_DIR)/gate_activity.log > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# levers.RUN.CORNER.txt
$(RECOVERY_DIR)/levers.%.txt: $(RECOVERY_DIR)/clock_tree.tsv $(RECOVERY_DIR)/gate_activity.log \
		$(POWER_DIR)/full_load.saif $(POWER_DIR)/idle.saif scripts/power_whatif.tcl scripts/power_report.tcl
	CORNER=$(subst .,,$(suffix $*)) WHATIF=$@.new CLOCK_TREE=$< GATE_ACTIVITY=$(RECOVERY_DIR)/gate_activity.log \
	STAGE=final ACTIVITY=$(POWER_DIR)/$(basename $*).saif SCOPE=$(POWER_TOP)/bench/dut REPORT=$(RECOVERY_DIR)/$*.rpt \
	WINDOW="$$(cat $(POWER_DIR)/$(basename $*).window)" \
	$(call layout,scripts/power_whatif.tcl,$(RECOVERY_DIR)/levers.$*.log,$(POWER_NETLIST))
	@mv $@.new $@

power-recovery: $(RECOVERY_DIR)/breakdown.txt $(foreach run,full_load.typ full_load.slow idle.typ,$(RECOVERY_DIR)/levers.$(run).txt)

# HAND-OFF
# One folder of the views that chip integration takes, with their checksums.
# The power reports pick their netlist when make starts, so they are made by
# a second make once the routed netlist exists.
HANDOFF_DIR := $(BUILD)/handoff
# Releases 1.1 and 1.3 hand off their power reports at the slow and fast
# corners as well as at the typical one.
HANDOFF_POWER_CORNERS ?=
HANDOFF_FILES := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v \
	$(foreach corner,$(CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef $(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
	$(VIEW_DIR)/$(DESIGN).lef $(foreach mode,func shift mbist,$(SDC_DIR)/$(mode).sdc) \
	$(foreach run,full_load quarter idle,$(POWER_DIR)/$(run).rpt \
		$(foreach corner,$(HANDOFF_POWER_CORNERS),$(POWER_DIR)/$(run).$(corner).rpt))

handoff: gds views
	$(MAKE) power-ratios $(if $(HANDOFF_POWER_CORNERS),power-corners)
	@for report in $(filter %.rpt,$(HANDOFF_FILES)); do \
		grep -q '^design $(DESIGN), netlist final,' $$report || { echo "$$report is not from the routed netlist"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS && cat SHA256SUMS

# The views opened once as the SoC opens them: the abstract with the slow
# and the fast view in an empty top, and the GDS against the abstract.
PYTHON_EXE ?= python3
HANDOFF_OPEN_DIR := $(BUILD)/handoff_open
handoff-open: handoff
	cd $(HANDOFF_DIR) && sha256sum --check --quiet SHA256SUMS
	@mkdir -p $(HANDOFF_OPEN_DIR)
	for corner in slow fast; do \
		CORNER=$$corner HANDOFF=$(HANDOFF_DIR) WORK=$(HANDOFF_OPEN_DIR)/$$corner \
			$(call layout,scripts/handoff_top.tcl,$(HANDOFF_OPEN_DIR)/$$corner.log,) || exit 1; \
		sed -n '/^placed u_block/,/^Startpoint/p' $(HANDOFF_OPEN_DIR)/$$corner.log | grep -v '^Startpoint'; \
	done
	$(PYTHON_EXE) scripts/gds_pins.py --map $(PLATFORM_DIR)/sg13g2.map $(HANDOFF_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).lef

# SIGN-OFF
# From a clean checkout: each level's layout to GDS, its views and checks,
# then the sign-off run, which proves the final netlist equal to the RTL
# itself. The project's own checks come first, since each keeps its row in
# the pending list that the sign-off run reads. make signoff builds release
# 1.0 and ECO 1 on its database, whose pins and abstract the others keep,
# then the 150 MHz grade and the low-power base, checks that the routed DEFs
# are unchanged, and signs off releases 1.2 and 1.3 side by side. Releases
# 1.0 and 1.1 are withdrawn, and make signoff-10 and signoff-eco1 still sign
# them off. Three sign-offs at once ran out of the machine's 48 GB, so two
# run together by default.
SIGNOFF_JOBS ?= 2
signoff-level: gds views check-floorplan check-floorplan-final clock-tree $(LAYOUT_DIR)/final_clock_tree.log
	$(MAKE) -k four-state scan-shift gating sram-enable power-ratios density $(LEVEL_CHECKS); checks=$$?; \
	$(call signoff_verdict,$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS),$(BUILD)/signoff.log); verdict=$$?; \
	test $$checks -eq 0 && test $$verdict -eq 0

ifeq ($(LEVEL),$(DESIGN))
signoff-10: signoff-level
signoff:
	$(MAKE) eco1-views
	$(MAKE) gds-150 views-150 check-floorplan-150 check-floorplan-final-150 clock-tree-150 \
		clock-tree-final-150
	$(MAKE) gds-lp views-lp check-floorplan-lp check-floorplan-final-lp clock-tree-lp clock-tree-final-lp
	$(MAKE) release-defs
	$(MAKE) -j$(SIGNOFF_JOBS) --output-sync=target signoff-150 signoff-lp
else
signoff: signoff-level
endif

# $(call signoff_verdict,CONFIG,FLAGS,LOG) passes on SIGNOFF PASS, and on
# SIGNOFF OPEN while the level's only pending rows are the sign-off command's
# own ('tool:'). An open or partial run exits 0 as well, so the verdict line
# is read.
signoff_verdict = signoff run $(1) $(2) 2>&1 | tee $(3); tail -n 1 $(3) | grep -q '^SIGNOFF PASS' \
	|| { tail -n 1 $(3) | grep -q '^SIGNOFF OPEN' && ! grep '^$(basename $(notdir $(1))):' $(PENDING) | grep -qv ' tool: '; }

# CI
# CI checks the two offered releases. Their layouts take release 1.1's pins,
# so release 1.0 and ECO 1 are built first.
ci:
	$(MAKE) grade-design
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_DIR)/signoff_ci
	$(MAKE) lp-design
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP_DIR)/signoff_ci
	$(MAKE) eco1
	$(MAKE) LEVEL=$(GRADE) place equivalence early check-floorplan
	$(MAKE) LEVEL=$(LP) place equivalence early check-floorplan

clean:
	rm -rf $(BUILD) $(ECO1_DIR) $(GRADE_DIR) $(LP_DIR)

# PROJECT CHECKS
# Each check prints one verdict line, keeps its own row in the pending list
# and exits nonzero on a miss or when it can't run.
.PHONY: four-state scan-shift gating wake spares spare-places mode-sync
CHECKS_DIR ?= $(BUILD)/checks
PENDING ?= signoff/pending
PENDING_KEY ?= $(DESIGN)
CHECK_SECONDS ?= 600
STDCELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_NETLIST ?= $(if $(wildcard $(LAYOUT_DIR)/final.v),$(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/scan_stitch.v)
SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_CHAINS := $(shell sed -n 's/^set scan(chains) *\([0-9]*\).*/\1/p' flow/settings.tcl)
SHIFT_PERIOD_NS := $(shell sed -n 's/^create_clock -name clk -period *\([0-9.]*\).*/\1/p' $(SDC_DIR)/shift.sdc)
GATING_NETLISTS ?= $(SYNTH_DIR)/$(DESIGN).v $(SCAN_NETLIST)
GATED_MIN_PCT := 92

# $(call record_check,NAME,LOGS) after the check's commands, with status set
record_check = python3 scripts/record_check.py --pending $(PENDING) --key $(PENDING_KEY)_$(subst -,_,$(1)) \
	--check $(1) --status $$status $(2)

four-state:
	@rm -rf $(CHECKS_DIR)/four_state && mkdir -p $(CHECKS_DIR)/four_state
	@$(call simulate_check,$(CHECKS_DIR)/four_state,four_state_tb,$(RTL) tests/four_state_tb.sv,rtl,,$(CHECK_SECONDS)); \
	status=$$?; grep ' ns: unknown ' $(CHECKS_DIR)/four_state/simulation.log; \
	$(call record_check,four-state,$(CHECKS_DIR)/four_state/simulation.log)

scan-shift:
	@rm -rf $(CHECKS_DIR)/scan_shift && mkdir -p $(CHECKS_DIR)/scan_shift
	@python3 scripts/scan_chains.py --liberty $(STDCELL_LIB) --report $(SCAN_REPORT) --chains $(SCAN_CHAINS) \
		--plusargs $(CHECKS_DIR)/scan_shift/lengths.f $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_shift/chains.log 2>&1 \
	&& echo +period_ns=$(SHIFT_PERIOD_NS) >> $(CHECKS_DIR)/scan_shift/lengths.f \
	&& $(call simulate_check,$(CHECKS_DIR)/scan_shift,scan_shift_tb,$(SCAN_NETLIST) tests/scan_shift_tb.sv,gates,\
		$(CHECKS_DIR)/scan_shift/lengths.f,$(CHECK_SECONDS)); \
	status=$$?; grep -v "^scan-shift " $(CHECKS_DIR)/scan_shift/chains.log; \
	$(call record_check,scan-shift,$(CHECKS_DIR)/scan_shift/chains.log $(CHECKS_DIR)/scan_shift/simulation.log)

gating:
	@rm -rf $(CHECKS_DIR)/gating && mkdir -p $(CHECKS_DIR)/gating
	@python3 scripts/clock_gating.py --liberty $(STDCELL_LIB) --clocks clk,pclk --minimum $(GATED_MIN_PCT) \
		$(addprefix --rtl ,$(RTL)) --list $(CHECKS_DIR)/gating/ungated.txt $(GATING_NETLISTS) > $(CHECKS_DIR)/gating/gating.log 2>&1; \
	status=$$?; grep -v '^gating ' $(CHECKS_DIR)/gating/gating.log; \
	$(call record_check,gating,$(CHECKS_DIR)/gating/gating.log)

# WAKE CASES
# Each case of tests/wake_tb.sv wakes an idle engine in one way. The cases
# share the simulator's cache, so the RTL is built once.
WAKE_CASES := snapshot accesses core_reset apb_reset bist

wake:
	@rm -rf $(CHECKS_DIR)/wake && mkdir -p $(CHECKS_DIR)/wake
	@missed=; for case in $(WAKE_CASES); do \
		echo +case=$$case > $(CHECKS_DIR)/wake/case.f; \
		$(call simulate_check,$(CHECKS_DIR)/wake,wake_tb,$(RTL) tests/trunk_probe.sv tests/wake_tb.sv,rtl,$(CHECKS_DIR)/wake/case.f,$(CHECK_SECONDS)); \
		run=$$?; mv $(CHECKS_DIR)/wake/simulation.log $(CHECKS_DIR)/wake/$$case.log; \
		verdict=$$(grep -m1 "^wake_tb $$case \(PASS\|FAIL\):" $(CHECKS_DIR)/wake/$$case.log); \
		echo "$${verdict:-wake_tb $$case FAIL: not run (exit status $$run)}"; \
		case "$$run $$verdict" in "0 wake_tb $$case PASS:"*) ;; *) missed="$$missed $$case" ;; esac; \
	done; \
	if [ -z "$$missed" ]; then \
		echo "wake PASS: $(words $(WAKE_CASES)) of $(words $(WAKE_CASES)) cases woke an idle engine ($(WAKE_CASES))"; \
	else \
		echo "wake FAIL: missed$$missed, logs in $(CHECKS_DIR)/wake"; \
	fi > $(CHECKS_DIR)/wake/wake.log; \
	test -z "$$missed"; status=$$?; \
	$(call record_check,wake,$(CHECKS_DIR)/wake/wake.log)

# Which wake case each run of the release bench reaches: every run of the
# level's bench, unchanged, under tests/wake_cover_top.sv, which counts the
# wake events that find the trunk clock stopped. It records what covers each
# case beside the wake check, and fails when a run fails, finds no trunk
# gate or prints no count.
WAKE_COVER_DIR := $(BUILD)/wake_cover
.PHONY: wake-cover
wake-cover: $(BUILD)/design.json tests/trunk_probe.sv tests/wake_cover_top.sv
	@rm -rf $(WAKE_COVER_DIR) && mkdir -p $(WAKE_COVER_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< \
		> $(WAKE_COVER_DIR)/runs.txt || exit 1; \
	failed=; while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//'); \
		echo "$$plusargs $(BENCH_PERIOD)" | tr ' ' '\n' > $(WAKE_COVER_DIR)/run.f; \
		$(call simulate_check,$(WAKE_COVER_DIR),wake_cover_top,$(RTL) $(BENCH) tests/trunk_probe.sv tests/wake_cover_top.sv,rtl,$(WAKE_COVER_DIR)/run.f,$(CHECK_SECONDS)); \
		run=$$?; mv $(WAKE_COVER_DIR)/simulation.log $(WAKE_COVER_DIR)/$$name.log; \
		count=$$(grep -m1 '^wake-cover: ' $(WAKE_COVER_DIR)/$$name.log); \
		if [ $$run -eq 0 ] && grep -q '^BENCH PASS' $(WAKE_COVER_DIR)/$$name.log && [ -n "$$count" ]; then \
			printf '%-14s %s\n' $$name "$${count#wake-cover: }"; \
		else \
			printf '%-14s %s\n' $$name "failed (exit status $$run), see $(WAKE_COVER_DIR)/$$name.log"; failed="$$failed $$name"; \
		fi; \
	done < $(WAKE_COVER_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "wake-cover FAIL:$$failed"; exit 1; fi

# SPARE CELLS
# The spares of the routed DEF against the places that the flow recorded as
# it inserted them. make spare-places writes their list for the integration
# notes.
spares:
	@rm -rf $(CHECKS_DIR)/spares && mkdir -p $(CHECKS_DIR)/spares
	@python3 scripts/check_spares.py --liberty $(STDCELL_LIB) --record $(LAYOUT_DIR)/spares.txt \
		$(LAYOUT_DIR)/final.def > $(CHECKS_DIR)/spares/spares.log 2>&1; \
	status=$$?; grep -v '^spares ' $(CHECKS_DIR)/spares/spares.log; \
	$(call record_check,spares,$(CHECKS_DIR)/spares/spares.log)

# MODE SYNCHRONIZER
# The synchronized mbist_mode's fan-out is timed for setup and hold in func
# and mbist, and its scan hop in shift, on the final database.
mode-sync: $(call check_inputs,$(LAYOUT_DIR)/final.odb)
	@rm -rf $(CHECKS_DIR)/mode_sync && mkdir -p $(CHECKS_DIR)/mode_sync
	@(STAGE=final REPORT=$(CHECKS_DIR)/mode_sync/mode_sync.rpt \
		$(call layout,scripts/mode_sync_timing.tcl,$(CHECKS_DIR)/mode_sync/mode_sync.log,)); \
	status=$$?; $(call record_check,mode-sync,$(CHECKS_DIR)/mode_sync/mode_sync.log)

SPARE_PLACES ?= doc/spare_places_lp.csv
spare-places: $(LAYOUT_DIR)/final.def scripts/spare_places.py
	python3 scripts/spare_places.py --output $(SPARE_PLACES) $<

# PLANTED FAULTS
# A fault's build damages a saved stage of a copied build in place, with the
# script given as DAMAGE.
damage:
	@test -f "$(DAMAGE)" || { echo "damage: no script '$(DAMAGE)'"; exit 1; }
	$(call layout,$(DAMAGE),$(LAYOUT_DIR)/damage.log,)

# CLOSURE FIGURES
# Figures of the routed layout for runs/closure.rst: timing one corner a
# session, global-route usage in the channels beside the macros, the cells
# added since synthesis, and the static drop of each rail with the full-load
# activity when power-ratios has recorded it.
.PHONY: closure
CLOSURE_DIR := $(BUILD)/closure
CLOSURE_ACTIVITY := $(wildcard $(POWER_DIR)/full_load.saif)
CLOSURE_REPORTS := $(foreach corner,slow fast typ,$(CLOSURE_DIR)/timing_$(corner).rpt) \
	$(CLOSURE_DIR)/channels.rpt $(CLOSURE_DIR)/cells.rpt $(CLOSURE_DIR)/ir.rpt

$(CLOSURE_DIR)/timing_%.rpt: $(LAYOUT_DIR)/final.odb scripts/closure_timing.tcl scripts/routed_corner.tcl flow/settings.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	CORNER=$* REPORT=$@ $(call layout,scripts/closure_timing.tcl,$(CLOSURE_DIR)/timing_$*.log,)

$(CLOSURE_DIR)/channels.rpt: $(LAYOUT_DIR)/global_route.odb scripts/closure_channels.tcl flow/settings.tcl
	@mkdir -p $(@D)
	STAGE=global_route REPORT=$@ $(call layout,scripts/closure_channels.tcl,$(CLOSURE_DIR)/channels.log,)

$(CLOSURE_DIR)/cells.rpt: $(SYNTH_DIR)/$(DESIGN).v $(LAYOUT_DIR)/final.def scripts/closure_cells.py
	@mkdir -p $(@D)
	python3 scripts/closure_cells.py --synth $< --report $@ \
		$(foreach stage,scan_stitch detail_place cts final,$(stage)=$(LAYOUT_DIR)/$(stage).def)

$(CLOSURE_DIR)/ir/ir.txt: $(LAYOUT_DIR)/final.odb scripts/ir_map.tcl flow/settings.tcl $(CLOSURE_ACTIVITY)
	@mkdir -p $(@D)
	OUT=$(@D) ACTIVITY=$(CLOSURE_ACTIVITY) SCOPE=$(POWER_TOP)/bench/dut \
		$(call layout,scripts/ir_map.tcl,$(CLOSURE_DIR)/ir.log,)

$(CLOSURE_DIR)/ir.rpt: $(CLOSURE_DIR)/ir/ir.txt scripts/ir_map.py
	cp $< $@.new
	for rail in vdd vss; do \
		python3 scripts/ir_map.py --net $$(echo $$rail | tr a-z A-Z) --summary $< --boxes $(CLOSURE_DIR)/ir/boxes.txt \
			--image $(BUILD)/ir_$$rail.png $(CLOSURE_DIR)/ir/$$rail.csv >> $@.new || exit 1; \
	done
	@mv $@.new $@

# Fill is added to the GDS alone, so its coupling is bounded by one more
# extraction with every fill shape on a grounded net.
$(CLOSURE_DIR)/fill_boxes.txt: $(LAYOUT_DIR)/final.gds scripts/fill_boxes.py
	@mkdir -p $(@D)
	python3 scripts/fill_boxes.py $< --out $@
$(CLOSURE_DIR)/fill_coupling_%.rpt: $(CLOSURE_DIR)/fill_boxes.txt $(LAYOUT_DIR)/final.odb scripts/fill_coupling.tcl
	CORNER=$* REPORT=$@ FILL_BOXES=$< $(call layout,scripts/fill_coupling.tcl,$(CLOSURE_DIR)/fill_coupling_$*.log,)
CLOSURE_REPORTS += $(CLOSURE_DIR)/fill_coupling_slow.rpt $(CLOSURE_DIR)/fill_coupling_fast.rpt

closure: $(CLOSURE_REPORTS)
	@cat $^

# PATH CLASSES
# The setup paths that the grade's budgets name (SRAM outputs, the factor
# chain, both crossings, the Cholesky operands and the lanes' outputs) on a
# saved stage, with the clock arrival at both ends.
.PHONY: path-classes
$(BUILD)/reports/paths_%.rpt: $(LAYOUT_DIR)/%.odb scripts/path_classes.tcl flow/settings.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	STAGE=$* REPORT=$@ $(call layout,scripts/path_classes.tcl,$(@D)/paths_$*.log,)
path-classes: $(foreach stage,scan_stitch cts final,$(BUILD)/reports/paths_$(stage).rpt)
	@grep -h -v '^    ' $^

# TRUNK GATE
# The enable path of a level's trunk gate and the gate's part of the
# insertion delay, at one corner a session.
.PHONY: trunk-gate
$(CLOSURE_DIR)/trunk_gate_%.rpt: $(LAYOUT_DIR)/final.odb scripts/trunk_gate.tcl scripts/routed_corner.tcl flow/settings.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	CORNER=$* REPORT=$@ $(call layout,scripts/trunk_gate.tcl,$(CLOSURE_DIR)/trunk_gate_$*.log,)
trunk-gate: $(CLOSURE_DIR)/trunk_gate_slow.rpt $(CLOSURE_DIR)/trunk_gate_fast.rpt
	@grep -h '^corner\|slack\|^clock at' $^

# CORRELATION
# The worst setup path and the repair margins with the kit's and the
# platform's cell Liberty, and the drop with the database's and the LEF's
# layer resistances. CORRELATION_SPEF times a slow-corner target with
# another extraction of the same layout.
.PHONY: correlation
CORRELATION_DIR := $(BUILD)/correlation
CORRELATION_SPEF ?=

$(CORRELATION_DIR)/timing_%.rpt: $(LAYOUT_DIR)/final.odb scripts/correlation_timing.tcl flow/settings.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	CORNER=$(word 1,$(subst _, ,$*)) CELLS=$(word 2,$(subst _, ,$*)) SPEF=$(CORRELATION_SPEF) REPORT=$@ \
		$(call layout,scripts/correlation_timing.tcl,$(CORRELATION_DIR)/timing_$*.log,)

$(CORRELATION_DIR)/ir.rpt: $(LAYOUT_DIR)/final.odb scripts/correlation_ir.tcl flow/settings.tcl $(CLOSURE_ACTIVITY)
	@mkdir -p $(@D)
	REPORT=$@ ACTIVITY=$(CLOSURE_ACTIVITY) SCOPE=$(POWER_TOP)/bench/dut \
		$(call layout,scripts/correlation_ir.tcl,$(CORRELATION_DIR)/ir.log,)

correlation: $(foreach corner,slow fast,$(foreach cells,kit platform,$(CORRELATION_DIR)/timing_$(corner)_$(cells).rpt)) \
	$(CORRELATION_DIR)/ir.rpt
	@cat $^

# ECO 1
# The change is made on release 1.0's routed database, whose RTL, testbench
# and flow stay as they are. The patches in eco/ are applied to copies in the
# ECO's folder, and the ECO's own make runs the main rules for the GDS, views
# and checks on that folder.
RELEASE_BUILD ?= $(BUILD)
RELEASE_LAYOUT := $(RELEASE_BUILD)/layout
RELEASE_NETLIST := $(RELEASE_BUILD)/synth/$(DESIGN).v
ECO1_BENCH_RUNS ?= eco/eco1_bench_runs.txt
ECO1_NETLIST := $(ECO1_DIR)/synth/$(DESIGN).v
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# PATCHED SOURCES
# Each folder is patched in a copy beside the last one, which it replaces
# only when every hunk has applied without fuzz.
patched_copy = rm -rf $(ECO1_SRC)/$(1).new && mkdir -p $(ECO1_SRC)/$(1).new && cp -r $(1) $(ECO1_SRC)/$(1).new/ \
	&& patch -d $(ECO1_SRC)/$(1).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(2) \
	&& rm -rf $(ECO1_SRC)/$(1) && mv $(ECO1_SRC)/$(1).new/$(1) $(ECO1_SRC)/$(1) && rmdir $(ECO1_SRC)/$(1).new

$(ECO1_RTL) &: $(sort $(wildcard rtl/*.v)) eco/eco1_rtl.patch
	$(call patched_copy,rtl,eco/eco1_rtl.patch)
$(ECO1_BENCH) &: $(wildcard tb/*) eco/eco1_tb.patch
	$(call patched_copy,tb,eco/eco1_tb.patch)
eco1-sources: $(ECO1_RTL) $(ECO1_BENCH)

# RESET, BIST AND TABLE MENDS
# Releases 1.2 and 1.3 take two more changes on top of ECO 1's, patched in
# this order into copies of ECO 1's sources in the same way: the reset and
# BIST mend, then the table mend, under which a steering bank reports a request
# that its BIST port switch drops.
MEND_RTL_PATCHES := eco/mend_rtl.patch eco/table_rtl.patch
MEND_BENCH_PATCHES := eco/mend_tb.patch eco/table_tb.patch
patched_over = rm -rf $(2)/$(3).new && mkdir -p $(2)/$(3).new && cp -r $(1)/$(3) $(2)/$(3).new/ \
	&& for change in $(4); do \
		patch -d $(2)/$(3).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$change || exit 1; done \
	&& rm -rf $(2)/$(3) && mv $(2)/$(3).new/$(3) $(2)/$(3) && rmdir $(2)/$(3).new

$(MEND_RTL) &: $(ECO1_RTL) $(MEND_RTL_PATCHES)
	$(call patched_over,$(ECO1_SRC),$(MEND_SRC),rtl,$(MEND_RTL_PATCHES))
$(MEND_BENCH) &: $(ECO1_BENCH) $(MEND_BENCH_PATCHES)
	$(call patched_over,$(ECO1_SRC),$(MEND_SRC),tb,$(MEND_BENCH_PATCHES))
mend-sources: $(MEND_RTL) $(MEND_BENCH)

# The design file names the patched copies and adds the ECO's bench runs.
$(ECO1_DIR)/design.json: design.json $(ECO1_RTL) $(ECO1_BENCH) $(ECO1_BENCH_RUNS) scripts/patched_design.py
	python3 scripts/patched_design.py --design design.json --sources $(ECO1_SRC) --runs $(ECO1_BENCH_RUNS) --out $@
eco1-design: $(ECO1_DIR)/design.json

ifeq ($(LEVEL),$(DESIGN))
# PATCHED SYNTHESIS
# In the ECO's own make the main synthesis rules name these same files.
ifneq ($(BUILD),$(ECO1_DIR))
$(ECO1_DIR)/synth/inputs.sha: $(ECO1_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(refresh_hash)
$(ECO1_NETLIST): $(ECO1_DIR)/synth/inputs.sha
	$(call synthesize,$(@D),$(FLOW_SDC),$(ECO1_RTL))
endif
eco1-synth: $(ECO1_NETLIST)

# Synthesis of the patched RTL maps the lanes' second products anew, though
# the patch does not touch them. Cones that the prover cannot show equal keep
# their release 1.0 logic and are listed in the file. The ECO's synthesis
# netlist is release 1.0's with the change list made in it, which is what the
# layout ECO applies, so sign-off's equiv compares like with like, and its
# rtl check judges the ECO's netlist against the patched RTL.
$(ECO1_DIR)/cones.json: $(RELEASE_NETLIST) $(ECO1_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(RELEASE_NETLIST) --new $(ECO1_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
		--keep-unproven --output $@
$(ECO1_DIR)/eco_synth.v: $(RELEASE_NETLIST) $(ECO1_NETLIST) $(ECO1_DIR)/cones.json scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(RELEASE_NETLIST) --new $(ECO1_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
		--cones $(ECO1_DIR)/cones.json --eco-netlist $@

# ECO LAYOUT
# The ECO reads release 1.0's final database, so a clean checkout builds
# release 1.0 first. Its own final database has a rule of its own, which
# keeps the ECO's make from reaching it through the main flow's stages.
$(ECO1_LAYOUT)/eco.sha: $(RELEASE_LAYOUT)/final.odb $(ECO1_NETLIST) $(ECO1_DIR)/cones.json flow/eco.tcl flow/write_results.tcl \
		$(ROUTED_REPAIR) $(WIRING_CHECK) $(FLOW_COMMON) FORCE
	$(refresh_hash)
$(ECO1_LAYOUT)/final.odb: private LAYOUT_DIR := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/final.odb: $(ECO1_LAYOUT)/eco.sha
	START=$(RELEASE_LAYOUT) CONES=$(ECO1_DIR)/cones.json $(call layout,flow/eco.tcl,$(ECO1_LAYOUT)/eco.log,$(ECO1_NETLIST))
$(addprefix $(ECO1_LAYOUT)/,final.def final.v final.sdc scan_chains.txt): $(ECO1_LAYOUT)/final.odb
eco1: $(ECO1_LAYOUT)/final.odb

# GDS, VIEWS AND CHECKS
# A second make runs the main rules on the ECO's folder and sources, and its
# checks keep rows of their own in the pending list. The ECO has no placed or
# clock-tree stage, so only the final layout checks and the routed picture
# apply to it.
ECO1_SETTINGS = LEVEL=$(DESIGN) BUILD=$(ECO1_DIR) RTL="$(ECO1_RTL)" BENCH=$(ECO1_BENCH) SIGNOFF_CONFIG=$(ECO1_CONFIG) \
	PENDING_KEY=$(DESIGN)_eco1 RELEASE_BUILD=$(RELEASE_BUILD) ECO1_DIR=$(ECO1_DIR) HANDOFF_POWER_CORNERS="slow fast"
ECO1_CHECKS := check-floorplan-final clock-tree-final four-state scan-shift gating sram-enable power-ratios density

eco1-gds: eco1
	$(MAKE) $(ECO1_SETTINGS) gds
eco1-views: eco1
	$(MAKE) $(ECO1_SETTINGS) views
eco1-pictures: eco1
	$(MAKE) $(ECO1_SETTINGS) $(ECO1_DIR)/routed.png
eco1-checks: $(call check_inputs,eco1-gds)
	$(MAKE) $(ECO1_SETTINGS) -k $(ECO1_CHECKS)

# HAND-OFF AND SIGN-OFF
handoff-eco1: eco1
	$(MAKE) $(ECO1_SETTINGS) handoff
handoff-open-eco1: eco1
	$(MAKE) $(ECO1_SETTINGS) handoff-open

signoff-eco1: eco1-gds eco1-views $(ECO1_DIR)/design.json $(ECO1_DIR)/eco_synth.v
	$(MAKE) $(ECO1_SETTINGS) -k $(ECO1_CHECKS); checks=$$?; \
	$(call signoff_verdict,$(ECO1_CONFIG),$(ECO1_SIGNOFF_FLAGS),$(ECO1_DIR)/signoff.log); verdict=$$?; \
	test $$checks -eq 0 && test $$verdict -eq 0
endif

# 150 MHZ GRADE
# The grade is release 1.1's function with the reset, BIST and table mends, built anew
# at 6.666 ns. Its make runs the main rules with LEVEL=$(GRADE), after ECO 1,
# whose routed pins it takes. make place-150 runs the main target place for
# the grade, and so on.
GRADE_DIR := build/$(GRADE)
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_BOUND_NS := 6.6
.PHONY: constraints-150 grade-design abstract-150

constraints-150:
	python3 scripts/grade_constraints.py --out constraints/$(GRADE) --period $(GRADE_PERIOD_NS) --bound $(GRADE_BOUND_NS)

$(GRADE_DIR)/design.json: design.json $(MEND_RTL) $(MEND_BENCH) $(ECO1_BENCH_RUNS) scripts/patched_design.py
	@mkdir -p $(@D)
	python3 scripts/patched_design.py --design design.json --sources $(MEND_SRC) --runs $(ECO1_BENCH_RUNS) \
		--clock clk=$(GRADE_PERIOD_NS) --sdc constraints/$(GRADE)/func.sdc --out $@
grade-design: $(GRADE_DIR)/design.json

# The grade's abstract must match release 1.1's in outline and pins.
abstract-150: views-150 eco1-views
	python3 scripts/lef_compare.py --supplies $(ECO1_DIR)/layout/views/$(DESIGN).lef $(GRADE_DIR)/layout/views/$(DESIGN).lef

ifeq ($(LEVEL),$(DESIGN))
%-150: eco1 $(GRADE_DIR)/design.json
	$(MAKE) LEVEL=$(GRADE) $*
endif

# ECO 1 TARGETS
# make TARGET-eco1 runs a main target in the ECO's own make, as eco1-checks
# does, without building the ECO first. Targets with rules of their own, such
# as handoff-eco1, keep them.
ifeq ($(LEVEL),$(DESIGN))
%-eco1:
	$(MAKE) $(ECO1_SETTINGS) $*
endif

# LOW-POWER BASE
# Release 1.3 is release 1.1's function with the reset, BIST and table mends and the
# power patch on top of ECO 1's, built anew at release 1.0's clocks in release
# 1.1's outline and pins.
# make place-lp runs the main target place for it, and so on.
LP_CONFIG := signoff/$(LP).toml
LP_PATCH := eco/lp_rtl.patch
.PHONY: constraints-lp lp-sources lp-design abstract-lp

constraints-lp:
	python3 scripts/grade_constraints.py --out constraints/$(LP) --period 7.272 --bound 7.0 --target lp

$(LP_RTL) &: $(MEND_RTL) $(LP_PATCH)
	rm -rf $(LP_SRC)/rtl.new && mkdir -p $(LP_SRC)/rtl.new && cp -r $(MEND_SRC)/rtl $(LP_SRC)/rtl.new/ \
		&& patch -d $(LP_SRC)/rtl.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(LP_PATCH) \
		&& rm -rf $(LP_SRC)/rtl && mv $(LP_SRC)/rtl.new/rtl $(LP_SRC)/rtl && rmdir $(LP_SRC)/rtl.new
$(LP_BENCH): $(MEND_BENCH)
	@mkdir -p $(@D) && cp $< $@
lp-sources: $(LP_RTL) $(LP_BENCH)

$(LP_DIR)/design.json: design.json $(LP_RTL) $(LP_BENCH) $(ECO1_BENCH_RUNS) scripts/patched_design.py
	@mkdir -p $(@D)
	python3 scripts/patched_design.py --design design.json --sources $(LP_SRC) --runs $(ECO1_BENCH_RUNS) \
		--sdc constraints/$(LP)/func.sdc --out $@
lp-design: $(LP_DIR)/design.json

# The base's abstract must match release 1.1's in outline and pins.
abstract-lp: views-lp eco1-views
	python3 scripts/lef_compare.py --supplies $(ECO1_DIR)/layout/views/$(DESIGN).lef $(LP_DIR)/layout/views/$(DESIGN).lef

ifeq ($(LEVEL),$(DESIGN))
%-lp: eco1 $(LP_DIR)/design.json
	$(MAKE) LEVEL=$(LP) $*
endif

# RELEASE DEFS
# The routed DEFs of releases 1.0, 1.1, 1.2 and 1.3 must rebuild byte for byte.
# A missing DEF fails too.
RELEASE_DEFS := signoff/release_defs.sha256
.PHONY: release-defs
release-defs:
	sha256sum --check --strict $(RELEASE_DEFS)
