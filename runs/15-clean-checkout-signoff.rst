Clean-checkout sign-off
=======================

``make signoff`` was started with ``SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 364b362, with its ``build/`` linked to an empty folder. The target signs off the base slice, the base top, the ECO slice and the ECO top one at a time, then runs the project's own checks on both revisions and writes the hand-off views. Each level goes through ``scripts/signoff_level.sh``, which keeps the content of the level's inputs once its run ends with a verdict, so that a stopped run resumes at the first unfinished level.

While the slice was being signed off, the clone was moved forward to commit e34d208, which brings the ECO plan's changes (*Arbiter ECO on the frozen slice*) and the hand-off target. None of the base levels' inputs differ between the two commits: no file under ``rtl/``, ``tb/``, ``designs/``, ``constraints/``, ``signoff/``, ``flow/common``, ``flow/slice`` or ``flow/top``, and no layout or synthesis make include. Each sub-make of ``make signoff`` reads the tree as it is when it starts, so the later levels run on e34d208.

Slice
-----

The slice was rebuilt to GDS from the clone; its DEF is byte for byte the frozen slice's (sha256 b65e255d...). Its run took 2 h 11 min:

.. code-block:: text

   PASS  bench        15 of 15      PASS  coverage     3 of 3     PASS  mutants      2 of 2
   PASS  rtl          6 of 6        PASS  equiv        6 of 6     PASS  gatesim      24 of 24
   PASS  structure    7 of 7        PASS  crossings    3 of 3     PASS  size         2 of 2
   PASS  placement    4 of 4        PASS  macros       15 of 15   PASS  grid         7 of 7
   PASS  routing      5 of 5        PASS  drc          3 of 3     PASS  lvs          7 of 7
   PASS  power        3 of 3        PASS  ir           2 of 2     PASS  parasitics   3 of 3
   PASS  corners      11 of 11      PASS  slack        42 of 42   PASS  electrical   13 of 13
   PASS  clocks       10 of 10      PASS  sdc          20 of 20   PASS  constrained  19 of 19
   PASS  exceptions   3 of 3        PASS  goals        1 of 1
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - *Closing sign-off of the slice*
   * - setup slack, worst mode and corner
     - +7.6 ps
     - +7.6 ps
   * - hold slack
     - +8.7 ps
     - +8.7 ps
   * - IR drop, worst rail, against the 0.8% share
     - 0.76% (5.3 mV)
     - 0.76%
   * - power in the workload
     - 90.3 mW, 50.0 mW of it in the macros
     - 87.7 mW
   * - workload cycles
     - 17,613
     - 8,808
   * - mutants caught, all and control
     - 100%, 95%
     - 30 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 99.5%
     - 100%, 99.5%

The layout is the same, so the timing and IR figures repeat; the power and the workload follow the testbench, whose workload now runs three traffic streams. ``lock`` has nothing to compare in a clone with no locked copy beside it; in the project's own tree it passes. The peak memory, summed over the run's processes and sampled every 10 s, was 29.4 GB; the largest single process of the earlier run had reached 12.5 GB. The run shared the machine with a CI trial, a drc run of the top, a flat timing run and helpers' builds of four threads.

Top
---

The top was rebuilt from the clone on the slice's views. The closing repair did what it had done on the top of attempt G (*Closing repair of the top*), and the DEF is that top's, byte for byte. Its run took 58 minutes, with a peak of 25.4 GB summed over its processes:

.. code-block:: text

   PASS  slack        42 of 42      PASS  electrical   13 of 13   PASS  clocks       16 of 16
   PASS  bench        16 of 16      PASS  gatesim      24 of 24   PASS  mutants      2 of 2
   PASS  drc          3 of 3        PASS  lvs          7 of 7     PASS  levels       1 of 1
   PASS  grid         7 of 7        PASS  power        4 of 4     PASS  routing      5 of 5
   FAIL  ir           0 of 2 items passed, 1532 s
         fail drop/VDD: 592.02 % (at most 2.2), 4.14e+03 mV at hold33200 (1077.06, 2.43)
         fail drop/VSS: 192.15 % (at most 2.2), 1.35e+03 mV at hold48083 (1065.88, 194.4)
   SIGNOFF FAIL top (not signed off): 26 passed; failed: ir; open: goals; ...

Setup is +6.0 ps and hold +12.3 ps, as in the slack check alone; ``goals`` is open on the beat rate, as listed. The drc check passes and the IR check fails for one cause: this grid had lost the thin M8 strips over the port bands (commit d460dac). Those strips are the only M8 over the bands, and without them the rails of the band rows reach the mesh only along their own M1 and M2 followpins, from the channels and the west end. The worst cells stand at the east end of the south band (VDD) and of the north band (VSS). ``grid`` passes because every shape is still connected. The top's first whole run, on the layout of commit 7d26b92, had the strips and passed IR.

Commit afa0c30 keeps the strips again. The two strips over the north band stand 40 nm apart, and a trial top of an earlier grid had two M8.S.5 markers on 432 windows there, so commit cd2c13d put that rule back on the pending list. A top built from afa0c30 in a scratch clone is checked below.

A top built with ``make final-top`` from commit afa0c30 in a scratch clone, on the same slice views, has the strips again and 43,718 cells; its closing repair did the same three things. Sign-off's checks alone on it (``--only ir,grid,slack,electrical,lvs,drc``):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 238 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        42 of 42 items passed, 347 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  lvs          7 of 7 items passed, 1763 s

The IR analysis gave 2.07% on VDD and 2.02% on VSS against the top's 2.2% share; with the slice's 0.76% the rails add up to 2.83% against 3%. Its drc check passed too, 3 of 3 items in 4,586 s, on the 432 windows that the deck draws of 2,160: the strips over the north band, 40 nm apart, gave no M8.S.5 marker there, where a trial top of session 3's grid, before the single-cut stacks, had two. The M8.S.5 rows that commit cd2c13d had put back went again.

Before that drc result, the clean-checkout clone was moved to commit cd2c13d and ``make signoff`` resumed in it; the ECO slice's run, which had just begun, was stopped for that, and both ECO levels follow the top again. Resumed on commit cd2c13d, the run rebuilt the slice, since the flow scripts had changed (the chain-file procs), and got the same DEF. The GDS was streamed again, and it differs from the signed-off one in 2,024 bytes, all of them the dates in the library and structure headers; the level's hash of its inputs changed with them, so the slice's sign-off started again instead of being kept. The GDS writer's dates defeat the resume for any level whose layout is rebuilt.

While the slice ran again, the clone was moved to commit 80e807e, which drops those rows and changes a comment of the top's grid script; no input of the slice differs.

The slice's second run ended in SIGNOFF PASS, 27 checks, after 2 h 3 min with a peak of 31.3 GB, and recorded the same figures as the first: setup +7.6 ps, hold +8.7 ps, worst rail 0.76%, 90.3 mW. Its inputs are kept, so a resume in this clone goes on with the top. The top's rebuild had begun when the session stopped the run; it starts again on the next resume.

Run to the end
--------------

The build folder of that clone was lost with the machine, so ``make signoff`` was started again with ``SIGNOFF_OPTIONS=--record`` in a new clone of commit dd2a782, which brings the GDS written without dates and the chain file of the scan stitch; the slice's DEF is again b65e255d. The clone was moved to commit 9a56af0, the top's new grid (*Top IR drop*), while the ECO slice ran, so the base top ran on the old grid and the ECO top on the new one. The machine ran nothing else heavy but the grid trials of four threads.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time, peak
     - figures
   * - slice
     - SIGNOFF PASS, 27 checks
     - 54 min, 33.1 GB
     - setup +7.6 ps, hold +8.7 ps, 90.3 mW
   * - top, old grid
     - SIGNOFF FAIL on ir; goals open
     - 29 min, 23.9 GB
     - setup +5.8 ps, hold +12.3 ps; ir 5.79% and 4.89%
   * - ECO slice
     - SIGNOFF PASS, 28 checks
     - 46 min, 33.8 GB
     - setup +5.7 ps, hold +8.7 ps; frozen 7 of 7, 24 cells added, 4 removed, 15 resized, none moved
   * - ECO top, new grid
     - SIGNOFF FAIL on ir, drc, frozen, goals
     - 28 min, 27.5 GB
     - setup +15.4 ps, hold +8.8 ps; ir 2.34% and 2.32%; 4 M8.S.5 markers

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 18 s
         error run: frozen.start is the final layout itself
   SIGNOFF FAIL top_eco (not signed off): 25 passed; failed: frozen, ir, drc, goals

The ECO top's DEF is the base top's, byte for byte (sha256 8a99c1a7), because the ECO leaves the top's own layout as it is, and the command's frozen check stops on that instead of judging it; its goal on the top's changed cells then has no figure. Both are a fault of the command and stand as a ``tool:`` row.

The own checks then ran. Scan shift passed through all 24 slice chains and 102 top chains in both revisions, the four-state check passed 36 of 36 items, and the Vt mix and floorplan checks passed. The IR sum failed, 6.53% on VDD with the old grid's top report and 3.08% on each rail with the new grid's, and that failure stopped each sub-make, so flat timing, the bad inputs of the IR and flat checks, the hand-off cases, the ECO cell count and the routed ECO proof did not run; commit 92a70ec lets each part run. The hand-off wrote the base slice's views and then stopped at the base top, whose DEF had been rebuilt on the new grid after its run, as its own check of the report's inputs requires.

The GDS of both levels is now written without dates, and the slice's GDS came out the same in the clone and in a scratch worktree (sha256 27575245).
