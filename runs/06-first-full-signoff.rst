First full sign-off
===================

Both levels were signed off in full, in both modes, on the layouts of commit 7d26b92: the slice as ``make final-slice`` built it (the same DEF, to the byte, as a clean clone of commit b25c5a2 built), and the top as ``make final-top`` built it on that slice's views. Each run is ``signoff run signoff/LEVEL.toml`` with every check.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - setup SS (ps)
     - hold FF (ps)
     - router markers
     - die (um)
   * - slice
     - 100,742
     - +22.5
     - -3.1 (layout mode, inputs 20 ps tighter)
     - 0
     - 245.754 x 189.540
   * - top
     - 42,223
     - +16.6
     - +7.0 (layout mode)
     - 0
     - 1,082.970 x 198.180

Slice
-----

``SIGNOFF FAIL slice``: 22 checks passed, six failed or could not finish.

.. code-block:: text

   PASS  bench 15/15, coverage 3/3, mutants 2/2, rtl 6/6, equiv 6/6, gatesim 24/24
   PASS  structure 7/7 (99 unread inputs listed), crossings 3/3, size 2/2, design 14/14
   PASS  placement 4/4, grid 7/7, macros 15/15, routing 5/5, drc 3/3, lvs 7/7
   PASS  electrical 13/13, parasitics 3/3, corners 11/11, power 3/3, ir 2/2
   FAIL  slack        41 of 42 items passed
         fail output_setup/func/SS: -0.099934 ns, u_cpl_path.u_resource_pool.tmo_seen_gen$_DFF_P_/QN
         to scan_out[23]; 1 of 910 endpoints miss
   ERROR sdc, exceptions, constrained, clocks
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR record       runs/signoff.csv has no row for slice: run once with --record, and commit it

Figures of the run: power 86.9 mW in the workload (macros 49.9 mW, estimates from the typical views), IR drop 0.799% on VDD and 0.772% on VSS against the slice's 0.8% share, worst at the parent-state regfile; setup slack -99.9 ps func SS (the one miss), +77.1 ps func TT, +672.7 ps shift SS; hold slack +9.1 ps at FF, the worst of every mode and corner. DRC ran on 95 of the die's 475 windows.

The one setup miss is a path that the layout mode did not time. The layout's constraints dropped the 1 GHz setup to ``scan_out`` together with ``scan_en`` and ``scan_in``, which change only at the shift clock. But a chain's last register also drives ``scan_out`` in func mode, where sign-off gives the port 500 ps. After the clock-tree stage had reordered chain 23, its last register was ``tmo_seen_gen`` in the resource pool, far from the pin. From commit e79b85c the layout mode keeps that setup; a slice built with it (a clean clone, ``make final-slice``) ended at +9.3 ps setup and +7.4 ps hold in the layout's own timing, with no router marker, but has had no sign-off run.

The timing audit behind four checks ran for 60 minutes without writing a line and was stopped. The top's, on 4,776 clock pins against the slice's 22,000, took 50 minutes. The configuration now gives the slice three times the time-out. The record check needs a row in ``runs/signoff.csv``, which only a run with ``--record`` writes; this run was made without it.

Top
---

``SIGNOFF FAIL top``: 24 checks passed; drc, clocks, levels and record failed, mutants failed only on a pending row that it no longer needed, and the beat-rate goal is open.

.. code-block:: text

   PASS  bench 16/16, coverage 3/3, rtl 6/6, equiv 6/6, gatesim 24/24, size 2/2, design 14/14
   PASS  structure 7/7 (288 constant outputs listed), crossings 4/4
   PASS  placement 4/4, macros 11/11, grid 7/7, routing 5/5, lvs 7/7
   PASS  electrical 13/13, parasitics 3/3, slack 42/42, corners 11/11, power 4/4, ir 2/2
   PASS  sdc 21/21, constrained 19/19, exceptions 3/3
   FAIL  mutants      2 of 3 items passed
         fail pending/*: nothing fails under the pending row top:mutants: remove the row
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 66.398 ps (at most 60), g_channel[1].u_broadcast.data_q[61]$_DFF_P_/CLK; 34 of 4776 pins over
         fail slew/shift/TT: the same 34 pins
   FAIL  drc          3 of 5 items passed (436 of the die's 2,180 windows)
         fail rule/M6.W.2: 1639 of 'Max. vertical width of M6 : 640nm' at (24.06, 101.36) ... ; stock blocks have none
         fail rule/V7.M7.EN.1: 305 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (45.85, 158.18) ...
   FAIL  levels       fail mattoon_slice: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for top: run once with --record, and commit it

Setup and hold pass in both modes at every corner. The IR drop, with the top fed at its bumps, is 1.86% on VDD (13.0 mV) and 1.80% on VSS against the top's 2.2% share (the tool's logs in the run's ir folder). The mutant draw caught 27 of 30 and 19 of 20 control mutants, so the pending row for the top's mutants was removed. The timing audit took about 50 minutes of its 60; the configuration now allows twice that.

Both DRC rules are broken by the grid's via stacks from the M5 straps to the M8 straps. No M6 or M7 strap is laid, so each stack leaves an M6 and an M7 pad the size of the crossing, 0.12 um by the 1.6 um of the M8 strap, where M6 may be at most 640 nm wide, and its V7 cuts lack M7 enclosure on two opposite sides. The markers that the report names lie in the top's own region, west of the slices; the others were not read. The router does not count supply shapes, so the flow reported none. A narrower via array at each crossing, or an M8 strap under 640 nm where it meets M5, should mend both; neither has been tried. The levels check fails because the slice's own run does not pass.

The 34 clock pins over the slew limit are the data registers of relay 1's broadcast stage, which sit behind the relay's clock gate. That branch runs the length of the channel, about 190 um, through two buffer stages of 80 to 100 ps each. The tree builder's slew target or a buffer in the middle of the channel should mend it; neither has been tried.

Own checks on the routed design
-------------------------------

Run on the routed netlists and DEFs of both levels, outside make, with the same scripts as ``make signoff`` uses:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, slice
     - 24 of 24 chains pass, with the chains as the clock-tree stage reordered them
   * - scan shift, top with four slices
     - 102 of 102 chains pass, chain 5 through its ``scan_en`` gate on ``clk_ref``
   * - four-state reset check
     - 36 of 36 control outputs known after reset
   * - Vt mix
     - SLVT 5.25% of the slice's routed cells, 17.3% of the top's, 6.4% of the whole block
   * - floorplan and scan check on the routed DEFs
     - all items pass at both levels; channels 11.718 um
   * - flat timing (``make check-flat``)
     - 65 of 65 items pass: setup +1.8 ps func SS, hold +9.2 ps func FF, port-register skew at most +27.1 ps, relay offset +17.9 ps at SS; all three cases fail as they must
   * - IR drop of both levels (``make check-ir``)
     - VDD 0.799% + 1.860% = 2.659%, VSS 0.772% + 1.803% = 2.575%, against 3% per rail; both cases fail as they must

In the flat run the slice's ``scan_out[23]`` path does not show, because the top gates every slice's scan outputs with ``scan_en``.
