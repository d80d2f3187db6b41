# Layout of brx_chain and brisling_rxic, from the netlist to GDS and the partition views

include tools/pnr_hooks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS := 8
OPENROAD ?= openroad
KLAYOUT ?= klayout

CHAIN_NETLIST ?= build/synth_chain/brx_chain.v
CHAIN_SDC ?= constraints/brx_chain.sdc
TOP_NETLIST ?= build/synth_top/brisling_rxic.v
TOP_SDC ?= constraints/brisling_rxic.sdc

CHAIN_BUILD := build/chain
TOP_BUILD := build/top

# The top is laid out against the partition's hand-off views, which are
# written from sign-off's parasitics of the routed partition and read back
# before the top's first stage starts (flow/handoff.mk).
HANDOFF_DIR := build/handoff
CHAIN_ABSTRACT := $(HANDOFF_DIR)/brx_chain
CHAIN_VIEW_GATE = $(CHAIN_ABSTRACT)/brx_chain.lef $(foreach corner,$(ABSTRACT_CORNERS),$(CHAIN_ABSTRACT)/brx_chain_$(corner).lib \
  $(CHAIN_ABSTRACT)/check/views_$(corner).rpt $(CHAIN_ABSTRACT)/check/views_combined_shift_$(corner).rpt)

LAYOUT_STAGES := 1_floorplan 2_pins 3_macros 4_pdn 5_scan_swap 6_global_place 7_stitch 8_detail_place \
  9_cts 10_repair 11_shift_repair 12_global_route 13_detail_route 14_eco 15_shift_eco
STAGE_SCRIPTS = floorplan pins $(1)/macros $(1)/pdn scan_swap global_place scan_stitch detail_place \
  $(1)/cts repair shift_repair global_route detail_route eco shift_eco
STAGE_INDEXES := $(shell seq 1 $(words $(LAYOUT_STAGES)))
LAST_STAGE := $(lastword $(LAYOUT_STAGES))
ABSTRACT_CORNERS := SS TT FF

# Every stage reads these besides its own script and the level's settings.
FLOW_COMMON := flow/common.tcl flow/scan_trace.tcl tools/pnr_hooks.mk $(wildcard tools/pnr_hooks.tcl)
FLOW_SETTINGS = $(PNR) | $(PLATFORM_DIR) | $(PNR_THREADS) | $(PNR_VERSION)

# $(1) level, $(2) build folder, $(3) script, $(4) netlist, $(5) constraints, $(6) corner, $(7) log name,
# $(8) further settings, $(9) another tool in place of the placer
run_pnr_line = mkdir -p $(2)/logs && $(8) LEVEL=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) \
	  CORNER=$(6) NETLIST=$(4) SDC_FILE=$(5) CHAIN_ABSTRACT=$(CHAIN_ABSTRACT) PNR_HOOKS=$(PNR_HOOKS) EXTRACTOR=$(OPENROAD) \
	  $(if $(9),$(9),$(PNR)) $(3) > $(2)/logs/$(7).log 2>&1 || { tail -n 30 $(2)/logs/$(7).log; exit 1; }

define run_pnr
	@$(call run_pnr_line,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9))
	@echo "$(1): $(7) done"
endef

# Stages rerun when the content of their inputs changes, not their dates: the
# database waits on a stamp that holds the hashes of the stage's inputs and
# settings, and the stamp is rewritten only when these differ. The
# content_stamp recipe is the Makefile's, shared with synthesis.
# $(1) level, $(2) build folder, $(3) stage index, $(4) netlist, $(5) constraints, $(6) further inputs
define stage_rule
$(2)/stamps/$(word $(3),$(LAYOUT_STAGES)).sha256: FORCE \
    $(if $(filter 1,$(3)),$(4) $(6),$(2)/$(word $(3),$(LAYOUT_INPUTS)).odb)
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $(5) flow/$(word $(3),$(call STAGE_SCRIPTS,$(1))).tcl \
	  flow/$(1)/settings.tcl $(if $(filter eco,$(word $(3),$(call STAGE_SCRIPTS,$(1)))),flow/$(1)/eco_edits.tcl) \
	  $(if $(filter global_place,$(word $(3),$(call STAGE_SCRIPTS,$(1)))),flow/spares.tcl flow/spare_plan.tcl) \
	  $(if $(filter shift_repair shift_eco,$(word $(3),$(call STAGE_SCRIPTS,$(1)))),$(wildcard flow/$(1)/shift_clocks.tcl)) \
	  $(FLOW_COMMON),$(FLOW_SETTINGS))

$(2)/$(word $(3),$(LAYOUT_STAGES)).odb: $(2)/stamps/$(word $(3),$(LAYOUT_STAGES)).sha256
	$$(call run_pnr,$(1),$(2),flow/$(word $(3),$(call STAGE_SCRIPTS,$(1))).tcl,$(4),$(5),SS,$(word $(3),$(LAYOUT_STAGES)))
endef
LAYOUT_INPUTS := none $(LAYOUT_STAGES)

$(foreach index,$(STAGE_INDEXES),$(eval $(call stage_rule,chain,$(CHAIN_BUILD),$(index),$(CHAIN_NETLIST),$(CHAIN_SDC),)))
$(foreach index,$(STAGE_INDEXES),$(eval $(call stage_rule,top,$(TOP_BUILD),$(index),$(TOP_NETLIST),$(TOP_SDC),$(CHAIN_VIEW_GATE))))

# final views of a level: database, DEF and netlist from the last stage, then GDS
# $(1) level, $(2) build folder, $(3) netlist, $(4) constraints, $(5) macro GDS besides the kit's
define final_rule
$(2)/stamps/final.sha256: FORCE $(2)/$(LAST_STAGE).odb
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/final.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(2)/final.odb: $(2)/stamps/final.sha256
	$$(call run_pnr,$(1),$(2),flow/final.tcl,$(3),$(4),SS,final)

$(2)/final.def $(2)/final.v: $(2)/final.odb ;

$(2)/stamps/gds.sha256: FORCE $(2)/final.def $(5)
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/merge_gds.py,$(KLAYOUT) | $(PLATFORM_DIR))

$(2)/final.gds: $(2)/stamps/gds.sha256
	@mkdir -p $(2)/logs
	LEVEL=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) CHAIN_ABSTRACT=$(CHAIN_ABSTRACT) MACRO_GDS="$(5)" \
	  $(KLAYOUT) -zz -r flow/merge_gds.py > $(2)/logs/gds.log 2>&1 || { tail -n 30 $(2)/logs/gds.log; exit 1; }
endef

$(eval $(call final_rule,chain,$(CHAIN_BUILD),$(CHAIN_NETLIST),$(CHAIN_SDC),))
$(eval $(call final_rule,top,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC),$(CHAIN_BUILD)/final.gds))

# placed-design checks
SPARE_CHECK := flow/check_spares.tcl flow/spare_plan.tcl

$(CHAIN_BUILD)/check_floorplan.rpt: $(CHAIN_BUILD)/8_detail_place.odb flow/check_floorplan.tcl flow/scan_trace.tcl $(SPARE_CHECK) flow/chain/settings.tcl
	$(call run_pnr,chain,$(CHAIN_BUILD),flow/check_floorplan.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),SS,check_floorplan)

$(TOP_BUILD)/check_floorplan.rpt: $(TOP_BUILD)/8_detail_place.odb flow/check_floorplan.tcl flow/scan_trace.tcl $(SPARE_CHECK) flow/top/settings.tcl
	$(call run_pnr,top,$(TOP_BUILD),flow/check_floorplan.tcl,$(TOP_NETLIST),$(TOP_SDC),SS,check_floorplan)

# The spare check fails on copies of the placed partition with one spare
# input untied, one spare removed and one cluster moved, each at its own
# verdict. The undamaged check must have passed first.
SPARE_FAULT_DIR := $(CHAIN_BUILD)/spare_fault
SPARE_FAULTS := tie:spare_ties remove:spare_count/ao22 move:spare_tiles

.PHONY: check-spares-fault
check-spares-fault: $(CHAIN_BUILD)/check_floorplan.rpt flow/spares_fault.tcl
	@for fault in $(SPARE_FAULTS); do \
	  kind=$${fault%%:*}; verdict=$${fault#*:}; folder=$(SPARE_FAULT_DIR)/$$kind; \
	  rm -rf $$folder && mkdir -p $$folder/logs; \
	  if LEVEL=chain BUILD_DIR=$$folder PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) CORNER=SS \
	    NETLIST=$(CHAIN_NETLIST) SDC_FILE=$(CHAIN_SDC) CHAIN_ABSTRACT=$(CHAIN_ABSTRACT) PNR_HOOKS=$(PNR_HOOKS) \
	    SPARE_FAULT=$$kind SPARE_FAULT_DB=$(CHAIN_BUILD)/8_detail_place.odb SPARE_FAULT_STAGE=8_detail_place \
	    $(PNR) flow/spares_fault.tcl > $$folder/logs/spares_fault.log 2>&1; then \
	    echo "FAIL: the spare check passed a copy with the fault $$kind"; exit 1; fi; \
	  grep -h '^spare fault' $$folder/logs/spares_fault.log; \
	  grep -F "FAIL $$verdict " $$folder/check_floorplan.rpt.tmp \
	    || { echo "FAIL: the spare check failed on $$kind, but not at $$verdict"; tail -n 5 $$folder/logs/spares_fault.log; exit 1; }; \
	  echo "PASS spare check fails on the fault $$kind"; \
	done

# The CI run stops at the stitched global placement of the partition. Shift
# mode is read with scan_en free, as the flow repairs it.
$(CHAIN_BUILD)/ci_checks.rpt: $(CHAIN_BUILD)/7_stitch.odb flow/ci_checks.tcl flow/check_floorplan.tcl flow/scan_trace.tcl $(SPARE_CHECK)
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/ci_checks.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),SS,ci_checks_shift,SIGNOFF_MODE=shift SCAN_EN_FREE=1)
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/ci_checks.tcl,$(CHAIN_NETLIST),$(CHAIN_SDC),SS,ci_checks_func,SIGNOFF_MODE=func)

# layout pictures, drawn by OpenROAD from the DEF of each level
$(CHAIN_BUILD)/8_detail_place.def: $(CHAIN_BUILD)/8_detail_place.odb ;
$(TOP_BUILD)/8_detail_place.def: $(TOP_BUILD)/8_detail_place.odb ;

$(CHAIN_BUILD)/8_detail_place.png: $(CHAIN_BUILD)/8_detail_place.def flow/picture.tcl
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/picture.tcl,,,SS,picture,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=8_detail_place,$(OPENROAD) -exit -no_splash -threads $(PNR_THREADS))

$(TOP_BUILD)/8_detail_place.png: $(TOP_BUILD)/8_detail_place.def $(CHAIN_ABSTRACT)/brx_chain.lef flow/picture.tcl
	$(call run_pnr_line,top,$(TOP_BUILD),flow/picture.tcl,,,SS,picture,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=8_detail_place,$(OPENROAD) -exit -no_splash -threads $(PNR_THREADS))

# the placed levels with their spare cells highlighted
$(CHAIN_BUILD)/8_detail_place_spares.png: $(CHAIN_BUILD)/8_detail_place.def flow/picture.tcl
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/picture.tcl,,,SS,picture_spares,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=8_detail_place PICTURE_SPARES=1,$(OPENROAD) -gui -no_splash -threads $(PNR_THREADS))

$(TOP_BUILD)/8_detail_place_spares.png: $(TOP_BUILD)/8_detail_place.def $(CHAIN_ABSTRACT)/brx_chain.lef flow/picture.tcl
	$(call run_pnr_line,top,$(TOP_BUILD),flow/picture.tcl,,,SS,picture_spares,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=8_detail_place PICTURE_SPARES=1,$(OPENROAD) -gui -no_splash -threads $(PNR_THREADS))

$(CHAIN_BUILD)/final.png: $(CHAIN_BUILD)/final.def flow/picture.tcl
	$(call run_pnr_line,chain,$(CHAIN_BUILD),flow/picture.tcl,,,SS,picture_final,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final,$(OPENROAD) -exit -no_splash -threads $(PNR_THREADS))

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(CHAIN_ABSTRACT)/brx_chain.lef flow/picture.tcl
	$(call run_pnr_line,top,$(TOP_BUILD),flow/picture.tcl,,,SS,picture_final,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final,$(OPENROAD) -exit -no_splash -threads $(PNR_THREADS))

.PHONY: chain-place chain-route chain-final chain-abstract top-place top-route top-final layout-checks ci-layout layout-pictures
chain-place: $(CHAIN_BUILD)/8_detail_place.odb
chain-route: $(CHAIN_BUILD)/$(LAST_STAGE).odb
chain-final: $(CHAIN_BUILD)/final.def $(CHAIN_BUILD)/final.gds
chain-abstract: $(CHAIN_VIEW_GATE)
top-place: $(TOP_BUILD)/8_detail_place.odb
top-route: $(TOP_BUILD)/$(LAST_STAGE).odb
top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
layout-checks: $(CHAIN_BUILD)/check_floorplan.rpt $(TOP_BUILD)/check_floorplan.rpt
ci-layout: $(CHAIN_BUILD)/ci_checks.rpt
layout-pictures: $(CHAIN_BUILD)/final.png $(TOP_BUILD)/final.png


# small copies of the routed pictures for the run records
runs/brx_chain_routed.png: $(CHAIN_BUILD)/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 3

runs/brisling_rxic_routed.png: $(TOP_BUILD)/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 2

runs/brx_chain_spares.png: $(CHAIN_BUILD)/8_detail_place_spares.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 3 colour

runs/brisling_rxic_spares.png: $(TOP_BUILD)/8_detail_place_spares.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 2 colour

.PHONY: run-pictures
run-pictures: runs/brx_chain_routed.png runs/brisling_rxic_routed.png
