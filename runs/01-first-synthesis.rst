First synthesis of the slice
============================

The first synthesis of the whole slice, at the slow corner with LVT and SLVT cells, gave 90,490 cells and 21,431 flops, more than twice the plan's estimate of about 9,000 flops. The clock was missed by 1,493 ps.

.. code-block:: text

   Note: [FLOW-040] 90490 cells, 21431 of them registers, area 20056.0; the clock of 1000 ps is missed by 1493 ps
   Note: [FLOW-046] the latest path runs from u_steer.head_beats[1] to u_cpl_path.u_resource_pool.tag_next[0]

Cause
-----

The path ran about 90 gates deep. The resource pool chose the next free tag with a 256-entry priority pick built as a ripple, and it did so after steer's take in the same cycle. The flop count comes from the 512-bit datapath: the receive queue (3,261 flops), the stage registers of the completion path (about 2,350), the output skid (1,174), the window registers (2,144) and the non-posted queue (about 2,300).

Fix
---

The pool now offers its next tag and parent from registered state only. The flop count was accepted, because every one of those stores is called for by the interface, and the scan chains were resized instead (24 chains a slice, see the placement record).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (second synthesis)
   * - cells
     - 90,490
     - 82,429
   * - flops
     - 21,431
     - 21,906
   * - estimated slack
     - -1,493 ps
     - -68 ps
