# Brisling-RXIC: synthesis, layout and sign-off of the chain partition and the top

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/eco.mk
include flow/floorplan_fault.mk
include scripts/fault_assertions.mk
include model/cases.mk
include flow/fast.mk
include flow/gain16.mk

# RTL of each level, from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_resets = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])))' $(1))
TOP_RTL := $(call design_files,design.json)
CHAIN_RTL := $(call design_files,designs/brx_chain.json)

# Synthesis reads the macros' Liberty and leaves the partition to its own run.
TOP_SYNTH_RTL := $(filter-out rtl/macros/%,$(TOP_RTL))
CHAIN_SYNTH_RTL := $(filter-out rtl/macros/%,$(CHAIN_RTL))
CHAIN_CLOCKS := core_clk rx_clk
TOP_RESETS := $(call design_resets,design.json)
CHAIN_RESETS := $(call design_resets,designs/brx_chain.json)

SYNTH_CHAIN := build/synth_chain
SYNTH_TOP := build/synth_top

# Views of the placed partition for the top's synthesis, once they exist
TOP_BLOCK_LIBS ?=

# Stages rerun when the content of their inputs changes, not their dates. A
# stamp holds the hashes of the inputs and the settings, and is rewritten
# only when these differ.
# $(1) stamp, $(2) input files, $(3) settings
# Two makes may stamp the same input at once, so each writes its own copy.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$$$$$ && \
	  if cmp -s $(1).new.$$$$$$$$ $(1); then rm $(1).new.$$$$$$$$; else mv $(1).new.$$$$$$$$ $(1); fi
endef

.PHONY: FORCE

# synthesis
# The partition's logic is synthesized with a price on its switching power
# (integration notes, Power recovery). The top's stays as released, so that
# its ECO maps onto the same kind of netlist.
CHAIN_SYNTH_POWER := 1
CHAIN_SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_THREADS) $(CHAIN_SYNTH_POWER) $(TOOL_VERSIONS)
TOP_SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_THREADS) $(TOOL_VERSIONS)

$(SYNTH_CHAIN)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(CHAIN_SYNTH_RTL) constraints/brx_chain.sdc tools/synth.tcl tools/tools.mk,$(CHAIN_SYNTH_SETTINGS))

$(SYNTH_TOP)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TOP_SYNTH_RTL) constraints/brisling_rxic.sdc tools/synth.tcl tools/tools.mk $(TOP_BLOCK_LIBS),$(TOP_SYNTH_SETTINGS))

$(SYNTH_CHAIN)/brx_chain.v: $(SYNTH_CHAIN)/inputs.sha256
	$(call run_synth,brx_chain,$(SYNTH_CHAIN),$(CHAIN_SYNTH_RTL),constraints/brx_chain.sdc,,,$(CHAIN_RESETS),$(CHAIN_SYNTH_POWER))

$(SYNTH_TOP)/brisling_rxic.v: $(SYNTH_TOP)/inputs.sha256
	$(call run_synth,brisling_rxic,$(SYNTH_TOP),$(TOP_SYNTH_RTL),constraints/brisling_rxic.sdc,$(if $(TOP_BLOCK_LIBS),,brx_chain),$(TOP_BLOCK_LIBS),$(TOP_RESETS))

.PHONY: synth synth-chain synth-top
synth: synth-chain synth-top
synth-chain: $(SYNTH_CHAIN)/brx_chain.v
synth-top: $(SYNTH_TOP)/brisling_rxic.v

# equivalence of the partition with its RTL
# EQUIV_NETLIST names the netlist to prove; with a stitched one from the
# layout, set EQUIV_SCAN=1 so that scan_en is held low and scan_out is left out.
EQUIV_NETLIST ?= $(SYNTH_CHAIN)/brx_chain.v
EQUIV_SCAN ?= 0
# The synthesis stages guide the search for a layout netlist too, since the
# layout keeps every register's name.
EQUIV_STAGES = $(SYNTH_CHAIN)/stages
EQUIV_DIR = $(or $(realpath $(SYNTH_CHAIN)),$(error $(SYNTH_CHAIN) is missing))/equiv

$(SYNTH_CHAIN)/equiv.sha256: FORCE | $(EQUIV_NETLIST)
	$(call content_stamp,$@,$(CHAIN_SYNTH_RTL) $(EQUIV_NETLIST) tools/tools.mk,$(EQUIV_NETLIST) $(EQUIV_SCAN) $(TOOL_VERSIONS))

$(SYNTH_CHAIN)/equiv.pass: $(SYNTH_CHAIN)/equiv.sha256
	@rm -f $@
	$(call run_equiv,brx_chain,$(EQUIV_DIR),$(addprefix $(CURDIR)/,$(CHAIN_SYNTH_RTL)),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(CHAIN_CLOCKS),$(EQUIV_SCAN))
	@cp $(EQUIV_DIR)/run.log $@

.PHONY: equiv-chain
equiv-chain: $(SYNTH_CHAIN)/equiv.pass

# early sign-off runs on the synthesized netlists
.PHONY: early-chain early-top
early-chain: $(SYNTH_CHAIN)/brx_chain.v
	$(SIGNOFF) run signoff/brx_chain.toml --early $<

early-top: $(SYNTH_TOP)/brisling_rxic.v
	$(SIGNOFF) run signoff/brisling_rxic.toml --early $<

# continuous integration
# The steps run in lanes side by side. A lane's steps run in turn, and no two
# lanes build the same file: what several lanes read is built first.
# Every case comparison makes the model's copy afresh, so they share a lane.
CI_CHAIN_STAGE := $(CHAIN_BUILD)/7_stitch
CI_FIRST := $(SYNTH_CHAIN)/brx_chain.v eco-src fast-src gain16-src
CI_LANES := \
  layout:ci-layout,layout-checks,ci-early,ci-equiv \
  released:bench-chain,bench-top,mutants-chain,mutants-top \
  delivered:bench-eco,ci-early-tall,fault-assertions \
  grade_cases:compare-cases,compare-cases-fault,compare-cases-gain16,compare-cases-gain16-fault,bench-fast-chain,bench-fast-top \
  grade:mutants-fast-chain,mutants-fast-top,ci-early-fast \
  gain16_cases:bench-gain16-chain,bench-gain16-top,mutants-gain16-chain \
  gain16:ci-early-gain16,mutants-gain16-top
CI_STEPS := $(foreach lane,$(CI_LANES),$(subst $(comma), ,$(word 2,$(subst :, ,$(lane)))))
CI_LOGS := build/ci
.PHONY: test ci-bench $(CI_STEPS)

bench-chain:
	$(SIGNOFF) run signoff/brx_chain.toml --only lock,design,bench --out build/signoff/ci_bench_chain

bench-top:
	$(SIGNOFF) run signoff/brisling_rxic.toml --only lock,design,bench --out build/signoff/ci_bench_top

# the changed design: the patches applied to a copy, its lock, design and bench
bench-eco: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/brisling_rxic_eco.toml --only lock,design,bench --out build/signoff/ci_bench_eco

mutants-chain:
	$(SIGNOFF) run signoff/brx_chain.toml --only coverage,mutants --out build/signoff/ci_mutants_chain

mutants-top:
	$(SIGNOFF) run signoff/brisling_rxic.toml --only coverage,mutants --out build/signoff/ci_mutants_top

ci-bench: bench-chain bench-top

$(CI_CHAIN_STAGE).v $(CI_CHAIN_STAGE).def: $(CI_CHAIN_STAGE).odb
	$(call export_layout,$<,$(CI_CHAIN_STAGE).v,$(CI_CHAIN_STAGE).def)

CI_TOP_STAGE := $(TOP_BUILD)/7_stitch

$(CI_TOP_STAGE).v $(CI_TOP_STAGE).def: $(CI_TOP_STAGE).odb
	$(call export_layout,$<,$(CI_TOP_STAGE).v,$(CI_TOP_STAGE).def)

# Both levels are judged on their stitched placement, so that the scan hops
# that the constraints bound exist.
ci-early: $(CI_CHAIN_STAGE).def $(CI_TOP_STAGE).def
	$(SIGNOFF) run signoff/brx_chain.toml --early $(CI_CHAIN_STAGE).def
	$(SIGNOFF) run signoff/brisling_rxic.toml --early $(CI_TOP_STAGE).def

# The derivative's levels are judged on their synthesized netlists: the
# released partition netlist, and the delivered function's top (flow/eco.mk).
ci-early-tall: $(SYNTH_CHAIN)/brx_chain.v $(ECO_SYNTH)/brisling_rxic.v
	$(SIGNOFF) run signoff/brx_chain_tall.toml --early $(SYNTH_CHAIN)/brx_chain.v
	$(SIGNOFF) run signoff/brisling_rxic_tall.toml --early $(ECO_SYNTH)/brisling_rxic.v

# the speed grade: the patched copy's bench, mutants and coverage on both
# levels, and both levels judged on their synthesized netlists. The bench
# and mutant steps read the copy that fast-src makes, which CI makes first,
# so that no two of its lanes stamp the copy at once.
bench-fast-chain:
	$(SIGNOFF) run signoff/brx_chain_fast.toml --only lock,design,bench --out build/signoff/ci_bench_fast_chain

bench-fast-top:
	$(SIGNOFF) run signoff/brisling_rxic_fast.toml --only lock,design,bench --out build/signoff/ci_bench_fast_top

mutants-fast-chain:
	$(SIGNOFF) run signoff/brx_chain_fast.toml --only coverage,mutants --out build/signoff/ci_mutants_fast_chain

mutants-fast-top:
	$(SIGNOFF) run signoff/brisling_rxic_fast.toml --only coverage,mutants --out build/signoff/ci_mutants_fast_top

ci-early-fast: $(FAST_SYNTH)/synth_chain/brx_chain.v $(FAST_SYNTH)/synth_top/brisling_rxic.v
	$(SIGNOFF) run signoff/brx_chain_fast.toml --early $(FAST_SYNTH)/synth_chain/brx_chain.v
	$(SIGNOFF) run signoff/brisling_rxic_fast.toml --early $(FAST_SYNTH)/synth_top/brisling_rxic.v

# the derivative with 16 PA gain states: the patched copy's bench, mutants
# and coverage on both levels, and both levels judged on their synthesized
# netlists, as for the speed grade
bench-gain16-chain:
	$(SIGNOFF) run signoff/brx_chain_gain16.toml --only lock,design,bench --out build/signoff/ci_bench_gain16_chain

bench-gain16-top:
	$(SIGNOFF) run signoff/brisling_rxic_gain16.toml --only lock,design,bench --out build/signoff/ci_bench_gain16_top

mutants-gain16-chain:
	$(SIGNOFF) run signoff/brx_chain_gain16.toml --only coverage,mutants --out build/signoff/ci_mutants_gain16_chain

mutants-gain16-top:
	$(SIGNOFF) run signoff/brisling_rxic_gain16.toml --only coverage,mutants --out build/signoff/ci_mutants_gain16_top

ci-early-gain16: $(GAIN16_DIR)/synth_chain/brx_chain.v $(GAIN16_DIR)/synth_top/brisling_rxic.v
	$(SIGNOFF) run signoff/brx_chain_gain16.toml --early $(GAIN16_DIR)/synth_chain/brx_chain.v
	$(SIGNOFF) run signoff/brisling_rxic_gain16.toml --early $(GAIN16_DIR)/synth_top/brisling_rxic.v

ci-equiv: $(CI_CHAIN_STAGE).v
	$(MAKE) equiv-chain EQUIV_NETLIST=$(CI_CHAIN_STAGE).v EQUIV_SCAN=1

# Every step runs, each with its own log, and the closing line counts them.
test:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "== shared inputs"; $(MAKE) --no-print-directory $(CI_FIRST) > $(CI_LOGS)/first.log 2>&1 \
	  || { tail -n 30 $(CI_LOGS)/first.log; echo "FAILED: shared inputs"; exit 1; }
	@for lane in $(CI_LANES); do \
	  ( for step in $$(echo $${lane#*:} | tr , ' '); do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then status=PASS; else status=FAIL; fi; \
	      echo "$$status $$step $$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$$step.status; \
	    done ) & \
	done; wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if [ -f $(CI_LOGS)/$$step.log ]; then cat $(CI_LOGS)/$$step.log; fi; \
	  status=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null || echo "FAIL $$step: no status"); \
	  echo "$$status"; \
	  case $$status in PASS*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)); echo "FAILED: $$step" ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# testbench cases from the reference model
.PHONY: cases
cases:
	python3 model/gen_cases.py

# Every level from the RTL to GDS, the top's ECO on its routed base, then the
# sign-off command on each level in turn, the partition first, and the
# project's own checks on the parasitics that those runs extracted, for the
# base top and for the changed one; then the same for the derivative for a
# taller row, whose top is laid out from the delivered function, for the
# speed grade and for the derivative with 16 PA gain states.
# SIGNOFF_FLAGS=--release asks for the release bars as well.
SIGNOFF_FLAGS ?=
TALL_CHECKS = CHECKS_DIR=build/checks_tall CHECK_DESIGN=$(ECO_SRC)/design.json \
  CHECK_CHAIN_DEF=build/chain_tall/final.def CHECK_CHAIN_NETLIST=build/chain_tall/final.v \
  CHECK_TOP_DEF=build/top_tall/final.def CHECK_TOP_NETLIST=build/top_tall/final.v \
  CHECK_CHAIN_LEF=$(call chain_abstract,top_tall)/brx_chain.lef \
  CHECK_CHAIN_SPEF=build/signoff/brx_chain_tall/parasitics/%.spef CHECK_TOP_SPEF=build/signoff/brisling_rxic_tall/parasitics/%.spef
FAST_CHECKS = CHECKS_DIR=build/checks_fast CHECK_DESIGN=$(FAST_DESIGN) \
  CHECK_CHAIN_DEF=build/chain_fast/final.def CHECK_CHAIN_NETLIST=build/chain_fast/final.v \
  CHECK_TOP_DEF=build/top_fast/final.def CHECK_TOP_NETLIST=build/top_fast/final.v \
  CHECK_CHAIN_LEF=$(call chain_abstract,top_fast)/brx_chain.lef CHECK_TOP_SDC=$(SDC_top_fast) \
  CHECK_CHAIN_SPEF=build/signoff/brx_chain_fast/parasitics/%.spef CHECK_TOP_SPEF=build/signoff/brisling_rxic_fast/parasitics/%.spef
# The grade's floorplan check fails on the same damaged copies of its placed
# top; the size fault is the released top, with narrower partitions and 27
# top chains, checked with the grade's settings.
FAST_FLOORPLAN_FAULT = FLOORPLAN_FAULT_LEVEL=top_fast FLOORPLAN_FAULTS="slot:partition_slot/u_chain1 pin:pin_side/res_data1[0] \
  mux:clock_mux_channel/@ size:outline,partition_slot/u_chain0,partition_fit,scan_chain_count"
GAIN16_CHECKS = CHECKS_DIR=build/checks_gain16 CHECK_DESIGN=$(GAIN16_DESIGN) CHECK_MACROS="$(SRAM_MASTERS_gain16)" \
  CHECK_MACRO_MODELS="$(addprefix $(GAIN16_SRC)/rtl/macros/,$(addsuffix .sv,$(SRAM_MASTERS_gain16)))" \
  CHECK_CHAIN_DEF=build/chain_gain16/final.def CHECK_CHAIN_NETLIST=build/chain_gain16/final.v \
  CHECK_TOP_DEF=build/top_gain16/final.def CHECK_TOP_NETLIST=build/top_gain16/final.v \
  CHECK_CHAIN_LEF=$(call chain_abstract,top_gain16)/brx_chain.lef CHECK_TOP_SDC=$(SDC_top_gain16) \
  CHECK_CHAIN_SPEF=build/signoff/brx_chain_gain16/parasitics/%.spef CHECK_TOP_SPEF=build/signoff/brisling_rxic_gain16/parasitics/%.spef \
  CHECK_SCAN_DEFINES="-DSCAN_GAIN_BITS=4 -DSCAN_WEIGHT_ADDRESS_BITS=7"
# The derivative's floorplan check fails on the same damaged copies of its
# placed top; the size fault is the released top, with its 64-word banks and
# its partitions' row, checked with the derivative's settings.
GAIN16_FLOORPLAN_FAULT = FLOORPLAN_FAULT_LEVEL=top_gain16 FLOORPLAN_FAULTS="slot:partition_slot/u_chain1 pin:pin_side/res_data1[0] \
  mux:clock_mux_channel/@ size:outline,partition_slot/u_chain0,partition_fit,macro_masters"
.PHONY: signoff signoff-released signoff-tall signoff-fast signoff-gain16
signoff:
	$(MAKE) signoff-released
	$(MAKE) signoff-tall
	$(MAKE) signoff-fast
	$(MAKE) signoff-gain16

signoff-released:
	$(MAKE) chain-final
	$(SIGNOFF) run signoff/brx_chain.toml $(SIGNOFF_FLAGS)
	$(MAKE) chain-abstract check-view-parasitics
	$(MAKE) top-final layout-checks
	$(SIGNOFF) run signoff/brisling_rxic.toml $(SIGNOFF_FLAGS)
	$(MAKE) eco-final
	$(SIGNOFF) run signoff/brisling_rxic_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) handoff
	$(MAKE) -k checks CHECK_CHAIN_SPEF=build/signoff/brx_chain/parasitics/%.spef CHECK_TOP_SPEF=build/signoff/brisling_rxic/parasitics/%.spef
	$(MAKE) -k checks CHECKS_DIR=build/checks_eco CHECK_DESIGN=$(ECO_SRC)/design.json USED_SPARES=$(ECO_BUILD)/reports/used_spares.txt \
	  CHECK_TOP_DEF=$(ECO_BUILD)/final.def CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v \
	  CHECK_CHAIN_SPEF=build/signoff/brx_chain/parasitics/%.spef CHECK_TOP_SPEF=build/signoff/brisling_rxic_eco/parasitics/%.spef

signoff-tall:
	$(MAKE) chain_tall-final build/chain_tall/check_floorplan.rpt
	$(SIGNOFF) run signoff/brx_chain_tall.toml $(SIGNOFF_FLAGS)
	$(MAKE) chain_tall-abstract check-view-parasitics_tall
	$(MAKE) top_tall-final build/top_tall/check_floorplan.rpt check-floorplan-fault
	$(SIGNOFF) run signoff/brisling_rxic_tall.toml $(SIGNOFF_FLAGS)
	$(MAKE) handoff_tall
	$(MAKE) -k checks $(TALL_CHECKS)

signoff-fast:
	$(MAKE) fast-src chain_fast-final build/chain_fast/check_floorplan.rpt
	$(SIGNOFF) run signoff/brx_chain_fast.toml $(SIGNOFF_FLAGS)
	$(MAKE) chain_fast-abstract check-view-parasitics_fast
	$(MAKE) top_fast-final build/top_fast/check_floorplan.rpt
	$(MAKE) check-floorplan-fault $(FAST_FLOORPLAN_FAULT)
	$(SIGNOFF) run signoff/brisling_rxic_fast.toml $(SIGNOFF_FLAGS)
	$(MAKE) handoff_fast
	$(MAKE) -k checks $(FAST_CHECKS)

signoff-gain16:
	$(MAKE) gain16-src chain_gain16-final build/chain_gain16/check_floorplan.rpt
	$(SIGNOFF) run signoff/brx_chain_gain16.toml $(SIGNOFF_FLAGS)
	$(MAKE) chain_gain16-abstract check-view-parasitics_gain16
	$(MAKE) top_gain16-final build/top_gain16/check_floorplan.rpt
	$(MAKE) check-floorplan-fault $(GAIN16_FLOORPLAN_FAULT)
	$(SIGNOFF) run signoff/brisling_rxic_gain16.toml $(SIGNOFF_FLAGS)
	$(MAKE) handoff_gain16
	$(MAKE) -k checks $(GAIN16_CHECKS)
