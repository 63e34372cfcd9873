Flat timing on the new grid
===========================

``make check-flat`` on the top of commit 9df6244 (DEF bd96bded, the routes of the grid of commit 9a56af0 with the north band's VDD strip moved) and the slice built with it (DEF 6567985c) failed on two items at func SS and passed at func FF:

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

Open
----

Both items stay on the pending list. A fix must move the top's own registers about 20 ps later against the slices, for example by a delay cell ahead of the top's register branches after the tree, or by giving the tree builder the slice's mean insertion delay instead of its earliest; then the inputs into the slices can be repaired from the later mean and the hold buffers on them shrink. Neither was tried, because the top is signed off on the present layout in the clean-checkout run of commit e4f709a.
