Mattoon-P2P interface
=====================

Mattoon-P2P sits between four x16 ingress ports and the switch fabric. Each port has one slice. A slice steers request headers to fabric ports through 12 programmable windows, splits them where a window or an interleave granule ends, and merges the completions of split reads back into address order before they return to the port. The top level holds the configuration unit, tag-release collection and the completion timeout tracker.

This note gives what is seen at the ports and registers of the base revision. It is the reference for the testbench and for integration. The ECO revision differs only in the completion arbiter (Revisions). Header layouts are given under Header layouts.

Conventions
-----------

- Every port is sampled on the rising edge of ``clk_core``, except ``clk_ref`` and ``rst_ref_n``.
- A valid/ready transfer happens on an edge where both are high. A port never drops valid before the transfer, and the header does not change while valid waits.
- Credit ports carry one-cycle pulses. A pulse grants one header or one beat.
- Addresses and lengths count in dwords. Address bits 1:0 are never carried. Byte counts count whole dwords (4 bytes each), and the port's transaction layer applies the first and last byte enables of the original request, which it keeps for its own completion checks.
- A "cycle" of latency is one ``clk_core`` period. Latency is counted between the edge that transfers an item in and the edge that first presents the result. That edge loads the output register, so it is the edge before the first one at which the result can be sampled.

Top ports
---------

Per port ``p`` from 0 to 3. The slice has the same ports without the digit.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req{p}_valid``, ``req{p}_hdr``
     - in
     - 1, 192
     - request header (``req_hdr_t``)
   * - ``req{p}_ready``
     - out
     - 1
     - the slice accepts a header this cycle
   * - ``req{p}_np_ready``
     - out
     - 1
     - the port may present a read; registered
   * - ``fab_req{p}_valid``, ``fab_req{p}_hdr``
     - out
     - 1, 208
     - steered header (``fab_req_hdr_t``), one cycle a header
   * - ``fab_req{p}_credit``
     - in
     - 1
     - one posted (write) header credit
   * - ``fab_req{p}_np_credit``
     - in
     - 1
     - one non-posted (read) header credit
   * - ``fab_link{p}_ready``
     - out
     - 1
     - the slice is out of reset and its credit counters are initialised
   * - ``fab_cpl{p}_valid``, ``fab_cpl{p}_hdr``, ``fab_cpl{p}_data``
     - in
     - 1, 128, 512
     - completion beat from the fabric (``fab_cpl_hdr_t``)
   * - ``fab_cpl{p}_credit``
     - out
     - 1
     - one completion beat credit
   * - ``cpl{p}_valid``, ``cpl{p}_hdr``, ``cpl{p}_data``
     - out
     - 1, 128, 512
     - completion beat to the port (``cpl_hdr_t``)
   * - ``cpl{p}_dw_en``
     - out
     - 16
     - enabled dword lanes of the beat
   * - ``cpl{p}_sop``, ``cpl{p}_eop``
     - out
     - 1, 1
     - first and last beat of the request's completion
   * - ``cpl{p}_ready``
     - in
     - 1
     - the port takes the beat

Shared ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - 1.0 GHz core clock
   * - ``clk_ref``
     - in
     - 100 MHz reference, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_ref_n``
     - in
     - active-low resets of each domain, asserted asynchronously
   * - ``cfg_in_valid``, ``cfg_in_data[63:0]``, ``cfg_in_ready``
     - in, in, out
     - configuration packets in
   * - ``cfg_out_valid``, ``cfg_out_data[63:0]``, ``cfg_out_ready``
     - out, out, in
     - acknowledgements, read data and timeout events out
   * - ``scan_en``, ``scan_mode``
     - in
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in[101:0]``, ``scan_out[101:0]``
     - in, out
     - chains 0 to 5 belong to the top, chains 6+24s to 29+24s to slice s

Header layouts
--------------

Request and steered headers share their first fields. The steered header adds five at its low end.

.. list-table::
   :header-rows: 1

   * - field
     - ``req_hdr_t``
     - ``fab_req_hdr_t``
   * - ``prefix``
     - 191:128
     - 207:144
   * - ``addr`` (byte address bits 63:2)
     - 127:66
     - 143:82
   * - ``length`` (dwords)
     - 65:55
     - 81:71
   * - ``last_be``
     - 54:51
     - 70:67
   * - ``first_be``
     - 50:47
     - 66:63
   * - ``requester``
     - 46:31
     - 62:47
   * - ``tag``
     - 30:21
     - 46:37
   * - ``tc``
     - 20:18
     - 36:34
   * - ``attr``
     - 17:15
     - 33:31
   * - ``poisoned``
     - 14
     - 30
   * - ``write``
     - 13
     - 29
   * - ``steering_tag``
     - 12:5
     - 28:21
   * - ``ph``
     - 4:3
     - 20:19
   * - ``th``
     - 2
     - 18
   * - ``at``
     - 1:0
     - 17:16
   * - ``port``
     -
     - 15:13
   * - ``window``
     -
     - 12:8
   * - ``piece``
     -
     - 7:3
   * - ``last_piece``
     -
     - 2
   * - ``slice``
     -
     - 1:0

Completion headers:

.. list-table::
   :header-rows: 1

   * - field
     - ``fab_cpl_hdr_t``
     - ``cpl_hdr_t``
   * - ``reserved``
     - 127:51
     - 127:56
   * - ``requester``
     -
     - 55:40
   * - ``tag``
     - 50:41
     - 39:30
   * - ``status``
     - 40:38
     - 29:27
   * - ``offset`` (dwords)
     - 37:28
     -
   * - ``count`` (dwords, 1 to 16)
     - 27:23
     -
   * - ``completer``
     - 22:7
     -
   * - ``byte_count``
     -
     - 26:14
   * - ``lower_addr``
     -
     - 13:7
   * - ``tc``
     - 6:4
     - 6:4
   * - ``attr``
     - 3:1
     - 3:1
   * - ``poisoned``
     - 0
     - 0

Status codes are SC 0, UR 1 and CA 4.

Request headers
---------------

A read is a non-posted memory read (``write`` = 0). A write is a posted memory write (``write`` = 1), and only its header passes through this block. ``length`` is 1 to 1024 dwords. ``prefix``, ``requester``, ``tc``, ``attr``, ``poisoned``, ``steering_tag``, ``ph``, ``th`` and ``at`` are copied to every piece.

The port presents a read only while ``req{p}_np_ready`` is high. ``req{p}_np_ready`` falls only at an edge that accepts a read, or from the assertion of ``rst_core_n``, so a read presented while it is high waits for ``req{p}_ready``. While ``rst_core_n`` is asserted the port may keep its header or withdraw it. A write may be presented whenever ``req{p}_valid`` is allowed. ``req{p}_ready`` can be high while ``req{p}_np_ready`` is low. The slice checks neither this rule nor the length, so a read presented while ``req{p}_np_ready`` is low, or a length outside 1 to 1024, has an undefined outcome.

Windows and steering
--------------------

Each slice has ``WINDOWS`` windows (12, within 12 to 24 by parameter). A window holds a base and an inclusive limit in 4 KB granules (address bits 63:12), an enable, and a target: ``ways`` (1, 2, 4 or 8 ports, as log2), ``granule`` (256 B to 4 KB) and eight 3-bit ports. An address hits a window when it is enabled and base <= address[63:12] <= limit. The lowest hit index wins.

The target port of an address is ``ports[way]``, where ``way`` is address bits ``granule_bits + log2(ways) - 1`` down to ``granule_bits`` (``granule_bits`` = 8 + ``granule``). With one way the granule does not split.

A request is matched on its first and last dword. It is split into pieces:

- at every granule boundary inside it, when its window has more than one way;
- at the 4 KB boundary, when its first and last dword hit different windows. The part after the boundary uses the last dword's window. A legal request never crosses 4 KB, so this only serves malformed headers.

A request whose first or last dword hits no window is unmatched. An unmatched write is dropped. An unmatched read gets one completion of status UR with no data and the request's byte count. Both are counted in ``STAT_UNMATCHED``.

Pieces leave in address order, one a cycle at most. A piece's ``first_be`` is the byte enable of its first dword, and its ``last_be`` that of its last dword, or zero for a one-dword piece. Inside the request, the first dword has the request's ``first_be``, the last has its ``last_be`` (``first_be`` when the length is 1), and the others 4'hF. ``piece`` counts from 0, ``last_piece`` marks the final piece, ``window`` is the window used and ``slice`` is the ingress slice.

Every read piece takes one of 256 fabric tags, and its steered ``tag`` is ``{slice, tag[7:0]}``. A write keeps its own tag. A read of more than one piece also takes one of 64 parents, and every piece after piece 0 needs its beats, ceil(dwords/16), reserved in the merge buffer of 128 beats before it is issued. Piece 0 needs no reservation. After each allocation a slice picks its next offer, the lowest tag and the lowest parent free at that moment, and keeps it until it is taken, so a tag or parent freed in between is not offered before it. A reserved beat is given back when it passes stage 4 in order and bypasses the buffer, when its slot is read out or emptied, and, for beats that never came, when the parent is freed. The beats reserved and not given back never exceed 128.

Request ordering
----------------

- Writes leave in the order they were accepted.
- Reads leave in the order they were accepted.
- A read never leaves ahead of a write accepted before it.
- A write may leave ahead of reads accepted before it that are waiting for a tag, a parent, buffer space, a non-posted credit or room for a UR completion. It is never held behind such a read.

A read that cannot issue a piece waits in the non-posted queue (8 entries) at the steering stage. ``req{p}_np_ready`` falls when the queue, together with the reads already in stages 1 to 3, could fill it. A read in the queue keeps the window settings it captured at the match.

An unmatched read takes a queue entry like any other read and is counted in ``req{p}_np_ready`` from its acceptance until it leaves the queue. It leaves the head of the queue when the steering stage can take its UR completion. One UR completion can wait in the steering stage and one more in the completion arbiter. An unmatched read that finds both taken, for instance while ``cpl{p}_ready`` is low, stays in the queue, and writes behind it pass. Reads behind an unmatched read wait for it, so the UR completions of a port leave in the order their reads were accepted.

Fabric credits
--------------

When ``fab_link{p}_ready`` rises, every credit count on both sides starts at zero.

- The fabric then grants header credits by pulses on ``fab_req{p}_credit`` (writes) and ``fab_req{p}_np_credit`` (reads). The slice presents a steered header only with a credit of its class, and spends it. A piece takes its credit before it leaves the steering stage, a write as well as a read. The slice counts the credits it holds in 8 bits for each class, so the fabric must never grant more than 255 that the slice has not yet spent.
- The slice grants one completion credit per free entry of its six-beat receive queue, by pulses on ``fab_cpl{p}_credit``. It returns a credit only when a beat leaves the queue. The fabric sends a beat only with a credit in hand.

``fab_link{p}_ready`` is low from the assertion of ``rst_core_n`` until the credit counters hold their initial values. While it is low the fabric sends no beat and no credit. ``fab_req{p}_valid`` can still be high at the first edge after the assertion, and a steered header presented at an edge where ``fab_link{p}_ready`` is low is not a transfer. The fabric must also drop every completion that belongs to a request issued before ``fab_link{p}_ready`` fell, because a tag can be given out again after the reset.

Fabric completions
------------------

Every beat carries a full ``fab_cpl_hdr_t``. ``tag`` is the piece's fabric tag (bits 9:8 are the slice), ``offset`` is the dword offset of the beat's first dword inside the piece and a multiple of 16, and ``count`` is the number of dwords in the beat. The offset of an error beat is that of the first dword not returned. Payload is packed from dword lane 0. The beats of one piece arrive back to back and in offset order: no beat of another tag reaches the slice between the first and the last beat of a piece. The slice carries the overflow of a rotated beat into the next one, so this rule is what keeps one piece's dwords together. The piece ends with the beat that reaches the piece's length. ``completer``, ``tc``, ``attr`` and ``reserved`` are not used.

A beat with a status other than SC has no payload and ends its tag. A beat whose tag is free, retired, or of another slice is dropped and counted in ``STAT_LATE`` only, whatever its status. An error beat of a live tag is counted in ``STAT_ERROR``.

Port completions
----------------

Completion beats to the port carry data in address-aligned lanes. Lane ``i`` holds the dword whose address bits 5:2 equal ``i``, and ``cpl_dw_en`` marks the lanes in use. The header gives the request's requester and tag, its TC and attributes, status SC, the bytes still owed for the request counting this beat, and ``lower_addr`` as address bits 6:0 of the beat's first enabled dword. A beat with no enabled lane (a CA, an unsplit error beat or a UR completion) carries in ``lower_addr`` the address bits of the first dword still owed. ``cpl_sop`` marks the first beat of the request and ``cpl_eop`` the last. ``poisoned`` is set when a fabric beat whose dwords the port beat carries was poisoned, so a port beat built from two fabric beats is poisoned if either was. An unsplit error beat copies its own bit, and CA and UR completions carry zero. ``reserved`` is zero.

A request of N dwords starting at lane L gives ceil((L + N)/16) beats. Beats of one request reach the port in address order. Beats of different requests can interleave.

Unsplit reads pass through in the order the fabric returns them. An error beat of an unsplit read is passed on with its status, no enabled lane, the bytes still owed and ``cpl_eop`` set. The bytes still owed count from the first dword not yet presented at the port, which the slice works out from the error beat's offset and the request's first lane.

Split reads:

- A beat at the parent's next expected offset is released at once, and the offset moves past it and past any buffered beats that it joins.
- Any other beat is written into the merge buffer and released when the gap before it closes.
- When a parent fails (an error beat or a timeout notice for one of its tags), the port gets the beats already due, then one beat of status CA with no enabled lane, ``cpl_eop`` set and the bytes still owed. Later beats of the parent's tags are dropped, its buffered beats are discarded, and its remaining pieces are not issued. A piece can still be issued until the failing beat or notice passes stage 4, which waits while ``cpl{p}_ready`` holds the completion path, and its completions are dropped. The parent, and the reservation of beats that never came, are freed only when all its pieces are issued or cancelled, every tag is released or retired and its last beat or CA has left.

The completion arbiter alternates between unsplit beats and UR completions of unmatched reads, and gives both strict priority over split completions.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - condition
   * - header rate
     - 995 permille or more
     - unsplit headers, port always valid, fabric credits always returned
   * - completion beat rate
     - 995 permille or more
     - fabric always sending and port always ready, with the workload of the plan (Verification): split reads of two one-beat or two four-beat pieces answered in any order, and unsplit reads, at a fabric round trip of at most 100 cycles
   * - header latency
     - 6 cycles at most
     - header accepted to its first steered header presented
   * - completion latency
     - 8 cycles at most
     - an in-order beat accepted to its first port beat presented

Configuration packets
---------------------

Configuration words travel on ``cfg_in`` and ``cfg_out``. The first word of a packet is a header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - operation
   * - 55:54
     - slice, for reads of slice registers
   * - 7:0
     - register address, or the window index for a window write

.. list-table::
   :header-rows: 1

   * - operation
     - code
     - words after the header
     - answer on ``cfg_out``
   * - register write
     - 1
     - data
     - one word, code 9, with the address
   * - window write
     - 2
     - base, limit, target
     - one word, code A, with the index, once every slice has applied the window
   * - register read
     - 3
     - none
     - code B with slice and address, then the data word
   * - any other
     -
     - none
     - one word, code F

A window write with an index of ``WINDOWS`` or more still takes its three words, is answered with code F and changes nothing. A register write to any address other than ``TIMEOUT_TICKS`` changes nothing and is still answered with code 9. Register writes never reach the slices. ``cfg_in_ready`` is registered and falls for at least a cycle after every transfer, so ``cfg_in`` takes at most one word every other cycle.

Timeout events come out as one word of code C. Answer and event words carry the code in bits 63:60 and only these fields, all other bits being zero:

.. list-table::
   :header-rows: 1

   * - code
     - fields
   * - 9
     - register address in 7:0
   * - A
     - window index in 7:0
   * - B
     - slice in 55:54 and register address in 7:0, as in the header, with the data word after it
   * - C
     - fabric tag in 9:0
   * - F
     - none

Words on ``cfg_out`` from one packet are never split by another word. An event that waits when the last word of an answer leaves goes out before the next answer.

Window words: base and limit carry address bits 63:12 in their own bits 63:12. The target word holds ``enable`` in bit 0, ``ways`` in bits 2:1, ``granule`` in bits 5:3 and the eight ports in bits 29:6 (way n in bits 3n+8:3n+6). Granule codes 0 to 4 select 256 B to 4 KB, and codes 5 to 7 are taken as 4 KB.

Registers:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
   * - top 0x00
     - ``TIMEOUT_TICKS``, timeout in 10 ns ticks, bits 23:0
     - read, write
     - 5,000,000
   * - top 0x01
     - ``TIMEOUT_COUNT``, timeout event words loaded onto ``cfg_out``
     - read
     - 0
   * - slice 0x40
     - ``STAT_UNMATCHED``
     - read
     - 0
   * - slice 0x41
     - ``STAT_LATE``
     - read
     - 0
   * - slice 0x42
     - ``STAT_ERROR``
     - read
     - 0
   * - slice 0x43
     - ``STAT_TIMEOUT``, notices that hit a live tag
     - read
     - 0
   * - slice 0x80 + 4n + k
     - window n: base (k = 0), limit (1), target (2)
     - read
     - 0

Counters are 32 bits and hold at all ones. Slice registers are read at addresses 0x40 and up, the top's below 0x40. An unknown address reads as zero. Windows are written only through window writes. A window's base, limit and target read back as written (granule codes 5 to 7 as written), with every other bit zero.

A window is applied whole in one cycle in each slice. Before it is applied the slice holds new headers in stage 1 until stages 2 and 3 are empty, so every request is matched and steered entirely by the old or entirely by the new window. A write held in stage 3 for a posted credit therefore delays the window and its acknowledgement. The four slices apply the same write on different cycles, and the acknowledgement leaves only after the last of them.

Timeouts
--------

The tracker holds 1,024 tags, 256 for each slice, and learns of every read tag that is allocated and released. A tag that is still allocated ``TIMEOUT_TICKS`` ticks after its allocation times out between T and T plus two sweeps of 512 cycles and one tick. The slice then treats the tag as retired. The tracker sends the notice to the slice at once. Its event word of code C waits in the tracker, which holds two such words for each slice. When the tracker already holds two for the slice, the event is kept with the tag and handed on at a later sweep visit that finds room, so the word can leave a sweep or more after the notice, and the tag's free waits for it. A split parent fails. An unsplit read gets nothing from this block, because the requester's own completion timeout covers it. A retired tag is not reused until the tracker frees it one timeout period later. A notice carries a one-bit generation of the tag, and a notice of the wrong generation is ignored. A release carries the generation as well, and the tracker clears a tag only on a release of the generation it holds for that tag, so a release of an earlier allocation never ends a later one.

Time advances on each rising edge of ``clk_ref``. A tag's deadline takes the ``TIMEOUT_TICKS`` of the sweep visit that stamps it, and a retired tag's wait for its free takes the value at its notice. Setting ``TIMEOUT_TICKS`` therefore affects tags allocated afterwards and tags not yet stamped.

Resets
------

``rst_core_n`` resets every slice and the top's core logic. From its assertion ``req{p}_ready``, ``req{p}_np_ready``, ``cfg_in_ready``, ``cfg_out_valid``, ``cpl{p}_valid`` and ``fab_link{p}_ready`` are low. After its release ``req{p}_ready`` and ``req{p}_np_ready`` of every port rise together with ``cfg_in_ready``, at the fourth ``clk_core`` edge. Windows return to disabled and ``TIMEOUT_TICKS`` to its reset value. Every tag, parent and buffer slot is free afterwards. The fabric drops completions in flight, as stated under fabric credits. The reset also ends an answer in progress on ``cfg_out``. A B answer whose first word left before the assertion gets no data word, and the receiver drops it.

``rst_ref_n`` alone stops time. Its assertion can advance time by one tick. No tag times out early, and time continues from its last value once ``clk_ref`` runs again. Core traffic carries on unchanged.

A header presented in the first cycle in which ``req{p}_ready`` is high after a reset is accepted and steered normally.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - window write against requests in ``win_match``
     - each request uses the old or the new window whole; the four slices switch on their own cycles
   * - back-to-back beats of one parent
     - one beat a cycle is accepted, and each is judged against the state left by the one before
   * - a beat against a timeout notice for its tag
     - whichever reaches the tag lookup first decides: a beat after the notice is dropped; a notice after the tag ended is ignored (the read completes and ``STAT_TIMEOUT`` does not count), and its event word may or may not be sent. In one cycle the notice counts first
   * - release against allocation of one tag
     - a tag freed in a cycle can be allocated from the next one; the tracker sees the release first
   * - buffer write against read of one bank
     - never in one cycle: the write takes the other bank, and the read yields for a cycle when that bank is full
   * - posted against non-posted
     - as under request ordering
   * - unsplit against released split beats at the arbiter
     - the unsplit beat wins; the order among requests is free

Known weaknesses
----------------

- The configuration unit waits without a time limit for every slice to apply a window write and for the slice named to answer a register read. A slice that never answers stops ``cfg_in`` for good, although timeout events still leave on ``cfg_out``.

Revisions
---------

The block is delivered in two revisions with the same ports, registers and layout outline. The base revision is the one described above. The ECO revision adds an aging rule to the completion arbiter of each slice, so that a released split completion cannot wait indefinitely behind unsplit beats and UR completions. Everything else is the same in both.

The arbiter of the ECO revision keeps a 5-bit age count. We call a cycle in which the arbiter grants stage 5's unsplit beat or a UR completion an unsplit grant, and a cycle in which it grants a released split beat (stage 5's split beat or a drained beat) a split grant. The arbiter's output can take a beat while the skid entry of the output register is empty.

.. list-table::
   :header-rows: 1

   * - cycle
     - age count after it
   * - unsplit grant
     - one more, up to 16, where it stays
   * - split grant, by the base order or by age
     - 0
   * - idle: the output can take a beat and nothing is granted
     - 0
   * - the output cannot take a beat
     - unchanged
   * - ``rst_core_n`` asserted
     - 0

Stalled cycles therefore do not break a run of unsplit grants. The port receives beats in the order in which they are granted, so a run of unsplit grants is a run of unsplit beats at the port.

A released split beat is eligible when it is stage 5's split beat, or a drained beat that is not held behind stage 5's beat of its parent. In a cycle in which the count is 16 and a split beat is eligible, the split beat wins the grant in place of the unsplit beat or UR completion. The split beat that wins is the oldest released split completion, which is the one that the base order would grant among split beats in that cycle, so the beats of one request stay in address order. With the count at 16 and no split beat eligible, the unsplit beat or UR completion is granted as in the base revision and the count stays at 16. The first split beat that becomes eligible while the count is still 16 wins at once.

In a steady unsplit stream (stage 5 and the UR completions always valid, the port always ready) with a released split beat waiting, the split beat is granted as the 17th beat, after exactly 16 unsplit grants. The next 16 grants then go to unsplit beats before another split beat wins.

Waits:

- The split beat that the base order picks waits for at most 16 unsplit grants. A split beat behind others in that order also waits for each of them and for up to 16 unsplit grants after each. In the base revision the wait has no bound while unsplit beats or UR completions keep coming.
- Each aged grant delays the unsplit beat or UR completion that it passes by one cycle, and everything queued behind it. Aged grants are at least 17 grants apart, so unsplit beats and UR completions keep at least 16 of every 17 output cycles while split beats wait.
- Cycles in which ``cpl{p}_ready`` is low add to both waits, as in the base revision.

Without contention the rule never acts, so the latencies under Throughput and latency are the same in both revisions. In the table of outcomes where requests meet, an unsplit beat against released split beats wins in the ECO revision unless the count is 16, in which case the oldest eligible split beat wins.
