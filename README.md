# Mattoon-P2P

Mattoon-P2P is the peer-to-peer address steering and completion merge unit of a 128-lane PCIe Gen5 switch. It serves four x16 ports. Each port has a slice, a hardened partition placed four times, which steers request headers through 12 programmable windows onto the fabric, splits them at window and interleave boundaries, and merges the completions of split reads back into address order through an 8 KB merge buffer. The top level holds the configuration unit, tag-release collection and a 1,024-tag completion timeout tracker. The target is ASAP7 at 1.0 GHz with 32 SRAMs.

![Routed top](doc/images/top_routed.png)

The routed top of commit 2a55bcb (`make pictures-routed`): the top's own logic and the tracker SRAMs at the west end, then the four slices with the relay channels between them. The routed slice is in `doc/images/slice_routed.png`, the placed ones in `doc/images/slice_place.png` and `doc/images/top_place.png`.

## Status

The figures below come from commit 2a55bcb, which takes the slices' supply straps to the top's M8 mesh through via stacks of 22 single cuts instead of pdngen's 14, so that the top's IR drop now meets its share (run record *Slice stacks at the top*). `make signoff` ran with `SIGNOFF_OPTIONS=--record` in the clone of release 1.1 (commit 51ae214, run record *Release 1.1*), moved to 2a55bcb. The slice and ECO slice kept their runs of release 1.1 because their inputs were unchanged, and the top and ECO top were laid out and signed off again, so every level's run stands for 2a55bcb. The commits after 2a55bcb change only documents and records. The RTL is frozen at commit d9f41d1, the slice's at 39efbdd (see `doc/plan.rst`, RTL freeze).

The slice and the ECO slice are signed off. The top and the ECO top are not: they end in SIGNOFF OPEN, on the beat rate alone at the top and on the beat rate and the command's fault in the frozen check at the ECO top. The SRAMs have typical views only, so every slack on a path through one, and the power and IR drop, are estimates.

| level | verdict | time, peak memory | what is open |
|---|---|---|---|
| slice | **SIGNOFF PASS**, 27 checks | 66 min, 31.9 GB | nothing |
| top | SIGNOFF OPEN, 27 checks passed | 37 min, 26.6 GB | goals: the beat rate, 988 permille against 995 |
| ECO slice | **SIGNOFF PASS**, 28 checks, frozen 7 of 7 | 65 min, 35.9 GB | nothing |
| ECO top | SIGNOFF OPEN, 27 checks passed | 31 min, 25.4 GB | frozen: the command stops because the ECO top's DEF is the base top's (`tool:`); goals: the beat rate, 987 permille |
| own checks | pass in both revisions | - | nothing: the IR sum of both levels (2.91% on VDD, 2.84% on VSS), scan shift, the four-state check, the Vt mix, the floorplan check, flat timing, the ECO cell count and every bad-input case pass |
| hand-off | written for both revisions | - | nothing |

Targets against measured results, base and ECO revisions. Unless another run is named, every figure comes from the run on commit 2a55bcb; its slice and ECO slice figures are those of the release 1.1 runs that it kept.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| setup at SS, `clk_core` | 1.0 GHz, 5% OCV, 30 ps uncertainty | slice +7.6 ps, top +5.5 ps at sign-off; flat +12.5 ps | slice +5.7 ps, top +5.5 ps at sign-off; flat +13.0 ps | sign-off of each level; `make check-flat` |
| hold at SS and FF | met | slice +8.7 ps, top +9.3 ps at sign-off; flat +8.8 ps at FF | slice +8.7 ps, top +9.3 ps at sign-off; flat +8.9 ps at FF | as above |
| header rate | 995 permille or more | 1000 | 1000 | bench `workload`, seed 1, in each slice's sign-off |
| completion beat rate | 995 permille or more | 988, missed: the least of three traffic streams, 995, 990 and 988 (1000 with in-order completions); 985 to 992 over seeds 1 to 10 (*Beat rate over several traffic streams*) | 987, missed: streams 994, 987 and 992 | as above; *Completion beat rate* |
| header latency | 6 cycles at most | 5 | 5 | bench `latency`, the same runs |
| completion latency | 8 cycles at most | 5 | 5 | bench `latency`, the same runs |
| aging rule | a split completion wins after 16 unsplit grants | not in this revision | 16 | bench `workload`, `FIGURE aging_grants`, in the ECO slice's sign-off |
| ECO cells added or moved | 250 at most | - | 24 added, 4 removed, 15 resized, 0 moved (43 in all), no clock cell touched beyond the listed exceptions | sign-off's frozen check of the ECO slice; `make check-eco-diff` counts 20 added, 4 renamed, 15 resized, 0 moved and no clock cell changed |
| slice utilization | 46% at the start | 46.0% at floorplan; die 244.836 x 188.730 um, 46,208 um2 against the outline ceiling of 46,600 | the same outline | slice sign-off |
| top outline | the strip, 214,700 um2 at most | 1,079.460 x 197.370 um, 213,053 um2 | the base top | top sign-off |
| channels between slices | 12 um at most | 11.772 um | the base top | `make check-floorplan-routed` |
| SLVT share | 32% of cells at most | slice 4.48%, top 17.03%, whole block 5.75% of routed standard cells | slice 4.49%, whole block 5.75% | `make check-vt` |
| static IR drop | 3% per rail, shared 0.8% slice and 2.2% top | slice 0.74% on VDD and 0.76% on VSS; top 2.17% on VDD and 2.08% on VSS (*Slice stacks at the top*); 2.91% on VDD and 2.84% on VSS together | slice the same; top 2.17% and 2.07%; 2.908% and 2.835% together (estimates: the SRAMs' power is the specification's figure) | sign-off's ir; `make check-ir` |
| global routing overflow | zero | zero at both levels | zero | sign-off's routing check |
| DRC | none | none at either level on the windows drawn (95 of 475 in the slice, 432 of 2,160 at the top) | none on the same windows | sign-off's drc |
| slice size | about 28,000 cells; sign-off allows 84,000 synthesized | 80,954 synthesized, 100,128 placed and routed | 81,431 synthesized, 100,148 placed and routed | slice sign-off |
| top size | about 10,000 cells; sign-off allows 30,000 synthesized | 19,481 synthesized, 44,971 placed and routed | the base top | top sign-off |
| scan shift, every chain | passes | 24 of 24 slice chains and 102 of 102 top chains on the routed netlists | the same 126 chains on the routed ECO netlists | `make check-scan-slice`, `make check-scan-top` |
| no control output unknown after reset | passes | passes on the routed netlists, 36 of 36 items | passes on the routed ECO netlists, 36 of 36 items | `make check-xprop-placed` |
| flat timing across the hierarchy | met | 65 of 65 items: func setup +17.3 ps at SS, hold +8.8 ps at FF, port-register skew 21.6 ps against 30 | 65 of 65 items: func setup +16.8 ps at SS, hold +8.9 ps at FF, port-register skew 21.7 ps | `make check-flat` |
| equivalence of the routed slice | proved | proved | proved (`make equiv-routed-eco-slice`) | sign-off's equiv check; `make equiv-routed-eco-slice` |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; top: SIGNOFF OPEN (goals) | slice: SIGNOFF PASS; top: SIGNOFF OPEN (frozen, a fault of the command; goals) | *Release 1.1*, *Slice stacks at the top* |

### ECO revision

The arbiter's aging rule (interface note, Revisions) is kept as patches in `eco/` on the base RTL and testbench. On the ECO RTL the bench passes every run and prints `FIGURE aging_grants 16`, and its aging cases fail on the base RTL. Its workload gives a beat rate of 987 permille, the least of three streams, against the base's 988. The ECO stage patches the routed base slice with 24 cells added, 4 removed, 15 swapped in place to a faster threshold flavour and none moved. It routes clean and is proved equal to the patched RTL (*Arbiter ECO on the frozen slice*). In the release run the ECO slice's sign-off gave SIGNOFF PASS, with frozen 7 of 7 (ports, clock tree, placement, pins, pin order and outline, with the listed exceptions) and setup +5.7 ps.

The ECO top is the routed base top with the ECO slice in place (`make eco-top`), since the slice's abstract is unchanged. Its frozen check stops because its DEF is the base top's byte for byte, as it did again under the command's version 1.6d in the run of commit 2a55bcb. That is a fault of the command for an ECO that leaves a level's own layout unchanged, so the item is pending with a `tool:` reason. The make rule that builds the ECO top copies the base DEF and stops unless the two slice LEFs are equal, and that comparison stands in for it (`make check-eco-top-cases` moves one slice pin by 1 nm and expects the rule to stop).

### Hand-off

`make handoff` writes the hand-off views of both revisions into `build/handoff/` from the routed results and each level's own sign-off run: databases, GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, the SPEF of each extraction corner, the SDC of each mode, timing reports at every corner and mode, chain lists and pin orders (integration notes, Hand-off files). The run of commit 2a55bcb wrote both revisions, 2.2 GB each, with a SHA256SUMS file for each. Every input of both levels' Liberty views has a setup and a hold arc, `scan_in` and `scan_en` included (integration notes, Notes on the views).

### Open

- The top's IR drop meets its share with little to spare on VDD: 15.2 mV against 15.4 mV. Most of what is left lies along each slice's M5 straps between the midpoint at which sign-off draws the slice's current and the nearest cut, which the 1.0 um spacing of wide M8 holds about 0.6 um away (*Slice stacks at the top*).
- The completion beat rate is 988 permille in the base and 987 in the ECO revision, the least of three traffic streams, against 995. Six builds were tried, and the drain queue of sixteen took one stream from 982 to 995; what limits the rest is a drain queue that still fills and a merge buffer that grows in some windows (*Completion beat rate*). Meeting 995 on every stream needs the release engine to keep each parent's request fields once instead of in every queue entry, which needs a review of its own.
- The ECO top's frozen check does not run (pending, `tool:`); the slice LEF comparison of its make rule stands in.
- At the top, hold is repaired on estimated wires before routing and the output ports come out padded 30 to 90 ps past need, which crowds the port bands. The closing repair makes room only where a path fails (*Closing repair of the top*).
- The top's repair steps are sensitive to inputs that change no timed path. Laid out on the view-mode slice views, whose only added arcs are false in the layout mode, the top took about 6,700 more hold buffers and failed global routing in the south port band (*Release 1.1*). The top is laid out on layout-mode views instead, and nothing yet keeps a small change elsewhere from tipping it the same way. Changes to the slices' via stacks alone, which touch no timed path either, moved the top's layout setup at SS between -2.0 and +15.1 ps (*Slice stacks at the top*).
- At TT and FF the hand-off's own timing sessions put the top's worst setup, on slice 3's fabric outputs, 24.7 and 39.7 ps below sign-off's worst setup; the cause has not been traced (integration notes, Timing of the hand-off).
- Sign-off's drc draws 95 of the slice's 475 windows and 432 of the top's 2,160; the others are unchecked.
- A sign-off run peaks between 25 and 36 GB summed over its processes, so no other sign-off runs beside it.
- Known weaknesses of the frozen RTL are listed in `doc/plan.rst` (RTL freeze) and in the interface note.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator and, for the protocol models, the Debian package `rumur`. Everything is built under `build/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing: lock, design, bench, coverage and mutants through sign-off, the slice's flow through placement with its equivalence proof, the early sign-off of both levels, the floorplan check and the project's own checks on the placed design |
| `make bench` | every testbench run in the simulator (`tb/run.sh`) |
| `make model` | the Murphi models, outside CI |
| `make final-slice`, `make final-top` | each level to GDS, with its netlist, parasitics and the slice's timing views |
| `make signoff` | every level of both revisions rebuilt to GDS and signed off one at a time, then the project's own checks on the routed results and the hand-off views; a level whose inputs are unchanged since its last finished run is not run again (about 4 hours for a release run) |
| `make bench-eco`, `make synth-eco-slice`, `make equiv-eco-slice` | the ECO revision (the arbiter's aging rule, see the interface note, Revisions): every bench run, synthesis and the equivalence proof on the patched copy in `build/eco/src/` |
| `make eco-slice`, `make check-eco-diff`, `make eco-top` | the ECO as a stage on the routed base slice, the count of cells that it added, moved or resized, and the ECO top on the ECO slice |
| `make handoff-base`, `make handoff-eco`, `make handoff` | the hand-off views of one revision or of both in `build/handoff/`, from the routed results and each level's own sign-off run (integration notes, Hand-off files) |

CI runs `.ci/run`, which calls `make ci`. On a clean clone of commit 2a55bcb with an empty home folder it passed in 15 minutes 1 second, while the top's sign-off ran beside it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memory, clock-gate and synchronizer wrappers; `rtl/macros/` holds our models of the kit's SRAMs |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the merge protocol and the parent-state pipeline |
| `constraints/` | SDC of both levels, by clock and interface, for the sign-off modes func and shift and for the layout and timing views |
| `flow/` | layout scripts, one per stage, the committed pin orders and the top's bump writer; `flow/eco/` the ECO stage |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the locked limits |
| `doc/` | the plan, the interface note, integration notes and the review table |
| `runs/` | run records |
| `eco/` | the ECO revision: its RTL and bench changes as patches on `rtl/` and `tb/`, and the make include that applies them to a copy |
| `tools/` | tool-specific scripts, hooks and make includes |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that each must fail on |
