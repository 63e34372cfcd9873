SHELL := /bin/bash
.DEFAULT_GOAL := help

# CONTENT STAMPS
# A stamp's date moves only when the content of its files changes, so a
# stage is redone for a changed input and not for a touched one.
FORCE:
build/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk
include tools/layout.mk
include model/model.mk

STAMP_slice_synth = $(SLICE_RTL) constraints/slice.sdc tools/synth.tcl tools/libraries.tcl
STAMP_top_synth = $(TOP_RTL) constraints/top.sdc tools/synth.tcl tools/libraries.tcl
STAMP_slice_flow = constraints/slice.sdc $(SLICE_FLOW)
STAMP_top_flow = constraints/top.sdc $(TOP_FLOW)

.PHONY: help bench lint check-lock early-slice early-top function-slice function-top \
  eqcheck-placed-slice ci signoff signoff-slice signoff-top

help:
	@echo "make ci        checks run on every landing (about 20 minutes)"
	@echo "make bench     every testbench run in the simulator"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   every level rebuilt and signed off (hours)"

# TESTBENCH
bench:
	tb/run.sh

# SIGN-OFF, FUNCTION AND EARLY CHECKS
function-slice:
	signoff run signoff/slice.toml --only lock,design,bench,mutants

function-top:
	signoff run signoff/top.toml --only lock,design,bench

early-slice: $(SLICE_LAYOUT)/5_global_place.odb
	signoff run signoff/slice.toml --early $(SLICE_LAYOUT)/5_global_place.def

early-top: build/top/synth/mattoon_p2p.v
	signoff run signoff/top.toml --early build/top/synth/mattoon_p2p.v

# CONTINUOUS INTEGRATION
ci: bench function-slice function-top early-slice early-top eqcheck-placed-slice check-floorplan-slice check-floorplan-cases

# FULL SIGN-OFF
signoff-slice: layout-slice
	signoff run signoff/slice.toml

signoff-top: layout-top
	signoff run signoff/top.toml

signoff: signoff-slice signoff-top
