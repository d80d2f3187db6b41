# The project's own checks of the final layouts, beside the sign-off command

include tools/checks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= build/checks
CHECK_CORNERS := SS TT FF

# final layouts of both levels; a corner's SPEF replaces % in its pattern
CHECK_CHAIN_DEF ?= build/chain/final.def
CHECK_TOP_DEF ?= build/top/final.def
CHECK_CHAIN_NETLIST ?= build/chain/final.v
CHECK_TOP_NETLIST ?= build/top/final.v
CHECK_CHAIN_SPEF ?= build/chain/final_%.spef
CHECK_TOP_SPEF ?= build/top/final_%.spef
CHECK_CHAIN_LEF ?= build/handoff/brx_chain/brx_chain.lef
CHECK_TOP_SDC ?= constraints/brisling_rxic.sdc
CHECK_MACROS ?= fakeram_256x64 fakeregfile_64x64
# the partition's port widths in the scan shift testbench, where a variant's differ
CHECK_SCAN_DEFINES ?=

# limits, from the Targets of the Brisling-RXIC specification
PARTITION_SKEW_PS := 80
PARTITION_INSERTION_PS := 350
FLAT_SKEW_PS := 100
FLAT_INSERTION_PS := 595
HOLD_BUFFER_LIMIT_PCT := 8
SLVT_LIMIT_PCT := 25
UTILIZATION_TARGET_PCT := 58
CHANNEL_LIMIT_UM := 12
SCAN_CHAIN_LIMIT := 250

# The utilization window is the floorplan check's, 4 points either side of the target.
UTILIZATION_TOLERANCE_PCT := 4

KIT_LEF_DIR = $(PLATFORM_DIR)/lef
CHECK_LEFS = $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(KIT_LEF_DIR)/$(macro).lef) $(CHECK_CHAIN_LEF)
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

flat_settings = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) TOP_NETLIST=$(CHECK_TOP_NETLIST) CHAIN_NETLIST=$(CHECK_CHAIN_NETLIST) \
  TOP_SPEF=$(subst %,$(1),$(CHECK_TOP_SPEF)) CHAIN_SPEF=$(subst %,$(1),$(CHECK_CHAIN_SPEF)) \
  TOP_SDC_FILE=$(CHECK_TOP_SDC) CHECK_MACROS="$(CHECK_MACROS)"

.PHONY: power-breakdown checks check-flat-timing check-clock check-clock-gating check-hold-buffers check-slvt check-utilization check-scan check-reset
checks: check-flat-timing check-clock check-clock-gating check-hold-buffers check-slvt check-utilization check-scan check-reset

# flat timing: func, shift with scan_en held as sign-off holds it, and shift
# with scan_en free as the flow repairs it, each corner in its own session
FLAT_VIEWS := func:0 shift:0 shift:1
flat_result = $(CHECKS_DIR)/flat/$(word 1,$(subst :, ,$(1)))$(if $(filter 1,$(word 2,$(subst :, ,$(1)))),_scan_en_free)_$(2)

check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	$(foreach view,$(FLAT_VIEWS),$(foreach corner,$(CHECK_CORNERS),\
	  @rm -f $(call flat_result,$(view),$(corner)).txt$(newline)\
	  $(call run_check_timer,scripts/flat_timing.tcl,$(call flat_result,$(view),$(corner)).log,\
	    $(call flat_settings,$(corner)) SIGNOFF_MODE=$(word 1,$(subst :, ,$(view))) \
	    SCAN_EN_FREE=$(word 2,$(subst :, ,$(view))) RESULT_FILE=$(call flat_result,$(view),$(corner)).txt)$(newline)))
	python3 scripts/collect.py --name "flat timing" \
	  $(foreach view,$(FLAT_VIEWS),$(foreach corner,$(CHECK_CORNERS),$(call flat_result,$(view),$(corner)).txt))

# insertion of every clock from its block pin, with core_clk skew and
# insertion against the limits in each partition copy and flat
# The shift sessions hold scan_en at 1, as sign-off holds it.
FUNC_CLOCKS := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk pclk
SHIFT_CLOCKS := scan_clk
clock_result = $(CHECKS_DIR)/clock/$(1)_$(2)

check-clock:
	@mkdir -p $(CHECKS_DIR)/clock
	$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),\
	  @rm -f $(call clock_result,$(mode),$(corner)).txt$(newline)\
	  $(call run_check_timer,scripts/clock_tree.tcl,$(call clock_result,$(mode),$(corner)).log,\
	    $(call flat_settings,$(corner)) SIGNOFF_MODE=$(mode) SCAN_EN_FREE=0 \
	    CLOCK_NAMES="$(if $(filter func,$(mode)),$(FUNC_CLOCKS),$(SHIFT_CLOCKS))" \
	    RESULT_FILE=$(call clock_result,$(mode),$(corner)).txt \
	    PARTITION_SKEW_PS=$(PARTITION_SKEW_PS) PARTITION_INSERTION_PS=$(PARTITION_INSERTION_PS) \
	    FLAT_SKEW_PS=$(FLAT_SKEW_PS) FLAT_INSERTION_PS=$(FLAT_INSERTION_PS))$(newline)))
	python3 scripts/collect.py --name "clock insertion and core_clk skew" \
	  $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(call clock_result,$(mode),$(corner)).txt))

# clock gates, the flops behind each and the gated share of each level
check-clock-gating:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/clock_gating.py --top brx_chain --netlist $(CHECK_CHAIN_NETLIST) | tee $(CHECKS_DIR)/clock_gating_brx_chain.txt | tail -n 2
	set -o pipefail; python3 scripts/clock_gating.py --top brisling_rxic --netlist $(CHECK_TOP_NETLIST) | tee $(CHECKS_DIR)/clock_gating_brisling_rxic.txt | tail -n 2

# hold-buffer area for the hand-off
check-hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/hold_buffer_area.py --level brx_chain=$(CHECK_CHAIN_DEF) --level brisling_rxic=$(CHECK_TOP_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --pattern '$(HOLD_BUFFER_PATTERN)' --limit $(HOLD_BUFFER_LIMIT_PCT) \
	  --report $(CHECKS_DIR)/hold_buffer_area.rst

check-slvt:
	python3 scripts/slvt_share.py --level brx_chain=$(CHECK_CHAIN_DEF) --level brisling_rxic=$(CHECK_TOP_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --limit $(SLVT_LIMIT_PCT)

# power by class, unit and cell class, from the sign-off runs of the
# partition and the changed top; POWER_BEFORE names an earlier run's CSV
POWER_SIGNOFF_DIR ?= build/signoff
POWER_TOP ?= brisling_rxic_eco
POWER_TOP_DEF ?= build/top_eco/final.def
power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/power_breakdown.py --level brx_chain=$(POWER_SIGNOFF_DIR)/brx_chain,$(CHECK_CHAIN_DEF) \
	  --level $(POWER_TOP)=$(POWER_SIGNOFF_DIR)/$(POWER_TOP),$(POWER_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --hold-pattern '$(HOLD_BUFFER_PATTERN)' --title "Power breakdown" --report $(CHECKS_DIR)/power_breakdown.rst \
	  --csv $(CHECKS_DIR)/power_breakdown.csv $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

check-utilization:
	python3 scripts/utilization.py --partition $(CHECK_CHAIN_DEF) --top $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --master brx_chain --copies 4 --target $(UTILIZATION_TARGET_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT) \
	  --channel $(CHANNEL_LIMIT_UM)

# scan chains, traced and then shifted in simulation, for the partition alone
# and for the top with its four partitions
CHECK_CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
chain_count = $$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["chains"]))' $(1))

$(CHECK_CELL_MODELS): scripts/cell_models.py scripts/layout.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell $(addprefix --lef ,$(CHECK_CELL_LEFS)) --output $@

check-scan: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py --top brx_chain --netlist $(CHECK_CHAIN_NETLIST) --limit $(SCAN_CHAIN_LIMIT) \
	  --json $(CHECKS_DIR)/scan/brx_chain.json > $(CHECKS_DIR)/scan/brx_chain_chains.txt \
	  || { tail -n 25 $(CHECKS_DIR)/scan/brx_chain_chains.txt; exit 1; }
	tail -n 1 $(CHECKS_DIR)/scan/brx_chain_chains.txt
	python3 scripts/scan_chains.py --top brisling_rxic --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_CHAIN_NETLIST) \
	  --partition brx_chain --limit $(SCAN_CHAIN_LIMIT) --json $(CHECKS_DIR)/scan/brisling_rxic.json \
	  > $(CHECKS_DIR)/scan/brisling_rxic_chains.txt || { tail -n 25 $(CHECKS_DIR)/scan/brisling_rxic_chains.txt; exit 1; }
	tail -n 1 $(CHECKS_DIR)/scan/brisling_rxic_chains.txt
	@rm -f $(CHECKS_DIR)/scan/*.trace
	$(call run_check_simulation,$(CHECK_CELL_MODELS) $(CHECK_CHAIN_NETLIST) scripts/scan_shift_tb.sv,scan_shift_tb,\
	  -DSCAN_PARTITION -DSCAN_CHAINS=$(call chain_count,$(CHECKS_DIR)/scan/brx_chain.json) $(CHECK_SCAN_DEFINES) \
	  +trace=$(CHECKS_DIR)/scan/brx_chain.trace,$(CHECKS_DIR)/scan/brx_chain_shift.log)
	python3 scripts/scan_shift_check.py --chains $(CHECKS_DIR)/scan/brx_chain.json \
	  --trace $(CHECKS_DIR)/scan/brx_chain.trace --limit $(SCAN_CHAIN_LIMIT) > $(CHECKS_DIR)/scan/brx_chain_shift.txt \
	  || { grep -v '^PASS' $(CHECKS_DIR)/scan/brx_chain_shift.txt; exit 1; }
	tail -n 1 $(CHECKS_DIR)/scan/brx_chain_shift.txt
	$(call run_check_simulation,$(CHECK_CELL_MODELS) scripts/scan_shift_macros.sv $(CHECK_TOP_NETLIST) $(CHECK_CHAIN_NETLIST) \
	  scripts/scan_shift_tb.sv,scan_shift_tb,-DSCAN_CHAINS=$(call chain_count,$(CHECKS_DIR)/scan/brisling_rxic.json) \
	  +trace=$(CHECKS_DIR)/scan/brisling_rxic.trace,$(CHECKS_DIR)/scan/brisling_rxic_shift.log)
	python3 scripts/scan_shift_check.py --chains $(CHECKS_DIR)/scan/brisling_rxic.json \
	  --trace $(CHECKS_DIR)/scan/brisling_rxic.trace --limit $(SCAN_CHAIN_LIMIT) > $(CHECKS_DIR)/scan/brisling_rxic_shift.txt \
	  || { grep -v '^PASS' $(CHECKS_DIR)/scan/brisling_rxic_shift.txt; exit 1; }
	tail -n 1 $(CHECKS_DIR)/scan/brisling_rxic_shift.txt

# control outputs after reset, on the RTL and on the final netlists
# The RTL's clock gates are kit cells, so the RTL run reads the cell models too.
CHECK_DESIGN ?= design.json
CHECK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN))
CHECK_MACRO_MODELS ?= rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_64x64.sv

# the ID that the RTL under check declares
CHECK_ID = $(shell sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(filter %/brx_apb_slave.sv,$(CHECK_RTL)) | tr -d _)

check-reset: $(CHECK_CELL_MODELS)
	@test -n "$(CHECK_ID)" || { echo "FAIL reset four-state: no ID_VALUE in the APB slave of $(CHECK_DESIGN)"; exit 1; }
	$(call run_check_simulation,$(CHECK_CELL_MODELS) $(CHECK_RTL) $(CHECK_MACRO_MODELS) scripts/reset_xcheck_tb.sv,reset_xcheck_tb,+id=$(CHECK_ID),\
	  $(CHECKS_DIR)/reset/rtl.log)
	grep '^PASS reset four-state' $(CHECKS_DIR)/reset/rtl.log | sed 's/^PASS /PASS RTL /'
	$(call run_check_simulation,$(CHECK_CELL_MODELS) $(filter %/brx_pkg.sv,$(CHECK_RTL)) $(CHECK_MACRO_MODELS) $(CHECK_TOP_NETLIST) \
	  $(CHECK_CHAIN_NETLIST) scripts/reset_xcheck_tb.sv,reset_xcheck_tb,+id=$(CHECK_ID),$(CHECKS_DIR)/reset/netlist.log)
	grep '^PASS reset four-state' $(CHECKS_DIR)/reset/netlist.log | sed 's/^PASS /PASS netlist /'

define newline


endef
