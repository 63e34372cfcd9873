Clean routes at both levels
===========================

The first routed trials left router markers at both levels and missed hold at the slice's fabric inputs and setup at the top (First routed slice). These runs took the committed flow to a clean route at both levels. Each slice run is ``make final-slice``; the top runs used the flow's stage scripts on copies of the routed slice's views, in a folder of their own, at six threads.

Slice
-----

The slice was run three times on the same netlist.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - markers
     - cells
   * - 1
     - macros apart, pin halo, port buffers, layout-only input hold margin of 20 ps
     - +18.3
     - +1.9
     - 2, then 0 with M5 blocked by hand
     - 100,748
   * - 2
     - M5 blocked over the regfiles' pin edges while routing
     - +18.2
     - +1.6
     - 0
     - 100,748
   * - 3 (commit 704ff60)
     - port buffers kept untouched by repair
     - +22.5
     - -3.1
     - 0
     - 100,742

Hold is in the layout mode, where inputs have 20 ps less hold time than at sign-off. The only miss of run 3 is ``scan_in[19]`` to ``u_slice_cfg.cfg_rd_data[43]``, which has about 17 ps in hand at sign-off.

In run 1 the two markers stayed through three rounds of repair, both on one net at tag bank 1's regfile::

   violation type: Metal Spacing
     srcs: net:_022029_ inst:u_cpl_path.u_tag_table.g_bank\[1\].u_regfile.u_regfile
     bbox = (236.3390, 162.6720) - (236.4040, 162.6960) on Layer M4

The router reached the pin ``rdata_out[54]`` from M5 over the macro, and the via's M4 enclosure came within the macro's own supply shape. With M5 blocked over a 0.6 um strip along the pin edge, the net routed on M4 from the side in five iterations and the slice had no marker. The flow now blocks M5 there for every regfile while it routes, and takes the blockage away before it saves.

Sign-off timing of run 1 (``--only slack,clocks,electrical,parasitics`` on its DEF) passed all 42 slack items and the parasitics, so the hold miss at the fabric inputs is gone, and so are the spare tie nets without parasitics. Two ports were still without a buffer (``req_hdr[66]``, ``req_hdr[70]``): setup repair had taken their port buffers out. From run 3 on, port buffers are kept untouched.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - markers
     - cells
   * - 1, routed slice of slice run 2
     - relay fences kept through the scan swap (633 cells, 18 before), tracker pairs apart, port buffers
     - -58.7
     - -7.6
     - 0
     - 38,770
   * - 2
     - estimates from the extraction rules, through a hook
     - -251.3
     - -3.8
     - 0
     - 42,643
   * - 3, routed slice of slice run 3
     - no estimate hook; repair on extracted wires after routing
     - +0.7
     - +10.0
     - 0 before the repair stage
     - 43,555

In run 1 all 83 failing endpoints were fabric outputs of slices 2 and 3 (``fab_req2_hdr``, ``fab_req3_hdr``, ``fab_req3_valid``). Each went through seven hold buffers, two placed by the clock-tree stage and five by the global-route stage. On the extracted wires that output had 119 ps of hold slack at FF, so about 100 ps of padding was not needed, and it cost setup at SS::

   u_slice2/fab_req_hdr[35] (mattoon_slice)   753.26
   hold15070 hold27740 ... hold15071          1005.60
   fab_req2_hdr[35] (out)                     1044.91   slack -51.09 (global route)

Before routing the tool's estimates put the registers' mean clock arrival at FF about 40 ps later than extraction did. A setting of the clock wire's layer changed nothing, since the tool prices clock trunks by the layers on which they will be routed. Run 2 took estimates from the extraction rules instead. That made repair buffer the broadcast bus from relay 2 to slice 2 through some forty slew buffers, and setup fell to -251 ps, so it was dropped.

Run 3 adds a stage that repairs setup and hold again on extracted parasitics and routes the changed nets (the tool's routed repair, called from a hook in ``tools/``). Before it, setup was -19.5 ps on the new slice views; after it, +0.7 ps, with hold at +10.0 ps in the layout mode.

Not checked here
----------------

The top runs were made outside make, on copies of the slice's views, and had no sign-off run. The router's markers after the repair stage are not counted by the flow; sign-off's routing check counts them.
