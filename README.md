# Mattoon-P2P

Mattoon-P2P is the peer-to-peer address steering and completion merge unit of a 128-lane PCIe Gen5 switch. It serves four x16 ports. Each port has a slice, a hardened partition placed four times, which steers request headers through 12 programmable windows onto the fabric, splits them at window and interleave boundaries, and merges the completions of split reads back into address order through an 8 KB merge buffer. The top level holds the configuration unit, tag-release collection and a 1,024-tag completion timeout tracker. The target is ASAP7 at 1.0 GHz with 32 SRAMs.

![Routed top](doc/images/top_routed.png)

The routed top (`make pictures-routed`): the top's own logic and the tracker SRAMs at the west end, then the four slices with the relay channels between them. The routed slice is in `doc/images/slice_routed.png`, the placed ones in `doc/images/slice_place.png` and `doc/images/top_place.png`.

## Status

The RTL is frozen at commit 39efbdd (see `doc/plan.rst`, RTL freeze): 12 windows a slice, unmatched reads through the non-posted queue, the release generation checked by the tracker, and a drain queue of sixteen. `make signoff` runs every level of both revisions, one sign-off at a time, and resumes at the first level whose inputs changed since its last finished run. A clean-checkout run of it (`SIGNOFF_OPTIONS=--record`, clone of commit 364b362, moved to e34d208 while the slice ran) gave SIGNOFF PASS for the slice and SIGNOFF FAIL for the top, on IR drop alone: the grid had lost its M8 strips over the port bands (run record *Clean-checkout sign-off*). Commit afa0c30 keeps them; on a top built from it in a scratch clone, sign-off's ir, grid, slack, electrical, lvs and drc checks pass. The same clone has been moved to commit cd2c13d and resumed, and moved again to commit 80e807e, which changes no input of the slice, while the slice ran. The flow changes after e34d208 rebuilt the slice to the same DEF, but its GDS was streamed again with new dates in its header, so its hash changed and the slice was signed off again: SIGNOFF PASS, 27 checks, with the same figures. The top on the new grid, the ECO levels, the own checks and the hand-off views follow in that clone. The run records are in `runs/`. CI (`.ci/run` on a clean clone with an empty home folder) passed in 25 minutes at commit 6013743, on a machine that was running that sign-off, a drc run and two helpers' builds at the same time. The SRAMs have typical views only, so every slack on a path through one, and the power and IR drop, are estimates.

Sign-off, one whole run a level:

| check group | slice, clean-checkout run (*Clean-checkout sign-off*) | top, clean-checkout run, layout of commit e34d208 | top of commit afa0c30, checks run alone (*Clean-checkout sign-off*) |
|---|---|---|---|
| bench, coverage, mutants | pass: 15 of 15 runs through the top, lines 100% and branches 99.5%, mutants 100% and control mutants 95% | pass: 16 of 16 | not run |
| rtl, equiv, gatesim, structure, crossings | pass; gate-level simulation 24 of 24 | pass; gate-level simulation 24 of 24 | not run |
| placement, macros, grid, routing, drc, lvs, levels | pass; the deck finds no marker outside the classes that stock blocks break too | pass | grid, lvs and drc pass; the deck draws 432 of 2,160 windows |
| power, ir | pass: 90.3 mW in the workload, worst rail 0.76% against the slice's 0.8% share | power passes (391 mW for the whole block); ir fails, 592% of the top's 2.2% share on VDD, 192% on VSS | ir passes: VDD 2.07%, VSS 2.02% against 2.2% |
| slack, corners, parasitics, electrical | pass: setup +7.6 ps, hold +8.7 ps | pass: setup +6.0 ps, hold +12.3 ps | slack and electrical pass, the same figures |
| clocks, sdc, constrained, exceptions | pass; the timing audit ended 2 h 2 min into the run | pass | not run |
| verdict | **SIGNOFF PASS**, 27 checks pass; lock (no locked copy beside the clone), frozen, antenna, rebuilt, levels and faults have nothing to judge, and record wrote the run's figures to `runs/signoff.csv` | SIGNOFF FAIL on ir, 26 checks pass, goals open on the beat rate | whole run to follow the slice in the resumed run |

Targets against measured results, base and ECO revisions:

| target | specification | base | ECO | run |
|---|---|---|---|---|
| setup at SS, `clk_core` | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice +7.6 ps at sign-off; top +6.0 ps at sign-off (slack check alone); flat +15.1 ps | slice +7.2 ps in the layout's own timing, arbiter +91.5 ps; no sign-off run yet | *Clean-checkout sign-off*; *Closing repair of the top*; *Arbiter ECO on the frozen slice* |
| hold at SS and FF | met | slice +8.7 ps at sign-off; top +12.3 ps (slack check alone); flat +8.8 ps at FF | slice +8.9 ps in the layout's own timing | as above |
| header rate | 995 permille or more | 1000 | 1000 | bench `workload`, seed 1: base in the slice's sign-off run (*Clean-checkout sign-off*), ECO by `make bench-eco` at commit bea8fa9 |
| completion beat rate | 995 permille or more | 988, missed: the least of three traffic streams, 995, 990 and 988 (1000 with in-order completions); 985 to 992 over seeds 1 to 10 | 987, missed: streams 994, 987 and 992 | as above; *Beat rate over several traffic streams*, *Completion beat rate* |
| header latency | 6 cycles at most | 5 | 5 | bench `latency`, the same runs |
| completion latency | 8 cycles at most | 5 | 5 | bench `latency`, the same runs |
| aging rule | a split completion wins after 16 unsplit grants | not in this revision | 16 | bench `workload`, `FIGURE aging_grants`, the same run |
| ECO cells added or moved | 250 at most | - | 20 added, 0 moved, no clock cell touched | *Arbiter ECO on the frozen slice* |
| slice utilization | 46% at the start | 46.0% at floorplan; die 244.836 x 188.730 um, 46,208 um2 against the outline ceiling of 46,600 | the same outline | *Clean-checkout sign-off* |
| top outline | the strip, 214,700 um2 at most | 1,079.460 x 197.370 um, 213,053 um2 | the base top | *Closure layouts* |
| channels between slices | 12 um at most | 11.772 um | the base top | `make check-floorplan-routed` |
| SLVT share | 32% of cells at most | slice 4.48%, top 18.23%, whole block 5.84% of routed standard cells | not yet measured | `scripts/vt_mix.tcl` on the routed DEFs of commit a2aed87 |
| static IR drop | 3% per rail, shared 0.8% slice and 2.2% top | slice: worst rail 0.76%; top of commit afa0c30: VDD 2.07%, VSS 2.02%; 2.83% together (estimates: the SRAMs' power is the specification's figure) | not yet run | *Clean-checkout sign-off* |
| global routing overflow | zero | zero at both levels | zero | *Closure layouts*; *Arbiter ECO on the frozen slice* |
| router markers | none | none at either level | none | *Clean-checkout sign-off*; *Arbiter ECO on the frozen slice* |
| slice size | about 28,000 cells; sign-off allows 84,000 synthesized | 80,954 synthesized, 100,128 placed and routed | 20 cells more | *Clean-checkout sign-off* |
| top size | about 10,000 cells; sign-off allows 30,000 synthesized | 19,299 synthesized, 43,718 placed and routed on the grid of commit afa0c30 | the base top | *Clean-checkout sign-off* |
| scan shift, every chain | passes | 24 of 24 slice chains and 102 of 102 top chains on the routed netlists of commit a2aed87 | 24 of 24 on the routed ECO slice | `make check-scan-slice`, `make check-scan-top`; *Arbiter ECO on the frozen slice* |
| no control output unknown after reset | passes | 36 of 36 on the routed netlists of commit a2aed87 | not yet run | `make check-xprop-placed` with the routed netlists |
| flat timing across the hierarchy | met | 65 of 65 items: func setup +15.1 ps at SS, hold +25.5 ps at SS and +8.8 ps at FF, port-register skew +27.6 ps against 30 | not yet run | `make check-flat`, *Closing repair of the top* |
| equivalence of the routed slice | proved | proved | proved (`make equiv-routed-eco-slice`) | sign-off's equiv check; *Arbiter ECO on the frozen slice* |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; top: SIGNOFF FAIL on IR drop, fixed in commit afa0c30 and running again | not yet run | *Clean-checkout sign-off* |

### ECO revision

The arbiter's aging rule (interface note, Revisions) is kept as patches in `eco/` on the base RTL and testbench. On the ECO RTL the bench passes every run and prints `FIGURE aging_grants 16` (`make bench-eco` at commit bea8fa9), and its aging cases fail on the base RTL. Its workload gives a beat rate of 987 permille, the least of three streams, against the base's 988. The ECO stage patched the frozen slice's routed database with 20 cells added, none moved, 15 swapped in place to a faster threshold flavour and no clock cell touched; it routed clean, is proved equal to the patched RTL, and keeps the arbiter's worst path at +91.5 ps against the base's +91.3 (*Arbiter ECO on the frozen slice*). The ECO top is the routed base top with the ECO slice in place (`make eco-top`), since the slice's abstract is unchanged. Neither ECO level has had a sign-off run yet; both are in the clean-checkout run after the base top.

### Hand-off

`make handoff` writes the hand-off views of both revisions into `build/handoff/` from the routed results and each level's own sign-off run: databases, GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, the SPEF of each extraction corner, the SDC of each mode, timing reports at every corner and mode, chain lists and pin orders (integration notes, Hand-off files). It has been run on the base revision of commit a2aed87; the views of the signed-off layouts follow the clean-checkout run.

### Open

- The top's whole run on the grid of commit afa0c30, the two ECO levels' runs, the own checks of both revisions on the clean-checkout build, and the hand-off views of both revisions follow in the resumed clean-checkout run. Release 1.0 waits for its end.
- The port bands reach the M8 mesh only through thin strips that pdngen lays over them, 50 to 200 nm tall, and the two over the north band stand 40 nm apart. Sign-off's drc finds no marker there in the 432 windows that it draws, but the windows it does not draw are unchecked, and a trial top of an earlier grid had two M8.S.5 markers on these strips. Giving the bands M8 straps of their own, with legal spacing, needs the grid's M8 pitch and the bands' M5 stubs designed together, which was not done.
- The completion beat rate is 988 permille, the least of three traffic streams, against 995. Six builds were tried, and the drain queue of sixteen took one stream from 982 to 995; what limits the rest is a drain queue that still fills and a merge buffer that grows in some windows (*Completion beat rate*). Meeting 995 on every stream needs the release engine to keep each parent's request fields once instead of in every queue entry, which needs a review of its own.
- At the top, hold is repaired on estimated wires before routing and the output ports come out padded 30 to 90 ps past need, which crowds the port bands. The closing repair makes room only where a path fails (*Closing repair of the top*).
- The top's IR drop, 2.07% on VDD, leaves 0.13 points of its 2.2% share, and with the slice's 0.76% the sum is 2.83% against 3%.
- A level's inputs are hashed as files, and the GDS writer puts the date in the file, so a layout rebuilt to the same DEF still runs its sign-off again. Writing the GDS without dates, or streaming it only when the DEF's content changes, would let a resumed run keep such a level; neither is done yet.
- The slice's sign-off runs took 2 h 11 min and 2 h 3 min, with peaks of 29.4 and 31.3 GB summed over their processes, and the top's 58 minutes and 25.4 GB, so no other sign-off runs beside them.
- Known weaknesses of the frozen RTL are listed in `doc/plan.rst` (RTL freeze) and in the interface note.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator and, for the protocol models, the Debian package `rumur`. Everything is built under `build/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: lock, design, bench, coverage and mutants through sign-off, the slice's flow through placement with its equivalence proof, the early sign-off of both levels, the floorplan check and the project's own checks on the placed design |
| `make bench` | every testbench run in the simulator (`tb/run.sh`) |
| `make model` | the Murphi models, outside CI |
| `make final-slice`, `make final-top` | each level to GDS, with its netlist, parasitics and the slice's timing views |
| `make signoff` | every level of both revisions rebuilt to GDS and signed off one at a time, then the project's own checks on the routed results and the hand-off views; a level whose inputs are unchanged since its last finished run is not run again (about eight hours from a clean clone) |
| `make bench-eco`, `make synth-eco-slice`, `make equiv-eco-slice` | the ECO revision (the arbiter's aging rule, see the interface note, Revisions): every bench run, synthesis and the equivalence proof on the patched copy in `build/eco/src/` |
| `make eco-slice`, `make check-eco-diff`, `make eco-top` | the ECO as a stage on the routed base slice, the count of cells that it added, moved or resized, and the ECO top on the ECO slice |
| `make handoff-base`, `make handoff-eco`, `make handoff` | the hand-off views of one revision or of both in `build/handoff/`, from the routed results and each level's own sign-off run (integration notes, Hand-off files) |

CI runs `.ci/run`, which calls `make ci`.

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
