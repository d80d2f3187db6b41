# Derivative with 16 PA gain states: the delivered function (the patches in
# eco/) with deeper weight banks and a wider gain state (the patch in
# gain16/), applied in that order to a copy of the sources, then synthesized
# at the released clocks

GAIN16_PATCHES := $(sort $(wildcard gain16/*.patch))
GAIN16_DIR := build/gain16
GAIN16_SRC := $(GAIN16_DIR)/src
GAIN16_COPIED := rtl tb model tests design.json designs

# the derivative's design descriptions, in the build folder beside the copy
GAIN16_DESIGN := $(GAIN16_DIR)/design.json
GAIN16_CHAIN_DESIGN := $(GAIN16_DIR)/brx_chain.json

$(GAIN16_DIR)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(GAIN16_PATCHES) \
	  $(shell find $(GAIN16_COPIED) -type f -not -name '*.pyc' | sort),)

$(GAIN16_SRC)/design.json: $(GAIN16_DIR)/src.sha256
	rm -rf $(GAIN16_SRC) && mkdir -p $(GAIN16_SRC)
	cp -r $(GAIN16_COPIED) $(GAIN16_SRC)/
	for patch in $(ECO_PATCHES) $(GAIN16_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(GAIN16_SRC) < $$patch || exit 1; done

$(GAIN16_DESIGN) $(GAIN16_CHAIN_DESIGN) &: $(GAIN16_SRC)/design.json scripts/fast_design.py
	python3 scripts/fast_design.py $(GAIN16_SRC)/design.json $(GAIN16_SRC) $(GAIN16_DESIGN) --variant gain16
	python3 scripts/fast_design.py $(GAIN16_SRC)/designs/brx_chain.json $(GAIN16_SRC) $(GAIN16_CHAIN_DESIGN) \
	  --variant gain16 --runs-from $(GAIN16_SRC)/design.json

# synthesis, with the deeper bank's Liberty in place of the released one
gain16_files = $(addprefix $(GAIN16_SRC)/,$(filter-out rtl/macros/%,$(call design_files,$(1))))
GAIN16_TOP_RTL = $(call gain16_files,$(GAIN16_SRC)/design.json)
GAIN16_CHAIN_RTL = $(call gain16_files,$(GAIN16_SRC)/designs/brx_chain.json)
GAIN16_CHAIN_SDC ?= constraints/brx_chain_gain16.sdc
GAIN16_TOP_SDC ?= constraints/brisling_rxic_gain16.sdc
GAIN16_SYNTH_MACROS := fakeram_256x64 fakeregfile_128x64

$(GAIN16_DIR)/synth_chain/brx_chain.v $(GAIN16_DIR)/synth_top/brisling_rxic.v: SYNTH_MACROS = $(GAIN16_SYNTH_MACROS)

$(GAIN16_DIR)/synth_chain/inputs.sha256: FORCE $(GAIN16_SRC)/design.json
	$(call content_stamp,$@,$(GAIN16_CHAIN_RTL) $(GAIN16_CHAIN_SDC) tools/synth.tcl tools/tools.mk,$(CHAIN_SYNTH_SETTINGS) $(GAIN16_SYNTH_MACROS))

$(GAIN16_DIR)/synth_chain/brx_chain.v: $(GAIN16_DIR)/synth_chain/inputs.sha256
	$(call run_synth,brx_chain,$(GAIN16_DIR)/synth_chain,$(GAIN16_CHAIN_RTL),$(GAIN16_CHAIN_SDC),,,$(CHAIN_RESETS),$(CHAIN_SYNTH_POWER))

$(GAIN16_DIR)/synth_top/inputs.sha256: FORCE $(GAIN16_SRC)/design.json
	$(call content_stamp,$@,$(GAIN16_TOP_RTL) $(GAIN16_TOP_SDC) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_SETTINGS) $(GAIN16_SYNTH_MACROS))

$(GAIN16_DIR)/synth_top/brisling_rxic.v: $(GAIN16_DIR)/synth_top/inputs.sha256
	$(call run_synth,brisling_rxic,$(GAIN16_DIR)/synth_top,$(GAIN16_TOP_RTL),$(GAIN16_TOP_SDC),brx_chain,,$(TOP_RESETS))

.PHONY: gain16-src gain16-synth-chain gain16-synth-top
gain16-src: $(GAIN16_DESIGN) $(GAIN16_CHAIN_DESIGN)
gain16-synth-chain: $(GAIN16_DIR)/synth_chain/brx_chain.v
gain16-synth-top: $(GAIN16_DIR)/synth_top/brisling_rxic.v
