# Floorplan check against damaged copies of the placed derivative top

# The check must fail on each fault at every verdict listed beside it, after
# the undamaged check has passed. The slot, pin and mux faults damage a copy
# of the level's placed top. The size fault is the released top, whose
# partitions are 121.176 um wide, checked with this level's settings and
# partition views. A verdict's @ stands for the mux that the fault moved,
# whose name comes from synthesis.
FLOORPLAN_FAULT_LEVEL ?= top_tall
FLOORPLAN_FAULT_BUILD = $(call level_build,$(FLOORPLAN_FAULT_LEVEL))
FLOORPLAN_FAULT_BASE ?= $(FLOORPLAN_FAULT_BUILD)/check_floorplan.rpt
FLOORPLAN_FAULT_STAGE := 8_detail_place
FLOORPLAN_FAULT_DB ?= $(FLOORPLAN_FAULT_BUILD)/$(FLOORPLAN_FAULT_STAGE).odb
FLOORPLAN_FAULT_OTHER_DB ?= $(TOP_BUILD)/$(FLOORPLAN_FAULT_STAGE).odb
FLOORPLAN_FAULT_ABSTRACT ?= $(call chain_abstract,$(FLOORPLAN_FAULT_LEVEL))
FLOORPLAN_FAULT_DIR ?= build/fpcheck/$(FLOORPLAN_FAULT_LEVEL)
FLOORPLAN_FAULTS ?= slot:partition_slot/u_chain1 pin:pin_side/res_data1[0] mux:clock_mux_channel/@ \
  size:outline,outline_goals/die_height_um,outline_goals/die_width_um,partition_slot/u_chain0,partition_fit

.PHONY: check-floorplan-fault
check-floorplan-fault: $(FLOORPLAN_FAULT_BASE) $(FLOORPLAN_FAULT_DB) $(FLOORPLAN_FAULT_OTHER_DB) flow/floorplan_fault.tcl
	@set -f; for fault in $(FLOORPLAN_FAULTS); do \
	  kind=$${fault%%:*}; verdicts=$${fault#*:}; folder=$(FLOORPLAN_FAULT_DIR)/$$kind; \
	  database=$(FLOORPLAN_FAULT_DB); \
	  if [ $$kind = size ]; then database=$(FLOORPLAN_FAULT_OTHER_DB); fi; \
	  rm -rf $$folder && mkdir -p $$folder/logs; \
	  if LEVEL=$(call level_base,$(FLOORPLAN_FAULT_LEVEL)) LEVEL_SETTINGS=$(call level_settings,$(FLOORPLAN_FAULT_LEVEL)) \
	    BUILD_DIR=$$folder PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) CORNER=SS \
	    NETLIST=$(NETLIST_$(FLOORPLAN_FAULT_LEVEL)) SDC_FILE=$(SDC_$(FLOORPLAN_FAULT_LEVEL)) CHAIN_ABSTRACT=$(FLOORPLAN_FAULT_ABSTRACT) PNR_HOOKS=$(PNR_HOOKS) \
	    FLOORPLAN_FAULT=$$kind FLOORPLAN_FAULT_DB=$$database FLOORPLAN_FAULT_STAGE=$(FLOORPLAN_FAULT_STAGE) \
	    $(PNR) flow/floorplan_fault.tcl > $$folder/logs/floorplan_fault.log 2>&1; then \
	    echo "FAIL: the floorplan check passed the fault $$kind"; exit 1; fi; \
	  grep -h '^floorplan fault' $$folder/logs/floorplan_fault.log \
	    || { echo "FAIL: the fault $$kind was not made"; tail -n 5 $$folder/logs/floorplan_fault.log; exit 1; }; \
	  mux=$$(sed -n 's/^floorplan fault: rx_clk1 mux \([^ ]*\) .*/\1/p' $$folder/logs/floorplan_fault.log); \
	  for verdict in $${verdicts//,/ }; do \
	    verdict=$${verdict//@/$$mux}; \
	    grep -F "FAIL $$verdict " $$folder/check_floorplan.rpt.tmp \
	      || { echo "FAIL: the floorplan check failed on $$kind, but not at $$verdict"; tail -n 5 $$folder/logs/floorplan_fault.log; exit 1; }; \
	  done; \
	  echo "PASS floorplan check fails on the fault $$kind"; \
	done
