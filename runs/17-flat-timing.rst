Flat timing on the new grid
===========================

``make check-flat`` on the top of commit 9df6244 (DEF md5 bd96bded, the routes of the grid of commit 9a56af0 with the north band's VDD strip moved) and the slice built with it (DEF sha256 b65e255d) failed on two items at func SS and passed at func FF:

.. code-block:: text

   FAIL setup        func SS: WNS -2.7 ps, TNS -18.5 ps, 10 endpoints fail, at u_slice2/u_cpl_path.u_cpl_in.g_entry[5].stored_hdr[22]$_DFF_P_/D from fab_cpl2_hdr[44]
   PASS insertion    func SS: top        4787 registers, min 468.7, mean 479.1, max 514.1 ps
   PASS insertion    func SS: u_slice2  21813 registers, min 481.8, mean 498.4, max 513.4 ps
   FAIL port_skew    func SS: -30.7 ps at u_cfg_unit.in_head[11]$_DFFE_PP_/CLK from the mean 500.8 ps of 92039 registers, limit 30 ps; 6 of 18064 port registers over
   PASS relay_offset func SS: relays -16.5 ps from the 716 slice registers they exchange data with
   PASS setup        func FF: WNS +208.2 ps
   PASS hold         func FF: WNS +8.8 ps, at u_slice0/u_cpl_path.s2_data[122]$_DFF_P_/SI

The clean-checkout clone's run on the grid of commit 9a56af0 had given -5.2 ps on 21 endpoints and 30.7 ps for the same two items (*Clean-checkout sign-off*). Sign-off's own slack check on the same top passes at +15.4 ps, since it times the slice by its views.

Cause
-----

Both misses come from the top's own registers being clocked about 21 ps before the slices' registers. The top's 4,787 registers have a mean insertion delay of 479 ps, and each slice's 21,813 registers have 498 to 507 ps. The flat check takes every port budget from the mean arrival over all 92,039 registers (500.8 ps), which the slices set. The configuration unit's registers at the west end are the top's earliest, so six of them lie 30.7 ps before that mean.

On the failing path, the launch reference is a slice register at 536.8 ps with the late derate and the capturing queue entry of u_slice2 is at 467.1 ps with the early derate, so 70 ps of the cycle goes to the clock. The data path then spends 90 ps in three hold buffers at the top and 230 ps in eight inside the slice. The top's hold buffers follow from the same offset: the top's inputs are repaired for hold from the top's own mean arrival, 20 ps earlier again in the flow's constraints, while the slice had already padded the path for its own mean arrival.

Attempt
-------

The tree builder's skew bound at the top was cut from 90 to 50 ps (``make final-top`` with the tree's options changed, in the working tree). The builder reported a skew of 39.6 ps among its sinks either way, and the top came out byte for byte the same, so the bound is not what sets the offset. The slice's timing view gives 254.8 ps to its earliest and 302.6 ps to its latest register behind the clock pin at SS, while flat timing shows a mean of about 268 ps there. How the builder weighs those two figures against the top's registers was not read out.

Fix
---

Each slice's clock pin hung on a leaf buffer of its own (a BUFx4 or BUFx6f, 24 to 29 ps at SS). The tree stage now moves the pin to that buffer's input net and removes the buffer (``flow/top/cts.tcl``), ahead of the repair with the tree, so every slice register is clocked one buffer earlier and the top's registers and relays line up with the slices'. The top was rebuilt from the floorplan on the same slice. Its flow ended at +11.4 ps setup at SS and +1.3 ps hold at FF with 44,308 cells, 1,506 fewer than before. Which cells went was not counted by kind; fewer hold buffers on the slices' inputs is what the cause above predicts. Sign-off's slack and electrical checks alone on it passed at +6.5 ps setup and +11.3 ps hold. ``make check-flat`` in func mode:

.. code-block:: text

   PASS setup        func SS: WNS +5.7 ps, TNS 0.0 ps, 0 endpoints fail, at u_slice2/u_req_in.spare_hdr[139]$_DFFE_PP_/D from req2_valid
   PASS insertion    func SS: top        4787 registers, min 467.6, mean 478.0, max 508.7 ps
   PASS insertion    func SS: u_slice0  21813 registers, min 460.8, mean 477.4, max 492.4 ps
   PASS insertion    func SS: u_slice1  21813 registers, min 471.1, mean 487.7, max 502.7 ps
   PASS port_skew    func SS: +21.2 ps at u_slice1/u_cpl_path.u_cpl_in.g_entry[1].stored_data[132]$_DFF_P_/CLK from the mean 481.1 ps of 92039 registers, limit 30 ps; 0 of 18064 port registers over
   PASS relay_offset func SS: relays +2.8 ps from the 716 slice registers they exchange data with
   PASS setup        func FF: WNS +216.7 ps, TNS 0.0 ps, 0 endpoints fail
   PASS hold         func FF: WNS +8.8 ps, TNS 0.0 ps, 0 endpoints fail, at u_slice1/u_cpl_path.s2_data[122]$_DFF_P_/SI
   PASS port_skew    func FF: +12.4 ps at u_slice1/u_hdr_out.fab_req_hdr[27]$_DFFE_PP_/CLK from the mean 296.2 ps of 92039 registers, limit 30 ps

The shift mode, run by hand on the same top with ``FLAT_OPTIONS="-modes shift"``, passed its 33 items: setup +408.3 ps at SS, hold +8.8 ps at FF, port-register skew 21.2 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flat setup, func SS
     - -2.7 ps, 10 endpoints
     - +5.7 ps
   * - port-register skew, func SS
     - 30.7 ps, 6 registers over
     - 21.2 ps
   * - relays against the slices' registers
     - -16.5 ps
     - +2.8 ps
   * - top cells
     - 45,814
     - 44,308
   * - sign-off setup and hold at the top, by the views
     - +15.4 and +8.8 ps
     - +6.5 and +11.3 ps

The top's own setup margin by the views fell from +15.4 to +6.5 ps, since paths from the top's registers into the slices now see a capture clock one buffer earlier. The whole sign-off of this top is the clean-checkout run.
