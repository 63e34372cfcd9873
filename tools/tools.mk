# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TCLSH ?= tclsh
TOOL_THREADS ?= 4

# The simulator runs four-state from a file list; a verilated build takes Verilator's options.
POPPY_SIM = $(POPPY) sim --threads 1
POPPY_VERILATE = $(POPPY) verilate -j $(TOOL_THREADS)

# The router takes OpenROAD's command line and scripts.
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# SOURCES
# Each level's RTL is the file list of its design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call design_files,slice)
TOP_RTL := $(call design_files,top)

# CELL MODELS FOR SIMULATION
# The kit models only its regular-threshold cells. The LVT and SLVT names are made at run time in
# the build folder from those models, with the shared primitives left in the originals.
ASAP7_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SIM_CELLS := $(ASAP7_MODELS) build/sim/asap7_L.v build/sim/asap7_SL.v

build/sim/asap7_%.v: $(ASAP7_MODELS)
	mkdir -p $(@D)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SYNTHESIS
# The slice is built alone. The top is built with the slice as a black box, whose timing comes
# from the slice's own views in layout.
build/slice/synth/mattoon_slice.v: build/stamps/slice_synth.sha
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top mattoon_slice -sdc constraints/slice.sdc -out $(@D) -threads $(TOOL_THREADS) -reset rst_core_n \
	  $(SLICE_RTL) > $(@D)/synth.log 2>&1; status=$$?; grep -E '^(ERROR|Note: \[FLOW-04)' $(@D)/synth.log; exit $$status

build/top/synth/mattoon_p2p.v: build/stamps/top_synth.sha
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top mattoon_p2p -sdc constraints/top.sdc -out $(@D) -threads $(TOOL_THREADS) -reset rst_core_n \
	  -reset rst_ref_n -blackbox mattoon_slice $(TOP_RTL) > $(@D)/synth.log 2>&1; status=$$?; grep -E '^(ERROR|Note: \[FLOW-04)' $(@D)/synth.log; exit $$status

.PHONY: synth-slice synth-top eqcheck-slice eqcheck-top
synth-slice: build/slice/synth/mattoon_slice.v
synth-top: build/top/synth/mattoon_p2p.v

# EQUIVALENCE
# Each synthesized netlist against its RTL, from a reset and with the test controls low.
# Only a proof passes.
eqcheck-slice: build/slice/synth/mattoon_slice.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(TCLSH) tools/eqcheck.tcl -top mattoon_slice -netlist $< -stages $(<D)/stages -work build/slice/eqcheck \
	  -clock clk_core -reset rst_core_n=0 -hold scan_mode=0 -threads $(TOOL_THREADS) -wall 3600 $(SLICE_RTL)

eqcheck-top: build/top/synth/mattoon_p2p.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(TCLSH) tools/eqcheck.tcl -top mattoon_p2p -netlist $< -stages $(<D)/stages -work build/top/eqcheck \
	  -clock clk_core -clock clk_ref -reset rst_core_n=0 -reset rst_ref_n=0 -hold scan_mode=0 -blackbox mattoon_slice \
	  -threads $(TOOL_THREADS) -wall 3600 $(TOP_RTL)

# The last netlist of the placement flow that CI runs, with the scan chains stitched and scan_en low.
.PHONY: equiv-placed-slice tools-present
equiv-placed-slice: build/slice/layout/8_place.odb
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(TCLSH) tools/eqcheck.tcl -top mattoon_slice -netlist build/slice/layout/8_place.v \
	  -stages build/slice/synth/stages -work build/slice/eqcheck_placed -clock clk_core -reset rst_core_n=0 -hold scan_mode=0 \
	  -scan_out scan_out \
	  -threads $(TOOL_THREADS) -wall 3600 $(SLICE_RTL)

# TOOLS ON THIS MACHINE
tools-present:
	@for command in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done
