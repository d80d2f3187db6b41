# Layout through placement for brx_chain and brisling_rxic

include tools/pnr_hooks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS := 8
OPENROAD ?= openroad

CHAIN_NETLIST ?= build/synth_chain/brx_chain.v
CHAIN_SDC ?= constraints/brx_chain.sdc
TOP_NETLIST ?= build/synth_top/brisling_rxic.v
TOP_SDC ?= constraints/brisling_rxic.sdc

CHAIN_BUILD := build/chain
TOP_BUILD := build/top
CHAIN_ABSTRACT := $(CHAIN_BUILD)/abstract

LAYOUT_STAGES := 1_floorplan 2_pins 3_macros 4_pdn 5_scan_swap 6_global_place 7_stitch 8_detail_place
LAYOUT_INPUTS := none $(wordlist 1,7,$(LAYOUT_STAGES))
STAGE_SCRIPTS = floorplan pins $(1)/macros $(1)/pdn scan_swap global_place scan_stitch detail_place
STAGE_INDEXES := 1 2 3 4 5 6 7 8
ABSTRACT_CORNERS := SS TT FF

# $(1) level, $(2) build folder, $(3) script, $(4) netlist, $(5) constraints, $(6) corner, $(7) log name,
# $(8) further settings, $(9) another tool in place of the placer
run_pnr_line = mkdir -p $(2)/logs && $(8) LEVEL=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) \
	  CORNER=$(6) NETLIST=$(4) SDC_FILE=$(5) CHAIN_ABSTRACT=$(CHAIN_ABSTRACT) \
	  $(if $(9),$(9),$(PNR)) $(3) > $(2)/logs/$(7).log 2>&1 || { tail -n 30 $(2)/logs/$(7).log; exit 1; }

define run_pnr
	@mkdir -p $(2)/logs
	LEVEL=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) \
	  CORNER=$(6) NETLIST=$(4) SDC_FILE=$(5) CHAIN_ABSTRACT=$(CHAIN_ABSTRACT) \
	  $(PNR) $(3) > $(2)/logs/$(7).log 2>&1 || { tail -n 30 $(2)/logs/$(7).log; exit 1; }
endef

# $(1) level, $(2) build folder, $(3) stage index, $(4) netlist, $(5) constraints, $(6) further inputs
define stage_rule
$(2)/$(word $(3),$(LAYOUT_STAGES)).odb: \
    $(if $(filter 1,$(3)),$(4) $(5) $(6),$(2)/$(word $(3),$(LAYOUT_INPUTS)).odb) \
    flow/$(word $(3),$(call STAGE_SCRIPTS,$(1))).tcl flow/$(1)/settings.tcl flow/common.tcl flow/scan_trace.tcl
	$$(call run_pnr,$(1),$(2),flow/$(word $(3),$(call STAGE_SCRIPTS,$(1))).tcl,$(4),$(5),SS,$(word $(3),$(LAYOUT_STAGES)))
endef

$(foreach index,$(STAGE_INDEXES),$(eval $(call stage_rule,chain,$(CHAIN_BUILD),$(index),$(CHAIN_NETLIST),$(CHAIN_SDC),)))
$(foreach index,$(STAGE_INDEXES),$(eval $(call stage_rule,top,$(TOP_BUILD),$(index),$(TOP_NETLIST),$(TOP_SDC),$(CHAIN_ABSTRACT)/brx_chain.lef $(foreach corner,$(ABSTRACT_CORNERS),$(CHAIN_ABSTRACT)/brx_chain_$(corner).lib))))

# partition views for the top, from the placed partition
$(CHAIN_ABSTRACT)/brx_chain.lef: $(CHAIN_BUILD)/8_detail_place.odb flow/abstract_lef.tcl flow/common.tcl
	$(call run_pnr,chain,$(CHAIN_BUILD),flow/abstract_lef.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),SS,abstract_lef)

$(CHAIN_ABSTRACT)/brx_chain_%.lib: $(CHAIN_BUILD)/8_detail_place.odb flow/abstract_lib.tcl flow/common.tcl $(CHAIN_SDC)
	$(call run_pnr,chain,$(CHAIN_BUILD),flow/abstract_lib.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),$*,abstract_lib_$*)

# placed-design checks
$(CHAIN_BUILD)/check_floorplan.rpt: $(CHAIN_BUILD)/8_detail_place.odb flow/check_floorplan.tcl flow/scan_trace.tcl flow/chain/settings.tcl
	$(call run_pnr,chain,$(CHAIN_BUILD),flow/check_floorplan.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),SS,check_floorplan)

$(TOP_BUILD)/check_floorplan.rpt: $(TOP_BUILD)/8_detail_place.odb flow/check_floorplan.tcl flow/scan_trace.tcl flow/top/settings.tcl
	$(call run_pnr,top,$(TOP_BUILD),flow/check_floorplan.tcl,$(TOP_NETLIST),$(TOP_SDC),SS,check_floorplan)

# The CI run stops at the stitched global placement of the partition. Shift
# mode is read with scan_en free, as the flow repairs it.
$(CHAIN_BUILD)/ci_checks.rpt: $(CHAIN_BUILD)/7_stitch.odb flow/ci_checks.tcl flow/check_floorplan.tcl flow/scan_trace.tcl
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/ci_checks.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),SS,ci_checks_shift,SIGNOFF_MODE=shift SCAN_EN_FREE=1)
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/ci_checks.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),SS,ci_checks_func,SIGNOFF_MODE=func)

# layout pictures, drawn by OpenROAD from the DEF that each placement writes
$(CHAIN_BUILD)/8_detail_place.def: $(CHAIN_BUILD)/8_detail_place.odb ;
$(TOP_BUILD)/8_detail_place.def: $(TOP_BUILD)/8_detail_place.odb ;

$(CHAIN_BUILD)/placement.png: $(CHAIN_BUILD)/8_detail_place.def flow/picture.tcl
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/picture.tcl,,,SS,picture,QT_QPA_PLATFORM=offscreen,$(OPENROAD) -exit -no_splash -threads $(PNR_THREADS))

$(TOP_BUILD)/placement.png: $(TOP_BUILD)/8_detail_place.def $(CHAIN_ABSTRACT)/brx_chain.lef flow/picture.tcl
	$(call run_pnr_line,top,$(TOP_BUILD),flow/picture.tcl,,,SS,picture,QT_QPA_PLATFORM=offscreen,$(OPENROAD) -exit -no_splash -threads $(PNR_THREADS))

.PHONY: chain-place chain-abstract top-place layout-checks ci-layout layout-pictures
chain-place: $(CHAIN_BUILD)/8_detail_place.odb
chain-abstract: $(CHAIN_ABSTRACT)/brx_chain.lef $(foreach corner,$(ABSTRACT_CORNERS),$(CHAIN_ABSTRACT)/brx_chain_$(corner).lib)
top-place: $(TOP_BUILD)/8_detail_place.odb
layout-checks: $(CHAIN_BUILD)/check_floorplan.rpt $(TOP_BUILD)/check_floorplan.rpt
ci-layout: $(CHAIN_BUILD)/ci_checks.rpt
layout-pictures: $(CHAIN_BUILD)/placement.png $(TOP_BUILD)/placement.png
