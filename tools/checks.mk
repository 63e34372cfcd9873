# PROJECT CHECKS
# Scan shift through every chain, the four-state reset check of the top and the
# Vt mix. Each script prints PASS or FAIL for every item and a summary line,
# and exits non-zero on any failure.
CHECKS_BUILD ?= build/checks
CHECK_THREADS := 4
CHECK_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify

# SCAN SHIFT
# CI runs them on the placed netlists and DEFs; the full sign-off passes the
# routed ones, whose chains the clock-tree stage reordered by leaf. The
# netlists run with the kit's cell models and our macro models. At the top
# each slice is its own netlist, and its chains join the top's at the indices
# that the interface gives.
CHECK_SLICE_NETLIST ?= $(SLICE_LAYOUT)/8_place.v
CHECK_SLICE_CHAINS ?= $(SLICE_LAYOUT)/7_spares.chains
CHECK_TOP_NETLIST ?= $(TOP_LAYOUT)/8_place.v
CHECK_TOP_CHAINS ?= $(TOP_LAYOUT)/6_scan_stitch.chains
SCAN_MODELS = $(SIM_CELLS) $(wildcard rtl/macros/*.sv)
scan_slice_inputs = -netlist $(CHECK_SLICE_NETLIST) -chains $(CHECK_SLICE_CHAINS)
scan_top_inputs = -netlist $(CHECK_TOP_NETLIST) -chains $(CHECK_TOP_CHAINS) \
  -blocks "u_slice0 6 u_slice1 30 u_slice2 54 u_slice3 78" \
  -block_netlist $(CHECK_SLICE_NETLIST) -block_chains $(CHECK_SLICE_CHAINS)

# $(call scan_shift,level,work folder,further options)
scan_shift = $(TCLSH) scripts/scan_shift.tcl $(scan_$(1)_inputs) -work $(2) -bench tests/scan_shift_tb.sv \
  -models "$(SCAN_MODELS)" -simulator "$(CHECK_SIM) --top scan_shift_tb" $(3)

# FOUR-STATE RESET
# The top from an unknown start, as RTL and as the placed netlists of both
# levels. A failing case is a module of its own beside the bench.
xcheck_rtl = -sources "$(TOP_RTL) $(wildcard rtl/macros/*.sv) $(SIM_CELLS)"
xcheck_placed = -sources "$(wildcard rtl/macros/*.sv) $(SIM_CELLS)" -netlists "$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)"

# $(call xcheck,work folder,further tops,design and further options)
xcheck = $(TCLSH) scripts/xcheck.tcl -top_rtl rtl/mattoon_p2p.sv -bench tests/xcheck_tb.sv -work $(1) -limit_s 300 \
  -simulator "$(CHECK_SIM) --top xcheck_tb $(2)" $(3)

# VT MIX
VT_DEFS ?= $(SLICE_LAYOUT)/8_place.def $(TOP_LAYOUT)/8_place.def
vt_mix = $(TCLSH) scripts/vt_mix.tcl -defs "$(1)" -descriptions "designs/slice.json designs/top.json" $(2)

.PHONY: check-scan-slice check-scan-top check-xprop check-xprop-placed check-vt check-own-cases

check-scan-slice: $(SLICE_LAYOUT)/8_place.odb build/sim/asap7_L.v build/sim/asap7_SL.v
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(call scan_shift,slice,$(CHECKS_BUILD)/scan_slice) | tee $(CHECKS_BUILD)/scan_slice.txt

check-scan-top: $(TOP_LAYOUT)/8_place.odb $(SLICE_LAYOUT)/8_place.odb build/sim/asap7_L.v build/sim/asap7_SL.v
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(call scan_shift,top,$(CHECKS_BUILD)/scan_top) | tee $(CHECKS_BUILD)/scan_top.txt

check-xprop: build/sim/asap7_L.v build/sim/asap7_SL.v
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(call xcheck,$(CHECKS_BUILD)/xcheck,,$(xcheck_rtl)) | tee $(CHECKS_BUILD)/xcheck.txt

check-xprop-placed: $(TOP_LAYOUT)/8_place.odb $(SLICE_LAYOUT)/8_place.odb build/sim/asap7_L.v build/sim/asap7_SL.v
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(call xcheck,$(CHECKS_BUILD)/xcheck_placed,,$(xcheck_placed)) | tee $(CHECKS_BUILD)/xcheck_placed.txt

check-vt: $(SLICE_LAYOUT)/8_place.odb $(TOP_LAYOUT)/8_place.odb
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(call vt_mix,$(VT_DEFS)) | tee $(CHECKS_BUILD)/vt_mix.txt

# FAILING CASES
# Each case names the item that it must fail ('expect:'), and a scan case its
# level ('level:', the slice when none is given). The target passes only when
# every case makes its check fail on that item.
check-own-cases: $(SLICE_LAYOUT)/8_place.odb $(TOP_LAYOUT)/8_place.odb build/sim/asap7_L.v build/sim/asap7_SL.v
	@mkdir -p $(CHECKS_BUILD)/cases; status=0; \
	for file in tests/cases/scan_*.tcl tests/cases/xcheck_*.sv tests/cases/vt_*.tcl; do \
	  name=$$(basename $${file%.*}); \
	  work=$(CHECKS_BUILD)/cases/$$name; \
	  expected=$$(sed -n 's,^\(#\|//\) expect: *,,p' $$file); \
	  level=$$(sed -n 's/^# level: *//p' $$file); \
	  case $$name in \
	    scan_*) if [ "$$level" = top ]; then \
	              $(call scan_shift,top,$$work,-case $$file) > $$work.txt 2>&1; \
	            else \
	              $(call scan_shift,slice,$$work,-case $$file) > $$work.txt 2>&1; \
	            fi ;; \
	    xcheck_*) $(call xcheck,$$work,--top xcheck_case,$(xcheck_rtl) -case $$file) > $$work.txt 2>&1 ;; \
	    vt_*) $(call vt_mix,$(SLICE_LAYOUT)/8_place.def,-case $$file) > $$work.txt 2>&1 ;; \
	  esac; \
	  result=$$?; \
	  $(call judge_case,$$work.txt); \
	done; \
	if [ $$status -eq 0 ]; then echo "OWN CASES PASS: every case failed as expected"; \
	else echo "OWN CASES FAIL: some case did not fail as expected"; fi; \
	exit $$status
