# ECO REVISION: LAYOUT
# The arbiter's aging rule is patched into the routed base slice by a script:
# the patch plan finds the grant logic's nets in the base netlist by their
# function and checks the patched netlist against the ECO revision's
# synthesis, then the ECO stage edits, places and routes the base database
# incrementally, and the base flow's antenna, fill and final stages finish it.
ECO_BUILD ?= build/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_SLICE_SYNTH ?= $(ECO_BUILD)/slice/synth
ECO_SLICE_RTL ?= $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_SLICE_LAYOUT := $(ECO_BUILD)/slice/layout
ECO_SLICE_FINAL := $(ECO_BUILD)/slice/final
ECO_PLAN := $(ECO_SLICE_LAYOUT)/eco_plan.tcl
PLAN_PYTHON ?= python3

# BASE DATABASE
# The ECO starts from whatever routed base the final stage left, and runs
# again when its content changes. It never rebuilds the base itself.
ECO_BASE_FILES := $(SLICE_FINAL)/mattoon_slice.odb $(SLICE_FINAL)/mattoon_slice.v $(SLICE_FINAL)/mattoon_slice.spef \
  $(SLICE_FINAL)/mattoon_slice.def $(SLICE_LAYOUT)/9_cts.chains
STAMP_eco_base = $(ECO_BASE_FILES)
STAMP_eco_flow = constraints/slice.sdc $(wildcard flow/eco/*) flow/common/platform.tcl flow/common/util.tcl \
  flow/common/corners.tcl flow/common/stages.tcl flow/common/settings.tcl flow/common/antenna.tcl \
  flow/common/fill.tcl flow/common/final.tcl flow/slice/settings.tcl tools/eco_layout.mk

# PATCH PLAN
$(ECO_PLAN): build/stamps/eco_base.sha $(ECO_SLICE_SYNTH)/mattoon_slice.v flow/eco/plan.py
	mkdir -p $(@D)/logs
	$(PLAN_PYTHON) flow/eco/plan.py --base $(SLICE_FINAL)/mattoon_slice.v --reference $(ECO_SLICE_SYNTH)/mattoon_slice.v \
	  --platform $(PLATFORM_DIR) --plan $@ > $(@D)/logs/plan.log 2>&1 || { tail -20 $(@D)/logs/plan.log; rm -f $@; exit 1; }
	grep -E 'no net carries|root|masked|round|written' $(@D)/logs/plan.log

ECO_SLICE_VIEWS := $(ECO_SLICE_FINAL)/mattoon_slice.lef $(addprefix $(ECO_SLICE_FINAL)/mattoon_slice_,SS.lib TT.lib FF.lib)

.PHONY: eco-plan-slice eco-slice check-eco-diff check-eco-diff-cases
eco-plan-slice: $(ECO_PLAN)
eco-slice: $(ECO_SLICE_FINAL)/mattoon_slice.gds $(ECO_SLICE_LAYOUT)/9_cts.chains $(ECO_SLICE_VIEWS)

# CELLS TOUCHED
# The base and the ECO DEF compared cell by cell: the specification's limit
# on cells added or moved, and no clock cell changed. Each case in
# tests/cases/eco_diff_*.tcl must make the comparison fail on the item that
# it names.
ECO_DIFF = $(TCLSH) scripts/eco_diff.tcl -base $(SLICE_FINAL)/mattoon_slice.def -eco $(ECO_SLICE_FINAL)/mattoon_slice.def

check-eco-diff: $(ECO_SLICE_FINAL)/mattoon_slice.def
	@mkdir -p $(ECO_BUILD)/checks
	set -o pipefail; $(ECO_DIFF) | tee $(ECO_BUILD)/checks/eco_diff.txt

check-eco-diff-cases: $(ECO_SLICE_FINAL)/mattoon_slice.def
	@mkdir -p $(ECO_BUILD)/checks/cases; status=0; \
	for file in tests/cases/eco_diff_*.tcl; do \
	  name=$$(basename $${file%.*}); \
	  expected=$$(sed -n 's/^# expect: *//p' $$file); \
	  $(ECO_DIFF) -case $$file > $(ECO_BUILD)/checks/cases/$$name.txt 2>&1; \
	  result=$$?; \
	  $(call judge_case,$(ECO_BUILD)/checks/cases/$$name.txt); \
	done; exit $$status

# ECO TOP
# The base top stands as it is, with the ECO slice in place of the base
# slice. The ECO keeps the slice's outline, pins and abstract, which the rule
# compares, so the top's cells, tree and wiring need no change and only the
# GDS is merged again. Should the abstracts differ, the top must be laid out
# again on the ECO views, and the rule stops.
ECO_TOP_FINAL := $(ECO_BUILD)/top/final

SAME_ABSTRACT = cmp $(SLICE_FINAL)/mattoon_slice.lef

$(ECO_TOP_FINAL)/mattoon_p2p.def: $(TOP_FINAL)/mattoon_p2p.def $(ECO_SLICE_VIEWS)
	$(SAME_ABSTRACT) $(ECO_SLICE_FINAL)/mattoon_slice.lef
	mkdir -p $(@D)/logs
	cp $(addprefix $(TOP_FINAL)/mattoon_p2p.,def v spef odb) $(@D)/
$(ECO_TOP_FINAL)/mattoon_p2p.v $(ECO_TOP_FINAL)/mattoon_p2p.spef $(ECO_TOP_FINAL)/mattoon_p2p.odb: $(ECO_TOP_FINAL)/mattoon_p2p.def ;
$(ECO_TOP_FINAL)/mattoon_p2p.gds: $(ECO_TOP_FINAL)/mattoon_p2p.def $(ECO_SLICE_FINAL)/mattoon_slice.gds flow/common/gds.py
	$(call stream_gds,mattoon_p2p,$(@D)/logs/gds.log,--lef $(ECO_SLICE_FINAL)/mattoon_slice.lef --gds $(ECO_SLICE_FINAL)/mattoon_slice.gds)

.PHONY: eco-top check-eco-top-cases
eco-top: $(ECO_TOP_FINAL)/mattoon_p2p.gds

# The comparison must stop the rule on an ECO slice LEF in which one pin
# shape has moved by one grid step.
check-eco-top-cases: $(ECO_SLICE_FINAL)/mattoon_slice.lef
	@mkdir -p $(ECO_BUILD)/checks/cases
	awk '/^ *PIN / && !done { pin = 1 } pin && /RECT/ && !done { split($$0, field, " "); sub(field[2], sprintf("%.3f", field[2] + 0.001)); done = 1 } { print }' \
	  $(ECO_SLICE_FINAL)/mattoon_slice.lef > $(ECO_BUILD)/checks/cases/slice_pin_moved.lef
	@if $(SAME_ABSTRACT) $(ECO_BUILD)/checks/cases/slice_pin_moved.lef; then \
	  echo "ECO TOP CASE FAIL: a moved slice pin passed the comparison"; exit 1; \
	else echo "ECO TOP CASE PASS: a moved slice pin stops the rule"; fi
