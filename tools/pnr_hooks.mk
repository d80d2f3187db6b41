# Place-and-route tool for the layout stages in flow/flow.mk
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
