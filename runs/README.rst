Runs
====

One row for each run that decided something. Slack is at the slow corner, in ps; after placement the clocks are ideal. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - first synthesis
     - slice
     - synthesis
     - -1,493 (estimate)
     - -
     - -
     - -
     - -
     - 90,490
     - ``01-first-synthesis.rst``
   * - diagnostic placement, no chains
     - slice
     - placement, stopped at stitching
     - -1,020
     - -61,900
     - -
     - -
     - -
     - 100,396
     - ``02-slice-placement.rst``
   * - second synthesis
     - slice
     - synthesis
     - -68 (estimate)
     - -
     - -
     - -
     - -
     - 82,429
     - ``02-slice-placement.rst``
   * - placement after the fixes
     - slice
     - placement
     - +16
     - 0
     - -
     - -
     - -
     - 91,913
     - ``02-slice-placement.rst``
   * - placement, commit 112a6ba
     - slice
     - placement
     - +49
     - 0
     - -
     - -
     - -
     - 89,239
     - ``02-slice-placement.rst``
   * - first top placement
     - top
     - scan stitching, 292 unconstrained endpoints
     - -
     - -
     - -
     - -
     - -
     - -
     - ``03-top-placement.rst``
   * - top placement, runs 2 to 5
     - top
     - placement
     - -677 to -4,183
     - -
     - -
     - -
     - -
     - 23,319 to 26,183
     - ``03-top-placement.rst``
   * - top placement, commit 112a6ba
     - top
     - placement
     - +36
     - 0
     - -
     - -
     - -
     - 23,173
     - ``03-top-placement.rst``
   * - routed trial, placement of commit 112a6ba
     - slice
     - GDS and a full sign-off run
     - +40.7
     - 0
     - -2.4 (flow), -9.6 (sign-off, FF)
     - 0
     - 2
     - 96,947
     - ``04-first-routed-slice.rst``
   * - slice runs 1 to 3, commit 704ff60
     - slice
     - GDS
     - +18.2 to +22.5
     - 0
     - +1.9 to -3.1 (layout mode)
     - 0
     - 2, then 0
     - 100,742 to 100,748
     - ``05-clean-routes.rst``
   * - top trial 1, fences kept
     - top
     - GDS
     - -58.7
     - -2,579
     - -7.6 (layout mode)
     - 0
     - 0
     - 38,770
     - ``05-clean-routes.rst``
   * - top trial 2, estimates from extraction rules
     - top
     - GDS
     - -251.3
     - -1,150
     - -3.8 (layout mode)
     - 0
     - 0
     - 42,643
     - ``05-clean-routes.rst``
   * - top trial 3, repair on extracted wires
     - top
     - GDS
     - +0.7
     - 0
     - +10.0 (layout mode)
     - 0
     - 0
     - 43,555
     - ``05-clean-routes.rst``
   * - top, ``make final-top`` at commit 7d26b92
     - top
     - GDS
     - +16.6
     - 0
     - +7.0 (layout mode)
     - 0
     - 0
     - 42,223
     - ``06-first-full-signoff.rst``
   * - first full sign-off, layout of commit 7d26b92
     - slice
     - SIGNOFF FAIL: 22 checks pass; slack, clocks, sdc, constrained, exceptions, record open
     - -99.9 (scan_out[23], func)
     - -0.1 ns
     - +9.1 (FF)
     - 0
     - 0
     - 100,742
     - ``06-first-full-signoff.rst``
   * - first full sign-off, layout of commit 7d26b92
     - top
     - SIGNOFF FAIL: 24 checks pass; drc, clocks, levels, record open
     - setup met in every mode and corner
     - 0
     - met
     - 0
     - 0
     - 42,223
     - ``06-first-full-signoff.rst``
   * - slice with setup to scan_out kept, commit e79b85c
     - slice
     - GDS, no sign-off run
     - +9.3
     - 0
     - +7.4 (layout mode)
     - 0
     - 0
     - 100,606
     - ``06-first-full-signoff.rst``
   * - ECO revision, synthesis and equivalence
     - slice
     - synthesis
     - -26 (estimate)
     - -
     - -
     - -
     - -
     - 79,106
     - ``07-eco-synthesis.rst``
   * - drain queue attempts, commit 00649d9
     - slice
     - bench and synthesis
     - -34 to -48 (estimate)
     - -
     - -
     - -
     - -
     - 78,944 to 84,243
     - ``08-completion-beat-rate.rst``
   * - slice, commit 84d1b37, with its timing audit and slack run
     - slice
     - GDS; clocks, sdc, constrained, exceptions, slack, electrical
     - +20.1 (layout), +15.6 (sign-off)
     - 0
     - -1.4 (layout mode), +6.3 (sign-off)
     - 0
     - 0
     - 97,546
     - ``09-closure-layouts.rst``
   * - trial tops 1 to 4 on that slice
     - top
     - GDS; drc for trial 4
     - -115.5 to +12.1
     - 0 at the end
     - +5.3 to +10.0 (layout mode)
     - 0
     - 102,930 (trial 1), then 0; trial 4 at sign-off: 215 V7, 2 M8
     - 39,390 to 42,877
     - ``09-closure-layouts.rst``
   * - slice, commit 39efbdd (RTL freeze)
     - slice
     - GDS
     - +7.2
     - 0
     - +6.9 (layout mode)
     - 0
     - 0
     - 100,128
     - ``09-closure-layouts.rst``
   * - arbiter ECO on the routed slice of commit 84d1b37, final run at commit 5c38c9f
     - slice (ECO)
     - GDS and views; frozen and routing at sign-off
     - +20.1 (arbiter +54.3)
     - 0
     - +7.1 (arbiter +28.6)
     - 0
     - 0
     - 18 added, 0 moved
     - ``10-eco-layout.rst``
   * - top with the relay fences released, on the frozen slice
     - top
     - GDS
     - -7.4
     - -
     - +3.5 (layout mode)
     - 0
     - 0
     - 43,731
     - ``09-closure-layouts.rst``
   * - beat rate over three traffic streams, commit 923d07e
     - top
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``11-beat-rate-streams.rst``
   * - closing sign-off of the slice, layout of commit 39efbdd
     - slice
     - SIGNOFF PASS, 28 checks
     - +7.6
     - 0
     - +8.7
     - 0
     - 0
     - 100,128
     - ``12-closing-slice-signoff.rst``
   * - top, port buffers held after placement (attempt A)
     - top
     - GDS
     - -11.2
     - -22.5
     - +2.6
     - 0
     - 0
     - 45,012
     - ``13-top-closing-repair.rst``
   * - top, A and a buffer before each slice clock pin (attempt B)
     - top
     - GDS
     - -12.6
     - -39.6
     - -8.4
     - 0
     - 0
     - 44,004
     - ``13-top-closing-repair.rst``
   * - top, slice halo of 0.27 um on the port edges (attempt C)
     - top
     - global route, stopped
     - -541.3
     - -
     - -88.8
     - 0
     - -
     - 49,103
     - ``13-top-closing-repair.rst``
   * - top, closing repair of commit 32f1849 on the routed top of a2aed87 (attempt G)
     - top
     - GDS; slack and electrical at sign-off
     - +6.0 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - 43,717
     - ``13-top-closing-repair.rst``
   * - arbiter ECO on the frozen slice, commit 55242cf
     - slice (ECO)
     - GDS and views
     - +7.2 (arbiter +91.5)
     - 0
     - +8.9 (arbiter +20.3)
     - 0
     - 0
     - 20 added, 0 moved
     - ``14-eco-frozen-slice.rst``
   * - clean-checkout sign-off, slice, clone of commit 364b362
     - slice
     - SIGNOFF PASS, 27 checks
     - +7.6
     - 0
     - +8.7
     - 0
     - 0
     - 100,128
     - ``15-clean-checkout-signoff.rst``
   * - clean-checkout sign-off, top, clone of commit e34d208
     - top
     - SIGNOFF FAIL on ir alone
     - +6.0
     - 0
     - +12.3
     - 0
     - 0
     - 43,717
     - ``15-clean-checkout-signoff.rst``
   * - top of commit afa0c30, the grid's band strips kept; ir, grid, slack, electrical, lvs and drc alone
     - top
     - GDS; those checks and drc pass
     - +6.0
     - 0
     - +12.3
     - 0
     - -
     - 43,718
     - ``15-clean-checkout-signoff.rst``
   * - clean-checkout sign-off resumed at commit cd2c13d, slice again (GDS dates changed)
     - slice
     - SIGNOFF PASS, 27 checks
     - +7.6
     - 0
     - +8.7
     - 0
     - 0
     - 100,128
     - ``15-clean-checkout-signoff.rst``
   * - clean-checkout run to the end, slice, clone of commit dd2a782
     - slice
     - SIGNOFF PASS, 27 checks
     - +7.6
     - 0
     - +8.7
     - 0
     - 0
     - 100,128
     - ``15-clean-checkout-signoff.rst``
   * - the same run, top on the grid of commit dd2a782
     - top
     - SIGNOFF FAIL on ir; goals open
     - +5.8
     - 0
     - +12.3
     - 0
     - 0
     - 43,718
     - ``15-clean-checkout-signoff.rst``
   * - the same run, ECO slice
     - slice
     - SIGNOFF PASS, 28 checks
     - +5.7
     - 0
     - +8.7
     - 0
     - 0
     - 100,148
     - ``15-clean-checkout-signoff.rst``
   * - the same run, ECO top on the grid of commit 9a56af0
     - top
     - SIGNOFF FAIL on ir, drc, frozen (command fault), goals
     - +15.4
     - 0
     - +8.8
     - 0
     - 4 (M8.S.5)
     - 45,814
     - ``16-top-ir-drop.rst``
   * - grid attempt 1, M8 at 5.616 um; ir alone
     - top
     - GDS; ir 2.91%, 2.98%
     - +18.9 (layout)
     - 0
     - +0.3 (layout, FF)
     - 0
     - -
     - -
     - ``16-top-ir-drop.rst``
   * - grid attempt 2, M9 at 5.616 um too; ir alone
     - top
     - GDS; ir 2.38%, 2.35%
     - +20.3 (layout)
     - 0
     - +0.9 (layout, FF)
     - 0
     - -
     - 45,814
     - ``16-top-ir-drop.rst``
   * - grid attempt 3, bumps fed across the pad; ir alone
     - top
     - ir 2.34%, 2.32%
     - as attempt 2
     - 0
     - as attempt 2
     - 0
     - -
     - 45,814
     - ``16-top-ir-drop.rst``
   * - north-band VDD strips removed at the grid stage; checks alone
     - top
     - GDS; slack and electrical fail, stopped
     - -5.5 (req3_hdr[68], func)
     - -10.8 ps
     - met
     - 0
     - -
     - -
     - ``16-top-ir-drop.rst``
   * - north-band VDD strips removed after routing; checks alone
     - top
     - GDS; drc, lvs, grid, slack, electrical pass; ir fails, 239.7% on VDD at the band's top row
     - +14.0
     - 0
     - +8.8
     - 0
     - 0
     - 45,814
     - ``16-top-ir-drop.rst``
   * - north-band VDD strip and stack moved 40 nm at the grid stage
     - top
     - GDS; dropped on layout timing
     - +1.3 (layout)
     - 0
     - +1.1 (layout, FF)
     - 0
     - -
     - 42,749
     - ``16-top-ir-drop.rst``
   * - north-band VDD strip and V8 cuts moved 36 nm after routing; checks alone
     - top
     - GDS; drc, lvs, grid, slack, electrical pass
     - +15.4
     - 0
     - +8.8
     - 0
     - 0
     - 45,814
     - ``16-top-ir-drop.rst``
   * - flat timing on the top of commit 9df6244
     - block, flat
     - func SS setup and port skew fail
     - -2.7 (flat)
     - -18.5 ps
     - +8.8 (flat, FF)
     - -
     - -
     - -
     - ``17-flat-timing.rst``
   * - tree builder's skew bound 50 ps at the top
     - top
     - GDS; the same DEF as with 90 ps
     - +20.3 (layout)
     - 0
     - +0.9 (layout, FF)
     - 0
     - -
     - 45,814
     - ``17-flat-timing.rst``
   * - slice clock pins moved above their leaf buffers
     - top
     - GDS; slack and electrical pass; flat func passes
     - +6.5 (sign-off), +5.7 (flat)
     - 0
     - +11.3 (sign-off), +8.8 (flat, FF)
     - 0
     - -
     - 44,308
     - ``17-flat-timing.rst``
   * - release 1.0, slice
     - slice
     - SIGNOFF PASS
     - +7.6
     - 0
     - +8.7
     - 0
     - 0
     - 100,128
     - ``18-release-1.0.rst``
   * - release 1.0, top
     - top
     - SIGNOFF OPEN (ir, goals)
     - +6.5
     - 0
     - +11.3
     - 0
     - 0
     - 44,308
     - ``18-release-1.0.rst``
   * - release 1.0, ECO slice
     - slice
     - SIGNOFF PASS
     - +5.7
     - 0
     - +8.7
     - 0
     - 0
     - 100,148
     - ``18-release-1.0.rst``
   * - release 1.0, ECO top
     - top
     - SIGNOFF OPEN (frozen, ir, goals)
     - +6.5
     - 0
     - +11.3
     - 0
     - 0
     - 44,308
     - ``18-release-1.0.rst``
   * - release 1.1 run, top on the view-mode slice views
     - top
     - global route, stopped on congestion
     - -45 (tree stage)
     - -1,205 (tree stage)
     - -
     - congestion error
     - -
     - 38,099 (tree stage)
     - ``19-release-1.1.rst``
   * - old RTL on the view-mode views (scratch)
     - top
     - global route
     - -36
     - -941
     - -8.9 (FF)
     - 0
     - -
     - 43,173
     - ``19-release-1.1.rst``
   * - new RTL on the layout-mode views (scratch)
     - top
     - GDS
     - +9.5 (layout)
     - 0
     - +0.9 (layout, FF)
     - 0
     - 0
     - 43,519
     - ``19-release-1.1.rst``
   * - release 1.1, slice
     - slice
     - SIGNOFF PASS
     - +7.6
     - 0
     - +8.7
     - 0
     - 0
     - 100,128
     - ``19-release-1.1.rst``
   * - release 1.1, top
     - top
     - SIGNOFF OPEN (ir, goals)
     - +4.5
     - 0
     - +12.2
     - 0
     - 0
     - 43,519
     - ``19-release-1.1.rst``
   * - release 1.1, ECO slice
     - slice
     - SIGNOFF PASS
     - +5.7
     - 0
     - +8.7
     - 0
     - 0
     - 100,148
     - ``19-release-1.1.rst``
   * - release 1.1, ECO top
     - top
     - SIGNOFF OPEN (frozen, ir, goals)
     - +4.5
     - 0
     - +12.2
     - 0
     - 0
     - 43,519
     - ``19-release-1.1.rst``
   * - bar-via slice stacks (scratch)
     - top
     - GDS, ir alone
     - -2.0 (layout)
     - -2.0
     - +5.4 (layout, FF)
     - 0
     - -
     - 44,413
     - ``20-top-slice-stacks.rst``
   * - slice stacks of 22 single cuts (scratch)
     - top
     - GDS, ir alone
     - +8.6 (layout)
     - 0
     - +2.0 (layout, FF)
     - 0
     - -
     - 44,971
     - ``20-top-slice-stacks.rst``
   * - slice stacks of 21 single cuts (scratch)
     - top
     - GDS, ir alone
     - +15.1 (layout)
     - 0
     - +5.2 (layout, FF)
     - 0
     - -
     - 45,707
     - ``20-top-slice-stacks.rst``
   * - commit 2a55bcb, top
     - top
     - SIGNOFF OPEN (goals)
     - +5.5
     - 0
     - +9.3
     - 0
     - 0
     - 44,971
     - ``20-top-slice-stacks.rst``
   * - commit 2a55bcb, ECO top
     - top
     - SIGNOFF OPEN (frozen, goals)
     - +5.5
     - 0
     - +9.3
     - 0
     - 0
     - 44,971
     - ``20-top-slice-stacks.rst``
