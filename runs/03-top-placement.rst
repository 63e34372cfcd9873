Top placement
=============

The first top placement on the slice's abstract stopped at scan stitching with 292 unconstrained endpoints:

.. code-block:: text

   Warning: There are 292 unconstrained endpoints.
     cpl0_hdr[100] ... cpl3_hdr[127]
     u_slice0/rst_core_n ... u_slice3/rst_core_n

The slice drove the 72 reserved completion-header bits as constants, and its timing view has no arcs for them. The view also turns the slice's reset pin into a setup check, which an unclocked reset cannot satisfy. The reserved bits are now tied at the top, and each slice takes its reset from a synchronizer of its own at the top.

Four more runs followed. Each failing path is given with its cause.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - worst path and cause
     - fix
   * - 2
     - -677
     - ``scan_en`` to slice 3, timed at 1 GHz in the layout mode
     - scan_en's setup dropped in the layout mode only; sign-off times it at 10 ns in shift
   * - 3
     - -761
     - tag collection to slice 3's relay, cells spread along the strip
     - relay registers fenced into their channels; the first fence matched no instance, because the database escapes the brackets in names
   * - 4
     - -4,183
     - slice 3's ``fab_req3_hdr`` through a buffer placed far away, since the slices filled the core's height and left no rows by the ports
     - bands of 8 rows north and south of the slices for port buffers, and the fence name match mended (633 relay cells fenced)
   * - 5
     - -403
     - slice 3's ``scan_out`` across the strip to the west edge in func mode
     - slice scan ports gated by ``scan_en`` at the top, and scan ports' setup dropped in the layout mode
   * - 6
     - +36
     - tracker check in ``cpl_timeout``
     -

The top is 1,082.5 x 198.2 um (5.5:1). Slack is at the slow corner with ideal clocks. Hold, routing overflow and DRC were not reached.
