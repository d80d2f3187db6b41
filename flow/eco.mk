# Functional ECO of the top: the patches in eco/ applied to a copy of the
# sources, the patched top synthesized, and its new logic mapped onto the
# spare cells of the routed base

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl tb model tests design.json
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort),)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ $(ECO_SRC)

ECO_TOP_RTL = $(filter-out $(ECO_SRC)/rtl/macros/%,$(call design_files,$(ECO_SRC)/design.json))

$(ECO_SYNTH)/inputs.sha256: FORCE $(ECO_SRC)/design.json
	$(call content_stamp,$@,$(ECO_TOP_RTL) constraints/brisling_rxic.sdc tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_SETTINGS))

$(ECO_SYNTH)/brisling_rxic.v: $(ECO_SYNTH)/inputs.sha256
	$(call run_synth,brisling_rxic,$(ECO_SYNTH),$(ECO_TOP_RTL),constraints/brisling_rxic.sdc,brx_chain,,$(TOP_RESETS))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)/brisling_rxic.v

# the new logic: what the patched netlist adds to the routed base
ECO_BASE := $(TOP_BUILD)
ECO_BUILD := build/top_eco
ECO_LIBERTY = $(KIT_SS_LIBS) $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(CHAIN_ABSTRACT)/brx_chain_SS.lib
# the spares' combinational masters, from the top's plan
ECO_MASTERS = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/top/settings.tcl | awk 'NF == 3 && $$1 != "set" && $$2 !~ /^(DFF|ICG)/ {print $$2}')

$(ECO_DIR)/map.sha256: FORCE $(ECO_BASE)/final.v $(ECO_SYNTH)/brisling_rxic.v
	$(call content_stamp,$@,$(filter-out FORCE,$^) scripts/eco_map.py scripts/eco_logic.py $(ECO_LIBERTY),)

$(ECO_DIR)/map.json $(ECO_DIR)/new_logic.v &: $(ECO_DIR)/map.sha256
	python3 scripts/eco_map.py --liberty $(ECO_LIBERTY) --base $(ECO_BASE)/final.v \
	  --patched $(ECO_SYNTH)/brisling_rxic.v --output $(ECO_DIR)/map.json --verilog $(ECO_DIR)/new_logic.v \
	  > $(ECO_DIR)/map.log 2>&1 || { tail -n 20 $(ECO_DIR)/map.log; exit 1; }
	@cat $(ECO_DIR)/map.log

$(ECO_DIR)/mapped.v: $(ECO_DIR)/new_logic.v tools/eco_synth.tcl flow/top/settings.tcl
	$(call run_eco_synth,$(ECO_DIR)/new_logic.v,$@,$(ECO_MASTERS))

$(ECO_DIR)/edits.tcl $(ECO_DIR)/spares.tsv &: $(ECO_DIR)/mapped.v $(ECO_DIR)/map.json $(ECO_BASE)/final.def scripts/eco_spares.py
	python3 scripts/eco_spares.py --liberty $(ECO_LIBERTY) --map $(ECO_DIR)/map.json --mapped $(ECO_DIR)/mapped.v \
	  --base $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --edits $(ECO_DIR)/edits.tcl --report $(ECO_DIR)/spares.tsv

# the edits on the routed base, its nets routed again, then the final views
$(ECO_BUILD)/stamps/1_patch.sha256: FORCE $(ECO_BASE)/final.odb $(ECO_DIR)/edits.tcl
	$(call content_stamp,$@,$(filter-out FORCE,$^) flow/patch_eco.tcl flow/eco_tie_dead.tcl flow/spare_plan.tcl flow/top/settings.tcl \
	  $(FLOW_COMMON),$(FLOW_SETTINGS))

$(ECO_BUILD)/1_patch.odb: $(ECO_BUILD)/stamps/1_patch.sha256
	$(call run_pnr,top,$(ECO_BUILD),flow/patch_eco.tcl,$(TOP_NETLIST),$(TOP_SDC),SS,1_patch,\
	  ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_EDITS=$(ECO_DIR)/edits.tcl)

$(ECO_BUILD)/stamps/final.sha256: FORCE $(ECO_BUILD)/1_patch.odb
	$(call content_stamp,$@,$(filter-out FORCE,$^) flow/final.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/final.sha256
	$(call run_pnr,top,$(ECO_BUILD),flow/final.tcl,$(TOP_NETLIST),$(TOP_SDC),SS,final,FINAL_FROM=1_patch)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/stamps/gds.sha256: FORCE $(ECO_BUILD)/final.def $(CHAIN_BUILD)/final.gds
	$(call content_stamp,$@,$(filter-out FORCE,$^) flow/merge_gds.py,$(KLAYOUT) | $(PLATFORM_DIR) | $(call level_srams,top))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/stamps/gds.sha256
	@mkdir -p $(ECO_BUILD)/logs
	LEVEL=top BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) CHAIN_ABSTRACT=$(CHAIN_ABSTRACT) MACRO_GDS="$(CHAIN_BUILD)/final.gds" \
	  SRAM_MASTERS="$(call level_srams,top)" $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/gds.log; exit 1; }

.PHONY: eco-map eco-final
eco-map: $(ECO_DIR)/edits.tcl
eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

# layout picture of the changed top
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def $(CHAIN_ABSTRACT)/brx_chain.lef flow/picture.tcl
	$(call run_pnr_line,top,$(ECO_BUILD),flow/picture.tcl,,,SS,picture_final,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final,$(OPENROAD) -exit -no_splash -threads $(PNR_THREADS))

runs/brisling_rxic_eco_routed.png: $(ECO_BUILD)/final.png flow/shrink_png.py
	python3 flow/shrink_png.py $< $@ 2

# where the used spares lie against the pins of their nets, and the cells
# that the patch step tied off
$(ECO_BUILD)/reports/spares_placed.tsv: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v scripts/eco_report.py
	python3 scripts/eco_report.py --liberty $(ECO_LIBERTY) --netlist $(ECO_BUILD)/final.v --def $(ECO_BUILD)/final.def \
	  --used $(ECO_BUILD)/reports/used_spares.txt --tied $(ECO_BUILD)/reports/tied_cells.tsv \
	  --hold-pattern '$(HOLD_BUFFER_PATTERN)' > $@.tmp && mv $@.tmp $@
	@grep '^# [0-9]' $@

.PHONY: eco-report
eco-report: $(ECO_BUILD)/reports/spares_placed.tsv
