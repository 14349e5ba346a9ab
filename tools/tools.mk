# SYNTHESIS, LAYOUT AND EQUIVALENCE
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck
EQUIVALENCE_JOB := tools/eqcheck.yaml
THREADS ?= 8

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORY_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach memory,$(MEMORY_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(DESIGN) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG,NETLIST) runs one stage of the flow or a check on a
# saved stage; the stage scripts read BUILD, NETLIST and SDC.
layout = BUILD=$(LAYOUT_DIR) NETLIST=$(3) SDC=$(FLOW_SDC) THREADS=$(THREADS) \
	$(LAYOUT) -exit $(1) > $(2) 2>&1 || { grep -E 'Error|ERROR' $(2) | tail -20; exit 1; }

# $(call equivalence,WORK_DIR,NETLIST,SOURCES)
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below. Scan outputs
# are taken off both sides, and scan_en is held at 0. Where the reference
# holds x or undriven nets, an x of the RTL may take any value.
equivalence = rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist \
	&& $(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(1)/reference/findings.txt -o $(1)/reference/$(DESIGN).v $(3) > $(1)/reference.log 2>&1 \
	&& sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(2) > $(1)/netlist/$(DESIGN).v \
	&& golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/reference/findings.txt && echo dont_care || echo free) \
	&& sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|' \
		-e 's|,\]|]|' -e 's|@HINTS@|$(abspath $(SYNTH_DIR))/stages|' $(EQUIVALENCE_JOB) > $(1)/job.yaml \
	&& work=$$(realpath $(1)) && cd $$work && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; \
	status=$$?; tail -5 $$work/equivalence.log; exit $$status

