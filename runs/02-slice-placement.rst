Slice placement
===============

The second synthesis missed the clock by 68 ps in its layout estimate, on two kinds of path:

.. code-block:: text

   Startpoint slice_id[1], rising edge of clk_core
   ...  u_cpl_path.u_resource_pool.tag_state[147]/D   slack -78.7
   Note: [FLOW-046] the latest path runs from u_reset_sync.second_n to fab_link_ready

``slice_id`` is tied at the top but was timed as an input with a 500 ps budget into every tag check. The outputs that accept transfers were gated by the synchronized reset, whose net also reaches about 20,000 flops.

The slice number is now registered inside the slice, and a second reset synchronizer drives only the gated outputs. The next synthesis missed by 34 ps, on paths that placement repair closed.

A diagnostic placement of the first netlist had stopped at scan stitching, because its 21,403 flops need at least 22 chains of 1,000 and the slice had 12 scan ports. The slice now has 24 chains of about 910 flops.

.. list-table::
   :header-rows: 1

   * - run
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - diagnostic, first netlist, no chains
     - 100,396
     - 47.7%
     - -1,020
     - -61,900
   * - after the fixes
     - 91,913
     - 48.1%
     - +16
     - 0
   * - reserved header bits moved to the top
     - 90,832
     - 47.6%
     - -9
     - -30

Slack here is at the slow corner with ideal clocks and no clock tree, as placement reports it. Hold, routing overflow and DRC were not reached.
