# FLAT TIMING
# The routed top with the routed slice netlist in each of its four instances,
# each level with its own parasitics, timed in every mode at SS and FF. Trial
# runs on placed netlists take FLAT_OPTIONS=-no_parasitics, which fails every
# item.
FLAT_TOP_NETLIST ?= build/top/final/mattoon_p2p.v
FLAT_TOP_SPEF ?= build/top/final/mattoon_p2p.spef
FLAT_SLICE_NETLIST ?= build/slice/final/mattoon_slice.v
FLAT_SLICE_SPEF ?= build/slice/final/mattoon_slice.spef
# The plain timer, because openroad keeps the hierarchy only in a linking mode
# that leaves every net across a slice's edge without parasitics.
FLAT_TIMER ?= sta
FLAT_THREADS := 4
FLAT_BUILD ?= build/checks/flat
FLAT_OPTIONS ?=
TCLSH ?= tclsh

# $(call flat_timing,work folder,further options)
flat_timing = $(TCLSH) scripts/flat_timing.tcl -top_netlist $(FLAT_TOP_NETLIST) -top_spef $(FLAT_TOP_SPEF) \
  -slice_netlist $(FLAT_SLICE_NETLIST) -slice_spef $(FLAT_SLICE_SPEF) -timer $(FLAT_TIMER) -threads $(FLAT_THREADS) \
  -work $(1) $(2)

.PHONY: check-flat check-flat-cases

check-flat:
	@mkdir -p $(FLAT_BUILD)
	set -o pipefail; $(call flat_timing,$(FLAT_BUILD)/run,$(FLAT_OPTIONS)) | tee $(FLAT_BUILD)/flat_timing.txt

# FAILING CASES
# Each case names the item that it must fail ('expect:') and may name the one
# session that it runs in ('session: MODE CORNER', func SS when none is given).
# The target passes only when every case makes the check fail on that item.
check-flat-cases:
	@mkdir -p $(FLAT_BUILD)/cases; status=0; \
	for file in tests/cases/flat_*.tcl; do \
	  name=$$(basename $${file%.*}); \
	  work=$(FLAT_BUILD)/cases/$$name; \
	  expected=$$(sed -n 's/^# expect: *//p' $$file); \
	  session=$$(sed -n 's/^# session: *//p' $$file); \
	  set -- $${session:-func SS}; \
	  $(call flat_timing,$$work,-modes $$1 -corners $$2 -case $$file) > $$work.txt 2>&1; \
	  result=$$?; \
	  $(call judge_case,$$work.txt); \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT CASES PASS: every case failed as expected"; \
	else echo "FLAT CASES FAIL: some case did not fail as expected"; fi; \
	exit $$status

# HAND-OFF INPUTS
# Each case in tests/cases/handoff_*.tcl must make the input check of the base
# slice's hand-off fail on the item that it names.
.PHONY: check-handoff-cases
check-handoff-cases:
	@mkdir -p build/checks/cases; status=0; \
	for file in tests/cases/handoff_*.tcl; do \
	  name=$$(basename $${file%.*}); \
	  expected=$$(sed -n 's/^# expect: *//p' $$file); \
	  $(TCLSH) scripts/handoff_inputs.tcl -level slice -def $(SLICE_FINAL)/mattoon_slice.def \
	    -report build/signoff/slice/report.json -case $$file $(handoff_inputs.base.slice) > build/checks/cases/$$name.txt 2>&1; \
	  result=$$?; \
	  $(call judge_case,build/checks/cases/$$name.txt); \
	done; exit $$status
