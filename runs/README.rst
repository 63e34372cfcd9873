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
