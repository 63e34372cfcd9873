Release 1.0
===========

``make signoff`` was started with ``SIGNOFF_OPTIONS=--record`` at 17:28 in a fresh clone of commit e4f709a, with its ``build/`` linked to an empty folder, on a machine of 15 cores and 47 GB. Beside the slice's run the machine also built a top of four threads, ran flat timing and a sign-off of the top's slack and electrical checks alone, all in the working tree. While the slice was being signed off, the clone was moved to commit b0289da, which brings the top tree's change (*Flat timing on the new grid*). That change touches the flow's common tree stage, so the next sub-make laid the slice out again. Its DEF and GDS came out byte for byte as before, so the level's input stamp still matched and its run stands for b0289da. Every later level ran on b0289da from the start. The release 1.0 is commit b0289da.

Slice
-----

The slice was built to GDS in 3 minutes (DEF sha256 b65e255d, GDS 27575245, the same as in the earlier clean-checkout runs). Its sign-off took 54 minutes with a peak of 30.5 GB summed over its processes:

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
   SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +7.6 ps at func SS, hold +8.7 ps at func FF, IR drop 0.76%, 90.3 mW, 100,128 placed cells, the same figures as the slice of the earlier clean-checkout run (*Clean-checkout sign-off*). ``lock`` has no locked copy beside a clone to compare with.

Top
---

The top was built to GDS on the slice's views in 11 minutes (DEF sha256 a6a4d228, the same as the one checked by hand in *Flat timing on the new grid*). Its sign-off took 29 minutes with a peak of 26.4 GB:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1190 s
         fail drop/VDD: 2.343 % (at most 2.2), 16.4 mV at u_slice1 (439.62, 98.691) [open: ...]
         fail drop/VSS: 2.3197 % (at most 2.2), 16.2 mV at u_slice2 (696.036, 98.678) [open: ...]
   PASS  drc          3 of 3 items passed, 1762 s
   OPEN  goals        4 of 5 items passed, 0 s
         fail bench_beat_rate_permille: 988 (at least 995) [open: ...]
   SIGNOFF OPEN top (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, among them drc on 432 windows with the north band's strips moved (*Top IR drop*), lvs, clocks (worst register clock slew 29.3 ps), slack (setup +6.5 ps, hold +11.3 ps) and levels. The two open checks are on the pending list: the IR drop after three grids, and the beat rate.

ECO slice
---------

The ECO stage patched the routed base slice in 4 minutes. The ECO slice's sign-off took 51 minutes with a peak of 33.5 GB and ended in SIGNOFF PASS, 28 checks. Its frozen check passed 7 of 7, with 9 clock-tree and 4 placement changes allowed by the listed exceptions:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 424 s
         note: clock_tree: frozen.except allows 9 changes
         note: placement: frozen.except allows 4 changes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

It counted 24 cells added, 4 removed, 15 resized and none moved (43 against the bound of 250), and recorded setup +5.7 ps, hold +8.7 ps, IR drop 0.76%, 90.2 mW, `bench_aging_grants` 16 and a beat rate of 987 permille.

ECO top
-------

The ECO top is the base top's DEF with the ECO slice's views and GDS. Its sign-off took 28 minutes with a peak of 28.3 GB:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 19 s
         error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  ir           0 of 2 items passed, 1158 s
         fail drop/VDD: 2.3391 % (at most 2.2), 16.4 mV at u_slice1 (439.62, 98.691) [open: ...]
         fail drop/VSS: 2.3159 % (at most 2.2), 16.2 mV at u_slice2 (696.036, 98.678) [open: ...]
   PASS  drc          3 of 3 items passed, 1700 s
   OPEN  goals        6 of 7 items passed, 0 s
         fail bench_beat_rate_permille: 987 (at least 995) [open: ...]
   SIGNOFF OPEN top_eco (not signed off): 26 passed; open: frozen, ir, goals

The frozen check was tried again with the command's version 1.6d and stops as before, because the ECO top's DEF is the base top's byte for byte. Setup +6.5 ps and hold +11.3 ps, as at the base top.

Own checks
----------

The project's own checks ran on the routed results of both revisions. Every one passed but the sum of the two levels' IR drop:

.. code-block:: text

   FAIL VDD                      3.086% = slice 0.743% + top 2.343%, at most 3.0%
   FAIL VSS                      3.080% = slice 0.761% + top 2.320%, at most 3.0%
   FLAT TIMING PASS: 65 items, 65 passed, 0 failed
   FLAT CASES PASS: every case failed as expected
   XCHECK PASS: 36 items, 36 passed, 0 failed, cycles 35 to 1827 judged
   VT MIX PASS: 5 items, 5 passed, 0 failed, SLVT limit 32.0 % of standard cells
   OWN CASES PASS: every case failed as expected
   ECO DIFF PASS: 20 cells added or moved, no clock cell changed
   ECO TOP CASE PASS: a moved slice pin stops the rule

Scan shift passed on all 126 chains of each revision (24 in the slice, 102 at the top), the floorplan check passed on both routed revisions, and the routed ECO slice was proved equal to the patched RTL. Flat timing gave func setup +5.7 ps at SS in the base and +8.1 ps in the ECO revision, hold +8.8 and +8.9 ps at FF, and port-register skew 21.2 ps. The ECO top case is the first time that the stand-in for the ECO top's frozen check was seen to stop on a bad input. The ECO revision's IR sum is 3.08% on VDD and 3.08% on VSS.

Hand-off
--------

``make handoff`` then wrote the views of both revisions into ``build/handoff/``, 2.3 GB each, and the whole target ended at 21:39, 4 hours 11 minutes after it started, with an error from the IR sum alone. The worst slacks of the hand-off's own timing sessions are in the integration notes (Timing of the hand-off).

``runs/signoff.csv`` is the clone's file after the run, with the rows that the four levels recorded.
