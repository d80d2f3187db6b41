# Synthesis, equivalence and simulation commands, with their recipes

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

SYNTH_THREADS := 4
SYNTH_EFFORT ?= medium
SYNTH_VT ?= RVT LVT SLVT
SYNTH_MACROS := fakeram_256x64 fakeregfile_64x64
EQCHECK_THREADS := 4
EQCHECK_WALL_S ?= 3600

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>/dev/null) $(shell $(EQCHECK) --version 2>/dev/null)

KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_SS_LIBS = $(foreach vt,$(SYNTH_VT),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# $(1) top, $(2) output folder, $(3) RTL files, $(4) constraints, $(5) black boxes,
# $(6) block views, $(7) reset ports, $(8) weight of power against area (none: no price on power)
define run_synth
	@mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOX="$(5)" SYNTH_RESETS="$(7)" \
	  SYNTH_BLOCK_LIBS="$(6)" SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_POWER="$(8)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log >> $(2)/summary.txt
	@cat $(2)/summary.txt
endef

# A copy of a stitched netlist without its scan_out port, which the RTL ties low
DROP_SCAN_OUT = import re, sys; \
  text = open(sys.argv[1]).read(); \
  head, end, body = text.partition(");"); \
  head = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*$$)", "", head); \
  body = re.sub(r"\boutput(\s*\[[^]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", body); \
  open(sys.argv[2], "w").write(head + end + body)

# Equivalence of a netlist with the RTL. The checker refuses paths through a
# link and inputs in its own folder, so it runs in the real build folder with
# its inputs one folder below.
# $(1) top, $(2) work folder, $(3) RTL files, $(4) netlist, $(5) stages,
# $(6) clocks, $(7) 1 if the netlist has stitched scan chains
define run_equiv
	@rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(KIT_SS_LIBS),--lib $(lib)) \
	  $(if $(filter 1,$(7)),--remove-port scan_out) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(3) > $(2)/ref.log 2>&1 \
	  || { tail -n 30 $(2)/ref.log; exit 1; }
	if [ "$(7)" = 1 ]; then python3 -c '$(DROP_SCAN_OUT)' $(4) $(2)/in/net.v; else cp $(4) $(2)/in/net.v; fi
	$(if $(5),cp -r $(5) $(2)/in/stages)
	@touch $(2)/in/ref.v.boxes
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(KIT_SS_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	   echo "control_rule: off"; \
	   $(if $(filter 1,$(7)),echo "constants: {scan_en: 0}";) \
	   $(if $(5),echo "hints: ['in/stages']";) \
	   echo "threads: $(EQCHECK_THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equal"; exit 1; fi
endef

# netlist and DEF of a layout stage, for equivalence and the early sign-off run
# $(1) database, $(2) Verilog out, $(3) DEF out
define export_layout
	@mkdir -p $(dir $(2))
	printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $(1) $(2) $(3) > $(2).tcl
	$(PNR) $(2).tcl > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }
endef

comma := ,
empty :=
space := $(empty) $(empty)

# The ECO's new logic mapped onto the spare cells' masters
# $(1) new logic, $(2) mapped netlist, $(3) masters
define run_eco_synth
	@mkdir -p $(dir $(2))
	ECO_LOGIC=$(1) ECO_MAPPED=$(2) ECO_MASTERS="$(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) tools/eco_synth.tcl > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }
	@grep -h 'FLOW-040' $(2).log
endef

# One run of the top-level testbench in four states, cut at a time limit. The
# output goes to $(3).log and the exit status to $(3).status, and the recipe
# itself never fails, because the fault tests expect some runs to fail and
# judge them afterwards. One shell command, so that it can stand in a loop.
# $(1) files and file lists, $(2) plusargs, $(3) output path without suffix
BENCH_SIM_THREADS := 4
BENCH_SIM_LIMIT_S ?= 180
# what the judge reads: the simulator's report of an $error or a failed
# assertion, its exit status after one, and the status of a run that was cut
BENCH_SIM_ERROR_LINE := ^ERROR:
BENCH_SIM_FAILED_STATUS := 1
BENCH_SIM_TIMEOUT_STATUS := 124
define run_bench_sim
mkdir -p $(dir $(3)) && { timeout $(BENCH_SIM_LIMIT_S) $(POPPY) sim -nospecify --threads $(BENCH_SIM_THREADS) --seed 1 \
  --timescale 1ns/1ps --top brx_tb $(1) $(2) > $(3).log 2>&1; echo $$? > $(3).status; }
endef
