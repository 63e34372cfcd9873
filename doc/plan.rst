Mattoon-P2P plan
================

Mattoon-P2P steers peer-to-peer requests from four PCIe Gen5 x16 ingress ports onto the switch fabric and merges the returning completions back into address order. It is built as four copies of one hard partition, the slice ``mattoon_slice``, and a top level ``mattoon_p2p`` that holds configuration, tag-release collection and the completion timeout tracker. We implement it in ASAP7 at 1.0 GHz, about 122,000 placed cells and 32 SRAMs in all.

This plan is our specification of the block as we build it, with its floorplan and clocking. What is seen at the ports and registers is in the interface note (Mattoon-P2P interface), which wins where the two differ. The numbers below that rest on the planning estimate are replaced by the first synthesis once it has run.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``mattoon_slice`` (parameter ``WINDOWS``, 16), instances ``u_slice0`` to ``u_slice3`` west to east; ``mattoon_p2p``
   * - clocks
     - ``clk_core`` 1.0 GHz at both levels; ``clk_ref`` 100 MHz at the top only, asynchronous to ``clk_core``
   * - resets
     - ``rst_core_n``, ``rst_ref_n``, active low, asserted asynchronously, released through a synchronizer in their own domain; each slice has its own synchronizer
   * - modes
     - ``func``; ``shift`` (``scan_en`` and ``scan_mode`` high, both clocks at 10 ns)

Request path
------------

A header moves one stage a cycle. The register of each stage is loaded at the edge given, counting from the edge that transfers the header in.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - loaded at edge
     - work
   * - 1
     - ``req_in``
     - 0
     - skid register; ``req_ready`` and ``req_np_ready`` from flops
   * - 2
     - ``win_match``
     - 1
     - first and last dword against every base and limit (52-bit compares)
   * - 3
     - ``win_match``
     - 2
     - lowest hit index; the window's target word is captured with the request
   * - 4
     - ``steer``
     - 3
     - target port, piece boundaries, tag, parent and reservation, non-posted credit; non-posted queue
   * - 5
     - ``hdr_build``
     - 4
     - steered header, one piece a cycle
   * - 6
     - ``hdr_out``
     - 5
     - header credit counters and output register

An uncontended header is presented 5 cycles after it is transferred in, one cycle inside the 6-cycle target.

A read that cannot issue a piece (no tag, parent, reservation or non-posted credit) waits in the eight-entry non-posted queue at stage 4, and posted headers pass it. ``req_np_ready`` is registered and falls while the queue, with the reads already in stages 1 to 3, could fill it, so no read accepted before the port sees it low is ever refused. Posted and non-posted headers take separate fabric credits (``fab_req_credit``, ``fab_req_np_credit``), and a read leaves stage 4 only with a non-posted credit in hand.

Before a window is applied, ``req_in`` holds new headers until stages 2 and 3 are empty. The window is then applied whole in one cycle, and every request is matched and steered entirely by one version of it.

Completion path
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - loaded at edge
     - work
   * - 1
     - ``cpl_in``
     - 0
     - six-beat receive queue, bypassed when empty; a credit goes back when a beat leaves it
   * - 2
     - ``tag_table``
     - 1 (macro read)
     - tag entry: requester ID, original tag, piece offset and length, parent
   * - 3
     - ``tag_table``
     - 2
     - entry registered; parent-state read address presented
   * - 4
     - ``parent_state``, ``realign``
     - 3 (macro read)
     - compare and update with forwarding; dword rotation by the lower address
   * - 5
     - ``release``
     - 4
     - bypass, buffer write, or buffer read of a due beat
   * - 6
     - ``cpl_arb``
     - 5
     - release output register; strict priority to unsplit completions
   * - 7
     - ``cpl_out``
     - 6
     - skid register, valid/ready

An in-order beat is presented 6 cycles after it is transferred in, two cycles inside the 8-cycle target. A drained beat takes one more cycle, because its buffer read is launched in stage 5 and its data reaches the release output register a cycle later.

The six-beat queue keeps one beat a cycle while the credit loop, from the edge that takes a beat in to the edge that takes in the beat sent for its credit, is six cycles or less. Two of them are ours (the credit register and the beat's input edge), so the fabric has four. On port back-pressure stages 2 to 7 and the release engine hold together on one advance signal, and the parent-state read data is held in a flop while they hold.

Merge of split reads
--------------------

A read of more than one piece takes one of 64 parents. Every piece after piece 0 by position is issued only once its beats, ceil(dwords/16), are reserved in the 128-slot merge buffer. Piece 0 is always next in order and never needs a slot.

The parent-state macro (64 words of 64 bits) holds, for each parent, the next expected offset and a record of the beats held in the buffer that are not yet due. The record counts, for each 256-byte part of the request's 4 KB page, the beats of that part in the buffer (0 to 4, 48 bits in all). Counts are enough because every piece after piece 0 starts on a granule boundary and the beats of one tag arrive in offset order. The request length sits in flops beside the new-parent flag, written at allocation, and the bytes still owed are the length less the next expected offset.

Stage 4 is the only writer of the parent-state word:

- The stage 3 read is launched while up to two earlier beats have not yet written their updates. Stage 4 therefore takes, in order, the new-parent flag (offset 0, empty record), the stage-5 update of the same parent, the update written at the last edge for the same parent, and the macro word. A read and a write of one address at one edge is never relied on.
- A beat at the next expected offset goes to the port at once when its parent has nothing due. Stage 4 moves the offset past it and past the buffered beats that now join it, and hands those to the release engine.
- Any other beat is written into the buffer and counted in the record. While a parent has beats due, its beats at the next expected offset are also written behind them and handed over at once, so beats of one request reach the port in address order.
- Each parent has two drain pointers in flops. Stage 4 writes the end at every hand-off and the start only when nothing is due, and the release engine advances the start with each read. Nothing is due when they are equal, so allocation leaves them alone.

The release output register takes either the bypass beat of stage 5 or a drained beat. The release engine launches a buffer read only in a cycle in which stage 4 holds no bypassing beat, and only for a beat whose slot was written at an earlier edge. It serves parents with beats due in turn. It finds the slot of the next due beat by matching parent and beat position against the slot tags.

Each buffer bank is two ``fakeram7_64x256`` side by side, 64 slots of 64 bytes. The release engine reads at most one bank a cycle. A write takes a free slot in the bank not being read. If that bank is full, the read yields for a cycle and the write takes the other bank, which then has a free slot because the reservation covers every buffered beat. With no read, the write takes the bank with more free slots. A reservation unit comes back when its beat bypasses or when its slot empties.

Failures. A timeout notice for a live tag of the right generation retires the tag, and a beat with an error status releases it. Either marks the parent failed:

- Its beats not yet due are discarded, and its pieces not yet issued are cancelled.
- Its due beats drain, then one CA completion follows with the bytes still owed.
- Later beats of its tags are dropped and counted.
- The parent and its remaining reservation are freed only when every piece is issued or cancelled, every tag is released or retired and its last beat or CA has left the release stage. An active parent is freed the same way once its last beat has left.

A retired tag is freed by the tracker one timeout period after its notice, because the fabric tag has no room for a generation. The fabric must therefore deliver or drop every completion of a tag within one timeout period of the tag's notice. The protocol models (Protocol models, sections Message model and Pipeline model) check these rules, and each counterexample they found is a testbench case.

Slot-holding bound
------------------

A reserved beat holds its unit from its piece's reservation at stage 4 to its release at stage 5, which is the fabric round trip R plus 7 cycles (2 to present the header, 5 from the beat's input edge to the release stage). At one beat a cycle, a fraction f of the beats are reserved, and the 128 slots hold while f (R + 7) <= 128. The worst legal read has a one-dword piece 0 and fills the rest of its page, so f = r / (r + 1) with r reserved beats. A 4 KB-aligned read has f = r / 64.

.. list-table::
   :header-rows: 1

   * - granule
     - reserved beats r
     - round trip R, aligned 4 KB reads (cycles)
     - round trip R, worst legal read (cycles)
   * - 256 B
     - 60
     - 129
     - 123
   * - 512 B
     - 56
     - 139
     - 123
   * - 1 KB
     - 48
     - 163
     - 123
   * - 2 KB
     - 32
     - 249
     - 125
   * - 4 KB
     - 0
     - no bound
     - no bound

The round trip counts from the edge that presents the steered header to the edge that takes in its first completion beat, queueing in the fabric included. The workload's fabric model stays within 100 cycles.

Top units
---------

- ``cfg_unit`` parses packets on ``cfg_in``, broadcasts window and register writes to the slices and answers on ``cfg_out``. A window write is acknowledged after the last slice has applied it.
- ``tag_collect`` carries tag allocations and releases (at most one of each per slice per cycle) to the tracker, and notices back.
- ``cpl_timeout`` tracks 1,024 tags, one ``fakeram7_256x32`` per slice. Allocation and release touch only flops (a valid and a stamped bit per tag). A sweep owns the macro port, stamps a tag's time on its first visit and compares on later ones. A tag times out between T and T plus two sweeps of 512 cycles and one tick. Every message between tracker and slice carries a one-bit generation of the tag.
- Time counts in ``clk_core``. Only a toggle flop crosses from ``clk_ref``, through a two-flop synchronizer, so a reset of ``clk_ref`` alone pauses time and never moves it back.

Slice-to-top signals are registered on both sides, and the top relays them through one register stage in each channel they cross.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - top
     - size (um)
     - ports
   * - merge buffer
     - ``fakeram7_64x256``
     - 4
     -
     - 33.25 x 46.80
     - 1RW
   * - tag table (bank = tag bit 7)
     - ``fakeregfile_128x64``
     - 2
     -
     - 8.36 x 33.60
     - 1R1W
   * - parent state
     - ``fakeregfile_64x64``
     - 1
     -
     - 8.36 x 28.00
     - 1R1W
   * - timeout tracker
     - ``fakeram7_256x32``
     -
     - 4
     - 8.36 x 42.00
     - 1RW

The views are typical only, so every figure that rests on them is an estimate and timing takes a 10% derate on them. Every signal pin is on M4 along the macro's west edge in R0. Inputs need about 50 ps of hold at every corner.

Slice outline
-------------

The slice is sized at 46% utilization, counting standard cells and macros over the core. Until the first synthesis we plan with 28,000 cells of which about 9,000 are scan flops.

.. list-table::
   :header-rows: 1

   * - item
     - planning estimate
     - first synthesis
   * - scan flops, 9,000 x 0.3645 um2 (``SDFHx1``, 1.350 x 0.270 um)
     - 3,281 um2
     - not yet run
   * - other cells, 19,000 x 0.1134 um2 (mean width 0.42 um)
     - 2,155 um2
     - not yet run
   * - macros, 4 x 1,556.1 + 2 x 280.9 + 234.1 um2
     - 7,020 um2
     - 7,020 um2
   * - total
     - 12,456 um2
     - not yet run
   * - core at 46%
     - 27,077 um2
     - not yet run
   * - core outline, 1.3:1 on the site grid
     - 187.92 x 144.72 um (3,480 sites x 536 rows), 45.8%
     - not yet run

The first synthesis run fills the right-hand column, names the run, and fixes the outline. The specification's cell limit for the slice stays at 56,000, a ceiling at twice the estimate, because synthesis settings alone move the count by half.

Floorplan
---------

The block is a strip of about 6:1. From west to east:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - contents
   * - top logic
     - 0 to 80
     - ``cfg_unit``, ``tag_collect``, ``cpl_timeout`` with its four macros, about 30% utilized
   * - channel
     - 80 to 92
     - relay registers for all four slices
   * - ``u_slice0``
     - 92 to 279.92
     -
   * - channel
     - 279.92 to 291.92
     - relay registers for slices 1 to 3
   * - ``u_slice1``
     - 291.92 to 479.84
     -
   * - channel
     - 479.84 to 491.84
     - relay registers for slices 2 and 3
   * - ``u_slice2``
     - 491.84 to 679.76
     -
   * - channel
     - 679.76 to 691.76
     - relay registers for slice 3
   * - ``u_slice3``
     - 691.76 to 879.68
     -

The strip is 879.68 um wide and 150.12 um high, 5.9:1. A band of 2.70 um (10 rows) along the north and south edges holds the top's port buffers, about 855 a slice, so they fill about 12% of it. The channels are 12 um, the specification's limit. Their rows are too short for the stock tap step, so the top's floorplan script places a tap in every channel row segment.

Inside the slice:

- The four merge-buffer macros stand in two columns, one bank a column, 2 um from the east and west edges, the west column mirrored (MY) and the east one in R0, so that both face the central corridor with their pins.
- The corridor, about 113 um wide, carries the completion path from ``cpl_in`` and the three regfiles at the north edge, through ``realign`` and ``release`` between the columns, to ``cpl_arb`` and ``cpl_out`` at the south edge. The request path runs north in the same corridor from ``req_in`` to ``hdr_out``.
- Every macro has a 2 um halo, and soft blockages close the mouths of the channels between macros. A spare-cell area lies between the merge buffer's read pins and ``cpl_arb`` for the ECO.

Pins:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - signals
     - capacity
     - use
   * - slice north
     - M5, 0.048 um pitch
     - 854 fabric signals and ``clk_core`` at the middle
     - 3,915 tracks, 1,905 pins on every other track clear of the straps
     - 45%
   * - slice south
     - M5
     - 855 port signals
     - 1,905 pins
     - 45%
   * - slice west
     - M4, 0.048 um pitch
     - 181 slice-to-top signals, 24 scan, 2 scan control, ``slice_id``, ``rst_core_n``: 210
     - 3,015 tracks, 1,507 pins
     - 14%
   * - top west
     - M4
     - 132 configuration, 3 clock and reset, 110 scan and scan control: 245
     - 3,127 tracks, 1,563 pins
     - 16%

Each bus is ordered by bit so that it runs straight to its registers. The north and south edges need no M3 pins.

Power
-----

.. list-table::
   :header-rows: 1

   * - item
     - power
     - density
   * - ``fakeram7_64x256``, 4 mW over 33.25 x 46.80 um
     - 4 mW
     - 2.57 W/mm2
   * - slice macros (4 x 4 + 3 x 2 mW)
     - 22 mW
     -
   * - slice standard cells (estimate: clock pins of 9,000 flops, the clock tree and logic)
     - 15 mW
     - 0.74 W/mm2 over the cell area
   * - slice
     - 37 mW
     - 1.36 W/mm2 over the core
   * - top (4 x 1.5 mW macros, about 6 mW cells)
     - 12 mW
     -
   * - block
     - 160 mW
     - 1.21 W/mm2 over the strip

The standard-cell figures are estimates until the workload's power run gives them. Over the merge-buffer columns the density is twice the block's mean, which is why a bump stands over each column.

The specification allows 3% static drop per rail, 21 mV at 0.7 V. The drops of the two levels add, so we share the limit as 0.8% (5.6 mV) in the slice and 2.2% (15.4 mV) at the top. The top carries the whole block's current from its bumps, while the slice only spreads it from its straps.

Grid. The slice has M1 and M2 rails on every row and VDD/VSS strap pairs on M5 every 10.8 um, which are its supply pins. The top runs an M8/M9 mesh over the whole strip and reaches the slice straps through M6/M7 stacks. Its analysis feeds at strap points under each bump pad, with bumps on each rail at most 50 um apart and one over each merge-buffer column.

The slice's drop is set by the strap pitch. From the kit's layer resistances (M1 and M2 rails in parallel, 27.9 ohm/um; M4 macro supply stripes about 5.1 ohm/um; 46 ohm in the via stack from M2 to M5):

.. list-table::
   :header-rows: 1

   * - path
     - drop at 10.8 um
     - drop at 21.6 um
   * - row rail between straps
     - 0.12 mV
     - 0.47 mV
   * - via stack to the strap
     - 0.14 mV
     - 0.28 mV
   * - merge-buffer supply stripe between straps
     - 0.21 mV
     - 0.82 mV

The 10.8 um pitch keeps the slice near 0.5 mV, well inside its 5.6 mV, and takes about 3% of the M5 tracks. The merge-buffer macros set the pitch: their M4 stripes run the width of the macro, and a wider pitch leaves them fed from one strap.

Clocks
------

The slice tree starts at the ``clk_core`` pin in the middle of the slice's north edge. SRAM clock pins are on the register tree. The top tree drives the four slice pins, 54 to 346 um from the block's ``clk_core`` pin, at one latency and balances its own registers against the slice registers, using the latency from the slice's timing view.

.. list-table::
   :header-rows: 1

   * - budget (slow corner)
     - target
   * - slice pin to slice registers and macros
     - 200 ps
   * - skew within a slice
     - 25 ps
   * - top pin to each slice pin
     - 150 ps
   * - top pin to top and channel registers
     - 350 ps, matched to the slice registers
   * - skew between a slice's interface registers and their relay registers
     - 40 ps

These are targets for the clock tree scripts. The own script for insertion delay and port-register skew compares them with the built tree.

Clock gates (``ICGx1`` behind the ``clock_gate`` wrapper, test enable on ``scan_en``) gate the window registers, the merge-buffer slot tags and the tracker's entries.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, with a minimum of 0 ns. The slice's budgets are the top's plus 50 ps, which is what the top's port buffer and its short wire to the slice pin may take. What is left inside the slice is the period less the budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - top (specification)
     - slice
     - left inside the slice
   * - ``req_*`` in, ``cpl_ready`` in, ``cpl_*`` out, ``req_ready`` and ``req_np_ready`` out
     - 400 ps
     - 450 ps
     - 520 ps
   * - ``fab_*`` out (``fab_req_*``, ``fab_cpl_credit``, ``fab_link_ready``)
     - 550 ps
     - 600 ps
     - 370 ps
   * - ``fab_*`` in (``fab_cpl_*``, ``fab_req_credit``, ``fab_req_np_credit``)
     - 500 ps
     - 550 ps
     - 420 ps
   * - ``cfg_*``
     - 350 ps
     - top only
     -
   * - slice to top (``cfg_wr_*``, ``cfg_rd_*``, ``tag_*``, ``tmo_*``, ``slice_id``), registered on both sides
     -
     - 500 ps in and out
     - 470 ps
   * - scan ports, shift mode at 10 ns
     - 4,000 ps
     - 4,000 ps
     - 5,970 ps
   * - ``rst_core_n``, ``rst_ref_n``
     - asynchronous
     - asynchronous
     - max delay 500 ps to the synchronizer, no hold check

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. The 370 ps left on the fabric outputs is the tightest, so their output registers sit at the north edge.

Resets
------

Every functional flop has a synchronous reset from its domain's synchronizer (``reset_sync``). Only the synchronizer flops reset asynchronously, and they stay out of the scan chains. ``req_ready``, ``req_np_ready``, ``cfg_in_ready``, ``cpl_valid`` and ``fab_link_ready`` fall at the assertion of ``rst_core_n``. A reset of ``clk_core`` frees every tag, parent and slot, so the fabric drops the completions of requests issued before ``fab_link_ready`` fell. A reset of ``clk_ref`` alone only pauses time.

Scan
----

Chains hold at most 1,000 flops and never mix clocks.

.. list-table::
   :header-rows: 1

   * - level
     - flops (estimate)
     - chains
     - flops a chain
   * - slice
     - 9,000
     - 12 (``scan_in[11:0]``)
     - 750
   * - top
     - 5,000 (tracker 3,072 for a valid, a stamped and a generation bit per tag; relays 1,300; units 650)
     - 6 (``scan_in[5:0]``)
     - 830

The slice's 12 chains leave room for 12,000 flops and the top's six for 6,000. If the first synthesis passes either figure, the chains are rebalanced before the outline is frozen. Every scanned flop of the top is on ``clk_core``. The time toggle is the only ``clk_ref`` flop, and a chain of its own would take one of the six, so it stays unscanned and is listed with the reset synchronizer flops (two in each slice, four at the top). Shift at 100 MHz takes about 10 us a pattern through the longest chain.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1

   * - cells
     - Vt
   * - logic, flops, clock tree and spare cells
     - LVT
   * - timing repair on the worst paths (stage-4 compare and forwarding, the window compares, the buffer read enable)
     - SLVT, at most 25% of cells
   * - hold buffers
     - RVT

The specification allows at most 32% SLVT cells. We hold 7 points back for the ECO and for repair after routing. LVT is unrestricted.

ECO provisions
--------------

The base arbiter keeps slack on the path from the merge buffer's read port to ``cpl_out``, where the aging rule (a 5-bit count of consecutive unsplit grants) goes. Spare cells beside ``cpl_arb`` include at least eight spare flops on existing clock leaves and in the scan chains, and about 100 mixed gates. The ECO is a script on the routed database that adds or moves at most 250 cells and leaves the clock tree untouched.

Verification
------------

- Two Murphi models of the merge ran before its RTL, with ``make model`` (Protocol models). Their findings are in this plan and in the design review.
- One self-checking top-level testbench, written from the specification and the interface note, has at most twelve runs under 40 s together: ``workload``, ``latency``, ``port_backpressure``, ``merge_order``, ``reservation``, ``completion_error``, ``timeout``, ``posted_pass``, ``window_update``, ``core_reset``, ``ref_reset`` and ``config``, chosen by ``+test=NAME``. ``workload`` prints the header and beat rates and ``latency`` the two latencies.
- Own scripts cover scan shift through every chain, a four-state run with no control output unknown after reset, flat timing across the hierarchy, utilization, channel width, the Vt mix, port-register skew and insertion delay.

RTL freeze
----------

Not yet declared. When the RTL is frozen, this section names the commit, the testbench run that passed on it and the first-synthesis run whose outline joins the limits.
