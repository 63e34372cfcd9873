# LAYOUT
# Each stage is one laypnr session on the flow's OpenROAD scripts; it reads the
# database that the stage before it saved in the level's layout folder.
LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_THREADS := 8

SLICE_LAYOUT := build/slice/layout
TOP_LAYOUT := build/top/layout
SLICE_NETLIST := build/slice/synth/mattoon_slice.v
TOP_NETLIST := build/top/synth/mattoon_p2p.v

FLOW_COMMON := $(wildcard flow/common/*.tcl)
SLICE_FLOW := $(FLOW_COMMON) $(wildcard flow/slice/*.tcl) flow/slice/pin_order.txt
TOP_FLOW := $(FLOW_COMMON) $(wildcard flow/top/*.tcl) flow/top/pin_order.txt $(wildcard tools/hooks/*.tcl)

slice_layout_env = LEVEL=slice DESIGN_NAME=mattoon_slice NETLIST=$(SLICE_NETLIST) \
  SDC_FILE=constraints/slice.sdc RESULTS_DIR=$(SLICE_LAYOUT) REPORTS_DIR=$(SLICE_LAYOUT)/reports \
  NUM_CORES=$(LAYOUT_THREADS)
top_layout_env = LEVEL=top DESIGN_NAME=mattoon_p2p NETLIST=$(TOP_NETLIST) \
  SDC_FILE=constraints/top.sdc RESULTS_DIR=$(TOP_LAYOUT) REPORTS_DIR=$(TOP_LAYOUT)/reports \
  NUM_CORES=$(LAYOUT_THREADS) SLICE_CELL=mattoon_slice SLICE_ABSTRACT_DIR=$(SLICE_LAYOUT) \
  HOOK_ROUTE_REPAIR=tools/hooks/route_repair.tcl

# $(call run_stage,level,script): the log keeps the whole session, the
# console its last lines when it fails.
define run_stage
mkdir -p $(dir $@)logs
$($(1)_layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/common/$(2).tcl \
  > $(dir $@)logs/$(2).log 2>&1 || { tail -20 $(dir $@)logs/$(2).log; exit 1; }
endef

# SLICE
$(SLICE_LAYOUT)/1_floorplan.odb: $(SLICE_NETLIST) build/stamps/slice_flow.sha
	$(call run_stage,slice,floorplan)
$(SLICE_LAYOUT)/2_pins.odb: $(SLICE_LAYOUT)/1_floorplan.odb
	$(call run_stage,slice,pins)
$(SLICE_LAYOUT)/3_pdn.odb: $(SLICE_LAYOUT)/2_pins.odb
	$(call run_stage,slice,pdn)
$(SLICE_LAYOUT)/4_scan.odb: $(SLICE_LAYOUT)/3_pdn.odb
	$(call run_stage,slice,scan_swap)
$(SLICE_LAYOUT)/5_global_place.odb: $(SLICE_LAYOUT)/4_scan.odb
	$(call run_stage,slice,global_place)
$(SLICE_LAYOUT)/6_scan_stitch.odb: $(SLICE_LAYOUT)/5_global_place.odb
	$(call run_stage,slice,scan_stitch)
$(SLICE_LAYOUT)/7_spares.odb: $(SLICE_LAYOUT)/6_scan_stitch.odb
	$(call run_stage,slice,spares)
$(SLICE_LAYOUT)/8_place.odb: $(SLICE_LAYOUT)/7_spares.odb
	$(call run_stage,slice,place)

# The top is placed on the slice's abstract: its LEF and a timing view a
# corner, each corner in a session of its own, in the layout mode.
$(SLICE_LAYOUT)/mattoon_slice_SS.lib: $(SLICE_LAYOUT)/8_place.odb
	mkdir -p $(@D)/logs
	VIEW_MODE=flow $(slice_layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/common/abstract.tcl \
	  > $(@D)/logs/abstract.log 2>&1 || { tail -20 $(@D)/logs/abstract.log; exit 1; }
$(SLICE_LAYOUT)/mattoon_slice_FF.lib: $(SLICE_LAYOUT)/8_place.odb
	mkdir -p $(@D)/logs
	CORNER=FF VIEW_MODE=flow $(slice_layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/common/abstract.tcl \
	  > $(@D)/logs/abstract_FF.log 2>&1 || { tail -20 $(@D)/logs/abstract_FF.log; exit 1; }
$(SLICE_LAYOUT)/mattoon_slice.lef: $(SLICE_LAYOUT)/mattoon_slice_SS.lib

# TOP
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) build/stamps/top_flow.sha \
  $(SLICE_LAYOUT)/mattoon_slice.lef $(SLICE_LAYOUT)/mattoon_slice_SS.lib
	$(call run_stage,top,floorplan)
$(TOP_LAYOUT)/2_pins.odb: $(TOP_LAYOUT)/1_floorplan.odb
	$(call run_stage,top,pins)
$(TOP_LAYOUT)/3_pdn.odb: $(TOP_LAYOUT)/2_pins.odb
	$(call run_stage,top,pdn)
$(TOP_LAYOUT)/4_scan.odb: $(TOP_LAYOUT)/3_pdn.odb
	$(call run_stage,top,scan_swap)
$(TOP_LAYOUT)/5_global_place.odb: $(TOP_LAYOUT)/4_scan.odb
	$(call run_stage,top,global_place)
$(TOP_LAYOUT)/6_scan_stitch.odb: $(TOP_LAYOUT)/5_global_place.odb
	$(call run_stage,top,scan_stitch)
$(TOP_LAYOUT)/8_place.odb: $(TOP_LAYOUT)/6_scan_stitch.odb
	$(call run_stage,top,place)

# PIN ORDERS
# The committed pin orders are written from the RTL port lists; the pins
# stage stops on any port that its order lacks or that the design lacks.
.PHONY: pin-orders
pin-orders:
	tclsh flow/common/pin_order.tcl rtl/mattoon_slice.sv mattoon_slice flow/slice/pin_groups.tcl flow/slice/pin_order.txt
	tclsh flow/common/pin_order.tcl rtl/mattoon_p2p.sv mattoon_p2p flow/top/pin_groups.tcl flow/top/pin_order.txt

# FLOORPLAN AND SCAN CHECK
# The floorplan is judged after the scan swap, the rest on the placed DEF.
# Each case in tests/cases must make the check fail with its named item.
define check_floorplan
$($(1)_layout_env) CHECK_STAGE=floorplan CHECK_DEF=$(2)/4_scan.def $(OPENROAD) -no_splash -exit \
  scripts/check_floorplan.tcl > $(2)/reports/check_floorplan.txt 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|NOTE)' $(2)/reports/check_floorplan.txt | grep -v '^PASS'; \
  $($(1)_layout_env) CHECK_STAGE=placed CHECK_DEF=$(2)/8_place.def $(OPENROAD) -no_splash -exit \
  scripts/check_floorplan.tcl > $(2)/reports/check_placed.txt 2>&1 || status=1; \
  grep -E '^(FAIL|NOTE)|^Error' $(2)/reports/check_placed.txt; \
  tail -1 $(2)/reports/check_placed.txt; exit $$status
endef

.PHONY: layout-slice layout-top slice-abstract check-floorplan-slice check-floorplan-top check-floorplan-cases
layout-slice: $(SLICE_LAYOUT)/8_place.odb
slice-abstract: $(SLICE_LAYOUT)/mattoon_slice.lef $(SLICE_LAYOUT)/mattoon_slice_SS.lib $(SLICE_LAYOUT)/mattoon_slice_FF.lib
layout-top: $(TOP_LAYOUT)/8_place.odb

check-floorplan-slice: $(SLICE_LAYOUT)/8_place.odb
	$(call check_floorplan,slice,$(SLICE_LAYOUT))
check-floorplan-top: $(TOP_LAYOUT)/8_place.odb
	$(call check_floorplan,top,$(TOP_LAYOUT))

check-floorplan-cases: $(SLICE_LAYOUT)/8_place.odb
	@status=0; for case in tests/cases/floorplan_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: *//p' $$case); \
	  stage=$$(sed -n 's/^# stage: *//p' $$case); \
	  $(slice_layout_env) CHECK_STAGE=$${stage:-placed} CHECK_CASE=$$case \
	    CHECK_DEF=$(SLICE_LAYOUT)/$$( [ "$${stage:-placed}" = floorplan ] && echo 4_scan || echo 8_place ).def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_LAYOUT)/reports/$$(basename $$case .tcl).txt 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL $$expected " $(SLICE_LAYOUT)/reports/$$(basename $$case .tcl).txt; then \
	    echo "case $$case fails on $$expected as it must"; \
	  else \
	    echo "case $$case did not fail on $$expected"; status=1; \
	  fi; \
	done; exit $$status

# PICTURE
$(SLICE_LAYOUT)/place.png: $(SLICE_LAYOUT)/8_place.odb
	$(slice_layout_env) PICTURE_DEF=$(abspath $(SLICE_LAYOUT)/8_place.def) PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(SLICE_LAYOUT)/logs/picture.log 2>&1
$(TOP_LAYOUT)/place.png: $(TOP_LAYOUT)/8_place.odb
	$(top_layout_env) PICTURE_DEF=$(abspath $(TOP_LAYOUT)/8_place.def) PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(TOP_LAYOUT)/logs/picture.log 2>&1

# AFTER PLACEMENT
# Clock tree, global and detailed route, antenna check, fill and the final
# database, DEF, netlist and parasitics, a stage a session as before; then the
# GDS, streamed by KLayout from the DEF and the cells' own layouts. Options of
# the router's own, beyond OpenROAD's, reach the flow's scripts in the
# variables below, by stage.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The tree builder's -max_skew bounds all skew, a reserve for routing
# included, which it put at 47 ps in the slice and 75 ps at the top.
SLICE_TOOL_OPTIONS := CTS_ARGS="-max_skew 40"
TOP_TOOL_OPTIONS := CTS_ARGS="-max_skew 90"

SLICE_FINAL := build/slice/final
TOP_FINAL := build/top/final
slice_final_layout_env = $(slice_layout_env) FINAL_DIR=$(SLICE_FINAL) $(SLICE_TOOL_OPTIONS)

# The memories ship without a layout, so their cells stay empty in the GDS.
EMPTY_CELLS := 'fake.*'

# $(call stream_gds,top cell,log,extra options)
define stream_gds
$(KLAYOUT_PYTHON) flow/common/gds.py --def $< --top $(1) --platform $(PLATFORM_DIR) --allow-empty $(EMPTY_CELLS) \
  $(3) --out $@ > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# SLICE TO GDS
$(SLICE_LAYOUT)/9_cts.odb: $(SLICE_LAYOUT)/8_place.odb
	$(call run_stage,slice_final,cts)
$(SLICE_LAYOUT)/10_global_route.odb: $(SLICE_LAYOUT)/9_cts.odb
	$(call run_stage,slice_final,global_route)
$(SLICE_LAYOUT)/11_detailed_route.odb: $(SLICE_LAYOUT)/10_global_route.odb
	$(call run_stage,slice_final,detailed_route)
$(SLICE_LAYOUT)/11_route_repair.odb: $(SLICE_LAYOUT)/11_detailed_route.odb
	$(call run_stage,slice_final,route_repair)
$(SLICE_LAYOUT)/12_antenna.odb: $(SLICE_LAYOUT)/11_route_repair.odb
	$(call run_stage,slice_final,antenna)
$(SLICE_LAYOUT)/13_fill.odb: $(SLICE_LAYOUT)/12_antenna.odb
	$(call run_stage,slice_final,fill)
$(SLICE_FINAL)/mattoon_slice.def: $(SLICE_LAYOUT)/13_fill.odb
	$(call run_stage,slice_final,final)
$(SLICE_FINAL)/mattoon_slice.odb $(SLICE_FINAL)/mattoon_slice.v $(SLICE_FINAL)/mattoon_slice.spef: $(SLICE_FINAL)/mattoon_slice.def ;
$(SLICE_FINAL)/mattoon_slice.gds: $(SLICE_FINAL)/mattoon_slice.def flow/common/gds.py
	$(call stream_gds,mattoon_slice,$(SLICE_FINAL)/logs/gds.log)

# The top is signed off on views of the routed slice, each corner in a
# session of its own, with the slice's extracted parasitics and built tree.
$(SLICE_FINAL)/mattoon_slice_%.lib: $(SLICE_FINAL)/mattoon_slice.odb $(SLICE_FINAL)/mattoon_slice.spef
	mkdir -p $(@D)/logs
	CORNER=$* ABSTRACT_DB=$(SLICE_FINAL)/mattoon_slice.odb ABSTRACT_SPEF=$(SLICE_FINAL)/mattoon_slice.spef \
	  $(slice_layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/common/abstract.tcl \
	  > $(@D)/logs/abstract_$*.log 2>&1 || { tail -20 $(@D)/logs/abstract_$*.log; exit 1; }
$(SLICE_FINAL)/mattoon_slice.lef: $(SLICE_FINAL)/mattoon_slice_SS.lib

SLICE_VIEWS := $(SLICE_FINAL)/mattoon_slice.lef $(addprefix $(SLICE_FINAL)/mattoon_slice_,SS.lib TT.lib FF.lib)

# The top is laid out on views of the same routed slice in the layout mode,
# as its own constraints are there. They lack only the setup arcs of the
# scan inputs, which the layout mode leaves false.
SLICE_LAYOUT_VIEWS_DIR := $(SLICE_FINAL)/layout_views
$(SLICE_LAYOUT_VIEWS_DIR)/mattoon_slice_%.lib: $(SLICE_FINAL)/mattoon_slice.odb $(SLICE_FINAL)/mattoon_slice.spef
	mkdir -p $(@D)/logs
	CORNER=$* VIEW_MODE=flow VIEWS_DIR=$(@D) ABSTRACT_DB=$(SLICE_FINAL)/mattoon_slice.odb \
	  ABSTRACT_SPEF=$(SLICE_FINAL)/mattoon_slice.spef \
	  $(slice_layout_env) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/common/abstract.tcl \
	  > $(@D)/logs/abstract_$*.log 2>&1 || { tail -20 $(@D)/logs/abstract_$*.log; exit 1; }
$(SLICE_LAYOUT_VIEWS_DIR)/mattoon_slice.lef: $(SLICE_LAYOUT_VIEWS_DIR)/mattoon_slice_SS.lib

SLICE_LAYOUT_VIEWS := $(SLICE_LAYOUT_VIEWS_DIR)/mattoon_slice.lef \
  $(addprefix $(SLICE_LAYOUT_VIEWS_DIR)/mattoon_slice_,SS.lib TT.lib FF.lib)

# TOP TO GDS
# The top that goes to GDS is floorplanned and placed again on the routed
# slice's views, in a folder of its own; the one in $(TOP_LAYOUT) stays the
# early start on the placed views.
TOP_FINAL_LAYOUT := build/top/layout_final
top_final_layout_env = $(top_layout_env) RESULTS_DIR=$(TOP_FINAL_LAYOUT) REPORTS_DIR=$(TOP_FINAL_LAYOUT)/reports \
  SLICE_ABSTRACT_DIR=$(SLICE_LAYOUT_VIEWS_DIR) FINAL_DIR=$(TOP_FINAL) $(TOP_TOOL_OPTIONS)

$(TOP_FINAL_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) build/stamps/top_flow.sha $(SLICE_LAYOUT_VIEWS) $(SLICE_VIEWS)
	$(call run_stage,top_final,floorplan)
$(TOP_FINAL_LAYOUT)/2_pins.odb: $(TOP_FINAL_LAYOUT)/1_floorplan.odb
	$(call run_stage,top_final,pins)
$(TOP_FINAL_LAYOUT)/3_pdn.odb: $(TOP_FINAL_LAYOUT)/2_pins.odb
	$(call run_stage,top_final,pdn)
$(TOP_FINAL_LAYOUT)/4_scan.odb: $(TOP_FINAL_LAYOUT)/3_pdn.odb
	$(call run_stage,top_final,scan_swap)
$(TOP_FINAL_LAYOUT)/5_global_place.odb: $(TOP_FINAL_LAYOUT)/4_scan.odb
	$(call run_stage,top_final,global_place)
$(TOP_FINAL_LAYOUT)/6_scan_stitch.odb: $(TOP_FINAL_LAYOUT)/5_global_place.odb
	$(call run_stage,top_final,scan_stitch)
$(TOP_FINAL_LAYOUT)/8_place.odb: $(TOP_FINAL_LAYOUT)/6_scan_stitch.odb
	$(call run_stage,top_final,place)
$(TOP_FINAL_LAYOUT)/9_cts.odb: $(TOP_FINAL_LAYOUT)/8_place.odb
	$(call run_stage,top_final,cts)
$(TOP_FINAL_LAYOUT)/10_global_route.odb: $(TOP_FINAL_LAYOUT)/9_cts.odb
	$(call run_stage,top_final,global_route)
$(TOP_FINAL_LAYOUT)/11_detailed_route.odb: $(TOP_FINAL_LAYOUT)/10_global_route.odb
	$(call run_stage,top_final,detailed_route)
$(TOP_FINAL_LAYOUT)/11_route_repair.odb: $(TOP_FINAL_LAYOUT)/11_detailed_route.odb
	$(call run_stage,top_final,route_repair)
$(TOP_FINAL_LAYOUT)/12_antenna.odb: $(TOP_FINAL_LAYOUT)/11_route_repair.odb
	$(call run_stage,top_final,antenna)
$(TOP_FINAL_LAYOUT)/13_fill.odb: $(TOP_FINAL_LAYOUT)/12_antenna.odb
	$(call run_stage,top_final,fill)
$(TOP_FINAL)/mattoon_p2p.def: $(TOP_FINAL_LAYOUT)/13_fill.odb
	$(call run_stage,top_final,final)
$(TOP_FINAL)/mattoon_p2p.odb $(TOP_FINAL)/mattoon_p2p.v $(TOP_FINAL)/mattoon_p2p.spef: $(TOP_FINAL)/mattoon_p2p.def ;
$(TOP_FINAL)/mattoon_p2p.gds: $(TOP_FINAL)/mattoon_p2p.def $(SLICE_FINAL)/mattoon_slice.gds flow/common/gds.py
	$(call stream_gds,mattoon_p2p,$(TOP_FINAL)/logs/gds.log,--lef $(SLICE_FINAL)/mattoon_slice.lef --gds $(SLICE_FINAL)/mattoon_slice.gds)

.PHONY: final-slice final-top
final-slice: $(SLICE_FINAL)/mattoon_slice.gds $(SLICE_VIEWS)
final-top: $(TOP_FINAL)/mattoon_p2p.gds

# SUPPLY BUMPS
# The top's IR-drop analysis feeds at its bumps. Their feed points are written
# from the routed top's grid into a file that the sign-off configuration
# includes, and committed; rerun after a change of the top's grid or size.
.PHONY: bumps
bumps: $(TOP_FINAL_LAYOUT)/3_pdn.odb $(SLICE_FINAL)/mattoon_slice.def
	BUMP_DB=$< BUMP_SLICE_DEF=$(SLICE_FINAL)/mattoon_slice.def BUMP_OUTPUT=signoff/top_bumps.toml \
	  $(LAYPNR) -threads 1 -exit flow/top/bumps.tcl > $(TOP_FINAL_LAYOUT)/logs/bumps.log 2>&1 || { tail -20 $(TOP_FINAL_LAYOUT)/logs/bumps.log; exit 1; }
	tail -1 $(TOP_FINAL_LAYOUT)/logs/bumps.log

# ROUTED CHECK
# The floorplan and scan check of CI, run again on the routed DEFs of both
# levels by the full sign-off, for either revision.
ROUTED_SLICE_DEF ?= $(SLICE_FINAL)/mattoon_slice.def
ROUTED_TOP_DEF ?= $(TOP_FINAL)/mattoon_p2p.def

.PHONY: check-floorplan-routed
check-floorplan-routed: $(ROUTED_SLICE_DEF) $(ROUTED_TOP_DEF)
	@status=0; \
	$(slice_layout_env) CHECK_STAGE=placed CHECK_DEF=$(ROUTED_SLICE_DEF) $(OPENROAD) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(dir $(ROUTED_SLICE_DEF))check_floorplan.txt 2>&1 || status=1; \
	grep -E '^(FAIL|NOTE)|^Error' $(dir $(ROUTED_SLICE_DEF))check_floorplan.txt; tail -1 $(dir $(ROUTED_SLICE_DEF))check_floorplan.txt; \
	$(top_final_layout_env) CHECK_STAGE=placed CHECK_DEF=$(ROUTED_TOP_DEF) $(OPENROAD) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(dir $(ROUTED_TOP_DEF))check_floorplan.txt 2>&1 || status=1; \
	grep -E '^(FAIL|NOTE)|^Error' $(dir $(ROUTED_TOP_DEF))check_floorplan.txt; tail -1 $(dir $(ROUTED_TOP_DEF))check_floorplan.txt; \
	exit $$status

# ROUTED PICTURES
# The routed layouts with their signal and clock wires, for the README.
.PHONY: pictures-routed
pictures-routed: $(SLICE_FINAL)/mattoon_slice.def $(TOP_FINAL)/mattoon_p2p.def
	$(slice_layout_env) PICTURE_WIRES=1 PICTURE_DEF=$(abspath $(SLICE_FINAL)/mattoon_slice.def) \
	  PICTURE_PNG=$(abspath doc/images/slice_routed.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(SLICE_FINAL)/logs/picture.log 2>&1
	$(top_final_layout_env) PICTURE_WIRES=1 PICTURE_WIDTH=1200 PICTURE_DEF=$(abspath $(TOP_FINAL)/mattoon_p2p.def) \
	  PICTURE_PNG=$(abspath doc/images/top_routed.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(TOP_FINAL)/logs/picture.log 2>&1
