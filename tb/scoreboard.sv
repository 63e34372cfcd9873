package mattoon_scoreboard;
  import mattoon_pkg::*;
  import mattoon_ref_model::*;

  localparam int PORTS = SLICES;
  localparam int HISTORY = 64;

  // A reservation unit comes back when its beat leaves stage 4 or its slot is read, and a parent
  // when its last beat or CA leaves the release stage. The bench sees neither, so it counts both
  // as given back when the port takes that beat. Up to five beats can be past stage 4 and not
  // yet taken (stage 4 itself, stage 5 or a buffer read, the release output register and both
  // places of the output skid register), and up to three past the release stage, so the limits
  // allow that many more than the slice has.
  localparam int UNITS_IN_FLIGHT = 5;
  localparam int PARENTS_IN_FLIGHT = 3;

  // One split of a request under one or more window versions.
  class candidate;
    bit           matched;
    fab_req_hdr_t pieces[$];
    int           versions[$];

    function bit same(candidate other);
      if (matched != other.matched || pieces.size() != other.pieces.size())
        return 1'b0;
      foreach (pieces[i])
        if (pieces[i] != other.pieces[i])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  class window_version;
    window_set_t windows;
  endclass

  class bench_request;
    request_model model;
    int           slice;
    int           seq;
    bit           is_write;
    candidate     choices[$];
    int           issued;
    bit           resolved;
    int           version_low;
    int           version_high;
    longint       accept_cycle;
    longint       accept_tick;
    longint       issue_cycle[$];
    longint       issue_tick[$];
    int           tag[$];
    longint       first_fabric_cycle;
    longint       first_port_cycle;
    bit           fail_allowed;
    bit           cancelled;
    bit           dead;
    bit           done;
    bit           parent_counted;
    int           error_beats;
    int unsigned  key;

    function new(req_hdr_t hdr, int slice);
      model = new(hdr);
      this.slice = slice;
      is_write = hdr.write;
      issued = 0;
      resolved = 1'b0;
      first_fabric_cycle = -1;
      first_port_cycle = -1;
      fail_allowed = 1'b0;
      cancelled = 1'b0;
      dead = 1'b0;
      done = 1'b0;
      parent_counted = 1'b0;
      error_beats = 0;
      key = {hdr.requester, hdr.tag};
    endfunction

    function int unsigned id();
      return model.id;
    endfunction
  endclass

  function automatic string hdr_text(fab_req_hdr_t h);
    return $sformatf("addr=%h len=%0d fbe=%h lbe=%h tag=%h port=%0d window=%0d piece=%0d last=%0d slice=%0d write=%0d",
                     h.addr, h.length, h.first_be, h.last_be, h.tag, h.port, h.window, h.piece, h.last_piece,
                     h.slice, h.write);
  endfunction

  function automatic string beat_text(cpl_hdr_t h, logic [15:0] dw_en, logic sop, logic eop);
    return $sformatf("req=%h tag=%h status=%0d bytes=%0d lower=%h dw_en=%h sop=%0d eop=%0d",
                     h.requester, h.tag, h.status, h.byte_count, h.lower_addr, dw_en, sop, eop);
  endfunction

  // SCOREBOARD
  class scoreboard;
    // windows by version; a request accepted during a window write may use either side of it
    window_version versions[int];
    int           version;
    bit           update_open;

    bench_request by_id[int unsigned];
    bench_request open_requests[int unsigned];
    bench_request by_key[PORTS][int unsigned];
    bench_request write_q[PORTS][$];
    bench_request read_q[PORTS][$];
    bench_request resolved_history[PORTS][$];
    bench_request tag_owner[PORTS][256];
    int           tag_piece[PORTS][256];
    bit           tag_live[PORTS][256];
    longint       tag_retired_tick[PORTS][256];
    int           tag_retired_slack[PORTS][256];
    bit           tag_retired[PORTS][256];
    int unsigned  unsplit_order[PORTS][$];
    int           seq[PORTS];

    int           parents[PORTS];
    int           reserved[PORTS];            // units held at the last split piece
    bench_request holders[PORTS][$];          // split reads that may still hold a parent
    bench_request judged[PORTS];              // split piece of the last edge, still to be judged
    int           judged_piece[PORTS];
    int           parents_peak[PORTS];
    int           reserved_peak[PORTS];

    longint       unmatched[PORTS];
    longint       late_sure[PORTS];
    longint       late_maybe[PORTS];
    longint       errors[PORTS];
    longint       notices[PORTS];
    longint       timeouts_total;
    int           timeout_ticks;
    int           two_sweeps;
    int           event_slack;                // ticks an event word may wait behind a stalled cfg_out

    function new(real period_ns);
      version = 0;
      update_open = 1'b0;
      timeout_ticks = int'(TIMEOUT_TICKS_RESET);
      two_sweeps = int'($ceil(2.0 * 512.0 * period_ns / 10.0));
      event_slack = 0;
      for (int p = 0; p < PORTS; p++) begin
        parents_peak[p] = 0;
        reserved_peak[p] = 0;
      end
      clear();
    endfunction

    function void clear();
      window_version empty;
      empty = new;
      foreach (empty.windows[i])
        empty.windows[i] = '0;
      version++;
      versions[version] = empty;
      update_open = 1'b0;
      open_requests.delete();
      for (int p = 0; p < PORTS; p++) begin
        by_key[p].delete();
        write_q[p].delete();
        read_q[p].delete();
        resolved_history[p].delete();
        unsplit_order[p].delete();
        for (int t = 0; t < 256; t++) begin
          tag_owner[p][t] = null;
          tag_piece[p][t] = 0;
          tag_live[p][t] = 1'b0;
          tag_retired[p][t] = 1'b0;
          tag_retired_tick[p][t] = 0;
          tag_retired_slack[p][t] = 0;
        end
        seq[p] = 0;
        parents[p] = 0;
        reserved[p] = 0;
        holders[p].delete();
        judged[p] = null;
        unmatched[p] = 0;
        late_sure[p] = 0;
        late_maybe[p] = 0;
        errors[p] = 0;
        notices[p] = 0;
      end
      timeouts_total = 0;
      timeout_ticks = int'(TIMEOUT_TICKS_RESET);
    endfunction

    // Everything behind rst_core_n is gone: requests in flight get nothing more.
    function void core_reset();
      foreach (open_requests[i]) begin
        open_requests[i].dead = 1'b1;
        open_requests[i].done = 1'b1;
      end
      clear();
    endfunction

    // WINDOWS
    function window_t window(int index);
      return versions[version].windows[index];
    endfunction

    function void window_begin(int index, window_t value);
      window_version next;
      next = new;
      next.windows = versions[version].windows;
      next.windows[index] = value;
      version++;
      versions[version] = next;
      update_open = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < write_q[p].size(); i++)
          if (write_q[p][i].issued == 0)
            add_choice(write_q[p][i], version);
        for (int i = 0; i < read_q[p].size(); i++)
          if (read_q[p][i].issued == 0)
            add_choice(read_q[p][i], version);
      end
    endfunction

    function void window_end();
      update_open = 1'b0;
    endfunction

    function void add_choice(bench_request r, int v);
      candidate c;
      c = new;
      c.matched = split_request(versions[v].windows, r.model.hdr, r.slice, c.pieces);
      c.versions.push_back(v);
      foreach (r.choices[i]) begin
        if (r.choices[i].same(c)) begin
          r.choices[i].versions.push_back(v);
          return;
        end
      end
      r.choices.push_back(c);
    endfunction

    // REQUESTS IN
    function string accept(int slice, req_hdr_t hdr, longint cycle, longint tick, output bench_request r);
      int matched_count;
      r = new(hdr, slice);
      r.seq = seq[slice]++;
      r.accept_cycle = cycle;
      r.accept_tick = tick;
      if (update_open)
        add_choice(r, version - 1);
      add_choice(r, version);
      if (by_id.exists(r.id()))
        return $sformatf("request id %0d used twice", r.id());
      by_id[r.id()] = r;
      open_requests[r.id()] = r;

      matched_count = 0;
      foreach (r.choices[i])
        matched_count += r.choices[i].matched;
      if (matched_count != 0 && matched_count != r.choices.size())
        return $sformatf("test setup: request %0d is unmatched under one window version only", r.id());

      if (!hdr.write) begin
        if (by_key[slice].exists(r.key))
          return $sformatf("test setup: read key %h used twice on port %0d", r.key, slice);
        by_key[slice][r.key] = r;
      end

      if (matched_count == 0) begin
        unmatched[slice]++;
        r.resolved = 1'b1;
        if (hdr.write)
          close(r);
        return "";
      end
      r.model.set_pieces(r.choices[0].pieces);
      if (hdr.write)
        write_q[slice].push_back(r);
      else
        read_q[slice].push_back(r);
      return "";
    endfunction

    // PIECES OUT
    function bit piece_equal(fab_req_hdr_t expected, fab_req_hdr_t got);
      if (!got.write)
        expected.tag = got.tag;
      return expected == got;
    endfunction

    // Keeps the choices whose next piece is this header.
    function bit take_piece(bench_request r, fab_req_hdr_t h);
      candidate kept[$];
      foreach (r.choices[i])
        if (r.choices[i].pieces.size() > r.issued && piece_equal(r.choices[i].pieces[r.issued], h))
          kept.push_back(r.choices[i]);
      if (kept.size() == 0)
        return 1'b0;
      r.choices = kept;
      r.issued++;
      r.model.set_pieces(r.choices[0].pieces);
      return 1'b1;
    endfunction

    function bit complete(bench_request r);
      foreach (r.choices[i])
        if (r.choices[i].pieces.size() != r.issued)
          return 1'b0;
      return 1'b1;
    endfunction

    // Keeps the choices that end with the pieces already issued.
    function bit close_short(bench_request r);
      candidate kept[$];
      foreach (r.choices[i])
        if (r.choices[i].pieces.size() == r.issued)
          kept.push_back(r.choices[i]);
      if (kept.size() == 0)
        return 1'b0;
      r.choices = kept;
      r.model.set_pieces(r.choices[0].pieces);
      return 1'b1;
    endfunction

    // Requests are matched in acceptance order, so window versions never go backwards.
    function string resolve(bench_request r);
      r.version_low = 1 << 30;
      r.version_high = -1;
      r.resolved = 1'b1;
      foreach (r.choices[i])
        foreach (r.choices[i].versions[j]) begin
          if (r.choices[i].versions[j] < r.version_low)
            r.version_low = r.choices[i].versions[j];
          if (r.choices[i].versions[j] > r.version_high)
            r.version_high = r.choices[i].versions[j];
        end
      for (int i = 0; i < resolved_history[r.slice].size(); i++) begin
        bench_request other;
        other = resolved_history[r.slice][i];
        if (other.seq < r.seq && other.version_low > r.version_high)
          return $sformatf("request %0d (seq %0d) used window version %0d, older than version %0d of request %0d",
                           r.id(), r.seq, r.version_high, other.version_low, other.id());
        if (other.seq > r.seq && r.version_low > other.version_high)
          return $sformatf("request %0d (seq %0d) used window version %0d, newer than version %0d of later request %0d",
                           r.id(), r.seq, r.version_low, other.version_high, other.id());
      end
      resolved_history[r.slice].push_back(r);
      if (resolved_history[r.slice].size() > HISTORY)
        void'(resolved_history[r.slice].pop_front());
      return "";
    endfunction

    function string expected_text(bench_request r);
      if (r.choices[0].pieces.size() > r.issued)
        return hdr_text(r.choices[0].pieces[r.issued]);
      return "no further piece";
    endfunction

    function string piece_out(int slice, fab_req_hdr_t h, longint cycle, longint tick,
                              output bench_request r, output int piece);
      string err;
      int t;
      r = null;
      piece = 0;
      if (h.write) begin
        forever begin
          if (write_q[slice].size() == 0)
            return $sformatf("write piece with no write outstanding: %s", hdr_text(h));
          r = write_q[slice][0];
          if (take_piece(r, h))
            break;
          if (r.issued > 0 && close_short(r)) begin
            err = finish_issue(slice, r);
            if (err != "")
              return err;
            continue;
          end
          return $sformatf("write piece out of order or wrong: got %s, expected request %0d %s",
                           hdr_text(h), r.id(), expected_text(r));
        end
      end
      else begin
        forever begin
          if (read_q[slice].size() == 0)
            return $sformatf("read piece with no read outstanding: %s", hdr_text(h));
          r = read_q[slice][0];
          if (take_piece(r, h))
            break;
          if (r.issued > 0 && close_short(r)) begin
            err = finish_issue(slice, r);
            if (err != "")
              return err;
            continue;
          end
          if (r.issued > 0 && r.fail_allowed) begin
            r.cancelled = 1'b1;
            void'(read_q[slice].pop_front());
            continue;
          end
          return $sformatf("read piece out of order or wrong: got %s, expected request %0d %s",
                           hdr_text(h), r.id(), expected_text(r));
        end
        if (write_q[slice].size() != 0 && write_q[slice][0].seq < r.seq)
          return $sformatf("read %0d (seq %0d) left ahead of write %0d (seq %0d) accepted before it",
                           r.id(), r.seq, write_q[slice][0].id(), write_q[slice][0].seq);
      end

      piece = r.issued - 1;
      r.issue_cycle.push_back(cycle);
      r.issue_tick.push_back(tick);

      if (!h.write) begin
        if (int'(h.tag[9:8]) != slice)
          return $sformatf("read piece tag %h does not name slice %0d", h.tag, slice);
        t = int'(h.tag[7:0]);
        if (tag_live[slice][t])
          return $sformatf("tag %h given to request %0d while request %0d still holds it",
                           h.tag, r.id(), tag_owner[slice][t].id());
        if (tag_retired[slice][t] &&
            tick - tag_retired_tick[slice][t] < longint'(timeout_ticks - 3 - tag_retired_slack[slice][t]))
          return $sformatf("tag %h reused %0d ticks after it timed out, timeout is %0d ticks",
                           h.tag, tick - tag_retired_tick[slice][t], timeout_ticks);
        tag_retired[slice][t] = 1'b0;
        tag_live[slice][t] = 1'b1;
        tag_owner[slice][t] = r;
        tag_piece[slice][t] = piece;
        r.tag.push_back(t);

        // parents and reservation, judged by check_holdings
        if (r.model.is_split()) begin
          if (piece == 0) begin
            parents[slice]++;
            r.parent_counted = 1'b1;
            holders[slice].push_back(r);
          end
          judged[slice] = r;
          judged_piece[slice] = piece;
        end
      end

      if (complete(r))
        return finish_issue(slice, r);
      return "";
    endfunction

    function string finish_issue(int slice, bench_request r);
      if (r.is_write) begin
        void'(write_q[slice].pop_front());
        close(r);
      end
      else
        void'(read_q[slice].pop_front());
      return resolve(r);
    endfunction

    // FABRIC BEATS
    // Returns 1 when the beat reaches a live piece, so the port may see its data.
    function bit fabric_beat(int slice, logic [9:0] tag, logic [2:0] status, int offset, int count, bit poisoned,
                             longint cycle, output string err);
      bench_request r;
      int t;
      int piece;
      err = "";
      t = int'(tag[7:0]);
      r = (int'(tag[9:8]) == slice && tag_live[slice][t]) ? tag_owner[slice][t] : null;
      if (r == null) begin
        late_sure[slice]++;
        return 1'b0;
      end
      if (r.dead) begin
        late_sure[slice]++;
        return 1'b0;
      end
      piece = tag_piece[slice][t];
      if (status != STATUS_SC || offset + count >= int'(r.model.pieces[piece].length))
        tag_live[slice][t] = 1'b0;
      if (r.first_fabric_cycle < 0)
        r.first_fabric_cycle = cycle;
      if (!r.model.fabric_beat(piece, status, count, poisoned)) begin
        late_maybe[slice]++;
        return 1'b0;
      end
      if (status != STATUS_SC) begin
        errors[slice]++;
        r.error_beats++;
      end
      if (!r.model.is_split() && offset == 0)
        unsplit_order[slice].push_back(r.id());
      return 1'b1;
    endfunction

    // PARENTS AND RESERVATION
    // Units of a piece after piece 0 that the port has not yet been given. A parent that has
    // failed, or may have by now, counts none: its units come back no later than the failure.
    function int units_held(bench_request r, longint tick);
      int units;
      int beats;
      int given;
      if (r.model.failed || (r.fail_allowed && tick - r.accept_tick >= longint'(timeout_ticks) - 2))
        return 0;
      units = 0;
      for (int k = 1; k < r.issued; k++) begin
        beats = (int'(r.model.pieces[k].length) + BEAT_DWORDS - 1) / BEAT_DWORDS;
        given = r.model.delivered - r.model.offset[k];
        given = (given <= 0) ? 0 : (given + BEAT_DWORDS - 1) / BEAT_DWORDS;
        if (given < beats)
          units += beats - given;
      end
      return units;
    endfunction

    function string check_holdings(int slice, longint tick);
      bench_request r;
      int units;
      r = judged[slice];
      if (r == null)
        return "";
      judged[slice] = null;
      if (parents[slice] > parents_peak[slice])
        parents_peak[slice] = parents[slice];
      if (parents[slice] > PARENTS + PARENTS_IN_FLIGHT)
        return $sformatf("piece %0d of request %0d left with %0d split reads open on slice %0d, more than %0d parents",
                         judged_piece[slice], r.id(), parents[slice], slice, PARENTS);
      units = 0;
      foreach (holders[slice][i])
        units += units_held(holders[slice][i], tick);
      reserved[slice] = units;
      if (units > reserved_peak[slice])
        reserved_peak[slice] = units;
      if (units > BUFFER_SLOTS + UNITS_IN_FLIGHT)
        return $sformatf("piece %0d of request %0d left with %0d merge-buffer beats reserved on slice %0d, more than %0d",
                         judged_piece[slice], r.id(), units, slice, BUFFER_SLOTS);
      return "";
    endfunction

    // TIMEOUT EVENTS
    function string timeout_event(logic [9:0] fabric_tag, longint cycle, longint tick);
      bench_request r;
      int slice;
      int t;
      longint waited;
      slice = int'(fabric_tag[9:8]);
      t = int'(fabric_tag[7:0]);
      r = tag_live[slice][t] ? tag_owner[slice][t] : null;
      if (r == null)
        return $sformatf("timeout event for tag %h, which no live read holds", fabric_tag);
      if (r.dead)
        return $sformatf("timeout event for tag %h, whose read was already closed", fabric_tag);
      if (!r.fail_allowed)
        return $sformatf("timeout event for tag %h of request %0d, which the fabric answers", fabric_tag, r.id());

      // Bound: T after allocation at the earliest, T plus two sweeps and a tick at the latest.
      // The bench counts ticks at clk_ref itself, so four more ticks cover the tick synchronizer,
      // the release of rst_ref_n inside the block and the way out to cfg_out.
      waited = tick - r.accept_tick;
      if (waited < longint'(timeout_ticks))
        return $sformatf("tag %h timed out %0d ticks after its request was accepted, timeout is %0d ticks",
                         fabric_tag, waited, timeout_ticks);
      waited = tick - r.issue_tick[tag_piece[slice][t]];
      if (waited > longint'(timeout_ticks + two_sweeps + 1 + 4 + event_slack))
        return $sformatf("tag %h timed out %0d ticks after its piece left, later than %0d ticks, two sweeps and a tick",
                         fabric_tag, waited, timeout_ticks);

      $display("tag %h of request %0d timed out %0d ticks after its request was accepted, %0d after its piece left",
               fabric_tag, r.id(), tick - r.accept_tick, waited);
      timeouts_total++;
      notices[slice]++;
      tag_live[slice][t] = 1'b0;
      tag_retired[slice][t] = 1'b1;
      tag_retired_tick[slice][t] = tick;
      tag_retired_slack[slice][t] = event_slack;
      if (r.model.is_split())
        r.model.fail(STATUS_CA);
      else begin
        r.dead = 1'b1;
        close(r);
        by_key[slice].delete(r.key);
      end
      return "";
    endfunction

    // PORT BEATS
    function string port_beat(int slice, cpl_hdr_t hdr, logic [511:0] data, logic [15:0] dw_en, logic sop,
                              logic eop, longint cycle, output bench_request r);
      int unsigned key;
      bit data_ok;
      bit end_ok;
      bit part_ok;
      port_beat_t data_beat_expected;
      port_beat_t end_expected;
      port_beat_t part_expected;
      port_beat_t taken;
      bit is_end;
      key = {hdr.requester, hdr.tag};
      r = null;
      if (!by_key[slice].exists(key))
        return $sformatf("completion beat for no outstanding read: %s", beat_text(hdr, dw_en, sop, eop));
      r = by_key[slice][key];
      if (!r.resolved && r.issued == 0 && r.model.matched)
        return $sformatf("completion beat for request %0d before any piece left: %s", r.id(),
                         beat_text(hdr, dw_en, sop, eop));

      // a split parent whose piece the fabric left unanswered fails by timeout
      is_end = (hdr.status != STATUS_SC);
      if (is_end && r.model.matched && !r.model.failed && r.fail_allowed && r.model.is_split())
        r.model.fail(STATUS_CA);

      r.model.next_beats(data_ok, data_beat_expected, end_ok, end_expected, part_ok, part_expected);
      if (data_ok && beat_matches(data_beat_expected, hdr, data, dw_en, sop, eop))
        taken = data_beat_expected;
      else if (end_ok && beat_matches(end_expected, hdr, data, dw_en, sop, eop))
        taken = end_expected;
      else if (part_ok && beat_matches(part_expected, hdr, data, dw_en, sop, eop))
        taken = part_expected;
      else if (data_ok)
        return $sformatf("%s; got %s, expected %s%s", describe(r), beat_text(hdr, dw_en, sop, eop),
                         beat_text(data_beat_expected.hdr, data_beat_expected.dw_en, data_beat_expected.sop,
                                   data_beat_expected.eop),
                         lane_text(data_beat_expected, data, dw_en));
      else if (end_ok)
        return $sformatf("%s; got %s, expected closing %s", describe(r), beat_text(hdr, dw_en, sop, eop),
                         beat_text(end_expected.hdr, end_expected.dw_en, end_expected.sop, end_expected.eop));
      else
        return $sformatf("request %0d: unexpected beat %s", r.id(), beat_text(hdr, dw_en, sop, eop));

      if (sop) begin
        if (r.first_port_cycle < 0)
          r.first_port_cycle = cycle;
        if (r.model.matched && !r.model.is_split()) begin
          if (unsplit_order[slice].size() == 0 || unsplit_order[slice][0] != r.id())
            return $sformatf("unsplit read %0d reached the port out of the fabric's order (expected %0d first)",
                             r.id(), unsplit_order[slice].size() ? unsplit_order[slice][0] : -1);
          void'(unsplit_order[slice].pop_front());
        end
      end
      r.model.take(taken);
      if (eop) begin
        close(r);
        by_key[slice].delete(key);
        if (r.parent_counted) begin
          parents[slice]--;
          r.parent_counted = 1'b0;
          foreach (holders[slice][i])
            if (holders[slice][i] == r) begin
              holders[slice].delete(i);
              break;
            end
        end
      end
      return "";
    endfunction

    function bit beat_matches(port_beat_t e, cpl_hdr_t hdr, logic [511:0] data, logic [15:0] dw_en, logic sop,
                              logic eop);
      if ((hdr & e.mask) != (e.hdr & e.mask) || dw_en != e.dw_en || sop != e.sop || eop != e.eop)
        return 1'b0;
      for (int i = 0; i < 16; i++)
        if (dw_en[i] && data[32 * i +: 32] != e.data[32 * i +: 32])
          return 1'b0;
      return 1'b1;
    endfunction

    function string lane_text(port_beat_t e, logic [511:0] data, logic [15:0] dw_en);
      string text;
      int wrong;
      text = "";
      wrong = 0;
      for (int i = 0; i < 16; i++)
        if (e.dw_en[i] && dw_en[i] && data[32 * i +: 32] != e.data[32 * i +: 32]) begin
          if (wrong == 0)
            text = $sformatf(", lane %0d holds %h, expected %h", i, data[32 * i +: 32], e.data[32 * i +: 32]);
          wrong++;
        end
      if (wrong > 1)
        text = {text, $sformatf(" (%0d lanes wrong)", wrong)};
      return text;
    endfunction

    // DRAIN
    function void close(bench_request r);
      r.done = 1'b1;
      open_requests.delete(r.id());
    endfunction

    function int outstanding();
      return open_requests.size();
    endfunction

    function string describe(bench_request r);
      string text;
      text = $sformatf("request %0d on port %0d: %s addr %h, %0d dwords, seq %0d, %0d pieces:", r.id(), r.slice,
                       r.is_write ? "write" : "read", r.model.hdr.addr, r.model.hdr.length, r.seq,
                       r.model.pieces.size());
      foreach (r.model.pieces[i])
        text = {text, $sformatf(" [%0d: addr %h len %0d tag %s sent %0d]", i, r.model.pieces[i].addr,
                                r.model.pieces[i].length, i < r.tag.size() ? $sformatf("%h", r.tag[i]) : "-",
                                r.model.sent[i])};
      return text;
    endfunction

    function string first_outstanding();
      foreach (open_requests[i]) begin
        bench_request r;
        r = open_requests[i];
        if (!r.done && !r.dead)
          return $sformatf("%s, %0d issued, %0d dwords delivered%s", describe(r), r.issued, r.model.delivered,
                           r.model.failed ? ", failed" : "");
      end
      return "none";
    endfunction

    // Requests that end with nothing owed are closed at the end of a test.
    function string close_all();
      foreach (by_id[i]) begin
        bench_request r;
        r = by_id[i];
        if (r.cancelled && !r.model.failed && !r.dead)
          return $sformatf("pieces of request %0d were never issued, yet it did not fail", r.id());
      end
      return "";
    endfunction
  endclass

endpackage
