Integration notes
=================

Mattoon-P2P is delivered as one hard macro, ``mattoon_p2p``, that contains four copies of the hardened slice ``mattoon_slice``. It comes in two revisions, base and ECO, with the same pins, outline and abstract. These notes list what the chip around the block must provide and what each hand-off holds. The port behaviour is in the interface note, and the sizes and budgets are derived in the plan.

What the chip instantiates
--------------------------

The chip places one instance of ``mattoon_p2p`` of either revision. Its LEF is a block of 1,079.460 x 197.370 um, and its GDS already holds the four slices. The slices are placed by the block's own floorplan, so the chip never places ``mattoon_slice``. The slice's views are handed off beside the top's because the top's netlist instantiates the slice as a black box, and a gate-level simulation or a hierarchical timing run of the top needs them.

The kit has no layout for the SRAMs (``fakeram7_64x256``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` in each slice, ``fakeram7_256x32`` at the top), so their cells are empty in both GDS files. The chip's own memory views must fill them. The SRAMs have a typical timing view only, which every corner uses, so every slack on a path through one is an estimate, and so are the power and IR figures below.

Pins
----

The block is a strip of about 5.5:1. The ports' transaction layers sit along the south long edge and the switch fabric along the north long edge. Port ``p`` is served by slice ``u_slice{p}``, counted from the west, and its request and completion pins lie on the south edge directly under that slice, its fabric pins on the north edge directly over it. Configuration, test, ``clk_ref`` and both resets enter on the west edge. The east edge has no pins.

.. list-table:: Top pins (``mattoon_p2p``)
   :header-rows: 1

   * - edge
     - layer
     - signals
     - pins
   * - south
     - M5
     - for each port ``p``: ``req{p}_valid``, ``req{p}_hdr[191:0]``, ``req{p}_ready``, ``req{p}_np_ready``, ``cpl{p}_valid``, ``cpl{p}_hdr[127:0]``, ``cpl{p}_data[511:0]``, ``cpl{p}_dw_en[15:0]``, ``cpl{p}_sop``, ``cpl{p}_eop``, ``cpl{p}_ready``
     - 3,420
   * - north
     - M5
     - for each port ``p``: ``fab_req{p}_valid``, ``fab_req{p}_hdr[207:0]``, ``fab_req{p}_credit``, ``fab_req{p}_np_credit``, ``fab_link{p}_ready``, ``fab_cpl{p}_valid``, ``fab_cpl{p}_hdr[127:0]``, ``fab_cpl{p}_data[511:0]``, ``fab_cpl{p}_credit``; ``clk_core`` at the middle of the edge
     - 3,417
   * - west
     - M4
     - ``rst_core_n``, ``clk_ref``, ``rst_ref_n``, ``scan_en``, ``scan_mode``, ``scan_in[101:0]``, ``scan_out[101:0]``, ``cfg_in_valid``, ``cfg_in_data[63:0]``, ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data[63:0]``, ``cfg_out_ready``
     - 341

The slice, 244.836 x 188.730 um, has the same arrangement. Only the top's pins reach the chip.

.. list-table:: Slice pins (``mattoon_slice``)
   :header-rows: 1

   * - edge
     - layer
     - signals
     - pins
   * - south
     - M5
     - ``req_*`` and ``cpl_*``, with ``cpl_hdr[55:0]`` only, since the top drives the reserved bits
     - 783
   * - north
     - M5
     - ``fab_req_*``, ``fab_link_ready``, ``fab_cpl_*``; ``clk_core`` at the middle of the edge
     - 855
   * - west
     - M4
     - ``rst_core_n``, ``slice_id[1:0]``, ``scan_en``, ``scan_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``, and the slice-to-top buses ``cfg_wr_*``, ``cfg_rd_*``, ``tmo_*``, ``tag_alloc_*``, ``tag_rel_*``
     - 234

The counts are those of the committed pin orders, which the layout flow follows edge by edge, bus by bus and bit by bit. Both pin orders are in the hand-off, and the LEF of each revision gives the positions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk_core``
     - 1.0 GHz, shared with the ports and the fabric; 10 ns in scan shift
   * - ``clk_ref``
     - 100 MHz, asynchronous to ``clk_core``; 10 ns in scan shift
   * - ``rst_core_n``
     - asserted asynchronously for at least two ``clk_core`` cycles with the clock running; released synchronously inside the block
   * - ``rst_ref_n``
     - asserted asynchronously for at least two ``clk_ref`` cycles; can be asserted alone

The constraints assume 30 ps of setup and 10 ps of hold uncertainty on both clocks, and on-chip variation of 5% on cells and wires (10% on the SRAMs' cells). The assertion of each reset must reach every reset synchronizer within one core period, which the constraints hold as a 1,000 ps maximum delay from the pin, those in the slices included. The release has no timing check from the pin, because each synchronizer releases on two edges of its own clock.

The block's clock tree starts at its ``clk_core`` pin. In the top's sign-off run of commit 2a55bcb (run record Slice stacks at the top) the mean ``clk_core`` arrival at the top's registers was 489 ps at SS, 369 ps at TT and 301 ps at FF, and the mean ``clk_ref`` arrival 29 ps, 21 ps and 17 ps. The worst register clock slew was 27.4 ps. The chip's clock tree should balance the block's pin against these arrivals, since every port budget below counts from them.

Port budgets
------------

The budgets are those of the top's constraints and of its sign-off limits, which agree. Each one is the external delay that the chip may use, counted from the mean clock arrival at the block's registers with a minimum of 0 ps. Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_R``, and every output is assumed to carry 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input (ps)
     - output (ps)
   * - ``req{p}_*`` and ``cpl{p}_ready`` in, ``cpl{p}_*``, ``req{p}_ready`` and ``req{p}_np_ready`` out
     - 400
     - 400
   * - ``fab_cpl{p}_*``, ``fab_req{p}_credit`` and ``fab_req{p}_np_credit`` in
     - 500
     -
   * - ``fab_req{p}_*``, ``fab_link{p}_ready`` and ``fab_cpl{p}_credit`` out
     -
     - 550
   * - ``cfg_in_*`` and ``cfg_out_ready`` in, ``cfg_out_*`` and ``cfg_in_ready`` out
     - 350
     - 350
   * - ``scan_in``, ``scan_out``, functional mode
     - 250
     - 250
   * - ``scan_in``, ``scan_out``, shift mode at 10 ns
     - 4,000
     - 4,000
   * - ``rst_core_n``, ``rst_ref_n``
     - asynchronous
     -

``scan_in[5]`` and ``scan_out[5]`` are timed against ``clk_ref``, all other ports against ``clk_core``. ``scan_en`` and ``scan_mode`` are held constant in each mode, so they have no budget. In shift mode the functional ports keep their functional budgets at the 10 ns period. The tightest budget is the fabric outputs' 550 ps.

Fabric
------

The fabric must keep the credit protocol of the interface note. In particular:

- It restarts its credit counts whenever ``fab_link{p}_ready`` rises, and sends no beat and no credit while it is low.
- It drops every completion for a request that a slice issued before that slice's ``fab_link{p}_ready`` fell. A reset of ``clk_core`` frees every tag, so a late completion would otherwise reach the next owner of its tag.
- It returns each completion to the slice named in bits 9:8 of its tag, and the beats of one piece back to back in offset order, with no beat of another tag between them.
- It keeps separate posted and non-posted header credits, so that a read waiting for the fabric never holds a write back.

Ports
-----

The port presents a read only while ``req{p}_np_ready`` is high. The byte count of a completion beat counts whole dwords, so the port's transaction layer corrects it with the request's first and last byte enables, which it already keeps to check completions. The completer ID of completions to the port is the switch port's own, because one completion can merge data from several completers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are straps on M9, 1.8 um wide, one of each rail every 5.616 um across the whole strip (191 on VDD and 192 on VSS in the routed top). Inside, an M8/M9 mesh reaches the slices' supply pins, which are M5 straps, 0.12 um wide, one of each rail every 5.4 um (45 of each in the slice's LEF), through a via stack of 22 cuts a layer wherever an M8 strap of the same rail crosses them.

The specification allows a static drop of 3% per rail. The drops of the two levels add, so the limit is shared between them:

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured
   * - slice
     - 0.8%
     - VDD 0.743%, VSS 0.761%
   * - top
     - 2.2%
     - VDD 2.169%, VSS 2.078% (run record Slice stacks at the top)

The slice's figures come from the release run of release 1.1 (run record Release 1.1), the top's from the run of commit 2a55bcb, which kept that slice run. Together the two levels drop 2.91% on VDD and 2.84% on VSS, within the specification's 3%. The ECO revision gives the same figures within 0.005%. The shares are the sign-off limits of each level. The drops are estimates, because the SRAMs' power is the specification's figure rather than a characterized one. The slice drew 90.3 mW in the workload at TT in the same run.

The top's IR-drop analysis feeds at 105 VDD and 105 VSS bumps of 16 um in a checkerboard at a 35 um pitch, with one bump column over each merge-buffer column, so that every point of the strip is within 35 um of a bump of each rail. The feed points are the M9 straps under each bump (``signoff/top_bumps.toml``, written by ``make bumps``). A chip whose bump map differs must run that analysis again with its own bumps, since the drops of the block and its slices share the 3%.

Scan
----

The block has 102 scan chains. Chains 0 to 5 belong to the top, and chains 6+24s to 29+24s to slice ``s``, whose own chain ``c`` is the block's chain 6+24s+c. The lengths below are those of the chain lists of the routed levels, which the hand-off carries (``DESIGN.chains``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 4 (top)
     - ``clk_core``
     - 955 or 956
   * - 5 (top)
     - ``clk_ref``
     - 1
   * - 6+24s to 29+24s (slice ``s``)
     - ``clk_core``
     - 908 to 916

A chain list gives each chain's clock and length and its flops in order, the first one behind ``scan_in``. Every link goes from a flop's QN to the next flop's scan input, so a bit is inverted at every flop, and a chain of odd length inverts end to end. The reset synchronizer flops are not on any chain.

To shift, hold ``scan_mode`` and ``scan_en`` high and run both clocks at 10 ns. The longest chain, 956 flops, then takes 9.56 us a load. ``scan_mode`` holds every reset synchronizer released, and ``scan_en`` opens the clock gates. For capture, ``scan_en`` goes low with ``scan_mode`` still high. The constraints time the functional mode (both low) and the shift mode (both high), but no capture mode.

At the top, the slices' scan inputs and outputs pass through gates held by ``scan_en``, so ``scan_out[101:6]`` stay low outside shift. Chain 5 ends in such a gate too, so nothing from ``clk_ref`` reaches a pin outside shift. ``scan_out[4:0]`` follow the last flop of their chain in functional mode as well.

The shift through every chain has been simulated on the routed netlists of the base revision, 24 of 24 slice chains and 102 of 102 top chains (``make check-scan-slice`` and ``make check-scan-top``, the README's status). The ECO revision's chain lists are in its own hand-off. In the ECO run on an earlier base (run record Arbiter ECO on the routed slice), the age count's new top flop joined the chain of the arbiter register beside it, chain 12, and four spare flops already on chain 1 took the count's lower bits. The frozen slice has not been through the ECO stage, so its lengths are not known yet.

Revisions
---------

The ECO revision adds the aging rule to the completion arbiter of each slice (interface note, Revisions). For the chip nothing else changes:

- The pins, pin orders, outline and LEF are the same. The ECO top is built only when the ECO slice's LEF equals the base slice's byte for byte, and its database, DEF, netlist and parasitics are then those of the base top. Only its GDS is merged again, with the ECO slice.
- Clocks, resets, port budgets, power pins and IR shares are the same.
- The slice's timing views differ in the arbiter's paths, so the ECO top's own timing reports are written on the ECO slice's views.
- One slice chain takes one more flop (see Scan).

On the earlier base, the ECO added 18 cells, moved none and touched no clock cell (run record Arbiter ECO on the routed slice). Neither level of the ECO revision has had a sign-off run, so its hand-off cannot be built yet.

Hand-off files
--------------

``make handoff-base`` and ``make handoff-eco`` write the views of one revision, and ``make handoff`` writes both. They are built in ``build/`` and never committed. Each level's views come from its routed results and from the sign-off run of that revision and level: ``build/signoff/slice`` and ``build/signoff/top`` for the base, ``build/signoff/slice_eco`` and ``build/signoff/top_eco`` for the ECO. Below, ``REV`` is ``base`` or ``eco``, ``LEVEL`` is ``slice`` or ``top``, and ``DESIGN`` is ``mattoon_slice`` or ``mattoon_p2p``.

.. list-table::
   :header-rows: 1

   * - file
     - where ``make handoff`` puts it
     - made from
   * - ``DESIGN.odb``, ``DESIGN.def``
     - ``build/handoff/REV/LEVEL/``
     - the routed database and DEF, copied
   * - ``DESIGN.gds``
     - ``build/handoff/REV/LEVEL/``
     - the streamed layout, copied. The top's holds the slices
   * - ``DESIGN.v``
     - ``build/handoff/REV/LEVEL/``
     - the routed netlist without taps and fillers, copied
   * - ``DESIGN.lef``, ``DESIGN_SS.lib``, ``DESIGN_TT.lib``, ``DESIGN_FF.lib``
     - ``build/handoff/REV/LEVEL/``
     - the slice's are the views that the top was signed off on, copied. The top's are written by ``make handoff`` in the same way, one corner a session, with the slice's views loaded
   * - ``DESIGN_SS.spef``, ``DESIGN_TT.spef``, ``DESIGN_FF.spef``
     - ``build/handoff/REV/LEVEL/``
     - sign-off's extraction of each corner, copied from the run folder
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - ``build/handoff/REV/LEVEL/``
     - the constraints of each mode as the timer holds them, written in a session at SS
   * - ``MODE_CORNER_setup.rpt``, ``MODE_CORNER_hold.rpt``, ``MODE_CORNER_summary.rpt``
     - ``build/handoff/REV/LEVEL/timing/``
     - our own timing session on the routed database with that corner's extraction, one for each mode and corner. The path reports give the five worst paths of each path group, and the summary the worst and total slack, failing endpoints, electrical violations and clock latency
   * - ``DESIGN.chains``
     - ``build/handoff/REV/LEVEL/``
     - the chain list of the routed level, copied
   * - ``pin_order.txt``
     - ``build/handoff/REV/LEVEL/``
     - the committed pin order, copied
   * - ``SHA256SUMS``
     - ``build/handoff/REV/``
     - checksums of every file above

Before anything is written, a level's inputs are checked: every file must be there and not empty, and the sign-off run must have read the very DEF that is handed off, so that its extraction belongs to this layout. Either fault stops the target. A session that fails takes its outputs with it, and the target ends by listing the revision's files with their sizes and failing on any that is missing, empty or unexpected.

Notes on the views:

- Times in the SDC files and the Liberty views are in ps, the unit of the kit's libraries, and capacitances in fF.
- The SDC files name a reference register for the port budgets, the one nearest the mean clock arrival. Read back into a timing session at SS, both modes of both levels gave the same summaries as the constraints did.
- The Liberty views are written in the constraints' view mode, from constraints without driving cells. It is the functional mode with ``scan_en`` free and without the layout's hold margin and false paths, so every input has a setup and a hold arc, ``scan_in`` and ``scan_en`` included. The router warns that the top's model leaves out path exceptions given with ``-to`` or ``-through``, so the model can be tighter than the constraints.
- ``scan_en`` reaches every scan flop, so its setup arc is longer than the core period: 1,379 ps at SS and 673 ps at FF in the slice's views. The top's views give 4,038 ps at SS and 1,960 ps at FF. It must settle more than one core period before a capturing edge.
- The top itself was laid out on views of the same routed slice written in the layout mode, which lack only the setup arcs of the slice's ``scan_in`` and ``scan_en``. Those paths are false in the top's layout mode, so the layout timed the same paths with either.
- The kit has one set of extraction rules, and sign-off's extractions at the three corners are the same file (compared byte for byte in the base run).

Timing of the hand-off
----------------------

``make handoff`` ran at the end of the run of commit 2a55bcb (run record Slice stacks at the top) and wrote the views of both revisions. Worst slack in ps of the base revision from its summaries, beside sign-off's in the same run:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - slice setup, hand-off / sign-off
     - slice hold
     - top setup, hand-off / sign-off
     - top hold
   * - func SS
     - +5.8 / +7.6
     - +26.6 / +26.6
     - +4.8 / +5.5
     - +21.7 / +21.7
   * - func TT
     - +150.5 / +148.7
     - +15.9 / +15.9
     - +125.1 / +149.8
     - +17.2 / +17.1
   * - func FF
     - +199.9 / +207.4
     - +8.9 / +8.7
     - +179.9 / +219.6
     - +9.3 / +9.3
   * - shift SS
     - +692.3 / +692.3
     - +26.6 / +26.6
     - +454.6 / +454.5
     - +21.7 / +21.7
   * - shift TT
     - +791.6 / +791.6
     - +15.9 / +15.9
     - +616.1 / +616.0
     - +17.2 / +17.1
   * - shift FF
     - +844.6 / +844.5
     - +8.9 / +8.7
     - +703.9 / +703.9
     - +9.3 / +9.3

No summary counts an electrical violation. The ECO revision's summaries give the same figures at the top, and at the slice func setup +5.4 ps at SS and +149.0 ps at TT against sign-off's +5.7 and +149.5, with the rest as in the base.

Where the two columns differ, the worst path starts or ends at a port in both sessions. The port budgets count from a reference register that the constraints pick as they are read, and our session and sign-off pick different registers, so the budgets move. At the slice they move by up to 7.5 ps (func FF). At the top the hand-off's worst setup at TT and FF is on the fabric outputs of slice 3 (``fab_req3_hdr[204]``), 24.7 ps and 39.7 ps below sign-off's worst setup there; sign-off gives those outputs +174.6 ps and +220.3 ps. That gap has not been traced further. Every hold slack and every setup slack in shift mode agree within 0.2 ps. The hand-off's reports therefore stand beside sign-off's checks and never in their place.

Not yet done or checked:

- The top's LEF and Liberty views were read back by OpenROAD, and their signal pins counted (7,178, as in the pin order). They have not been used to place or time the block in a chip.
- No gate-level simulation has been run from the hand-off files themselves.
