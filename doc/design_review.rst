Design review
=============

The plan was reviewed before design work by working concrete cases through it: the slice and top budgets, the floorplan, the clock and power plans, and the merge protocol's own hazards. Each fault below was shown with a failing case, and the plan was changed as the fix column says. No requirement was eased. Rows 16 to 21 are faults found after that review, while the interface note and the protocol models were written, and rows 23 on are faults found after the first full sign-off, which changed the RTL after its first freeze.

Tests are runs of the top-level testbench (``+test=NAME``), model runs are those of ``make model`` (Protocol models), and ``signoff`` checks are named by group. A test said to pass ended with BENCH PASS at seed 1 in the last full ``make bench`` run on the current RTL. A row whose test or run has not been written or run yet, or whose test lacks the row's case, is marked not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Fabric completion credits went back as beats entered stage 1. With ``cpl_ready`` low for 12 cycles and a beat a cycle from the fabric, the pipeline holds about 8 beats and beats 9 to 12 have nowhere to go. Rotation into address-aligned lanes also turns two fabric beats into three port beats.
     - serious
     - A six-beat receive queue ahead of stage 1, bypassed when empty, returns a credit only when a beat leaves it. The beat rate is counted in port beats.
     - test ``port_backpressure``, passes. The fabric model also fails any run in which a slice grants more completion credits than its receive queue holds.
   * - 2
     - Both stage 4 and the release engine wrote the next expected offset. Piece 1 is buffered, piece 0 bypasses, and piece 2 arrives while piece 1 drains: it either waits for a write that the release engine cannot make or bypasses and reaches the port before piece 1.
     - serious
     - Stage 4 is the only writer. It moves the offset past the buffered beats it hands to the release engine, and while a parent has beats due its later beats go into the buffer behind them.
     - model runs ``pipeline`` (passes) and ``bypass_past_due_beats`` (the old rule fails as expected); test ``merge_order``, passes. The RTL replaced this scheme (row 22).
   * - 3
     - Parent allocation wrote the parent-state macro through the port that completion updates use. Reads of 512 bytes split in two, with single-beat completions, need 9 writes every 8 cycles, which holds the beat rate to 889 permille.
     - serious
     - Allocation never writes the macro. A new-parent flag in flops makes stage 4 start from offset 0 and the request length, which also sits in flops (row 21).
     - test ``workload``, passes. It sends 512-byte reads split in two, and reads of two single-beat pieces, at full rate, but its beat rate with pieces in any order is 982 permille, below the 995 target (1000 with pieces in issue order).
   * - 4
     - The reservation exemption went to the first outstanding piece. Piece A bypasses, B is buffered, C becomes first outstanding, issues without a reservation and finds no slot. With both banks full the read yields every cycle and nothing drains.
     - serious
     - Only piece 0 by position is exempt. A read yields to a waiting write only when its own bank has a free slot.
     - model runs ``message`` (passes), ``first_outstanding_exempt`` (fails as expected) and ``pipeline`` (reaches the yield); test ``reservation``, passes. Besides reads that fill the buffer by reservation, it has a read whose pieces 1 and 0 come back and drain while its piece 2 waits on a buffer that other reads hold, and fails if piece 2 issues before they give beats back. It also fills bank 0 and leaves one slot in bank 1, then sweeps a write against a read of bank 1 until the read yields, and every beat must still reach the port. The coverage check of both levels (``signoff run --only coverage,bench``) counts the yield's branch as covered.
   * - 5
     - A timeout freed its parent while other tags of the parent were live. A later completion of another piece then updated the parent's next owner, and a reused tag took the old request's late completion.
     - serious
     - A timeout or an error status fails the parent: one CA completion, later beats of its tags dropped, parent and reservation freed only under the rule of row 17. A retired tag is freed one timeout period after its notice. The fabric drops completions of requests issued before a ``clk_core`` reset.
     - model runs ``message`` (passes), ``retired_tag_reused`` and ``parent_freed_before_ca`` (fail as expected); tests ``timeout``, ``completion_error`` and ``core_reset``, pass. ``timeout`` fails a split read by the timeout of its middle piece, sends late completions on the retired tags and fails any reuse of a retired tag within the period. ``completion_error`` fails a parent while the tag of its piece 0 is live and drops that piece's late completion. ``timeout`` also times out piece 1 of a read while its piece 2 is still live, lets two new split reads take parents before piece 2's completion comes, one of them the lowest free, and then needs every tag and buffer beat of every slice free again. A copy of the RTL that frees a parent with a tag still live fails that run.
   * - 6
     - A reset of ``clk_ref`` alone set the time count back to zero. Every stamped tag then looked long past its timeout, and up to 1,024 tags timed out within one sweep.
     - serious
     - The time count lives in ``clk_core`` and advances on a toggle that crosses from ``clk_ref`` through a two-flop synchronizer. A ``clk_ref`` reset pauses time.
     - test ``ref_reset``, passes. It holds ``rst_ref_n`` low for 800 cycles, with ``clk_ref`` stopped for 300 of them, while reads stamped before the reset wait, and fails any timeout earlier than T.
   * - 7
     - Credit ports cannot refuse a transfer during reset. A fabric holding 8 credits sends 8 beats into a slice in reset, and the two sides' credit counts disagree afterwards.
     - serious
     - A registered ``fab_link_ready`` is low from reset assertion until the credit counters hold their initial values. The fabric sends no beat and no credit while it is low and restarts its counts when it rises.
     - test ``core_reset``, passes. It resets three times in mid-traffic, the third time while more drains are owed on every port than the release engine's queue holds, and a fourth time with a read's answer waiting on ``cfg_out`` and ``cfg_out_ready`` high from the assertion on. On the RTL before commit d9f41d1 that fourth reset fails, because ``cfg_out_valid`` stayed high for an edge in reset. The fabric model restarts its counts when ``fab_link_ready`` rises and fails a run in which a slice sends a header without a credit of its class or grants more completion credits than its queue holds.
   * - 8
     - A window took several 64-bit writes, each applied alone. Moving window 3 base first makes it cover window 5's range until its limit lands, and a posted write for window 5 goes to window 3's port.
     - serious
     - Window words are staged and the whole window is applied in one cycle in each slice.
     - test ``window_update``, passes. It rewrites windows 24 times in mid-traffic, and the scoreboard accepts each request only under the old or the new window whole.
   * - 9
     - A read waiting for a tag, a parent or buffer space blocked every posted write behind it, for up to a whole completion timeout when a peer stops answering. PCIe requires that posted requests can pass.
     - serious
     - Waiting reads are held aside at the steering stage so that posted headers pass, and a registered ``req_np_ready`` stops new reads (row 16).
     - test ``posted_pass``, passes, with writes at 1000 per 1000 cycles on every port while a silent peer holds every tag.
   * - 10
     - An IR split of 1.0% in the slice and 2.0% at the top leaves the top too little. The top carries the whole block's current, about 1.2 W/mm2 and twice that over the merge buffer, from bumps up to 50 um apart, while the slice's own drop is a small part of its share.
     - serious
     - The split is 0.8% slice and 2.2% top. The top's analysis feeds at strap points under each bump pad, with bumps on each rail at most 50 um apart and one over each merge-buffer column.
     - ``signoff`` ir at both levels, passes in the run of commit 2a55bcb: slice 0.74% on VDD and 0.76% on VSS against 0.8%, top 2.17% and 2.08% against 2.2%, fed at the bumps with each slice's current drawn (run record Slice stacks at the top); ``make check-ir`` adds them, 2.91% and 2.84% against 3%. The first full sign-off gave 1.86% and 1.80% at the top, on an earlier grid and layout (run record First full sign-off). These rest on the SRAMs' stated power and are estimates
   * - 11
     - Rows in the 12 um channels between slices are shorter than the stock tap step, so relay registers placed there have no well tap in reach.
     - serious
     - The top's floorplan script places a tap in every channel row segment.
     - the tap rule of ``signoff`` placement on the routed top passes in the first full sign-off. CI's early run of the top is on its netlist and judges no taps, so CI does not cover it
   * - 12
     - Eight chains of 1,000 flops cannot hold the slice's 9,000 flops, nor four chains the top's 5,000.
     - minor
     - At most 1,000 flops a chain: 12 chains a slice, 6 at the top, rebalanced after the first synthesis, which gave the slice 24 chains.
     - scan shift simulation through every chain (``make check-scan-slice``, ``make check-scan-top``): passes on the placed netlists of both levels in CI, 24 chains in the slice and 102 at the top, and ``make signoff`` runs it again on the routed netlists with the chains as the clock-tree stage reordered them
   * - 13
     - Each reserved piece counted a rotation beat that no piece after piece 0 needs, and a legal request was taken to make 17 pieces rather than 16. Holding 75 slots for 64 beats cut the round trip that one beat a cycle tolerates from about 130 to 103 cycles.
     - serious
     - A piece reserves ceil(dwords/16) beats. The plan gives the round-trip bound for each granule, and the workload's fabric stays inside it.
     - test ``workload``, passes with fabric latencies of 16 to 40 cycles, inside the plan's bound, but misses the beat rate (row 3). Test ``reservation``, passes, and fails if two 4 KB reads of 16 pieces cannot hold their reservations together, as they could not with an extra unit a piece.
   * - 14
     - The timeout bound was one sweep short. A tag can be stamped a sweep late, so its notice can come as late as T plus two sweeps and a tick.
     - minor
     - The bound is stated as T to T plus two sweeps and one tick.
     - test ``timeout``, passes. The scoreboard adds four ticks to the upper bound for the tick synchronizer, the release of ``rst_ref_n`` and the way out to ``cfg_out``, so the bound is checked four ticks loose.
   * - 15
     - At 46% utilization the first outline, 180 x 140 um, left only minimum-size logic beside 9,000 scan flops. The slice's cell limit of 56,000 read like a second estimate.
     - minor
     - The slice is sized from the first synthesis with scan flops, planned at 187.92 x 144.72 um. The limit stays a ceiling at twice the estimate, because synthesis settings alone move the count by half.
     - first placement, run (Slice placement); the utilization script: not yet run, so not yet covered
   * - 16
     - With one waiting place for reads, reads already in stages 1 to 3 when it fills have nowhere to go. They stall the request path, and posted headers behind them stop.
     - serious
     - An eight-entry non-posted queue at the steering stage holds every read accepted before the registered ``req_np_ready`` takes effect. ``req_np_ready`` falls while the queue, with the reads in stages 1 to 3, could fill.
     - test ``posted_pass``, passes. Every port sends reads to a silent peer until ``req_np_ready`` falls, the run fails if it stays high, and the writes behind the waiting reads keep 1000 per 1000 cycles.
   * - 17
     - A parent and its reservation were freed when its last tag was released, while its beats were still in the merge buffer. The due beats never left, and a reservation returned at the write let another piece reserve a slot that was still full.
     - serious
     - The parent and its reservation are freed only when every piece is issued or cancelled, every tag is released or retired and its last beat or CA has left. Each slot's unit is returned only when the slot empties.
     - model runs ``message`` (passes), ``parent_freed_before_drain`` and ``reservation_freed_at_write`` (fail as expected); test ``reservation``, passes. It runs 70 split reads through 64 parents with piece 1 buffered before piece 0 returns, so each parent's last tag ends while a beat is still due, and it fails if a third 4 KB read issues more pieces than the reserved buffer allows, as units returned at the write would let it.
   * - 18
     - A beat on its way into the buffer is missed when the gap before it closes. Piece 1's beat is being written in stage 5 while piece 0 passes stage 4, the offset stops short of it, and the next beat is judged against a wrong offset.
     - serious
     - The record of out-of-order beats is part of the parent-state word and is forwarded with it.
     - model runs ``pipeline`` (passes, the case is reached) and ``record_not_forwarded`` (fails as expected); test ``merge_order``, passes. Its single-beat pieces returned 1 then 0 put piece 1's beat in stage 5 as piece 0 passes stage 4.
   * - 19
     - With one fabric header credit pool, reads blocked at the fabric stop posted headers at the fabric too.
     - serious
     - Posted and non-posted headers have separate fabric credits (``fab_req_credit``, ``fab_req_np_credit``), and a read leaves stage 4 only with a non-posted credit in hand.
     - test ``posted_pass``, passes, with writes at 1000 per 1000 cycles on every port while non-posted credits are withheld.
   * - 20
     - A window write applied during the two-cycle match sends a request to the wrong port: it is matched against one version of the window and steered by the other.
     - serious
     - Before a window is applied, ``req_in`` holds new headers until stages 2 and 3 are empty, and every request captures its window's target word before it leaves stage 3.
     - test ``window_update``, passes. Headers stream back to back through every window write, so stages 2 and 3 hold headers at the commits, although the run does not check that they did.
   * - 21
     - If a later piece fails before any beat of piece 0, the CA completion has no valid byte count: the parent-state word has not been written and the length is only in piece 0's tag entry.
     - serious
     - The request length is kept per parent in flops beside the new-parent flag, written at allocation.
     - model runs ``message`` (passes) and ``length_in_tag_entry`` (fails as expected); test ``completion_error``, passes, with piece 1 failing before any beat of piece 0 and a CA that owes every byte.
   * - 22
     - The completion path was built with the release engine as a second source of the next expected offset, in place of row 2's single writer. Stage 4 hands a drain to the release engine, which reads buffered beats found by lookup one after another while stage 4 sends the parent's later beats into the buffer. A lookup that misses ends the drain with a resume point, kept per parent in flops, that overrides the macro word at stage 4. The plan's pipeline model does not cover this. A model of the RTL's scheme at two parents and four slots, with port stalls, found no failing case. Every beat leaves, in address order, with the right next expected offset, and no beat in stage 5 or moving into stage 4 is left behind when a drain ends.
     - no fault found
     - No RTL change. Each of six rules that the scheme rests on was turned off in the model and failed as expected: the walk's wait for a beat in stage 5 and for one moving into stage 4, a drain start on a stage 5 write, the resume point taking priority, forwarding of the update written at the last edge, and the stage 4 hold for drained beats. Turning off the arbiter's rule that a drained beat waits behind stage 5 of its parent changed no reachable state in any run that tried it, so the rule is harmless and can stay as a guard. The plan now describes the built scheme (Mattoon-P2P plan, section Merge of split reads).
     - model runs ``resume``, ``resume_unsplit``, ``resume_reuse``, ``resume_interleave``, ``resume_granule`` and ``resume_drain_full`` (pass) and ``walk_ignores_moving``, ``walk_ignores_stage5``, ``probe_ignores_stage5``, ``resume_point_ignored``, ``resume_written_not_forwarded`` and ``bypass_past_drained_beats`` (fail as expected); test ``merge_order``, passes, with the beat orders of all six runs (Protocol models, Counterexamples), each swept over idle gaps around the model's: two one-beat pieces, 1 then 0 (``probe_ignores_stage5``); pieces 1 and 0 of a read of 1, 4 and 2 or 1, 4 and 1 beats, then piece 2 after 0 to 12 idle cycles (``walk_ignores_stage5``, ``walk_ignores_moving``, ``resume_point_ignored``); piece 0, 0 to 3 idle cycles, then pieces 1 and 2 (``resume_written_not_forwarded``); and two reads with the other read's piece 0 between, gaps 2 to 10 (``bypass_past_drained_beats``). It also leaves a resume point standing on every parent of every slice. With each of the six rules turned off in a copy of the RTL, ``merge_order`` fails on its own case of the six.
   * - 23
     - The slice synthesized to 82,122 cells against sign-off's ceiling of 84,000 (1.5 times the specification's 56,000). The 2% left could not hold the beat-rate fix, the arbiter ECO and a change of synthesis settings.
     - minor
     - ``WINDOWS`` is 12, the count within the specification's 12 to 24 nearest its cell estimate (commit 84d1b37). Function is not cut, and the outline follows at 46%.
     - synthesis of the frozen RTL, 80,961 cells (Mattoon-P2P plan, RTL freeze); test ``config``, passes, which writes and reads windows 0 to 11, reads zero past window 11 and has a write to index 12 refused.
   * - 24
     - An unmatched read waited at stage 3 while two UR completions waited, and every header behind it waited too. With ``cpl_ready`` held low, eight unmatched reads and then a posted write, the write was never accepted, although a posted request must be able to pass a blocked non-posted one.
     - serious
     - An unmatched read takes an entry of the non-posted queue like any waiting read (commit f6eac4d), which ``req_np_ready`` already counts, and moves to the UR completion register from the queue's head. Posted headers pass it, and UR completions keep the order of their reads.
     - test ``posted_pass``, passes; its last phase is this case, and it failed on the RTL before the fix.
   * - 25
     - The top left the slices' ``tag_rel_gen`` unread, so the tracker would clear a tag on a release of any generation. A release of an old generation arriving after the tag was allocated again would stop the new allocation's timeout.
     - minor
     - The release generation travels with the release through the relays and ``tag_collect``, and the tracker clears a tag only when it matches the generation it holds (commit daf6f5e). An assertion in the tracker fails on any release that does not match, which by the order of a slice's messages never arrives.
     - the assertion, in every bench run, none of which fails; seen to fail once with the generation inverted in a copy of the RTL, and by the top's mutant draw on ``tracker_rel_gen``.
   * - 26
     - With split reads answered out of order the workload run gave 982 permille against the beat-rate goal of 995. Stage 4 was held by ``hold_drain`` whenever the queue of eight waiting drains was full, 126 cycles in 8,000 at seed 1, and each held cycle cost a port beat (Completion beat rate).
     - serious
     - The drain queue holds sixteen (commit 39efbdd), for 459 flops and 2,469 cells more on the frozen RTL. The change was reviewed by working cases through the queue: pointers, count and full flag at 16 (a random testbench of the queue alone, three seeds of 400,000 cycles, with a copy lacking the full guard seen to fail), a parent never queued twice (a probe on all twelve runs), no deadlock or slot shortage on a full queue, address order, a failed parent while queued, the cycle after reset, and the routed timing of the queue's paths (+65 ps or more). It found no fault in the logic. It found that the goal is met only at the seed that the workload run uses, exactly at 995 (986 and 988 at seeds 2 and 3), and that no run fills the larger queue any more.
     - tests ``core_reset`` and ``completion_error``, pass, each of which now owes more than 16 drains on every port and then resets or fails one of the waiting parents; on a copy of the RTL with a queue of eight both fail. The beat-rate goal is not met: test ``workload`` now takes the least of three settled traffic streams and gives 988 at seed 1 (Beat rate over several traffic streams), so the goal stays open. Model run ``resume_drain_full`` passes with a queue of two, which speaks for order and data but not for the queue's pointers.
