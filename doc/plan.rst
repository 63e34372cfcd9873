Mattoon-P2P plan
================

Mattoon-P2P steers peer-to-peer requests from four PCIe Gen5 x16 ingress ports onto the switch fabric and merges the returning completions back into address order. It is built as four copies of one hard partition, the slice ``mattoon_slice``, and a top level ``mattoon_p2p`` that holds configuration, tag-release collection and the completion timeout tracker. We implement it in ASAP7 at 1.0 GHz with 32 SRAMs. The specification estimates about 122,000 placed cells; the frozen layouts have about 444,000 routed cells, four slices of 100,128 and a top of 43,731, with scan, clock-tree and hold buffers included (run record Closure layouts).

This plan is our specification of the block as we build it, with its floorplan and clocking. What is seen at the ports and registers is in the interface note (Mattoon-P2P interface), which wins where the two differ. Sizes below are those of the frozen RTL and its layouts, and a figure that still rests on the planning estimate says so.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``mattoon_slice`` (parameter ``WINDOWS``, 12), instances ``u_slice0`` to ``u_slice3`` west to east; ``mattoon_p2p``
   * - clocks
     - ``clk_core`` 1.0 GHz at both levels; ``clk_ref`` 100 MHz at the top only, asynchronous to ``clk_core``
   * - resets
     - ``rst_core_n``, ``rst_ref_n``, active low, asserted asynchronously, released through a synchronizer in their own domain (see Resets for the slices)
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
     - target port, piece boundaries, tag, parent and reservation, header credit; non-posted queue
   * - 5
     - ``hdr_build``
     - 4
     - steered header, one piece a cycle
   * - 6
     - ``hdr_out``
     - 5
     - header credit counters and output register

An uncontended header is presented 5 cycles after it is transferred in, one cycle inside the 6-cycle target.

A read that cannot issue a piece (no tag, parent, reservation or non-posted credit) waits in the eight-entry non-posted queue at stage 4, and posted headers pass it. ``req_np_ready`` is registered and falls while the queue, with the reads already in stages 1 to 3, could fill it, so no read accepted before the port sees it low is ever refused. Posted and non-posted headers take separate fabric credits (``fab_req_credit``, ``fab_req_np_credit``). ``steer`` takes the credit of a piece's class before the piece leaves stage 4, for writes as for reads, so stages 5 and 6 never stall and have no ready.

An unmatched read enters the non-posted queue like any other read, so ``req_np_ready`` already counts the entry it holds. It leaves the head of the queue for the UR completion register of ``steer`` when that register is free, and the completion is built there. One UR completion can wait in that register and one more in the arbiter. While both are taken (``cpl_ready`` low, for example) the unmatched read keeps its entry and posted headers pass it as they pass any waiting read. The reads behind it wait, so UR completions leave in the order their reads were accepted.

Before a window is applied, ``req_in`` holds new headers until the stage 2 and stage 3 registers are empty. A write in stage 3 that waits for a posted credit therefore delays the commit and its acknowledgement. The window is then applied whole in one cycle, and every request is matched and steered entirely by one version of it. The window words take no reset. A flag per window, cleared by reset and set by the window's first commit, disables its match and makes its reads return zero until then.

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
     - six-beat receive queue, whose entry flops are the stage register, so an empty queue adds no cycle; a credit goes back when a beat leaves it
   * - 2
     - ``tag_table``
     - 1 (macro read)
     - tag entry: requester ID, original tag, lane, piece offset and length, parent; a timeout notice of a split tag takes the slot ahead of the queue
   * - 3
     - ``tag_table``, ``resource_pool``
     - 2
     - tag check and beat geometry; the parent-state word, flags and resume point of the next stage 4 item are read ahead
   * - 4
     - ``parent_state``, ``realign``
     - 3 (macro read)
     - bypass, buffer, CA or drop, drain start; dword rotation by the lower address
   * - 5
     - stage 5 register
     - 4
     - a beat for the arbiter, or a buffer write
   * - 6
     - ``cpl_arb``
     - none, it works in the stage 5 cycle
     - grant among stage 5, the release engine and unmatched-read completions
   * - 7
     - ``cpl_out``
     - 5
     - output register with a skid entry, valid/ready

An in-order beat is presented 5 cycles after it is transferred in, three cycles inside the 8-cycle target (``latency`` run). The first drained beat reaches the arbiter four cycles behind the bypass beat that started its drain, and later ones follow one a cycle.

The six-beat queue keeps one beat a cycle while the credit loop, from the edge that takes a beat in to the edge that takes in the beat sent for its credit, is six cycles or less. Two of them are ours (the credit register and the beat's input edge), so the fabric has four.

``cpl_ready`` goes no further than the output and skid entries of ``cpl_out``. When the skid entry is full, stage 5 keeps a beat that waits for the arbiter, and stages 1 to 4 hold with it. A buffer write in stage 5 never waits. The release engine runs on while the pipeline holds, until its two-beat queue is full. The parent-state word and flags are read again in every cycle that stage 4 holds, so no read data has to be kept.

Stage 4 also holds its item on its own:

- ``hold_extra``: the last fabric beat of an unsplit read whose rotation overflows into a second port beat stays a cycle to send it.
- ``hold_drain``: a split beat of a parent that is not draining waits while the drain queue is full.
- ``hold_order``: a split beat of a parent that is not draining waits while drained beats of its parent are still in the release engine, and the arbiter serves those first.

The arbiter alternates between unmatched-read completions and unsplit beats, and both go ahead of split beats. Among split beats, stage 5 goes first, so that drained beats fill the cycles in which stage 5 writes into the buffer. Drained beats go first only while stage 4 waits on ``hold_order``, and a drained beat also waits while stage 5 holds a beat of its parent.

Merge of split reads
--------------------

A read of more than one piece takes one of 64 parents. Every piece after piece 0 by position is issued only once its beats, ceil(dwords/16), are reserved in the 128-slot merge buffer. Piece 0 is always next in order and never needs a slot.

The parent-state macro (64 words of 64 bits) holds, for each parent, the next expected 64-byte block of the request and the dwords still owed, 18 bits in all. It keeps no record of buffered beats. Each slot instead carries its parent, block and poison bit in flops (the slot tags), and stage 4 and the release engine search them. The request length and a new-parent flag sit in flops, written at allocation, so a new parent starts at block 0 with the whole length owed and allocation never writes the macro.

The flags and words of the item that stage 4 takes next are read a cycle ahead into flops, with that cycle's changes applied: the new-parent and failed flags, the request length, the draining flag, the resume point, a probe of the slot tags for the item's next block, and the macro word. Stage 4 takes, in this order, the new-parent flag, the resume point, the update it made in the last cycle (``update_now``, being written), the update written at the last edge (``update_last``) and the macro word. A read and a write of one address at one edge is never relied on.

For a split item of a live parent stage 4 decides:

- A beat at the expected block of a parent that is not draining bypasses the buffer and goes to the arbiter, and stage 4 writes the next block and the dwords owed. When the next block is already in the buffer (probe hit) or is being written in stage 5, the bypass also hands a drain to the release engine: parent, first block due, dwords owed from it, and the request's header fields. The parent is then draining.
- Any other beat, and every beat of a draining parent, is written into the buffer.
- An error beat or a timeout notice fails the parent, as below.
- Items of a failed parent are dropped.

The release engine (``cpl_release``) keeps waiting drains in a queue of sixteen and walks one parent at a time. With eight, the queue was full in the workload run often enough to hold stage 4 (``hold_drain``) for 126 cycles in 8,000 and cost most of the lost port beats (Completion beat rate). Each cycle it looks up the walk's next block in the slot tags. A found slot waits in a register until its read issues, its data enters a two-beat queue a cycle after the read, and the arbiter takes from the head of that queue. The walk then moves to the next block, and it is complete at the request's last block. Because a draining parent's beats all go into the buffer, the walk finds them as well.

A lookup that misses ends the walk only when no beat of the parent is moving into stage 4, sits in stage 4 or sits in stage 5. Otherwise the walk waits and looks again. When it ends, the engine reports the missing block a cycle later on ``resume_valid``, ``resume_parent`` and ``resume_block``. ``parent_state`` keeps it in per-parent flops (``resumed``, ``resume_at``), and the parent's next item at stage 4 takes it ahead of the updates and the macro word, with the dwords owed worked out from the request length. A bypass or a free clears it. The draining flag clears in the cycle the resume point is set. While a resume point stands the macro word is stale, so the release engine is a second source of the next expected block.

This scheme replaced the one reviewed in the design review (Design review, row 2), in which stage 4 was the only writer of the next expected offset, the parent-state word carried a record of buffered beats and each parent had two drain pointers. The resume model (Protocol models, section Resume model) checks the built scheme with port stalls. Its runs ``resume``, ``resume_unsplit``, ``resume_reuse``, ``resume_interleave``, ``resume_granule`` and ``resume_drain_full`` pass, and six runs with one of its rules turned off each fail as expected. The design review records it (Design review, row 22).

Each buffer bank is two ``fakeram7_64x256`` side by side, 64 slots of 64 bytes. The release engine reads at most one slot a cycle, and a slot can be found from the cycle after its write. A write takes the lowest free slot in the bank not being read. If that bank is full, the read yields for a cycle and the write takes the read's bank, which then has a free slot because the reservation covers every buffered beat. With no read, the write takes the bank with more free slots, bank 0 on a tie. A reservation unit comes back when its beat bypasses or when its slot is read or cleared.

Failures. A timeout notice for a live tag of the right generation retires the tag and, for a split read, enters the pipeline as an item. An error beat of a live tag ends the tag. Either marks the parent failed when it passes stage 4:

- If the parent is not draining, stage 4 sends one CA completion at once, with the bytes still owed and the lower address of the expected block. If it is draining, the walk drains the beats that are due and sends the CA when its lookup misses.
- ``steer`` cancels the parent's pieces not yet issued from the next cycle, when the registered failed flag reaches it. A piece can still leave in the few cycles between the failing beat or notice entering the slice and that flag, and the completion path drops its completions.
- Later beats of its live tags are dropped at stage 4 and not counted in ``STAT_LATE``, although an error beat among them still counts in ``STAT_ERROR``. Beats on a retired tag are dropped at the tag check and counted in ``STAT_LATE``.
- Its buffered beats that were not due stay in their slots until the parent is freed.

A parent is freed when every piece is issued or cancelled, no tag of it is live and its last beat or CA has left the arbiter. Parents are freed one at a time. A failed parent first has its leftover slots cleared: the clear borrows the release engine's comparators and looks up the parent's blocks 1 to 64, one a cycle, so draining pauses for about 64 cycles. Block 0 always bypasses. Each cleared slot gives back its reservation unit, and the free gives back the units of beats that never came.

Steer's tag and reservation takes and its last-piece marks, and stage 4's piece ends, bypass returns and buffer occupations, reach the per-parent counts a cycle late, because they come late in the cycle. No other event of the same parent can fall in between. A bypass return and a cleared slot also reach the count of free buffer beats a cycle late, and every status counter counts a cycle after its event.

A retired tag is freed by the tracker one timeout period after its notice, because the fabric tag has no room for a generation. The fabric must therefore deliver or drop every completion of a tag within one timeout period of the tag's notice. The message model (Protocol models, section Message model) checks the failure rules, and each counterexample the models found is listed there as a testbench case.

Slot-holding bound
------------------

A reserved beat that arrives in order holds its unit from its piece's reservation at stage 4 of the request path until its return is counted, which is the fabric round trip R plus 7 cycles (2 to present the header, 5 from the beat's input edge through the stage 4 decision and the late count). A buffered beat holds it longer, until its slot is read. At one beat a cycle, a fraction f of the beats are reserved, and the 128 slots hold while f (R + 7) <= 128. The worst legal read has a one-dword piece 0 and fills the rest of its page, so f = r / (r + 1) with r reserved beats. A 4 KB-aligned read has f = r / 64.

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

- ``cfg_unit`` parses packets on ``cfg_in``, broadcasts window writes to the slices, sends register reads to the slice named, and answers on ``cfg_out``. Register writes stay at the top. A window write is acknowledged after the last slice has applied it.
- ``tag_collect`` carries tag allocations and releases (at most one of each per slice per cycle) to the tracker, and notices and frees back.
- ``cpl_timeout`` tracks 1,024 tags, one ``fakeram7_256x32`` per slice. Allocation and release touch only flops (a live, an unstamped and a generation bit per tag). A sweep owns the macro port, stamps a tag's deadline on its first visit and compares on later ones. A tag times out between T and T plus two sweeps of 512 cycles and one tick. Allocations, releases, notices and frees carry a one-bit generation of the tag. The tracker clears a tag only on a release of the generation it holds for that tag, and a slice ignores a notice or a free of the wrong generation. A slice's messages reach the tracker in order and a tag is released before it is given out again, so a release of the wrong generation should never arrive. An assertion in the tracker fails if one does, in every testbench run.
- Time counts in ``clk_core``. Only a toggle flop crosses from ``clk_ref``, through a two-flop synchronizer, so a reset of ``clk_ref`` alone pauses time and never moves it back.

Slice-to-top signals are registered on both sides, and the top relays them through one register stage in each channel they cross.

A window write reaches a slice as three writes to its staging registers (0x00 base, 0x01 limit, 0x02 target) and a write to its commit register (0x03), which carries the window index in data bits 7:0. The channel carries two address bits, because the top writes nothing else. A slice pulses ``cfg_wr_done`` once for every commit, after applying it. A commit with an index of ``WINDOWS`` or more still pulses ``cfg_wr_done`` and changes nothing, although ``cfg_unit`` never sends one. ``cfg_unit`` waits for every slice's ``cfg_wr_done`` after a commit and for ``cfg_rd_done`` after a read, with no time limit (Mattoon-P2P interface, Known weaknesses).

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

The slice is sized at 46% utilization, counting standard cells and macros over the core, with every flop taken as the scan flop that replaces it. We planned with 28,000 cells of which about 9,000 are scan flops. The first synthesis gave more than twice those flops (First synthesis of the slice), so the floorplan script sizes the outline from the synthesized netlist itself. The netlist of the frozen RTL (commit 39efbdd) has 80,961 cells, 21,805 of them flops, and the four reset-synchronizer flops, which are not swapped, count with the other cells. The routed slice keeps the outline that it gives (Closure layouts, Slice of the RTL freeze). The outline of the first freeze is under RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - planning estimate
     - frozen RTL, commit 39efbdd
   * - scan flops (``SDFHx1``, 0.3645 um2)
     - 9,000, 3,281 um2
     - 21,801, 7,947 um2
   * - other cells
     - 19,000, 2,155 um2
     - 59,153, 5,858 um2
   * - macros, 4 x 1,556.1 + 2 x 280.9 + 234.1 um2
     - 7,020 um2
     - 7,020 um2
   * - total
     - 12,456 um2
     - 20,825 um2
   * - core at 46%
     - 27,077 um2
     - 45,271 um2
   * - core outline, 1.3:1 on the site grid
     - 187.92 x 144.72 um
     - 242.676 x 186.570 um, 691 rows of 4,494 sites (die 244.836 x 188.730 um)

The 512-bit completion datapath sets the flop count. In the frozen netlist the six-beat receive queue, four stage registers, the realign carry, the release engine's two-beat queue and the output skid hold about 8,500 flops, the drain queue of sixteen 912, the twelve windows 1,608 (134 bits each) and the non-posted queue about 2,300. The specification's cell limit for the slice stays at 56,000, and sign-off allows synthesis 1.5 times that (84,000), which the 80,961 cells meet. The die of 46,208 um2 is inside the outline ceiling of 46,600 um2 in the slice's sign-off limits.

Floorplan
---------

The block is a strip of about 5.5:1. From west to east:

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - contents
   * - top logic
     - 60.480
     - ``cfg_unit``, ``tag_collect``, ``cpl_timeout`` with its four macros, and the first relay stage of every channel
   * - ``u_slice0``
     - 244.836
     -
   * - channel
     - 11.772
     - relay registers for slices 1 to 3
   * - ``u_slice1``
     - 244.836
     -
   * - channel
     - 11.772
     - relay registers for slices 2 and 3
   * - ``u_slice2``
     - 244.836
     -
   * - channel
     - 11.772
     - relay registers for slice 3
   * - ``u_slice3``
     - 244.836
     -

The widths are those of the top of commit a2aed87 on the frozen slice, with a core margin of 2.16 um at the west and east ends. The strip is 1,079.460 um wide and 197.370 um high, 5.47:1 and 213,053 um2, inside the outline ceiling of 214,700 um2 in the top's sign-off limits (Closure layouts, Top on the frozen slice). The tracker macros stand in two facing pairs, and the pairs stand back to back 0.226 um apart (0.216 um set, rounded up to the site grid), since abutting macros broke the spacing rules. A band of 2.16 um (8 rows, a whole number of M2 and M4 tracks) along the north and south edges holds the top's port buffers, right across from the slice pins they serve. Every port that switches has a buffer of its own at both levels. The channels are 11.772 um, inside the specification's 12 um, and the relay registers are fenced into them. Their rows are too short for the stock tap step, so the top's floorplan script places a tap in every channel row segment. The fences are kept through the scan swap, which rebuilds each flop, and released as the clock-tree stage opens (commit a2aed87), because repair buffers kept out of a fence had sent the broadcast hop back and forth along its channel (Closure layouts, Top on the frozen slice).

Inside the slice:

- The four merge-buffer macros stand in two columns, one bank a column, the west column mirrored (MY) and the east one in R0, so that both face the central corridor with their pins. The west column stands 8.1 um inside the core, leaving a band for the interface registers, and the east column stands against the core's east edge. Both stand on a band of 10.8 um of rows along the south edge for the port registers.
- The corridor, 168.06 um wide between the columns in the frozen slice, carries the completion path from ``cpl_in`` and the three regfiles at the north edge, through ``realign`` and ``release`` between the columns, to ``cpl_arb`` and ``cpl_out`` at the south edge. The request path runs north in the same corridor from ``req_in`` to ``hdr_out``.
- The upper macro of each column stands 0.096 um above the lower one. Abutting, its lowest pin lay 0.048 um from the lower macro's M4 obstruction, where wide metal needs 0.072 um.
- Every macro has a 1.08 um halo, 2.16 um on its pin edge, and soft blockages close the mouths of the channels between macros. M5 is blocked over the regfiles' pin edges while the slice is routed, so that their pins are reached on M4 from the side and not through a via from above, which broke spacing to the macro's own supply shapes. A spare-cell area lies between the merge buffer's read pins and ``cpl_arb`` for the ECO.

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
     - 854 fabric signals and ``clk_core`` at the middle: 855
     - 5,101 tracks, 4,663 of them clear of the straps, 2,331 pins on every other clear track
     - 37%
   * - slice south
     - M5
     - 783 port signals, ``cpl_hdr`` without the reserved bits 127:56, which the top ties
     - 2,331 pins
     - 34%
   * - slice west
     - M4, 0.048 um pitch
     - 181 slice-to-top signals, 48 scan, 2 scan control, 2 ``slice_id``, ``rst_core_n``: 234
     - 3,932 tracks, 1,966 pins
     - 12%
   * - top west
     - M4
     - 132 configuration, 3 clock and reset, 204 scan, 2 scan control: 341
     - 4,112 tracks, 2,056 pins
     - 17%

The signal counts are those of the committed pin orders (``flow/slice/pin_order.txt``, ``flow/top/pin_order.txt``), and the frozen layouts have the same pins on each edge. The top has 855 port signals under each slice, because its ``cpl{p}_hdr`` keeps all 128 bits. Capacities count the tracks across each die edge of the frozen layouts. An M5 track is clear of the straps when a wire of minimum width on it keeps the 0.072 um that wide metal needs. The flow spreads each edge's pins evenly over the stretches that it leaves open, closed near the corners and over macros within 5 um of the edge, so the frozen slice's pins stand 0.19 to 0.24 um apart on the north edge, 0.29 to 0.34 um on the south and 0.77 to 0.82 um on the west.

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
   * - slice standard cells (estimate from the plan's 9,000 flops)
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

The standard-cell figures are planning estimates. The workload's power run gave 87.7 mW for the frozen slice (run record Closing sign-off of the slice), against the 37 mW above, and 86.9 mW for the layout of commit 7d26b92, 49.9 mW of it in the macros (First full sign-off). The densities in the table, and the drop estimates below that use them, still rest on the planning figures. Over the merge-buffer columns the density is twice the block's mean, which is why a bump stands over each column.

The specification allows 3% static drop per rail, 21 mV at 0.7 V. The drops of the two levels add, so we share the limit as 0.8% (5.6 mV) in the slice and 2.2% (15.4 mV) at the top. The top carries the whole block's current from its bumps, while the slice only spreads it from its straps.

Grid. The slice has M1 and M2 rails on every row and VDD/VSS strap pairs on M5 every 5.4 um, which are its supply pins (``flow/slice/pdn.tcl``, 45 pairs in the frozen slice's LEF and DEF). The top runs an M8/M9 mesh over the whole strip and reaches the slice straps through M6/M7 stacks, with 22 single cuts on each of V5, V6 and V7 at an 80 nm pitch under each M8 strap (run record Slice stacks at the top). Its analysis feeds at strap points under each bump pad, with bumps on each rail at most 50 um apart and one over each merge-buffer column.

The slice's local drop is set by the strap pitch. From the kit's layer resistances (M1 and M2 rails in parallel, 27.9 ohm/um; M4 macro supply stripes about 5.1 ohm/um; 46 ohm in the via stack from M2 to M5) and the planning densities at 0.7 V (0.74 W/mm2 over the cells, 2.57 W/mm2 over a merge-buffer macro):

.. list-table::
   :header-rows: 1

   * - path
     - drop at 5.4 um
     - drop at 10.8 um
   * - row rail between straps
     - 0.03 mV
     - 0.12 mV
   * - via stack to the strap
     - 0.07 mV
     - 0.14 mV
   * - merge-buffer supply stripe between straps
     - 0.05 mV
     - 0.21 mV

The rail and stripe drops grow with the square of the pitch and the via drop with the pitch. At 5.4 um the three paths come to about 0.15 mV, against about 0.5 mV at 10.8 um. A strap pair with its gap is 0.312 um wide, 5.8% of the pitch, and with the spacing of wide metal the 45 pairs close 438 of the slice's 5,101 M5 tracks (8.6%). The merge-buffer macros need the straps close, because their M4 stripes run the width of the macro (33.25 um), and six pairs cross each macro at this pitch.

Sign-off's analysis of the frozen slice gave 0.74% on VDD and 0.76% on VSS against the 0.8% share, about 5.2 and 5.3 mV of the 5.6 mV (run record Closing sign-off of the slice). The three local paths are a small part of that. Most of the drop lies outside this estimate, which leaves out the straps themselves and their feed, and the current is well above the planning figure. We have not split the measured drop by path. By the estimate, doubling the pitch would add about 0.35 mV (0.05 points), more than the 0.04 points left on VSS.

Clocks
------

The slice tree starts at the ``clk_core`` pin in the middle of the slice's north edge. SRAM clock pins are on the register tree. The top tree drives the four slice pins, 98 to 415 um along the north edge from the block's ``clk_core`` pin in the frozen top, at one latency and balances its own registers against the slice registers, using the latency from the slice's timing view. The builder still left the top's registers about 21 ps before the slices' registers in flat timing, so after the tree each slice pin is moved from the leaf buffer that drives it alone to that buffer's input (run record Flat timing on the new grid).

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
   * - scan ports, functional mode
     - 250 ps
     - 500 ps
     - 470 ps
   * - scan ports, shift mode at 10 ns
     - 4,000 ps
     - 4,000 ps
     - 5,970 ps
   * - ``rst_core_n``, ``rst_ref_n``
     - asynchronous
     - asynchronous
     - max delay 1,000 ps from the pin to every synchronizer, one core period, no hold check

In functional mode the scan ports are the exception to the 50 ps step. A chain end that meets the slice's 500 ps reaches the slice pin within 470 ps of the clock, and the top's 250 ps then leaves 250 ps for the wire and the ``scan_en`` gate from the farthest slice to the west edge. The reset bound is one core period at both levels (``constraints/slice.sdc``, ``constraints/top.sdc``). Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. The 370 ps left on the fabric outputs is the tightest, so their output registers sit at the north edge.

Resets
------

Control flops have a synchronous reset from their domain's synchronizer (``reset_sync``). Datapath registers, the window words and the tracker's stamp words take none. Only the synchronizer flops reset asynchronously, and they stay out of the scan chains. Each slice takes ``rst_core_n`` from a synchronizer of its own at the top, so that its reset pin is reached by a clocked path, and synchronizes it again. The top's own units take the core reset through one more register, which keeps their reset tree off the path to ``cfg_in_ready``. ``req_ready``, ``req_np_ready``, ``cfg_in_ready``, ``cfg_out_valid``, ``cpl_valid`` and ``fab_link_ready`` fall at the assertion of ``rst_core_n``. At the top, ``cfg_in_ready`` and ``cfg_out_valid`` are gated by the synchronizer's output, because the flops behind them clear one edge later. A reset of ``clk_core`` frees every tag, parent and slot, so the fabric drops the completions of requests issued before ``fab_link_ready`` fell. A reset of ``clk_ref`` alone only pauses time.

Scan
----

Chains hold at most 1,000 flops and never mix clocks.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - chains
     - flops a chain
   * - slice
     - 21,805 (frozen netlist)
     - 24 (``scan_in[23:0]``)
     - 908 or 909, and 916 on chain 1
   * - top
     - 4,790 (tracker 3,347, relays 892, units 539, reset synchronizers 12)
     - 6 (``scan_in[5:0]``)
     - 955 or 956, and 1 on the ``clk_ref`` chain

The slice's 21,805 flops less its two pairs of reset-synchronizer flops, with the eight spare flops of the ECO area added, take 24 chains, 21,809 flops in all. Chain 1 holds the spare flops and has 916, and the other chains have 908 or 909. The top's 4,777 scanned ``clk_core`` flops take five chains of 955 or 956. The time toggle is the only ``clk_ref`` flop and sits alone on the sixth chain, because no chain mixes clocks. The reset synchronizer flops stay out of the chains. The lengths are those of the chain lists of the routed levels, the slice of commit 39efbdd and the top of commit a2aed87 on it. Shift at 100 MHz takes about 9.6 us a pattern through the longest chain, 956 flops at the top.

At the top, every slice's scan inputs and outputs pass through gates held by ``scan_en``. Outside shift their long wires along the strip neither toggle nor form a functional path.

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

The base arbiter keeps slack on the path from the merge buffer's read port to ``cpl_out``, where the aging rule (a 5-bit count of consecutive unsplit grants) goes. Spare cells beside ``cpl_arb`` include eight spare flops on existing clock leaves and in the scan chains, and 100 mixed gates. The ECO is a script on the routed database that adds or moves at most 250 cells and leaves the clock tree untouched.

ECO stage
---------

The aging rule goes into the routed slice by a script (``make eco-slice``) that starts from the base's final database and writes the ECO database, DEF, netlist, parasitics, GDS and scan chain list under ``build/eco/slice/``. No tool computes the functional patch. We cut the base grant logic where it reads ``ur_held`` and stage 5's unsplit beat, and while the count is at 16 with a split beat ready (``due``) each cut takes the value that it would have with neither of them present:

.. list-table::
   :header-rows: 1

   * - cut
     - base function
     - override
   * - ``unsplit_pick``
     - stage 5's unsplit beat ahead of the held UR completion
     - low when ``due`` (the count at 16 with a drained beat, since an unsplit beat in stage 5 means no split one there)
   * - ``ur_grant_n``
     - the UR completion not granted
     - high when ``due``
   * - ``split_turn``
     - the output ready with no unsplit beat and no UR completion
     - high when the output is ready and ``due``
   * - ``split_pipe_free``
     - stage 5's split beat with no UR completion held
     - its ``ur_held`` input masked by the count's top bit

The cut nets are found by their function, not by name, in either polarity, so the script reruns on a new base database. The patch plan simulates the base netlist over random register states, finds the nets that carry each signal, and checks the patched netlist against the netlist that synthesis makes of the ECO revision at every register input, macro pin and port before any layout work. Where synthesis has used the arbiter's inputs beyond the cut nets, the plan masks those inputs pin by pin, taking first the pin that removes the most differing patterns. The gates that read the drained beat take the form that suits the polarity in which the base carries ``drain_valid``, so none waits for an inverter. The routed ECO netlist is then proved equal to the patched RTL (``make equiv-routed-eco-slice``).

The spare area lies 10.8 um above the south edge, on the corridor's centre line, but placement put the arbiter's grant logic about 95 um further north. The frozen slice keeps both. Its spare area spans (118.4, 11.9) to (134.6, 17.3) um, and the arbiter's ``last_unsplit_ur`` and ``ur_held`` registers stand at y = 111 and 116 um. The count's top bit is read by the grant logic in the same cycle. With that bit on a spare flop, the arbiter's worst path lost 26 ps even with the gates beside the grant logic (run record Arbiter ECO on the routed slice), so that bit's flop and the gates that the grant logic reads are new cells beside it. The new flop joins the clock leaf of the arbiter's register with the earliest clock within 20 um of the grant logic, and that register's scan chain, right behind it. The top bit launches into the grant logic, and its own next state has time to spare. The four lower bits use spare flops and the rest of the count uses spare gates, which only slow signals reach.

Only new cells move in legalization, with every other cell locked. The changed nets are routed incrementally, and the nets that the router names in a marker are routed again. The stage then compares the arbiter's worst setup and hold paths with the base on extracted wires. Where setup has lost slack, a cell on that path takes a faster threshold flavour in place, which moves nothing and needs no new wire. The patch's own cells are taken first, then the slowest cell of the base. The stage fails if either side stays worse than in the base. ``make check-eco-diff`` compares the two DEFs cell by cell and fails above the specification's 250 cells added or moved, or on any clock cell added, removed, moved or resized.

The stage was also run on a base rebuilt from the RTL of commit 5009450, after the first freeze and before the drain queue of sixteen, whose synthesis carries three of the cuts only as complements and reads stage 5's valid beat once more in the drained beat's grant. There the plan masked one further pin, and the ECO routed clean and kept the base's arbiter slack with 13 cells of a faster flavour (run record Arbiter ECO on the routed slice). The frozen slice of commit 39efbdd has not been through the stage yet.

Verification
------------

- Two Murphi models of the merge ran before its RTL, and a third, the resume model, follows the completion path as built, all with ``make model`` (Protocol models). Their findings are in this plan and in the design review.
- One self-checking top-level testbench, written from the specification and the interface note, has at most twelve runs under 40 s together: ``workload``, ``latency``, ``port_backpressure``, ``merge_order``, ``reservation``, ``completion_error``, ``timeout``, ``posted_pass``, ``window_update``, ``core_reset``, ``ref_reset`` and ``config``, chosen by ``+test=NAME``. ``workload`` prints the header and beat rates and ``latency`` the two latencies. All twelve pass with ``make bench`` on the frozen RTL. The last phase of ``posted_pass`` holds ``cpl_ready`` low on one port, takes unmatched reads until ``req_ready`` or ``req_np_ready`` falls, and then presents a write to a mapped window, which must reach the fabric within the 6-cycle header latency; it failed on the RTL before commit f6eac4d. The design review table (Design review) gives the review cases that each run contains and those it lacks.
- The beat rate of ``workload`` is the least of three traffic streams. Each stream starts from drained slices, with the random numbers of the port and fabric models restarted from the run's seed and the stream's number. It sends split reads of two one-beat or two four-beat pieces, whose pieces the fabric answers in any order, and unsplit reads. Its figure is the least slice's port beats per 1,000 cycles over 2,000 cycles that begin 1,500 cycles after the stream starts. Every port is always ready, and the run fails if a fabric model has no beat to send in any of those cycles. The run prints each stream's figure (``FIGURE beat_rate_stream1_permille`` to ``stream3``) and the least (``FIGURE beat_rate_permille``).
- The first 1,500 cycles of a stream are left out because the merge buffer is still filling then, and each beat that it keeps costs a port beat. The testbench follows the fill at the ports, as the dwords taken from the fabric and not yet given to the port, and prints that count at the start and end of each window. In 120 slice streams every slice had reached by cycle 1,500 the lowest count it fell to later, and from there a window loses port beats at the rate of a 10,000-cycle run (Beat rate over several traffic streams). The header rate and the beat rate with pieces answered in issue order are measured on one stream each, from 300 and 500 cycles in.
- ``core_reset`` and ``completion_error`` each owe more drains on every port than the release engine's queue holds. On each port 24 split reads have their piece 1 answered first and then their piece 0s back to back, so the bypassed piece 0s take the arbiter ahead of the drained beats and the drains wait. The port then sees up to 20 reads whose first beat it has taken and whose last it has not, and each run fails if it sees no more than 16. ``core_reset`` asserts ``rst_core_n`` as soon as more than 16 are owed on every port, makes the checks of its other two resets, and then runs the same reads to their end. ``completion_error`` fails one read of each port's batch while its drain waits, by an error beat on its piece 2. The read's six due beats must come first, then a CA for the 64 bytes still owed with the ``lower_addr`` of the first of them and ``poisoned`` clear, and the other 23 reads must complete. On a copy of the RTL with a drain queue of eight, both runs fail because no more than 16 drains are owed (13 at most in ``completion_error``). On a copy whose release engine sends its CA with ``lower_addr`` zero, ``completion_error`` fails, where it passed before this phase was added.
- Only two phases compare ``lower_addr`` and ``poisoned`` on completions without data: the unmatched-read phase of ``posted_pass`` on its UR completions, and the drain queue phase of ``completion_error`` on the CA of each port's failing read. Elsewhere the testbench compares neither ``lower_addr`` on beats with no enabled lane nor ``poisoned`` on CA and unmatched-read completions, so a fault in either goes unseen there.
- Five mutants of the sign-off draws survive and are equivalent: no port can see them.

  - ``parent_state``: a free that leaves ``resumed`` set for its parent. The free also sets the new-parent flag, which stage 4 reads first, and the parent's first bypass clears both.
  - ``tag_table``: bank 0 read on every read. Its held output is used only after a read with tag bit 7 at 0, which reads bank 0 again.
  - ``sync_2ff`` of the reference tick with its output inverted. Time advances where the output differs from its one-cycle-delayed copy, so every edge still counts, and the reset clears the one difference of the first cycle.
  - ``parent_state``: ``update_now`` without its reset. Stage 4 is empty from the first edge of a reset, so the flop clears by the second, and every parent is new after a reset, so a word written meanwhile is rewritten before it is read.
  - ``resume_at`` taking ``resume_valid`` as always set. It tracks the walk's block only while no new drain of that parent can start, so it holds the right value whenever it is read.

- Own scripts cover scan shift through every chain, a four-state run with no control output unknown after reset, flat timing across the hierarchy, utilization, channel width, the Vt mix, port-register skew and insertion delay.

RTL freeze
----------

The RTL is frozen at commit d9f41d1, and the slice's at commit 39efbdd. The first freeze, at commit f1ecb2c, carried two defects and a missed goal that the first full sign-off and the work after it turned up, and the slice's size left no room for them. Five changes followed, each with its reason in its commit message:

- The slice has 12 windows instead of 16 (commit 84d1b37), the count within the specification's 12 to 24 nearest its cell estimate, so that the fixes below and the arbiter ECO fit under sign-off's ceiling of 84,000 synthesized cells.
- Unmatched reads take an entry of the non-posted queue (commit f6eac4d), so a posted write no longer waits behind them (Request path).
- The tracker clears a tag only on a release of the generation it holds (commit daf6f5e), and an assertion fails if any other release arrives (Top units).
- The release engine's drain queue holds sixteen drains instead of eight (commit 39efbdd), which takes the beat rate with split reads answered out of order from 982 to 995 permille at seed 1 (Completion beat rate).
- ``cfg_out_valid`` is gated by the core reset synchronizer (commit d9f41d1), so no word leaves on ``cfg_out`` while ``rst_core_n`` is asserted (Resets). Only the top's configuration unit changed.

On the frozen RTL the testbench passes all twelve runs (``make bench``): header rate 1000 permille, beat rate 995 as ``workload`` then measured it (one stream, from cycle 500), header and completion latencies of 5 cycles. Measured as under Verification, the beat rate is 988. Both netlists are proved equal to the RTL (``make eqcheck-slice``, ``make eqcheck-top``).

.. list-table::
   :header-rows: 1

   * - figure
     - commit f1ecb2c
     - commit 39efbdd
   * - slice, synthesized cells (registers)
     - 82,122 (21,910)
     - 80,961 (21,805)
   * - slice, layout estimate of synthesis
     - not recorded
     - misses by 40 ps, on the path from the port reset synchronizer to ``fab_link_ready``
   * - slice outline at 46%
     - 245.754 x 189.540 um
     - 244.836 x 188.730 um
   * - top, synthesized cells (registers)
     - 18,727 (4,776)
     - 19,307 (4,790)

The RTL is frozen with these known shortfalls, each listed in the README:

- The beat rate misses 995 permille. Over three traffic streams measured after the merge buffer has filled, it is 988 at seed 1, the seed of the sign-off's workload run, and 985 to 992 over ten seeds (Completion beat rate, Beat rate over several traffic streams).
- The configuration unit waits without end for a slice that never answers (Mattoon-P2P interface, Known weaknesses).
- A timeout notice that reaches a tag after its read has ended is ignored, and its event word may or may not be sent (Mattoon-P2P interface, Outcomes where requests meet).

After the freeze, an RTL change needs a reason from a report, a review or a failing test, given in its commit message, and the bench, the mutant draws and the layout runs are repeated on it.

The top's mutant draw on the frozen RTL first caught 26 of 30, the least that sign-off accepts. Besides the four survivors listed under Verification, it left one that a port can see: bit 51 of slice 3's stage 2 window compares stuck at 1, which lets window 6 take the last dword of a request below its base. Only a request that crosses a 4 KB boundary inside window 7 shows it. The config run now sends such requests on every port (commit e890f7b), and the same draw on that testbench catches 27 of 30, and 19 of 20 in control logic (``signoff run signoff/top.toml --only mutants``).
