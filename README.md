# Mattoon-P2P

Mattoon-P2P is the peer-to-peer address steering and completion merge unit of a 128-lane PCIe Gen5 switch. It serves four x16 ports. Each port has a slice, a hardened partition placed four times, which steers request headers through 16 programmable windows onto the fabric, splits them at window and interleave boundaries, and merges the completions of split reads back into address order through an 8 KB merge buffer. The top level holds the configuration unit, tag-release collection and a 1,024-tag completion timeout tracker. The target is ASAP7 at 1.0 GHz with 32 SRAMs.

![Placed slice](doc/images/slice_place.png)

The placed slice (245.8 x 189.5 um): the two merge-buffer banks stand in columns on the west and east sides, the tag-table and parent-state register files along the north edge. The placed top is in `doc/images/top_place.png`.

## Status

The RTL, testbench, models, constraints and the layout flow through placement are in place at both levels, at full size. Clock trees, routing, GDS and the full sign-off run have not been built yet, so nothing is signed off. Figures come from commit 112a6ba.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, `clk_core` | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice +49 ps, top +36 ps after placement, ideal clocks | `runs/02`, `runs/03` |
| hold at SS and FF | met | not run: no clock tree yet | |
| header rate | 995 permille or more | 1000 | bench `workload`, seed 1 |
| completion beat rate | 995 permille or more | 982, missed (1000 with in-order completions) | bench `workload`, seed 1 |
| header latency | 6 cycles at most | 5 | bench `latency` |
| completion latency | 8 cycles at most | 5 | bench `latency` |
| slice utilization | 46% at the start | 46.0% at floorplan, 47.4% placed | `runs/02` |
| channels between slices | 12 um at most | 11.7 um | `runs/03` |
| SLVT share | 32% of cells at most | slice 5.2%, top 0.3% (synthesis) | `runs/02` |
| static IR drop | 3% per rail, 0.8% slice and 2.2% top | not run | |
| global routing overflow | zero | not run | |
| slice size | about 28,000 cells; sign-off allows 84,000 synthesized | 82,122 synthesized, 89,239 placed | `runs/01`, `runs/02` |
| top size | about 10,000 cells; sign-off allows 30,000 synthesized | 18,727 synthesized, 23,173 placed | `runs/03` |
| sign-off | SIGNOFF PASS at both levels | not run in full; open items in `signoff/pending` | |

The slice is about three times the specification's cell estimate. The 512-bit completion datapath needs a receive queue, four stage registers, the realign carry, the release queue and an output skid register, which with the windows and the non-posted queue come to about 21,900 flops. The synthesized count stays under sign-off's ceiling of 1.5 times the planned 56,000 cells.

### Open

- The completion beat rate is 982 permille with split reads answered out of order: a buffer write can leave an output cycle empty that a drained beat does not fill in time.
- Clock trees, routing, GDS, the slice's final timing views and the full sign-off at both levels.
- The project's own sign-off scripts (scan shift through every chain, the four-state reset check, flat timing, IR drop of both levels added) and coverage in CI.
- RTL freeze has not been declared.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator and, for the protocol models, the Debian package `rumur`. Everything is built under `build/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: lock, design, bench and mutants through sign-off, the slice's flow through placement with its equivalence proof, the early sign-off of both levels and the floorplan check |
| `make bench` | every testbench run in the simulator (`tb/run.sh`) |
| `make model` | the two Murphi models, outside CI |
| `make layout-slice`, `make layout-top` | synthesis and layout through placement |
| `make signoff` | every level rebuilt and signed off |

CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memory, clock-gate and synchronizer wrappers; `rtl/macros/` holds our models of the kit's SRAMs |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the merge protocol and the parent-state pipeline |
| `constraints/` | SDC of both levels, by clock and interface, for the modes func and shift |
| `flow/` | layout scripts, one per stage, and the committed pin orders |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the locked limits |
| `doc/` | the plan, the interface note, integration notes and the review table |
| `runs/` | run records |
| `tools/` | tool-specific scripts and make includes |
| `scripts/`, `tests/cases/` | the floorplan and scan check and its failing cases |
