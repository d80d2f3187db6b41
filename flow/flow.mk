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

# Variants: the released design, its derivative for a taller row, its
# speed grade at 1,228.8 MHz and its derivative with 16 PA gain states
# (integration notes, Derivative for a taller row, Speed grade at 1,228.8 MHz,
# Derivative with 16 PA gain states). A level's tag is chain or
# top with the variant's suffix, and the tag selects everything that differs:
# the settings file, the build folder, the folder of the partition's views
# that the top reads, the sign-off configuration, the hand-off folder, and
# the netlist and constraints.
# A derivative's settings file reads the released one and changes what
# follows from its outline, so a stage's stamp holds both.
VARIANT_SUFFIXES := _tall _fast _gain16
CHAIN_LEVELS := chain $(addprefix chain,$(VARIANT_SUFFIXES))
TOP_LEVELS := top $(addprefix top,$(VARIANT_SUFFIXES))
level_base = $(firstword $(subst _, ,$(1)))
level_suffix = $(patsubst $(call level_base,$(1))%,%,$(1))
level_settings = flow/$(call level_base,$(1))/settings$(call level_suffix,$(1)).tcl
level_settings_files = $(sort flow/$(call level_base,$(1))/settings.tcl $(call level_settings,$(1)))
level_build = build/$(1)
handoff_dir = build/handoff$(call level_suffix,$(1))
chain_abstract = $(call handoff_dir,$(1))/brx_chain
signoff_config = signoff/$(if $(filter chain,$(call level_base,$(1))),brx_chain,brisling_rxic)$(call level_suffix,$(1)).toml

CHAIN_BUILD := $(call level_build,chain)
TOP_BUILD := $(call level_build,top)

# The top is laid out against the partition's hand-off views, which are
# written from sign-off's parasitics of the routed partition and read back
# before the top's first stage starts (flow/handoff.mk).
HANDOFF_DIR := $(call handoff_dir,top)
CHAIN_ABSTRACT := $(call chain_abstract,top)
chain_view_gate = $(call chain_abstract,$(1))/brx_chain.lef $(foreach corner,$(ABSTRACT_CORNERS),$(call chain_abstract,$(1))/brx_chain_$(corner).lib \
  $(call chain_abstract,$(1))/check/views_$(corner).rpt $(call chain_abstract,$(1))/check/views_combined_shift_$(corner).rpt)
CHAIN_VIEW_GATE = $(call chain_view_gate,top)

# netlists: both partitions lay out the released partition netlist; the
# derivative's top is the delivered function, the RTL with the ECO's patches
# applied to a copy and synthesized as for the ECO (flow/eco.mk)
NETLIST_chain = $(CHAIN_NETLIST)
NETLIST_top = $(TOP_NETLIST)
NETLIST_chain_tall = $(CHAIN_NETLIST)
NETLIST_top_tall = build/eco/synth/brisling_rxic.v

# the speed grade: its own RTL copy, synthesized at its clocks (flow/fast.mk)
NETLIST_chain_fast = build/fast/synth_chain/brx_chain.v
NETLIST_top_fast = build/fast/synth_top/brisling_rxic.v

# the derivative with 16 PA gain states: its own RTL copy with the deeper
# weight banks, synthesized at the released clocks (flow/gain16.mk)
NETLIST_chain_gain16 = build/gain16/synth_chain/brx_chain.v
NETLIST_top_gain16 = build/gain16/synth_top/brisling_rxic.v

SDC_chain = $(CHAIN_SDC)
SDC_top = $(TOP_SDC)
SDC_chain_tall = $(CHAIN_SDC)
SDC_top_tall = $(TOP_SDC)
SDC_chain_fast = constraints/brx_chain_fast.sdc
SDC_top_fast = constraints/brisling_rxic_fast.sdc
SDC_chain_gain16 = constraints/brx_chain_gain16.sdc
SDC_top_gain16 = constraints/brisling_rxic_gain16.sdc

# SRAM masters of a variant, as its top's settings name them (macro_masters)
SRAM_MASTERS := fakeram_256x64 fakeregfile_64x64
SRAM_MASTERS_gain16 := fakeram_256x64 fakeregfile_128x64
level_srams = $(or $(SRAM_MASTERS$(call level_suffix,$(1))),$(SRAM_MASTERS))

# The kit's view of fakeregfile_128x64 starts its M4 supply rails 24 nm from
# the pins on its edge, under M4's end-to-end spacing (40 nm) and its spacing
# to wide metal (72 nm), so no wire can land on a pin beside a rail, and the
# router shorted pins to the rails. The layout, the GDS merge and sign-off
# read a copy whose rails keep the 64x64 view's 96 nm from either edge.
MACRO_LEF_DIR_gain16 := build/macros_gain16
MACRO_LEFS_gain16 := $(MACRO_LEF_DIR_gain16)/fakeregfile_128x64.lef
level_macro_lefs = $(MACRO_LEFS$(call level_suffix,$(1)))

$(MACRO_LEF_DIR_gain16)/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef flow/macro_lef.py
	@mkdir -p $(@D)
	python3 flow/macro_lef.py $< $@ --layer M4 --x-min 0.096 --x-max 8.264

LAYOUT_STAGES := 1_floorplan 2_pins 3_macros 4_pdn 5_scan_swap 6_global_place 7_stitch 8_detail_place \
  9_cts 10_repair 11_shift_repair 12_global_route 13_detail_route 14_eco 15_shift_eco
STAGE_SCRIPTS = floorplan pins $(call level_base,$(1))/macros $(call level_base,$(1))/pdn scan_swap global_place scan_stitch detail_place \
  $(call level_base,$(1))/cts repair shift_repair global_route detail_route eco shift_eco
STAGE_INDEXES := $(shell seq 1 $(words $(LAYOUT_STAGES)))
LAST_STAGE := $(lastword $(LAYOUT_STAGES))
ABSTRACT_CORNERS := SS TT FF

# Every stage reads these besides its own script and the level's settings.
FLOW_COMMON := flow/common.tcl flow/scan_trace.tcl tools/pnr_hooks.mk $(wildcard tools/pnr_hooks.tcl)
FLOW_SETTINGS = $(PNR) | $(PLATFORM_DIR) | $(PNR_THREADS) | $(PNR_VERSION)

# $(1) level tag, $(2) build folder, $(3) script, $(4) netlist, $(5) constraints, $(6) corner, $(7) log name,
# $(8) further settings, $(9) another tool in place of the placer
run_pnr_line = mkdir -p $(2)/logs && $(8) LEVEL=$(call level_base,$(1)) LEVEL_SETTINGS=$(call level_settings,$(1)) BUILD_DIR=$(2) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) \
	  CORNER=$(6) NETLIST=$(4) SDC_FILE=$(5) CHAIN_ABSTRACT=$(call chain_abstract,$(1)) PNR_HOOKS=$(PNR_HOOKS) EXTRACTOR=$(OPENROAD) \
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
# of every stage (the top's: the partition's views, which each stage times against)
define stage_rule
$(2)/stamps/$(word $(3),$(LAYOUT_STAGES)).sha256: FORCE \
    $(if $(filter 1,$(3)),$(4),$(2)/$(word $(3),$(LAYOUT_INPUTS)).odb) $(6)
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $(5) flow/$(word $(3),$(call STAGE_SCRIPTS,$(1))).tcl \
	  $(call level_settings_files,$(1)) $(if $(filter eco,$(word $(3),$(call STAGE_SCRIPTS,$(1)))),flow/$(call level_base,$(1))/eco_edits.tcl) \
	  $(if $(filter global_place,$(word $(3),$(call STAGE_SCRIPTS,$(1)))),flow/spares.tcl flow/spare_plan.tcl) \
	  $(if $(filter shift_repair shift_eco,$(word $(3),$(call STAGE_SCRIPTS,$(1)))),$(wildcard flow/$(call level_base,$(1))/shift_clocks.tcl) flow/shift_scan_inputs.tcl) \
	  $(if $(filter detail_place %/cts,$(word $(3),$(call STAGE_SCRIPTS,$(1)))),$(wildcard flow/$(call level_base,$(1))/clock_muxes.tcl)) \
	  $(FLOW_COMMON),$(FLOW_SETTINGS))

$(2)/$(word $(3),$(LAYOUT_STAGES)).odb: $(2)/stamps/$(word $(3),$(LAYOUT_STAGES)).sha256
	$$(call run_pnr,$(1),$(2),flow/$(word $(3),$(call STAGE_SCRIPTS,$(1))).tcl,$(4),$(5),SS,$(word $(3),$(LAYOUT_STAGES)))
endef
LAYOUT_INPUTS := none $(LAYOUT_STAGES)

$(foreach level,$(CHAIN_LEVELS),$(foreach index,$(STAGE_INDEXES),\
  $(eval $(call stage_rule,$(level),$(call level_build,$(level)),$(index),$(NETLIST_$(level)),$(SDC_$(level)),))))
$(foreach level,$(TOP_LEVELS),$(foreach index,$(STAGE_INDEXES),\
  $(eval $(call stage_rule,$(level),$(call level_build,$(level)),$(index),$(NETLIST_$(level)),$(SDC_$(level)),$(call chain_view_gate,$(level)) $(call level_macro_lefs,$(level))))))

# final views of a level: database, DEF and netlist from the last stage, then GDS
# $(1) level, $(2) build folder, $(3) netlist, $(4) constraints, $(5) macro GDS besides the kit's,
# $(6) partition views that the final reports time against
define final_rule
$(2)/stamps/final.sha256: FORCE $(2)/$(LAST_STAGE).odb $(6)
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/final.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(2)/final.odb: $(2)/stamps/final.sha256
	$$(call run_pnr,$(1),$(2),flow/final.tcl,$(3),$(4),SS,final)

$(2)/final.def $(2)/final.v: $(2)/final.odb ;

$(2)/stamps/gds.sha256: FORCE $(2)/final.def $(5) $(call level_macro_lefs,$(1))
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) flow/merge_gds.py,$(KLAYOUT) | $(PLATFORM_DIR) | $(call level_srams,$(1)))

$(2)/final.gds: $(2)/stamps/gds.sha256
	@mkdir -p $(2)/logs
	LEVEL=$(call level_base,$(1)) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) CHAIN_ABSTRACT=$(call chain_abstract,$(1)) MACRO_GDS="$(5)" \
	  SRAM_MASTERS="$(call level_srams,$(1))" $(if $(call level_macro_lefs,$(1)),MACRO_LEFS="$(call level_macro_lefs,$(1))") \
	  $(KLAYOUT) -zz -r flow/merge_gds.py > $(2)/logs/gds.log 2>&1 || { tail -n 30 $(2)/logs/gds.log; exit 1; }
endef

$(foreach level,$(CHAIN_LEVELS),$(eval $(call final_rule,$(level),$(call level_build,$(level)),$(NETLIST_$(level)),$(SDC_$(level)),)))
$(foreach level,$(TOP_LEVELS),$(eval $(call final_rule,$(level),$(call level_build,$(level)),$(NETLIST_$(level)),$(SDC_$(level)),\
  $(call level_build,chain$(call level_suffix,$(level)))/final.gds,$(call chain_view_gate,$(level)))))

# placed-design checks, pictures and targets of each level
SPARE_CHECK := flow/check_spares.tcl flow/spare_plan.tcl

# $(1) level tag
define level_rules
$(call level_build,$(1))/check_floorplan.rpt: $(call level_build,$(1))/8_detail_place.odb flow/check_floorplan.tcl flow/scan_trace.tcl \
    $(SPARE_CHECK) $(call level_settings_files,$(1)) $(wildcard signoff/*.toml)
	$$(call run_pnr,$(1),$(call level_build,$(1)),flow/check_floorplan.tcl,$(NETLIST_$(1)),$(SDC_$(1)),SS,check_floorplan)

$(call level_build,$(1))/8_detail_place.def: $(call level_build,$(1))/8_detail_place.odb ;

$(foreach picture,8_detail_place:8_detail_place:: 8_detail_place_spares:8_detail_place:PICTURE_SPARES=1:-gui final:final::,
$(call level_build,$(1))/$(word 1,$(subst :, ,$(picture))).png: $(call level_build,$(1))/$(word 2,$(subst :, ,$(picture))).def flow/picture.tcl \
    $(if $(filter top,$(call level_base,$(1))),$(call chain_abstract,$(1))/brx_chain.lef)
	$$(call run_pnr_line,$(1),$(call level_build,$(1)),flow/picture.tcl,,,SS,picture$(if $(filter final,$(word 2,$(subst :, ,$(picture)))),_final)$(if $(word 3,$(subst :, ,$(picture))),_spares),\
	  QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(word 2,$(subst :, ,$(picture))) $(word 3,$(subst :, ,$(picture))),\
	  $(OPENROAD) $(or $(word 4,$(subst :, ,$(picture))),-exit) -no_splash -threads $(PNR_THREADS))
)

.PHONY: $(1)-place $(1)-route $(1)-final
$(1)-place: $(call level_build,$(1))/8_detail_place.odb
$(1)-route: $(call level_build,$(1))/$(LAST_STAGE).odb
$(1)-final: $(call level_build,$(1))/final.def $(call level_build,$(1))/final.gds
endef

$(foreach level,$(CHAIN_LEVELS) $(TOP_LEVELS),$(eval $(call level_rules,$(level))))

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

.PHONY: chain-abstract chain_tall-abstract chain_fast-abstract chain_gain16-abstract layout-checks ci-layout layout-pictures
chain-abstract: $(call chain_view_gate,chain)
chain_tall-abstract: $(call chain_view_gate,chain_tall)
chain_fast-abstract: $(call chain_view_gate,chain_fast)
chain_gain16-abstract: $(call chain_view_gate,chain_gain16)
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

runs/brx_chain_tall_routed.png: build/chain_tall/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 3

runs/brisling_rxic_tall_routed.png: build/top_tall/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 2

runs/brx_chain_fast_routed.png: build/chain_fast/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 3

runs/brisling_rxic_fast_routed.png: build/top_fast/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 2

runs/brx_chain_gain16_routed.png: build/chain_gain16/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 3

runs/brisling_rxic_gain16_routed.png: build/top_gain16/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 2

.PHONY: run-pictures
run-pictures: runs/brx_chain_routed.png runs/brisling_rxic_routed.png runs/brx_chain_tall_routed.png runs/brisling_rxic_tall_routed.png \
  runs/brx_chain_fast_routed.png runs/brisling_rxic_fast_routed.png runs/brx_chain_gain16_routed.png runs/brisling_rxic_gain16_routed.png
