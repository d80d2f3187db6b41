# Place-and-route tool for the layout stages in flow/flow.mk
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)

# Tool-specific steps that the stages call by name (hook NAME in flow/common.tcl)
PNR_HOOKS ?= $(CURDIR)/tools/pnr_hooks.tcl
