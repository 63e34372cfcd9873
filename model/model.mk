MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_RUNS ?=

# Protocol models, outside CI: tclsh, rumur and a C compiler
.PHONY: model
model:
	tclsh $(MODEL_DIR)/run_models.tcl $(MODEL_BUILD) $(MODEL_RUNS)
