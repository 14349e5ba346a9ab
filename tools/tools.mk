# SYNTHESIS, LAYOUT AND EQUIVALENCE
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck
EQUIVALENCE_JOB := tools/eqcheck.yaml
EQUIVALENCE_NETLIST_JOB := tools/eqcheck_netlists.yaml
THREADS ?= 8

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORY_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach memory,$(MEMORY_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

# $(call synthesize,OUT_DIR,SDC,SOURCES) maps to the kit's slow cell Liberty, or
# to CELL_LIBERTY where a level names another copy of it.
synthesize = THREADS=$(THREADS) CELL_LIBERTY=$(CELL_LIBERTY) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(DESIGN) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# The routed repair and the wiring check run the router's own commands from
# these hooks.
ROUTED_REPAIR := tools/routed_repair.tcl
WIRING_CHECK := tools/check_wiring.tcl

# $(call layout,SCRIPT,LOG,NETLIST) runs one stage of the flow or a check on a
# saved stage; the stage scripts read BUILD, NETLIST and SDC.
layout = BUILD=$(LAYOUT_DIR) NETLIST=$(3) SDC=$(FLOW_SDC) THREADS=$(THREADS) ROUTED_REPAIR=$(ROUTED_REPAIR) WIRING_CHECK=$(WIRING_CHECK) \
	$(LAYOUT) -exit $(1) > $(2) 2>&1 || { grep -E 'Error|ERROR' $(2) | tail -20; exit 1; }

# $(call equivalence,WORK_DIR,SYNTH_NETLIST,NETLIST,SOURCES)
# The RTL is proved equal to the synthesized netlist, with the synthesis
# stages as hints, and that netlist equal to the layout's in a second job.
# A single job from the RTL to the placed netlist ran out of its budget on
# the lane products, whose gates placement repair had rebuilt after the hints
# were written. The checker refuses inputs in its working folder and paths
# through links, so each job runs in a real folder with its inputs one level
# below. The hints are named by their real path, because a path through a
# link leaves the checker without them. Scan outputs are taken off both
# sides, and scan_en is held at 0.
# Where the reference holds x or undriven nets, an x of the RTL may take any
# value.
without_scan_out = sed -e 's/ scan_out,//' -e '/^ *scan_out,$$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(1)
equivalence_libs = $(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)
equivalence = rm -rf $(1) && mkdir -p $(1)/rtl/reference $(1)/rtl/netlist $(1)/layout/golden $(1)/layout/netlist \
	&& $(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(1)/rtl/reference/findings.txt -o $(1)/rtl/reference/$(DESIGN).v $(4) > $(1)/reference.log 2>&1 \
	&& $(call without_scan_out,$(2)) > $(1)/rtl/netlist/$(DESIGN).v \
	&& $(call without_scan_out,$(2)) > $(1)/layout/golden/$(DESIGN).v \
	&& $(call without_scan_out,$(3)) > $(1)/layout/netlist/$(DESIGN).v \
	&& golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/rtl/reference/findings.txt && echo dont_care || echo free) \
	&& sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@LIBS@|$(equivalence_libs)|' \
		-e 's|,\]|]|' -e "s|@HINTS@|$$(realpath $(SYNTH_DIR))/stages|" $(EQUIVALENCE_JOB) > $(1)/rtl/job.yaml \
	&& sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBS@|$(equivalence_libs)|' -e 's|,\]|]|' \
		$(EQUIVALENCE_NETLIST_JOB) > $(1)/layout/job.yaml \
	&& work=$$(realpath $(1)) \
	&& { cd $$work/rtl && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
		tail -3 equivalence.log; test $$status -eq 0 || exit $$status; } \
	&& { cd $$work/layout && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
		tail -3 equivalence.log; exit $$status; }

# SIMULATION
SIMULATOR ?= poppy
SIMULATION_THREADS ?= 4
SIMULATION_TIMEOUT ?= 3600
SIMULATION_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(MEMORY_NAMES),$(KIT_REF)/sg13g2_sram/verilog/$(memory).v)

# $(call simulate,TOP,SOURCES,PLUSARGS,LOG) runs the testbench under a wrapper
# top from the repository root. Cells and macros take the kit's functional
# models without timing.
simulate = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim --top $(1) -DFUNCTIONAL -nospecify \
	--threads $(SIMULATION_THREADS) $(SIMULATION_MODELS) $(2) $(3) > $(4) 2>&1 \
	|| { tail -20 $(4); echo "simulation failed or timed out, see $(4)"; exit 1; }

# $(call record_activity,TOP,SOURCES,PLUSARGS,LOG,SAIF,FROM_NS) does the same
# and writes the activity of TOP.bench.dut from FROM_NS to the end of the run.
# The start is given in the simulator's ticks (ps).
record_activity = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim --top $(1) -DFUNCTIONAL -nospecify \
	--threads $(SIMULATION_THREADS) $(SIMULATION_MODELS) $(2) $(3) \
	--activity $(5) --activity-scope $(1).bench.dut \
	--activity-from $$(awk -v ns=$(6) 'BEGIN { printf "%.0f", ns * 1000 }') > $(4) 2>&1 \
	|| { tail -20 $(4); echo "simulation failed or timed out, see $(4)"; exit 1; }

# $(call simulate_check,WORK_DIR,TOP,SOURCES,KIND,PLUSARG_FILES,SECONDS) runs a
# check's testbench in four states with its log in WORK_DIR/simulation.log, and
# leaves the exit status to the caller. KIND rtl keeps the cell models' timing
# blocks, which an RTL run never reaches, and gates turns them off.
simulate_check = timeout $(6) $(SIMULATOR) sim --top $(2) -DFUNCTIONAL $(if $(filter gates,$(4)),-nospecify) \
	--threads $(SIMULATION_THREADS) --cache $(1)/cache $(addprefix -f ,$(5)) \
	$(SIMULATION_MODELS) $(3) > $(1)/simulation.log 2>&1

# LAYOUT STREAM AND PICTURES
STREAM ?= klayout
DRAW ?= openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
memory_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(KIT_REF)/sg13g2_sram/lef/$(1).lef)
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach memory,$(MEMORY_NAMES),$(call memory_lef,$(memory)))
STREAM_LAYOUTS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach memory,$(MEMORY_NAMES),$(KIT_REF)/sg13g2_sram/gds/$(memory).gds)

# $(call stream,DEF,GDS) merges the routed DEF with the kit's cell and SRAM
# layouts.
stream = $(STREAM) -zz -rd design_def=$(1) -rd output=$(2) -rd technology=$(PLATFORM_DIR)/sg13g2.lyt \
	-rd lefs="$(STREAM_LEFS)" -rd layouts="$(STREAM_LAYOUTS)" -r scripts/stream_gds.py > $(2:.gds=.stream.log) 2>&1 \
	|| { rm -f $(2); tail -5 $(2:.gds=.stream.log); exit 1; }

# $(call picture,DEF,PNG) draws a layout without its supply straps.
picture = QT_QPA_PLATFORM=offscreen BUILD=$(LAYOUT_DIR) DEF=$(1) IMAGE=$(2) \
	$(DRAW) -no_init -exit scripts/layout_image.tcl > $(2:.png=.log) 2>&1 \
	|| { tail -5 $(2:.png=.log); exit 1; }
