First routed slice
==================

A trial of the stages after placement took the placed slice of commit 112a6ba through the clock tree, global and detailed routing, fill and GDS. The stage scripts were committed after this run and changed while they were being committed, so make may not rebuild exactly these figures.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - global route
     - +22.8
     - +6.7
     - overflow 0, 96,947 cells
   * - after detailed route and fill
     - +40.7
     - -2.4 (TNS -6.4)
     - 2 router DRC markers (metal spacing)

The tree reached the registers between 170 and 368 ps, a skew of 198 ps, with the merge-buffer bookkeeping registers latest.

The first full sign-off run on this layout judged it as follows:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed (the deck ran on 95 of the die's 475 windows)
   PASS  mutants      2 of 2 items passed
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim:
         Cannot add cell `\SPARE_TIE_1' because a signal with the same name was already created
   FAIL  electrical   port_buffers: 185 ports meet logic with no buffer or pad between: cfg_rd_addr[0] ...
   FAIL  parasitics   169 of 99250 loaded nets have no or partial parasitics: SPARE_TIE_1 ...
   FAIL  slack        hold/func/FF: -0.009619 ns, fab_cpl_data[493] to u_cpl_path.u_cpl_in.g_entry[0].stored_data[493]/D;
                      74 of 45114 endpoints miss

Setup passed in both modes at every corner. The causes, and what followed:

- The spare tie cells and the scan-enable buffers shared names with the nets they drive, which the sign-off netlist reader refuses. The flow now gives those nets names of their own.
- The tie nets of the spare cells were left without routing, so their parasitics are missing. Not yet mended.
- Inputs of the top interface (``cfg_rd_addr`` and others) reach logic with no input buffer. The placement stage buffers only some ports. Not yet mended.
- Hold at FF on the fabric completion data inputs misses by up to 9.6 ps, which is the hold margin left out at the ports. Not yet mended.

The routing, clocks, record and remaining checks were still running when this record was written, so they are not reported here.

Later runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - DRC
     - cells
   * - slice, macros stacked 0.096 um apart, 10 ps hold margin
     - final
     - +32.5
     - +1.1
     - 2, on one net
     - 98,815
   * - slice, ``make final-slice`` from the committed scripts
     - final, past the DRC gate only by hand
     - +22.4
     - -3.2 (sign-off -9.7, 51 endpoints)
     - 4
     - 96,981
   * - top, ``make final-top`` on the routed slice's views
     - GDS, past the DRC gate only by hand
     - -84.6
     - -41.8 (SS -43.1)
     - 4, and 220 supply markers the router does not count
     - 39,944

The remaining markers come from abutting macros: each upper merge-buffer macro's ``rd_out[0]`` pin sits 0.048 um from the lower macro's M4 obstruction, where wide metal needs 0.072 um, and two tracker macros abut at the top. One tag-table regfile pin is reached from M5 over the macro in every run. At the top, the relay registers leave their channel fences at the scan swap (633 fenced at floorplan, 18 after placement), spread up to 300 um along the port bands and take the latest clock, which causes most of the top's misses.

