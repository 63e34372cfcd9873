Slice stacks at the top
=======================

The top's IR drop had stayed at 2.34% on VDD and 2.32% on VSS against its 2.2% share after three grids (*Top IR drop*). Of the 16.4 mV at the worst point, about 5 to 6 mV lay along the slice's M5 strap between the middle of the strap, where the analysis draws the slice's current, and the nearest cut, about 4.5 mV in the via stack up to M8, and about 6 mV in the mesh. The strap distance is bound by the wide-metal spacing of M8: the VDD and VSS straps over the slices' middle must stand 1.0 um apart, so each rail's first cut lies about 0.58 um from the middle. The stack was the part left to change.

Cause
-----

pdngen built each stack from split cuts at a 128 nm pitch, 14 levels under a 1.8 um M8 strap. Its M6 pads are 54 nm square, and M6 wider than 33 nm needs 72 nm of spacing, so the pitch could not shrink. Each level is a V5, a V6 and a V7 in series, 28.2 ohm in the analysis's rules, so a stack was about 2.0 ohm.

M6 pads 32 nm tall need only 32 nm of spacing. With pads 70 nm wide (the layer's minimum area), V5 and V6 cuts centred on the strap, one continuous M7 line instead of separate M7 pads, and V7 cuts along it, the pitch falls to 80 nm, which the V7 spacing of 46 nm sets: 22 levels under the same strap, about 1.3 ohm. The top's grid script (``flow/top/pdn.tcl``, Slice stacks) now lays these stacks itself after pdngen, at every crossing of a slice strap and an M8 strap of its own net, 11,880 in all.

Attempts
--------

Each try was a top built with ``make final-top`` in a scratch tree on the slice of release 1.1, then ``signoff run signoff/top.toml --only ir`` with the slice's report of a whole run in place. Layout timing is the flow's final report (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - stack
     - VDD
     - VSS
     - layout timing
   * - release 1.1, pdngen's split cuts, 14 levels
     - 2.34%
     - 2.32%
     - +9.5, +0.9 ps
   * - three M6 bars 544 nm tall on V5 bars at both edges of the strap, V6 bars, one M7 line
     - 2.40%
     - 2.89%
     - -2.0 ps setup
   * - 22 single-cut levels in one via
     - not reached
     - not reached
     - extraction stopped
   * - 22 levels in two vias of 11
     - 2.17%
     - 2.08%
     - +8.6, +2.0 ps
   * - 21 levels in three vias of 7
     - 2.94%
     - 2.82%
     - +12.3, +5.3 ps
   * - 21 levels in vias of 11 and 10
     - 2.21%
     - 2.12%
     - +15.1, +5.2 ps

The kit's cut classes count a 544 nm V5 or V6 bar as 16 cuts, but the analysis joins a via to the strap at the centre of each cut. The bars put the first node 0.78 um from the strap's middle, and because they stood at the strap's edges their nodes were off its centre line: on VSS the analysis joined the middle of the strap straight to the top bar and passed the two below it.

A via of 22 levels stopped detailed routing at extraction (``Net VDD has a shape that cannot be extracted``). Tried at the grid stage, vias of up to 16 levels were extracted and vias of 17 or more were not, so a stack is split into two vias.

Three vias of seven levels, each 0.56 um tall, were each taken by the analysis as one node with seven cuts at the via's centre. Only the middle pad of each via then reached M7, and the other pads' V5 cuts carried no current.

The analysis also joins cuts to the strap in groups 320 nm long, starting from the lowest cut, and puts each group's node at its lowest cut. With 22 levels the group nearest the middle of a VDD strap holds two cuts, and with 21 it holds one. The 21-level stack put that node 40 nm nearer the middle but with half the cuts, and came out worse. The 22-level stack stays.

The kit's deck was run on a 30 x 22 um window of the 22-level top over slice 1 (``asap7.lydrc`` on a flattened clip). Away from the window's edges it found only V5.M6.AUX.2 and V7.M8.AUX.2 markers, 860 of each, as the same window of release 1.1 gave 545 of each with pdngen's stacks. Sign-off counts both rules as ones that stock blocks break.

Release run
-----------

Commit 2a55bcb takes the stack and removes the pending rows of the top's and the ECO top's IR drop and of the IR sum. ``make signoff`` was started with ``SIGNOFF_OPTIONS=--record`` in the release clone, moved from commit 51ae214 to 2a55bcb. The slice and ECO slice kept their runs, since their inputs had not changed. The top was laid out again to the same DEF as the scratch top of 22 levels (sha256 8de421a2, md5 9dc4677a, 44,971 cells) and signed off in about 37 minutes with a peak of 26.6 GB:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1454 s
   PASS  drc          3 of 3 items passed, 2181 s
   OPEN  goals        4 of 5 items passed, 0 s
         fail bench_beat_rate_permille: 988 (at least 995) [open: ...]
   SIGNOFF OPEN top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ir items read ``drop/VDD: 2.1689 % (at most 2.2), 15.2 mV at u_slice1 (439.62, 98.691)`` and ``drop/VSS: 2.0781 % (at most 2.2), 14.5 mV at u_slice2 (696.036, 98.678)``. Every other check passed, among them lvs, grid and routing. Setup is +5.5 ps at func SS on ``req2_valid`` to ``u_slice2/req_valid`` and hold +9.3 ps at func FF. The deck ran on the same 432 of 2,160 windows as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - commit 2a55bcb
   * - top IR drop, VDD
     - 2.34% (16.4 mV)
     - 2.17% (15.2 mV)
   * - top IR drop, VSS
     - 2.32% (16.2 mV)
     - 2.08% (14.5 mV)
   * - top verdict
     - SIGNOFF OPEN (ir, goals)
     - SIGNOFF OPEN (goals)
   * - top setup, hold at sign-off
     - +4.5, +12.2 ps
     - +5.5, +9.3 ps
   * - top cells placed and routed
     - 43,519
     - 44,971

The ECO top, the base top's DEF with the ECO slice in place, ended in SIGNOFF OPEN with 27 checks passed in about 31 minutes (25.4 GB): ir gave 2.1653% and 2.0747%, the beat rate 987, and the frozen check stopped again with ``frozen.start is the final layout itself``, so its ``tool:`` row stays.

Own checks and hand-off
-----------------------

Every own check passed in both revisions, the IR sum among them:

.. code-block:: text

   PASS VDD                      2.912% = slice 0.743% + top 2.169%, at most 3.0%
   PASS VSS                      2.839% = slice 0.761% + top 2.078%, at most 3.0%
   FLAT TIMING PASS: 65 items, 65 passed, 0 failed
   VT MIX PASS: 5 items, 5 passed, 0 failed, SLVT limit 32.0 % of standard cells
   ECO DIFF PASS: 20 cells added or moved, no clock cell changed

The ECO revision's sum is 2.908% and 2.835%. Flat timing gave func setup +12.5 ps at SS (+13.0 ps in the ECO revision), hold +8.8 ps at FF (+8.9 ps) and port-register skew 25.5 ps against 30, on ``req1_hdr[68]`` into slice 1. The top's SLVT share is 17.03% and the whole block's 5.75%. Scan shift passed on all 126 chains of each revision.

``make handoff`` wrote both revisions, 2.2 GB each, and ``make signoff`` ended without an error. The top's views give ``scan_en`` a setup arc of 4,038 ps at SS and 1,960 ps at FF. At TT and FF the hand-off's own timing sessions put the top's worst setup on the fabric outputs of slice 3, 24.7 and 39.7 ps below sign-off's worst setup there. The port budgets count from a reference register that each session picks for itself (integration notes, Timing of the hand-off), but whether that accounts for this gap was not traced.

``runs/signoff.csv`` is the clone's file after the run.

Notes
-----

CI (``.ci/run`` on a clean clone of commit 2a55bcb, empty home folder) passed in 15 minutes 1 second, beside the top's sign-off. Its top early run reads the synthesized netlist, so CI does not lay out the new stacks.

Not done or unchecked:

- The new stacks were checked by the kit's deck on one 30 x 22 um window outside sign-off, and by sign-off's drc on its 432 windows. The rest of the top's area is unchecked, as before.
- The VDD drop leaves 0.2 mV to the 15.4 mV share. A stack shifted 40 nm toward the slices' middle would gain about 0.16 mV by a one-dimensional estimate of the strap; it was not built.
- The stacks suit the analysis's discretization (nodes on the strap's centre line, cut groups of 320 nm). A finer analysis of the same layout was not run.
