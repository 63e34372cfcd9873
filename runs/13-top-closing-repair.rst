Closing repair of the top
=========================

Sign-off's slack, electrical and clocks checks alone on the top of commit a2aed87, built on the frozen slice, left two misses:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 215 s
         fail setup/func/SS: -0.009087 ns (at least 0), req3_hdr[68] to u_slice3/req_hdr[68]; 2 of 13118 endpoints miss
   fail slew/func/SS:  _20070_/A  0.320000  0.417599  -0.097599 (VIOLATED)   (and 4 more pins of net _05454_)

Causes
------

The input buffer of ``req3_hdr[68]`` stood under its pin after placement (x 855.58 um) and 10.6 um west of it at the end (845.21 um). Its wire to the port and back to the slice pin added 12 ps against the same bit of slice 0. The port bands have eight rows, but the slices' halo of 1.08 um covers the upper four, and under slice 3's request pins the lower four were full, mostly of hold buffers: the top has 10,596 of them, and 2,752 of their chains end at output port buffers. Those outputs are padded well past need at the end, for example six hold buffers on ``fab_req3_hdr[117]`` and +97 ps of hold at FF in the final timing, because hold was repaired on estimated wires before routing.

The slew miss is the inverted ``scan_mode`` net: an INVx1 drives 112.6 um of wire along the south band to three slices' reset gates. The flow's constraints hold ``scan_mode`` at 0, repair skips a constant net, and sign-off judges its slew in both modes all the same.

Attempts
--------

Each top was built from the flow of commit 7342fbe with the change named, in a scratch clone on the frozen slice's views. Slack is the flow's own final timing unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup SS (ps)
     - hold FF (ps)
     - result
   * - A
     - port buffers held in place after placement; ``scan_mode`` free in the flow's constraints
     - -11.2
     - +2.6
     - 12,049 hold buffers; a routed hold buffer on ``fab_cpl0_data[287]`` stood 58 um from its port buffer and added 115 ps
   * - B
     - A, and one more buffer before each slice's clock pin after the tree
     - -12.6
     - -8.4
     - the slices' inputs took 4,695 hold buffers at the tree against 2,790
   * - C
     - a halo of 0.27 um on the slices' port edges
     - -281.9 at the tree
     - -
     - the top's logic spread into the bands, tracker paths far apart; stopped at global route (-541 ps)
   * - D
     - a closing repair on the routed top of a2aed87 that moves every port buffer more than 2 um from its pin back beside it
     - -117.0
     - -
     - 3,190 buffers moved into the crowd, hold chains behind them stretched; the same limited to buffers on failing paths: the legalizer found no free site nearer, -4.7
   * - E
     - closing repair: one buffer before slice 3's clock pin
     - -24.6
     - -5.4
     - the buffer gave 28 ps, and slice 3's outputs, padded for hold, had only 4 ps to give
   * - F
     - closing repair: the failing inputs' port buffers taken out
     - +3.3
     - +3.5
     - sign-off's ``port_buffers`` item fails on the two bare ports, and a buffer that repair put on a constant net missed slew (358 ps)
   * - G
     - closing repair: a port buffer on a failing path goes back beside its pin, with hold buffers there taken out where their paths keep 40 ps of hold; with ``scan_mode`` free, drivers of nets over the slew limit are sized up
     - +3.2
     - +3.5
     - sign-off: slack and electrical pass

Attempt G is the closing repair of commit 32f1849 (``closing_repair`` in the top's settings). It moved two port buffers back beside their pins, took out 11 and 3 hold buffers to make room, sized ``_19608_`` from INVx1 to INVx2, and routed 19 nets again without a marker. Sign-off's slack and electrical checks alone on that top:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 204 s
         fail pending/slew/func/SS: nothing fails under the pending row top:electrical:slew/func/SS: remove the row
         fail pending/slew/shift/SS: nothing fails under the pending row top:electrical:slew/shift/SS: remove the row
   FAIL  slack        42 of 43 items passed, 204 s
         fail pending/setup/func/SS: nothing fails under the pending row top:slack:setup/func/SS: remove the row
   figures: period_ns=1 setup_slack_ns=0.00602 hold_slack_ns=0.012323

The three pending rows went with the commit. The slice's DEF, rebuilt with the same flow in a scratch clone, is unchanged byte for byte, since the slice does not set ``closing_repair``.

Flat timing (``make check-flat``, 4 threads) on that top with the frozen slice passes all 65 items: func setup at SS +15.1 ps, now at ``req3_hdr[68]`` into slice 3's ``req_in`` (it was -0.6 ps on the top of a2aed87), hold +25.5 ps at SS and +8.8 ps at FF, port-register skew +27.6 ps against 30. The same top's drc check alone (``--only drc``) passes on the 432 windows that the deck draws of 2,160, so the grid's single-cut stacks and the removed M8 slivers hold, and their two pending rows went too.

Open
----

The output hold padding is the cause behind the crowded bands and is not mended: hold at the top is repaired on estimated wires before routing and comes out 30 to 90 ps above need on many outputs. Taking out the excess would free the bands, but it reaches thousands of nets and was not tried. The closing repair only makes room where a path fails.
