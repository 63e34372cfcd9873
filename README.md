# Mattoon-P2P

Mattoon-P2P is the peer-to-peer address steering and completion merge unit of a 128-lane PCIe Gen5 switch. It serves four x16 ports. Each port has a slice, a hardened partition placed four times, which steers request headers through 12 programmable windows onto the fabric, splits them at window and interleave boundaries, and merges the completions of split reads back into address order through an 8 KB merge buffer. The top level holds the configuration unit, tag-release collection and a 1,024-tag completion timeout tracker. The target is ASAP7 at 1.0 GHz with 32 SRAMs.

![Routed top](doc/images/top_routed.png)

The routed top (`make pictures-routed`): the top's own logic and the tracker SRAMs at the west end, then the four slices with the relay channels between them. The routed slice is in `doc/images/slice_routed.png`, the placed ones in `doc/images/slice_place.png` and `doc/images/top_place.png`.

## Status

The RTL is frozen at commit 39efbdd (see `doc/plan.rst`, RTL freeze): 12 windows a slice, unmatched reads through the non-posted queue, the release generation checked by the tracker, and a drain queue of sixteen. The slice of that RTL has had a whole sign-off run, SIGNOFF PASS (28 checks pass, run record *Closing sign-off of the slice*). The top has been rebuilt on the frozen slice's views (`make final-top` at commit a2aed87) but has had no sign-off run on them; its last whole run was on the layout of commit 7d26b92 (run record *First full sign-off*). The run records are in `runs/`. CI (`.ci/run` on a clean clone with an empty home folder) passed in 18 minutes at commit 80b8ab6. The SRAMs have typical views only, so every slack on a path through one, and the power and IR drop, are estimates.

Sign-off, one whole run a level:

| check group | slice, layout of commit 39efbdd (*Closing sign-off of the slice*) | top, layout of commit 7d26b92 (*First full sign-off*) |
|---|---|---|
| bench, coverage, mutants | pass: 15 of 15 runs through the top, lines 100% and branches 99.5%, 30 of 30 and 19 of 20 mutants | pass: 16/16, 27 of 30 and 19 of 20 mutants |
| rtl, equiv, gatesim, structure, crossings | pass; gate-level simulation 24 of 24, every run from three random starts and from all ones | pass |
| placement, macros, grid, routing, drc, lvs | pass; the deck finds no marker outside the classes that stock blocks break too | placement, macros, grid, routing and lvs pass; drc failed on the grid's via stacks (M6.W.2, V7.M7.EN.1), since redesigned |
| power, ir | pass: 87.7 mW in the workload, drop VDD 0.74% and VSS 0.76% against the slice's 0.8% share | pass |
| slack, corners, parasitics, electrical | pass, 42 of 42 slack items: setup +7.6 ps, hold +8.7 ps, `scan_out` in func mode included | pass, 42 of 42 slack items |
| clocks, sdc, constrained, exceptions | pass; the timer's audit took 78 minutes of the 180 that patience 3 allows | clocks failed on slew at TT (66.4 ps against 60), since mended in the layout; the rest pass |
| verdict | **SIGNOFF PASS**, 28 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge, and record wrote the run's figures to `runs/signoff.csv` | SIGNOFF FAIL, on the layout of commit 7d26b92 |

Targets against measured results:

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, `clk_core` | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice: sign-off passes every slack item, +7.6 ps; top on the frozen slice: -9.1 ps at sign-off (slack check alone) on two bits of `req3_hdr`, 41 of 42 items pass | *Closing sign-off of the slice*; *Closure layouts* |
| hold at SS and FF | met | slice: sign-off +8.7 ps; top on the frozen slice: +3.5 ps in the layout mode | *Closing sign-off of the slice*; *Closure layouts* |
| header rate | 995 permille or more | 1000 | bench `workload`, seed 1, commit fff580f |
| completion beat rate | 995 permille or more | 988, missed: the least of three traffic streams, 995, 990 and 988 (1000 with in-order completions); 985 to 992 over seeds 1 to 10 | bench `workload`, seed 1; *Beat rate over several traffic streams*, *Completion beat rate* |
| header latency | 6 cycles at most | 5 | bench `latency` |
| completion latency | 8 cycles at most | 5 | bench `latency` |
| slice utilization | 46% at the start | 46.0% at floorplan; die 244.836 x 188.730 um, 46,207 um2 against the outline ceiling of 46,600 | *Closure layouts* |
| top outline | the strip, 214,700 um2 at most | 1,079.460 x 197.370 um, 213,055 um2 | *Closure layouts* |
| channels between slices | 12 um at most | 11.772 um on the top of the frozen slice | `make check-floorplan-routed` |
| SLVT share | 32% of cells at most | slice 4.48%, top 18.23%, whole block 5.84% of routed standard cells | `scripts/vt_mix.tcl` on the routed DEFs |
| static IR drop | 3% per rail, shared 0.8% slice and 2.2% top | slice: VDD 0.74%, VSS 0.76% (estimates: the SRAMs' power is the specification's figure); the top on the frozen slice has had no IR run | *Closing sign-off of the slice* |
| global routing overflow | zero | zero at both levels | *Closure layouts* |
| router markers | none | none at either level; sign-off's routing check passes on the slice | *Closing sign-off of the slice* |
| slice size | about 28,000 cells; sign-off allows 84,000 synthesized | 80,961 synthesized, 100,128 placed and routed | *Closure layouts* |
| top size | about 10,000 cells; sign-off allows 30,000 synthesized | 19,307 synthesized, 43,731 placed and routed | *Closure layouts* |
| scan shift, every chain | passes | 24 of 24 slice chains and 102 of 102 top chains on the routed netlists of the frozen slice and the top on it | `make check-scan-slice`, `make check-scan-top` with the routed netlists |
| no control output unknown after reset | passes | 36 of 36 on those routed netlists | `make check-xprop-placed` with the routed netlists |
| flat timing across the hierarchy | met | func mode on the frozen layouts: setup -0.6 ps at SS on `req3_hdr[68]` into slice 3, hold +25.5 ps at SS and +8.8 ps at FF, port-register skew +27.6 ps against 30; 64 of 65 items pass, shift mode included | `make check-flat`, *Closure layouts* |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: not run on the frozen slice | *Closing sign-off of the slice* |

### ECO revision

The arbiter's aging rule (interface note, Revisions) is kept as patches in `eco/` on the base RTL and testbench. On the ECO RTL the bench of commit 74c704c passes every run and prints `FIGURE aging_grants 16`, and its aging cases fail on the base RTL; the full drain queue phases added after it were not run on the ECO RTL. The ECO slice synthesized to 79,106 cells against the base's 78,944 before the drain queue of sixteen, and is proved equal to the patched RTL (*ECO revision: synthesis and equivalence*). The ECO stage patched the routed slice of commit 84d1b37 with 18 cells added, none moved, no clock cell touched, routed clean and proved equal (*Arbiter ECO on the routed slice*). Neither revision of the ECO has had a whole sign-off run, the frozen slice has not been through the ECO stage, and the ECO top is not built. `make handoff-base` has written the base revision's hand-off views, on a top that is not signed off; the ECO revision's wait for its sign-off runs, and release 1.0 is still to come.

### Open

- The top has no whole sign-off run on the frozen slice. Sign-off's slack, electrical and clocks checks alone on its layout of commit a2aed87 fail setup by 9.1 ps on two input bits of slice 3's request header (-7.4 ps in the layout's own timing, -0.6 ps flat) and data slew on five pins of one net (417.6 ps against 320). The input's 400 ps budget counts from the top's mean clock arrival (552 ps at SS, set by the gated tracker registers) while slice 3's clock pin is reached at 207 ps. Its clocks check passes every item, clock slew at TT included, which the first full run had failed. Its grid fixes (single cuts on M6 and M7, M8 slivers removed) rest on a trial's drc run and on the layout's own figures, not yet on sign-off's drc. The bump feed points were written again for the strip's new size. The pending rows say where each stands.
- The completion beat rate is 988 permille, the least of three traffic streams, against 995. Six builds were tried, and the drain queue of sixteen took one stream from 982 to 995; what limits the rest is a drain queue that still fills and a merge buffer that grows in some windows (*Completion beat rate*). Meeting 995 on every stream needs the release engine to keep each parent's request fields once instead of in every queue entry, which needs a review of its own.
- `make signoff` has not run from a clean clone to the end, and flat timing across the hierarchy has not been run on the frozen layouts. The slice's whole sign-off run took 1 h 54 min, 78 minutes of it the timing audit, which searches from each of the slice's 1,874 ports twice, and 12.5 GB at its peak. Of the two runs before it, one failed on a testbench assertion that judged a random power-up, since mended, and one was killed by the machine running out of memory with a CI trial beside it.
- The ECO revision has had no whole sign-off run, the frozen slice has not been through the ECO stage, and the ECO top is not built, so its hand-off views cannot be built yet. Release 1.0 is still to come.
- Known weaknesses of the frozen RTL are listed in `doc/plan.rst` (RTL freeze) and in the interface note.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator and, for the protocol models, the Debian package `rumur`. Everything is built under `build/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: lock, design, bench, coverage and mutants through sign-off, the slice's flow through placement with its equivalence proof, the early sign-off of both levels, the floorplan check and the project's own checks on the placed design |
| `make bench` | every testbench run in the simulator (`tb/run.sh`) |
| `make model` | the Murphi models, outside CI |
| `make final-slice`, `make final-top` | each level to GDS, with its netlist, parasitics and the slice's timing views |
| `make signoff` | every level rebuilt to GDS and signed off, then the project's own checks on the routed design (about three hours) |
| `make bench-eco`, `make synth-eco-slice`, `make equiv-eco-slice` | the ECO revision (the arbiter's aging rule, see the interface note, Revisions): every bench run, synthesis and the equivalence proof on the patched copy in `build/eco/src/` |
| `make eco-slice`, `make check-eco-diff` | the ECO as a stage on the routed base slice, and the count of cells that it added, moved or resized |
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
