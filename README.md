# Mattoon-P2P

Mattoon-P2P is the peer-to-peer address steering and completion merge unit of a 128-lane PCIe Gen5 switch. It serves four x16 ports. Each port has a slice, a hardened partition placed four times, which steers request headers through 12 programmable windows onto the fabric, splits them at window and interleave boundaries, and merges the completions of split reads back into address order through an 8 KB merge buffer. The top level holds the configuration unit, tag-release collection and a 1,024-tag completion timeout tracker. The target is ASAP7 at 1.0 GHz with 32 SRAMs.

![Routed top](doc/images/top_routed.png)

The routed top on the grid of commit 9a56af0 (`make pictures-routed` in the clean-checkout clone): the top's own logic and the tracker SRAMs at the west end, then the four slices with the relay channels between them. The routed slice is in `doc/images/slice_routed.png`, the placed ones in `doc/images/slice_place.png` and `doc/images/top_place.png`.

## Status

The RTL is frozen at commit 39efbdd (see `doc/plan.rst`, RTL freeze): 12 windows a slice, unmatched reads through the non-posted queue, the release generation checked by the tracker, and a drain queue of sixteen. `make signoff` runs every level of both revisions, one sign-off at a time, and resumes at the first level whose inputs changed since its last finished run. The design is not signed off. The figures below come from one run of it to its end, with `SIGNOFF_OPTIONS=--record`, in a clean clone of commit dd2a782 that was moved to commit 9a56af0 (the top's new grid) while the ECO slice ran, so the base top ran on the old grid and the ECO top on the new one (run records *Clean-checkout sign-off* and *Top IR drop*). The SRAMs have typical views only, so every slack on a path through one, and the power and IR drop, are estimates.

| level | verdict | what failed |
|---|---|---|
| slice | **SIGNOFF PASS**, 27 checks, 54 minutes, peak 33.1 GB | nothing |
| top, grid of commit dd2a782 | SIGNOFF FAIL | ir: 5.79% on VDD, 4.89% on VSS against the top's 2.2% share; goals open on the beat rate |
| ECO slice | **SIGNOFF PASS**, 28 checks, frozen 7 of 7, 46 minutes, peak 33.8 GB | nothing |
| ECO top, grid of commit 9a56af0 | SIGNOFF FAIL | ir: 2.34% and 2.32%; drc: 4 M8.S.5 markers over the north band; frozen: the command stops because the ECO top's DEF is the base top's (pending, `tool:`); goals on the beat rate |
| own checks | fail | the IR sum of both levels, 3.08% a rail against 3% on the new grid; flat timing on the new grid, setup -5.2 ps at SS into u_slice2 from fab_cpl2_hdr and port-register skew 30.7 ps against 30 (a later run of the own checks in the same clone); scan shift, the four-state check, the Vt mix and the floorplan check pass |
| hand-off | stopped | the base slice's views were written; the base top's DEF had changed under its sign-off report when the clone moved |

The grid of commit 9a56af0 takes the top's IR drop from 5.79% to 2.34%, still above its share after three grids (*Top IR drop*), and lays two M8 strips 48 nm apart over the north band. Taking the VDD strips out there cleared those markers but cut the band's top row off its VDD (*Top IR drop*), so the strips stay and must be kept 80 nm apart instead. The release 1.0 is not named yet: it waits for a run in which every level has a verdict on one commit.

Targets against measured results, base and ECO revisions:

| target | specification | base | ECO | run |
|---|---|---|---|---|
| setup at SS, `clk_core` | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice +7.6 ps, top +5.8 ps on the old grid, at sign-off; flat +15.1 ps on an earlier top | slice +5.7 ps, top +15.4 ps on the new grid, at sign-off | *Clean-checkout sign-off*; *Closing repair of the top* |
| hold at SS and FF | met | slice +8.7 ps, top +12.3 ps at sign-off; flat +8.8 ps at FF on an earlier top | slice +8.7 ps, top +8.8 ps at sign-off | as above |
| header rate | 995 permille or more | 1000 | 1000 | bench `workload`, seed 1: base in the slice's sign-off run (*Clean-checkout sign-off*), ECO by `make bench-eco` at commit bea8fa9 |
| completion beat rate | 995 permille or more | 988, missed: the least of three traffic streams, 995, 990 and 988 (1000 with in-order completions); 985 to 992 over seeds 1 to 10 | 987, missed: streams 994, 987 and 992 | as above; *Beat rate over several traffic streams*, *Completion beat rate* |
| header latency | 6 cycles at most | 5 | 5 | bench `latency`, the same runs |
| completion latency | 8 cycles at most | 5 | 5 | bench `latency`, the same runs |
| aging rule | a split completion wins after 16 unsplit grants | not in this revision | 16 | bench `workload`, `FIGURE aging_grants`, the same run |
| ECO cells added or moved | 250 at most | - | 24 added, 4 removed, 15 resized, 0 moved (43 in all), no clock cell touched | sign-off's frozen check of the ECO slice, *Clean-checkout sign-off* |
| slice utilization | 46% at the start | 46.0% at floorplan; die 244.836 x 188.730 um, 46,208 um2 against the outline ceiling of 46,600 | the same outline | *Clean-checkout sign-off* |
| top outline | the strip, 214,700 um2 at most | 1,079.460 x 197.370 um, 213,053 um2 | the base top | *Closure layouts* |
| channels between slices | 12 um at most | 11.772 um | the base top | `make check-floorplan-routed` |
| SLVT share | 32% of cells at most | slice 4.48%, top 17.24%, whole block 5.79% of routed standard cells | slice 4.49%, whole block 5.80% | `make check-vt` in the clean-checkout run |
| static IR drop | 3% per rail, shared 0.8% slice and 2.2% top | slice 0.74% VDD, 0.76% VSS; top on the old grid 5.79% and 4.89%, missed | slice 0.74% and 0.76%; top on the new grid 2.34% and 2.32%, missed; 3.08% a rail together, missed (estimates: the SRAMs' power is the specification's figure) | *Clean-checkout sign-off*; *Top IR drop* |
| global routing overflow | zero | zero at both levels | zero | *Closure layouts*; *Arbiter ECO on the frozen slice* |
| router markers and DRC | none | none at either level; sign-off's drc passes on the slice and the old-grid top | none at the slice; the top on the new grid has 4 M8.S.5 markers over the north band | *Clean-checkout sign-off*; *Top IR drop* |
| slice size | about 28,000 cells; sign-off allows 84,000 synthesized | 80,954 synthesized, 100,128 placed and routed | 20 cells more | *Clean-checkout sign-off* |
| top size | about 10,000 cells; sign-off allows 30,000 synthesized | 19,299 synthesized, 45,814 placed and routed on the grid of commit 9a56af0 | the base top | *Clean-checkout sign-off* |
| scan shift, every chain | passes | 24 of 24 slice chains and 102 of 102 top chains on the routed netlists | the same on the routed ECO netlists | `make check-scan-slice`, `make check-scan-top` in the clean-checkout run |
| no control output unknown after reset | passes | passes on the routed netlists in the clean-checkout run | passes on the routed ECO netlists in the same run | `make check-xprop-placed` |
| flat timing across the hierarchy | met | on the new grid's top: func setup -5.2 ps at SS (21 endpoints from fab_cpl2_hdr into u_slice2), hold +25.5 ps at SS and +8.8 ps at FF, port-register skew 30.7 ps against 30, missed; the old grid's top gave +15.1 ps and 27.6 ps | the ECO run of this check had not finished | `make check-flat` in the clean-checkout clone, commit 92a70ec; *Closing repair of the top* |
| equivalence of the routed slice | proved | proved | proved (`make equiv-routed-eco-slice`) | sign-off's equiv check; *Arbiter ECO on the frozen slice* |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; top: SIGNOFF FAIL on ir | slice: SIGNOFF PASS; top: SIGNOFF FAIL on ir, drc, frozen (a fault of the command, pending) and goals | *Clean-checkout sign-off* |

### ECO revision

The arbiter's aging rule (interface note, Revisions) is kept as patches in `eco/` on the base RTL and testbench. On the ECO RTL the bench passes every run and prints `FIGURE aging_grants 16` (`make bench-eco` at commit bea8fa9), and its aging cases fail on the base RTL. Its workload gives a beat rate of 987 permille, the least of three streams, against the base's 988. The ECO stage patched the frozen slice's routed database with 20 cells added, none moved, 15 swapped in place to a faster threshold flavour and no clock cell touched; it routed clean, is proved equal to the patched RTL, and keeps the arbiter's worst path at +91.5 ps against the base's +91.3 (*Arbiter ECO on the frozen slice*). The ECO top is the routed base top with the ECO slice in place (`make eco-top`), since the slice's abstract is unchanged. In the clean-checkout run the ECO slice's own sign-off gave SIGNOFF PASS, with frozen 7 of 7 (ports, clock tree, placement, pins, pin order and outline unchanged) and 24 cells added, 4 removed and 15 resized. The ECO top failed as listed above. Its frozen check stops because its DEF is the base top's byte for byte, which is a fault of the command for an ECO that leaves a level's own layout unchanged, so that item is pending with a `tool:` reason; the make rule that builds the ECO top copies the base DEF and stops unless the two slice LEFs are equal, which stands in for it.

### Hand-off

`make handoff` writes the hand-off views of both revisions into `build/handoff/` from the routed results and each level's own sign-off run: databases, GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, the SPEF of each extraction corner, the SDC of each mode, timing reports at every corner and mode, chain lists and pin orders (integration notes, Hand-off files). In the clean-checkout run it wrote the base slice's views and stopped at the base top, whose DEF had been rebuilt on the new grid after its sign-off run; its own check of that is what stopped it. The views of both revisions follow the next run.

### Open

- Flat timing across the hierarchy misses on the new grid's top: setup -5.2 ps at SS on 21 paths from `fab_cpl2_hdr` into u_slice2's receive queue, and port-register skew 30.7 ps against 30. The grid change moved the top's routes; the paths have not been analysed yet.
- The top's IR drop is 2.34% on VDD and 2.32% on VSS against its 2.2% share, after three grids, and 3.08% a rail with the slice's drop against the specification's 3% (*Top IR drop*). Most of it lies along each slice's M5 straps between the midpoint at which sign-off draws the slice's current and the nearest via stack. The rows stand in `signoff/pending`.
- The new grid's two M8 strips over the north band stand 48 nm apart and give 4 M8.S.5 markers. Removing the VDD strips cleared them and cut the band's top row off its VDD, so the strips must be kept 80 nm apart instead, for example by trimming the VDD strip where its cuts allow (*Top IR drop*). The old grid had no such marker in the windows drawn.
- The base top has not had a whole run on the new grid, and the hand-off views of both revisions are not yet written from one run. Release 1.0 waits for a clean-checkout run on one commit.
- The completion beat rate is 988 permille in the base and 987 in the ECO revision, the least of three traffic streams, against 995. Six builds were tried, and the drain queue of sixteen took one stream from 982 to 995; what limits the rest is a drain queue that still fills and a merge buffer that grows in some windows (*Completion beat rate*). Meeting 995 on every stream needs the release engine to keep each parent's request fields once instead of in every queue entry, which needs a review of its own.
- At the top, hold is repaired on estimated wires before routing and the output ports come out padded 30 to 90 ps past need, which crowds the port bands. The closing repair makes room only where a path fails (*Closing repair of the top*).
- The stand-in for the ECO top's frozen check, the rule's comparison of the slice LEFs, has not been seen to fail on a bad input.
- Sign-off's drc draws 432 of the top's 2,160 windows; the others are unchecked.
- The slice's sign-off took 54 minutes with a peak of 33.1 GB summed over its processes, the ECO slice's 46 minutes and 33.8 GB, the tops' 29 and 28 minutes with 23.9 and 27.5 GB, so no other sign-off runs beside them.
- Known weaknesses of the frozen RTL are listed in `doc/plan.rst` (RTL freeze) and in the interface note.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator and, for the protocol models, the Debian package `rumur`. Everything is built under `build/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: lock, design, bench, coverage and mutants through sign-off, the slice's flow through placement with its equivalence proof, the early sign-off of both levels, the floorplan check and the project's own checks on the placed design |
| `make bench` | every testbench run in the simulator (`tb/run.sh`) |
| `make model` | the Murphi models, outside CI |
| `make final-slice`, `make final-top` | each level to GDS, with its netlist, parasitics and the slice's timing views |
| `make signoff` | every level of both revisions rebuilt to GDS and signed off one at a time, then the project's own checks on the routed results and the hand-off views; a level whose inputs are unchanged since its last finished run is not run again (about four hours from a clean clone on an idle machine) |
| `make bench-eco`, `make synth-eco-slice`, `make equiv-eco-slice` | the ECO revision (the arbiter's aging rule, see the interface note, Revisions): every bench run, synthesis and the equivalence proof on the patched copy in `build/eco/src/` |
| `make eco-slice`, `make check-eco-diff`, `make eco-top` | the ECO as a stage on the routed base slice, the count of cells that it added, moved or resized, and the ECO top on the ECO slice |
| `make handoff-base`, `make handoff-eco`, `make handoff` | the hand-off views of one revision or of both in `build/handoff/`, from the routed results and each level's own sign-off run (integration notes, Hand-off files) |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of commit 4600e96 with an empty home folder it passed in 13 minutes 20 seconds on an otherwise idle machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memory, clock-gate and synchronizer wrappers; `rtl/macros/` holds our models of the kit's SRAMs |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the merge protocol and the parent-state pipeline |
| `constraints/` | SDC of both levels, by clock and interface, for the modes func and shift |
| `flow/` | layout scripts, one per stage, the committed pin orders and the top's bump writer; `flow/eco/` the ECO stage |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the locked limits |
| `doc/` | the plan, the interface note, integration notes and the review table |
| `runs/` | run records |
| `eco/` | the ECO revision: its RTL and bench changes as patches on `rtl/` and `tb/`, and the make include that applies them to a copy |
| `tools/` | tool-specific scripts, hooks and make includes |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that each must fail on |
