Top IR drop
===========

The top's whole run in the clean-checkout clone of commit dd2a782 failed on IR drop alone, on the grid of commit 80e807e (M8 and M9 straps of 1.6 um at a 10.8 um pitch):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 872 s
         fail drop/VDD: 5.7881 % (at most 2.2), 40.5 mV at u_slice3 (952.836, 98.691)
         fail drop/VSS: 4.8916 % (at most 2.2), 34.2 mV at u_slice1 (439.428, 98.678)

The 2.07% that a top of commit afa0c30 gave in an ir run alone (*Clean-checkout sign-off*) was read without a slice report in its build folder, so the slices drew no current. In a whole run each slice counts with the 90.3 mW of its own sign-off run, and the analysis draws that current at the midpoint of each of the slice's M5 supply straps (y 98.685 on VDD, 98.678 on VSS, in the top's coordinates), 45 straps a rail a slice, 0.516 A a rail in all.

Cause
-----

The worst points are those strap midpoints. The straps are 0.12 um wide at 3.86 ohm/um, and at a 10.8 um M8 pitch the nearest M8 strap of the same rail was 3.95 um (VDD) and 5.56 um (VSS) from the midpoint, so about 25 to 29 mV lay along the M5 strap alone. At the top's own via stacks the drop was 2.27% on VDD and 2.81% on VSS. The wide-metal rules bound the fixes: M8 and M9 straps wider than 2.0 um are not allowed, long edges of wide M8 and M9 need 1.0 um spacing (M8.S.8), and V5 and V6 must be as wide as their M6 and M7 pads, so a stack is a column of single cuts at a 0.128 um pitch, about 28 ohm a cut column.

Attempts
--------

Each attempt was a top built with ``make final-top`` in a scratch worktree on the slice views of the clone, then ``signoff run signoff/top.toml --only ir`` with the slice's report of a whole run in place.

.. list-table::
   :header-rows: 1

   * - attempt
     - grid change
     - VDD
     - VSS
     - layout timing (setup SS, hold FF)
   * - before
     - M8 and M9 1.6 um at 10.8 um
     - 5.79%
     - 4.89%
     - +6.0, +12.3 ps (sign-off)
   * - 1
     - M8 1.8 um at 5.616 um, offset so that a VDD strap ends 0.51 um below the slices' midline and a VSS strap begins 0.51 um above it
     - 2.91%
     - 2.98%
     - +18.9, +0.3 ps
   * - 2
     - as 1, and M9 1.8 um at 5.616 um
     - 2.38%
     - 2.35%
     - +20.3, +0.9 ps
   * - 3
     - as 2, and each M9 strap under a bump fed at eight points 2 um apart across the pad instead of three
     - 2.34%
     - 2.32%
     - the same layout as 2

Attempts 1 and 2 were run in an earlier session, attempt 2 again and attempt 3 in this one; the layout of attempt 2 repeated its timing exactly. In attempt 2 about 5 to 6 mV of the 16.7 mV lay along the M5 strap from the midpoint to the stack, about 4.5 mV in the stack and about 6 mV in the mesh up to the bumps. Attempt 3 shows that the mesh's share near the bumps is small. M8 straps of 2.0 um were rejected because the band strips then no longer fit, and moving the strap pair off the midline helps one rail and hurts the other.

Commit 9a56af0 keeps attempt 3. Its whole run at the ECO top (the base top with the ECO slice in place) gave the same IR figures, and a drc failure that the old grid did not have:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1154 s
         fail drop/VDD: 2.3391 % (at most 2.2), 16.4 mV at u_slice1 (439.62, 98.691)
         fail drop/VSS: 2.3159 % (at most 2.2), 16.2 mV at u_slice2 (696.036, 98.678)
   FAIL  drc          3 of 4 items passed, 1671 s
         fail rule/M8.S.5: 4 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (186.16, 194.92) ...

Over the north band pdngen now leaves a VDD strip (y 194.780 to 194.892) 48 nm below a VSS strip (194.940 to 195.052), both 112 nm tall, against the 80 nm that M8.S.5 asks. VDD already has a whole strap over that band (191.848 to 193.648), so its four strips can go, with the 1,125 cuts and pads beneath them.

Taken out at the grid stage, they changed the router's blockages, and the top's placement and routes with them. Sign-off's checks alone on that top:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 180 s
         fail slew/func/SS: 6 pins over; worst _33762_/A 0.3207 ns (at most 0.32), _33766_/A 0.3206 ns (at most 0.32)
   PASS  grid         7 of 7 items passed, 180 s
   FAIL  slack        41 of 42 items passed, 180 s
         fail setup/func/SS: -0.005531 ns (at least 0), req3_hdr[68] to u_slice3/req_hdr[68]; 3 of 13118 endpoints miss, by 0.01077 ns in all

That run was stopped. In a second try the strips went in the final stage, after routing, so that the placement and the routes stayed those of commit 9a56af0; M8 carries no signal wire at the top. Sign-off's checks alone on that top (DEF 34da760d):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 125 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 857 s
   FAIL  ir           0 of 2 items passed, 1002 s
         fail drop/VDD: 239.68 % (at most 2.2), 1.68e+03 mV at hold51560 (1067.23, 194.67)
         fail drop/VSS: 2.3197 % (at most 2.2), 16.2 mV at u_slice2 (696.036, 98.678)
   PASS  drc          3 of 3 items passed, 1487 s

Timing held (setup +14.0 ps, hold +8.8 ps) and the M8.S.5 markers went, but the north band's top row lost its VDD: its rails lie above the whole VDD strap (191.848 to 193.648) and reached the mesh only through the strip. ``grid`` passes because those rails are still joined to the rest along M1 and M2. Neither try is on the main line. The strips must stay and be kept 80 nm apart instead, for example by trimming the VDD strip to 80 nm where its cuts allow, or the band's top row must be fed another way; that was not done.

North band strips moved
-----------------------

Two more tries settled the M8.S.5 markers. In the first, the VDD strip and the whole stack beneath it (V5 to V8 with the M6 and M7 pads, 1,129 shapes) were moved 40 nm down at the grid stage. The routes and the repair came out different again, and the layout's setup fell from +20.3 to +1.3 ps at SS, so that try was dropped before sign-off. In the second (``flow/top/final.tcl``), only the VDD strip and its V8 cuts (184 shapes) move down 36 nm after routing. M8 and M9 carry no signal at the top, so the placement and every route stay as they were, and the V7 cuts beneath stay inside the strip, 4 nm from its new top edge. The gap to the VSS strip is now 84 nm. Sign-off's checks alone on that top (DEF md5 bd96bded, layout setup +20.3 ps and hold +0.9 ps at FF, the same as before the move):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 146 s
   PASS  slack        42 of 42 items passed, 146 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 896 s
   PASS  drc          3 of 3 items passed, 1601 s
   figures: period_ns=1 setup_slack_ns=0.015438 hold_slack_ns=0.008789

The deck ran on the same 432 windows as the run that found the markers. The ir check of that run had no slice report in its folder, so it drew no slice current and its figures are not the top's drop; it shows only that the band's rows reach both rails, where the removed strips had read 239.7%.

Open
----

The IR target stays missed after three attempts and is listed as pending for both revisions with its figure. The sum with the slice's own drop, 3.08% on each rail against the specification's 3%, is listed as well. What limits it is the single M5 strap between each midpoint and the nearest stack; the two rails' midpoints stand at the same height, so only one rail's M8 can cover them. A grid that takes the slices' current off the straps near their midpoints (narrow M8 pairs beside the midline with their own V8 to M9, for example) was not tried.
