Arbiter ECO on the frozen slice
===============================

The ECO stage (``make eco-slice``, 4 threads) was run on the routed slice of the RTL freeze, the layout that passed its whole sign-off (*Closing sign-off of the slice*), in a scratch clone with the base files held as they were. The plan of *Arbiter ECO on the routed slice* stopped at once on this base::

   plan: base 100135 cells, reference 81438 cells, 4 rounds of 16384 patterns
   plan: no net carries split_turn or its complement

Cause and fix
-------------

The arbiter's RTL did not change between the two bases, but synthesis folded ``split_turn`` into one OR4 gate (``_112228_``: ``ur_held``, ``split_drain_n``, ``~out_ready`` and ``unsplit_pipe``), so no net carries it in either polarity. Commits 52f81a4 to 55242cf change the plan:

- A cut that no net carries is left to the input masks, as the plan's comments intend for folded cuts; the plan stops only where a patch gate would read that cut. The count's ``unsplit_ready`` is now built from read signals (``out_ready & (ur_held | pipe_valid & unsplit)``) rather than from ``split_turn``.
- A new kind of mask reads only the count's top bit. It fits a pin whose gate decides nothing unless a split beat is ready, here the OR with ``split_drain_n``, and keeps the late ``drain_valid`` off the masked pins. These masks are tried first.
- ``no_split`` inverts ``split_ready`` instead of loading ``drain_valid`` once more.

The plan's check against the ECO synthesis is unchanged::

   plan: masked _112228_/A (ur_held_n, neg, on _029075_, counted): 1514 endpoints differ
   plan: masked _112228_/D (unsplit_pipe, pos, on _044787_, counted): 0 endpoints differ
   plan: round 1..4: the patched base matches the reference at all 24278 endpoints
   plan: 34 gates and 5 flops written to build/eco/slice/layout/eco_plan.tcl

The first stage run then stopped on its own timing guard: the arbiter's worst path read 84.8 ps against the base's 91.3 ps after the 20 allowed threshold swaps. Two more changes (c4aa609, 25008e7) mended it. A read copy of a base net now needs slack 30 ps above the arbiter's worst path, since the fixed floor of 80 ps had let in stage 5's valid NOR, which lies on that path. The new flop of the count's top bit is an SDFHx4, because as an SDFHx1 it took 100 ps from clock to output. Without the first the recovery stalled at 86.6 ps, and without the second at 90.8 ps.

Result
------

.. code-block:: text

   NOTE cells_added              20
   NOTE cells_removed            0
   NOTE cells_renamed            4
   NOTE cells_moved              0
   NOTE cells_resized            15
   NOTE clock_nets_rerouted      2 clknet_9_11__f_clk_core clknet_leaf_519_clk_core
   PASS cells_added_moved        20 added or moved, at most 250
   PASS clock_cells              1565 clock cells, 0 added, removed, moved or resized
   ECO DIFF PASS: 20 cells added or moved, no clock cell changed

The 15 resized cells are threshold swaps in place. Global-route overflow was zero, the router's first pass left 7 markers and its end none, and the antenna check found none. The routed ECO netlist is proved equal to the patched RTL (``make equiv-routed-eco-slice``, exit 0), and the scan shift check passes 24 of 24 chains on it.

.. list-table::
   :header-rows: 1

   * - timing (ps), ``make eco-timing-slice``
     - base
     - ECO
   * - func setup WNS at SS
     - +7.2
     - +7.2
   * - func hold WNS at FF
     - +8.9
     - +8.9
   * - shift hold WNS at FF
     - +8.9
     - +8.9
   * - arbiter setup at SS
     - +91.3
     - +91.5
   * - arbiter hold at FF
     - +15.4
     - +20.3

Not checked here: sign-off of the ECO slice (it runs in ``make signoff``); the plan's forms for a base that carries ``drain_valid`` inverted, or that does carry ``split_turn``, were not tried on such a base.
