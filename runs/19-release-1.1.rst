Release 1.1
===========

Two faults needed a new top: ``cfg_out_valid`` stayed high for an edge after the assertion of ``rst_core_n``, and the timing views had no setup arc on ``scan_in`` or ``scan_en``. The slice's layout did not change.

cfg_out in reset
----------------

The configuration unit's output flop is reset by the top's functional reset, which is one register behind the core reset synchronizer, so it cleared only at the second edge after the assertion. A word waiting on ``cfg_out`` with ``cfg_out_ready`` high left at the first edge in reset, and its data word at the next. ``cpl_valid`` and ``cfg_in_ready`` never had the delay, because they are gated by the synchronizer's output. Commit d9f41d1 gates ``cfg_out_valid`` the same way and takes the unit's load condition from the gated handshake. The other valid/ready and credit outputs of both levels were read for the same delay and have none: the slice gates ``req_ready``, ``req_np_ready``, ``cpl_valid`` and ``fab_link_ready`` with its own synchronizer, and a steered header at an edge with ``fab_link_ready`` low is no transfer.

The ``core_reset`` run got a fourth reset, with the answer to a read of slice 3's ``STAT_LATE`` waiting on ``cfg_out`` and ``cfg_out_ready`` high from the assertion on, and the bench now holds ``cfg_out_valid`` low in reset with the other outputs. On the RTL before the mend:

.. code-block:: text

   core reset with answer word b0c0000000000041 waiting on cfg_out
   rst_core_n asserted after cycle 5647
   BENCH FAIL cfg_out_valid high just after rst_core_n fell (cycle 5647)

After it, ``make bench`` passes all twelve runs (beat rate 988, latencies 5 and 5), ``make bench-eco`` all twelve, and sign-off's bench, coverage and mutant checks of the top pass (``make function-top``): 27 of 30 mutants caught in the full draw and 19 of 20 in control logic, with the four survivors that the plan lists as equivalent (Verification).

Setup arcs of the scan inputs
-----------------------------

The view stage read each level's constraints in the layout mode, whose ``set_false_path -setup -from`` on ``scan_en`` and ``scan_in`` made the model writer leave out those inputs' setup arcs. Both constraint files now have a view mode, the layout mode without its 20 ps input hold margin and its false paths, and the view stage writes in it (commit c8b0a04). In the routed slice's views (first table value, ps):

.. list-table::
   :header-rows: 1

   * - pin
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``scan_in[0]``
     - hold 123.8
     - hold 123.8, setup -41.7
     - hold 93.8
     - hold 93.8, setup -49.2
   * - ``scan_in[23]``
     - hold 99.9
     - hold 99.9, setup -15.9
     - hold 81.6
     - hold 81.6, setup -34.9
   * - ``scan_en``
     - hold 102.8
     - hold 102.8, setup 1,379.4
     - hold 87.9
     - hold 87.9, setup 673.0
   * - ``req_valid``
     - hold 175.3, setup 186.6
     - the same
     - hold 112.8, setup 73.3
     - the same

The views differ in nothing else: 25 setup arcs were added (``scan_in[23:0]`` and ``scan_en``) and no line was removed or changed. ``scan_en`` reaches every scan flop of the slice, so it must settle more than one core period before a capturing edge.

The top on the new views
------------------------

``make signoff`` was started with ``SIGNOFF_OPTIONS=--record`` in a fresh clone of commit c8b0a04. The slice came out byte for byte as in release 1.0 (DEF sha256 b65e255d, GDS 27575245) and passed sign-off. The top, laid out on the new views, stopped in global routing:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1375304 um
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 144% near (812.8, 2.3) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion lay in the south port band between slices 2 and 3, on ``cpl2_data``, ``req3_hdr`` and hold-buffer nets. Two tops were laid out beside it, each changing one input back to commit b0289da, on the same slice:

.. list-table::
   :header-rows: 1

   * - top
     - tree-stage hold repair
     - route-stage hold repair
     - route wire
     - global route
   * - new RTL, new views (the release run)
     - 2,259 ends, 6,160 buffers
     - 1,663 ends, 8,660 buffers
     - 1,375,304 um
     - congestion error
   * - old RTL, new views
     - 1,098 ends, 3,034 buffers
     - 1,944 ends, 7,389 buffers
     - 781,672 um
     - no overflow, 86 reserve tracks used
   * - new RTL, old views
     - 1,519 ends, 3,332 buffers
     - 2,764 ends, 4,817 buffers
     - 754,843 um
     - no overflow, 104 reserve tracks used

The 25 new arcs are false in the top's layout mode, so they add no path that the layout times. Yet the place stage's repair came out two cells apart (31,122 against 31,124), and from the tree stage on the repairs took different turns: the setup repair there began at -475 ps on a tracker register against -155 ps, and the hold repair that followed began at -16.4 ns of total slack against -3.3 ns. The top's repair steps are that sensitive to their inputs, and the views were the only input that changed.

The top is therefore laid out on views of the same routed slice written in its own layout mode (commits 520f2af and 51ae214), in ``build/slice/final/layout_views``. Sign-off and the hand-off read the view-mode views in ``build/slice/final``. The layout views are byte for byte those that the view stage of commit b0289da wrote, and a top laid out on them in a scratch tree reproduced the one with the new RTL and old views above, down to its placed DEF and global route figures. That top went on to the end with layout setup +9.5 ps at SS, hold +0.9 ps at FF and no routing violation.

Release run
-----------

After the ECO slice had been signed off, the clone was moved to commit 51ae214 and ``make signoff`` started again. The slice was laid out again, byte for byte as before, so the slice and ECO slice runs were kept ("inputs unchanged since its last finished run"). The top was built on the layout views to the same DEF as the scratch top (sha256 5a1efc97, md5 518d9098), and signed off in 35 minutes with a peak of 27.4 GB:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1530 s
         fail drop/VDD: 2.3431 % (at most 2.2), 16.4 mV at u_slice1 (439.62, 98.691) [open: ...]
         fail drop/VSS: 2.3197 % (at most 2.2), 16.2 mV at u_slice2 (696.036, 98.678) [open: ...]
   PASS  drc          3 of 3 items passed, 2119 s
   OPEN  goals        4 of 5 items passed, 0 s
         fail bench_beat_rate_permille: 988 (at least 995) [open: ...]
   SIGNOFF OPEN top (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, among them equiv, bench and mutants on the mended RTL, lvs, clocks (register clock slew 27.4 ps at TT, port-register skew 6.9 ps) and slack: setup +4.5 ps at func SS on ``req0_hdr[68]`` to ``u_slice0/req_hdr[68]``, hold +12.2 ps at func FF. Shift mode gives setup +306 ps at SS, where the worst path is the recovery of a slice reset synchronizer. The top has 19,481 synthesized and 43,519 placed and routed cells.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
   * - slice
     - SIGNOFF PASS; setup +7.6, hold +8.7 ps
     - SIGNOFF PASS, the same DEF and figures (66 min, 31.9 GB)
   * - top
     - SIGNOFF OPEN (ir, goals); setup +6.5, hold +11.3 ps; 44,308 cells
     - SIGNOFF OPEN (ir, goals); setup +4.5, hold +12.2 ps; 43,519 cells
   * - ECO slice
     - SIGNOFF PASS; frozen 7 of 7; 43 cells changed
     - SIGNOFF PASS, the same DEF and figures (65 min, 35.9 GB)
   * - ECO top
     - SIGNOFF OPEN (frozen, ir, goals)
     - SIGNOFF OPEN (frozen, ir, goals); setup +4.5, hold +12.2 ps (33 min, 27.8 GB)

The ECO top's frozen check was tried again under the command's version 1.6d and stops as before (``frozen.start is the final layout itself``), because its DEF is the base top's. The IR figures are those of release 1.0 at both tops, since the grid did not change.

Own checks and hand-off
-----------------------

The project's own checks then ran on the routed results of both revisions, and every one passed but the sum of the two levels' IR drop, with the release 1.0 figures:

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

Scan shift passed on all 126 chains of each revision and the floorplan check on both routed revisions, and the routed ECO slice was proved equal to the patched RTL. Flat timing gave func setup +17.3 ps at SS in the base and +16.8 ps in the ECO revision (+5.7 and +8.1 ps in release 1.0), hold +8.8 and +8.9 ps at FF, and port-register skew 21.6 and 21.7 ps against 30. The top's SLVT share is 17.71%. The ECO revision's IR sum is 3.08% on VDD and 3.08% on VSS.

``make handoff`` wrote both revisions, 2.3 GB each, and the target ended at 09:33 with an error from the IR sum alone. In the top's hand-off views every ``scan_in`` bit and ``scan_en`` now has a setup arc as well as a hold arc (first table value, ps):

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - FF
   * - ``scan_in[0]`` (top chain)
     - hold 335.4, setup -218.5
     - hold 223.7, setup -158.8
   * - ``scan_in[6]`` (slice 0, chain 0)
     - hold 261.5, setup -142.0
     - hold 192.6, setup -125.5
   * - ``scan_in[101]`` (slice 3, chain 23)
     - hold -666.6, setup 892.8
     - hold -281.1, setup 403.2
   * - ``scan_en``
     - hold 328.5, setup 4,752.4
     - hold 228.2, setup 2,305.3

``scan_en`` has a second pair of arcs against ``clk_ref`` as well. The hand-off's own timing sessions give the top func setup +2.5 ps at SS against sign-off's +4.5 ps, and the same hold; the slice's figures are those of release 1.0 (integration notes, Timing of the hand-off).

``runs/signoff.csv`` is the clone's file after the run, with the rows that the four levels recorded.

Notes
-----

Commit 520f2af's message gives the route wire of the failed top as 1.37 mm against 0.75 mm; the figures are 1.375 m against 0.755 m (1,375,304 um and 754,843 um).

CI (``.ci/run`` on a clean clone of commit 51ae214, empty home folder) passed in 15 minutes 27 seconds, beside the top's sign-off.

Not done or unchecked:

- No top was laid out on the view-mode views with a flow change that would make its repairs less sensitive; the layout-mode views keep the layout as it would have been without the new arcs.
- The new views have not been used to time the block in a chip, and no gate-level simulation was run from the hand-off files.
