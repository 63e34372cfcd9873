// Fabric tags, parents and buffer reservations of one slice, with the tracker messages and status counters.
module resource_pool
  import mattoon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,

  // OFFERS TO STEER
  output logic        tag_avail,
  output logic [7:0]  tag_next,
  input  logic        tag_take,
  input  logic        tag_take_split,
  input  logic [5:0]  tag_take_parent,
  output logic        parent_avail,
  output logic [5:0]  parent_next,
  input  logic        parent_take,
  input  logic [10:0] parent_take_length,
  output logic [7:0]  resv_free,
  input  logic        resv_take,
  input  logic [6:0]  resv_take_beats,
  input  logic [5:0]  resv_take_parent,
  output logic [63:0] parent_failed,
  input  logic        parent_issue_done,
  input  logic [5:0]  parent_issue_id,

  // TRACKER
  output logic        tag_alloc_valid,
  output logic [7:0]  tag_alloc_tag,
  output logic        tag_alloc_gen,
  output logic        tag_rel_valid,
  output logic [7:0]  tag_rel_tag,
  output logic        tag_rel_gen,
  input  logic        tmo_valid,
  input  logic        tmo_kind,
  input  logic [7:0]  tmo_tag,
  input  logic        tmo_gen,

  // TIMEOUT NOTICES FOR THE PIPELINE
  output logic        notice_valid,
  output logic [7:0]  notice_tag,
  input  logic        notice_take,

  // STAGE 3 TAG CHECK
  input  logic        check_valid,           // the stage 3 item moves on this cycle
  input  logic        check_notice,
  input  logic [9:0]  check_tag,
  input  logic        check_ends,
  input  logic        check_error,
  output logic        check_accept,
  output logic        check_split,
  output logic        check_done,            // the item ends a live tag of a split read

  // STAGE 4
  input  logic [5:0]  view_parent,           // parent of the item in stage 4 next cycle
  output logic        item_new,              // flags of that parent, registered
  output logic        item_failed,
  output logic [10:0] item_length,
  input  logic [5:0]  item_parent,
  input  logic        item_advance,          // an in-order beat was released
  input  logic        item_fail,
  input  logic        item_done,             // an item that ended its tag leaves stage 4
  input  logic        item_return,           // a reserved beat bypassed the buffer
  input  logic        item_occupy,           // a reserved beat went into the buffer

  // BUFFER
  input  logic        slot_read,
  input  logic        slot_cleared,
  input  logic        clear_done,
  output logic        clear_start,
  output logic [5:0]  clear_parent,
  output logic        free_valid,            // a parent is freed this cycle
  output logic [5:0]  free_parent,

  // ARBITER
  input  logic        finish_valid,
  input  logic [5:0]  finish_parent,

  // STATUS
  output logic [31:0] stat_late,
  output logic [31:0] stat_error,
  output logic [31:0] stat_timeout
);

  localparam logic [1:0] TAG_FREE = 2'd0;
  localparam logic [1:0] TAG_LIVE = 2'd1;
  localparam logic [1:0] TAG_RETIRED = 2'd2;

  // Lowest set bit, found by a tree of pairs
  function automatic logic [7:0] first_tag(logic [255:0] bits);
    logic [255:0]      found;
    logic [255:0][7:0] index;
    for (int i = 0; i < 256; i++) begin
      found[i] = bits[i];
      index[i] = 8'(i);
    end
    for (int width = 128; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return index[0];
  endfunction

  function automatic logic [5:0] first_parent(logic [63:0] bits);
    logic [63:0]      found;
    logic [63:0][5:0] index;
    for (int i = 0; i < 64; i++) begin
      found[i] = bits[i];
      index[i] = 6'(i);
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1];
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return index[0];
  endfunction

  function automatic logic [31:0] saturate(logic [31:0] count);
    return (count == '1) ? count : count + 1'b1;
  endfunction

  // TAG STATE
  // A retired split tag stays pending, and is not offered, until its notice
  // enters the pipeline, because the notice reads the tag table entry then.
  logic [255:0][1:0] tag_state;
  logic [255:0]      tag_gen;
  logic [255:0]      tag_split;
  logic [255:0]      tag_pending;

  // TRACKER INPUT
  logic       tmo_seen;
  logic       tmo_seen_kind;
  logic [7:0] tmo_seen_tag;
  logic       tmo_seen_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmo_seen <= 1'b0;
    end else begin
      tmo_seen <= tmo_valid;
    end
  end

  always_ff @(posedge clk) begin
    tmo_seen_kind <= tmo_kind;
    tmo_seen_tag <= tmo_tag;
    tmo_seen_gen <= tmo_gen;
  end

  // Each tag compares a tracker message with its own state and generation, so
  // no tag is selected by the message.
  logic         message_notice;
  logic         message_free;
  logic [255:0] notice_hits;
  logic [255:0] free_hits;
  logic         notice_hit;

  assign message_notice = tmo_seen & (tmo_seen_kind == TMO_KIND_NOTICE);
  assign message_free = tmo_seen & (tmo_seen_kind == TMO_KIND_FREE);

  always_comb begin
    for (int t = 0; t < 256; t++) begin
      notice_hits[t] = message_notice & (tmo_seen_tag == 8'(t)) & (tag_state[t] == TAG_LIVE)
                     & (tag_gen[t] == tmo_seen_gen);
      free_hits[t] = message_free & (tmo_seen_tag == 8'(t)) & (tag_state[t] == TAG_RETIRED)
                   & (tag_gen[t] == tmo_seen_gen);
    end
  end

  assign notice_hit = |notice_hits;

  // STAGE 3 CHECK
  // A notice and a beat of one tag in one cycle count as the notice first.
  logic [7:0] check_index;
  logic       beat_live;
  logic       beat_drop;
  logic       beat_end;

  assign check_index = check_tag[7:0];
  assign beat_live = (tag_state[check_index] == TAG_LIVE) & (check_tag[9:8] == slice_id)
                   & ~(message_notice & (tmo_seen_tag == check_index) & (tag_gen[check_index] == tmo_seen_gen));
  assign check_accept = check_notice | beat_live;
  assign check_split = check_notice | tag_split[check_index];
  assign beat_drop = check_valid & ~check_notice & ~beat_live;
  assign beat_end = check_valid & ~check_notice & beat_live & check_ends;

  // A parent's tag count falls only when the ending item leaves stage 4, so that
  // no item of a freed parent is left to meet the next owner's state.
  assign check_done = check_notice | (beat_live & check_ends & tag_split[check_index]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_state <= '0;
      tag_gen <= '0;
      tag_split <= '0;
      tag_pending <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (tag_take && tag_next == 8'(t)) begin
          tag_state[t] <= TAG_LIVE;
          tag_gen[t] <= ~tag_gen[t];
          tag_split[t] <= tag_take_split;
        end else if (notice_hits[t]) begin
          tag_state[t] <= TAG_RETIRED;
        end else if (beat_end && check_index == 8'(t)) begin
          tag_state[t] <= TAG_FREE;
        end else if (free_hits[t]) begin
          tag_state[t] <= TAG_FREE;
        end
        if (notice_hits[t] && tag_split[t]) begin
          tag_pending[t] <= 1'b1;
        end else if (notice_take && notice_tag == 8'(t)) begin
          tag_pending[t] <= 1'b0;
        end
      end
    end
  end

  // TAG OFFER
  // An offer stands until it is taken, and the next one is picked beforehand
  // among the other free tags, so a take only loads it. The offered tag is
  // decoded in two halves to keep the load on tag_avail small.
  logic [255:0] tag_open;
  logic [15:0]  offer_high;
  logic [15:0]  offer_low;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offer_high[i] = tag_avail & (tag_next[7:4] == 4'(i));
      offer_low[i] = tag_next[3:0] == 4'(i);
    end
    for (int t = 0; t < 256; t++) begin
      tag_open[t] = (tag_state[t] == TAG_FREE) & ~tag_pending[t] & ~(offer_high[t / 16] & offer_low[t % 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_avail <= 1'b0;
      tag_next <= '0;
    end else if (tag_take || !tag_avail) begin
      tag_avail <= |tag_open;
      tag_next <= first_tag(tag_open);
    end
  end

  // NOTICE ITEMS
  logic [255:0] pending_open;
  logic [15:0]  notice_high;
  logic [15:0]  notice_low;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      notice_high[i] = notice_valid & (notice_tag[7:4] == 4'(i));
      notice_low[i] = notice_tag[3:0] == 4'(i);
    end
    for (int t = 0; t < 256; t++) begin
      pending_open[t] = tag_pending[t] & ~(notice_high[t / 16] & notice_low[t % 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
      notice_tag <= '0;
    end else if (!notice_valid || notice_take) begin
      notice_valid <= |pending_open;
      notice_tag <= first_tag(pending_open);
    end
  end

  // TRACKER MESSAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_alloc_valid <= 1'b0;
      tag_rel_valid <= 1'b0;
    end else begin
      tag_alloc_valid <= tag_take;
      tag_rel_valid <= beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_take) begin
      tag_alloc_tag <= tag_next;
      tag_alloc_gen <= ~tag_gen[tag_next];
    end
    if (beat_end) begin
      tag_rel_tag <= check_index;
      tag_rel_gen <= tag_gen[check_index];
    end
  end

  // PARENTS
  logic [63:0]       parent_used;
  logic [63:0]       parent_new;
  logic [63:0]       parent_fail;
  logic [63:0]       parent_issued;
  logic [63:0]       parent_finished;
  logic [63:0][4:0]  parent_tags;          // live tags of the parent
  logic [63:0][6:0]  parent_reserved;      // reserved beats not yet in the buffer
  logic [63:0][10:0] parent_length;

  assign parent_failed = parent_fail;

  // STAGE 4 VIEW
  // The flags of the next stage 4 item are read a cycle ahead, with this cycle's
  // changes already applied, so that stage 4 starts from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_new <= 1'b0;
      item_failed <= 1'b0;
    end else begin
      item_new <= parent_new[view_parent] & ~(item_advance & (item_parent == view_parent));
      item_failed <= parent_fail[view_parent] | (item_fail & (item_parent == view_parent));
    end
  end

  always_ff @(posedge clk) begin
    item_length <= parent_length[view_parent];
  end

  // Steer's takes reach the per-parent counts a cycle late, because they come
  // late in the cycle. No other event of that parent can fall in between.
  logic       counted_tag;
  logic [5:0] counted_tag_parent;
  logic       counted_resv;
  logic [5:0] counted_resv_parent;
  logic [6:0] counted_resv_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_tag <= 1'b0;
      counted_resv <= 1'b0;
    end else begin
      counted_tag <= tag_take & tag_take_split;
      counted_resv <= resv_take;
    end
  end

  logic       counted_issue;
  logic [5:0] counted_issue_parent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_issue <= 1'b0;
    end else begin
      counted_issue <= parent_issue_done;
    end
  end

  always_ff @(posedge clk) begin
    counted_issue_parent <= parent_issue_id;
  end

  // Stage 4's count events come late too, and are applied a cycle later.
  logic [63:0] counted_done;
  logic       counted_return;
  logic       counted_occupy;
  logic [5:0] counted_item_parent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_done <= '0;
      counted_return <= 1'b0;
      counted_occupy <= 1'b0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        counted_done[p] <= item_done & (item_parent == 6'(p));
      end
      counted_return <= item_return;
      counted_occupy <= item_occupy;
    end
  end

  always_ff @(posedge clk) begin
    counted_item_parent <= item_parent;
  end

  always_ff @(posedge clk) begin
    counted_tag_parent <= tag_take_parent;
    counted_resv_parent <= resv_take_parent;
    counted_resv_beats <= resv_take_beats;
  end

  logic [63:0]      taken;
  logic [63:0]      freed;
  logic [63:0]      tag_up;
  logic [63:0]      tag_down;
  logic [63:0]      reserve_down;
  logic [6:0]       reserved_sum;           // count of the parent that reserves

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      taken[p] = parent_take & (parent_next == 6'(p));
      freed[p] = free_valid & (free_parent == 6'(p));
      tag_up[p] = counted_tag & (counted_tag_parent == 6'(p));
      tag_down[p] = counted_done[p];
      reserve_down[p] = (counted_return | counted_occupy) & (counted_item_parent == 6'(p));
    end
  end

  // One parent reserves a cycle, so one adder serves all.
  assign reserved_sum = parent_reserved[counted_resv_parent] + counted_resv_beats
                      - 7'(reserve_down[counted_resv_parent]);

  // A parent's flags return to their starting values when it is freed, so that
  // a take, which comes late in the cycle, only marks it used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_used <= '0;
      parent_new <= '1;
      parent_fail <= '0;
      parent_issued <= '0;
      parent_finished <= '0;
      parent_tags <= '0;
      parent_reserved <= '0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        parent_tags[p] <= parent_tags[p] + 5'(tag_up[p]) - 5'(tag_down[p]);
        if (freed[p]) begin
          parent_reserved[p] <= '0;
        end else if (counted_resv && counted_resv_parent == 6'(p)) begin
          parent_reserved[p] <= reserved_sum;
        end else if (reserve_down[p]) begin
          parent_reserved[p] <= parent_reserved[p] - 1'b1;
        end
        if (taken[p]) begin
          parent_used[p] <= 1'b1;
        end
        if (freed[p]) begin
          parent_used[p] <= 1'b0;
          parent_new[p] <= 1'b1;
          parent_fail[p] <= 1'b0;
          parent_issued[p] <= 1'b0;
          parent_finished[p] <= 1'b0;
        end else begin
          if (item_advance && item_parent == 6'(p)) begin
            parent_new[p] <= 1'b0;
          end
          if (item_fail && item_parent == 6'(p)) begin
            parent_fail[p] <= 1'b1;
          end
          if (counted_issue && counted_issue_parent == 6'(p)) begin
            parent_issued[p] <= 1'b1;
          end
          if (finish_valid && finish_parent == 6'(p)) begin
            parent_finished[p] <= 1'b1;
          end
        end
      end
    end
  end

  // The request length is written a cycle after the take, long before a beat of
  // the request can need it.
  logic        length_write;
  logic [5:0]  length_parent;
  logic [10:0] length_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_write <= 1'b0;
    end else begin
      length_write <= parent_take;
    end
  end

  always_ff @(posedge clk) begin
    length_parent <= parent_next;
    length_value <= parent_take_length;
  end

  always_ff @(posedge clk) begin
    if (length_write) begin
      parent_length[length_parent] <= length_value;
    end
  end

  // PARENT OFFER
  logic [63:0] parent_open;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      parent_open[p] = ~parent_used[p] & ~(parent_avail & (parent_next == 6'(p)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_avail <= 1'b0;
      parent_next <= '0;
    end else if (parent_take || !parent_avail) begin
      parent_avail <= |parent_open;
      parent_next <= first_parent(parent_open);
    end
  end

  // PARENT FREE
  // Parents are freed one at a time, with a cycle between two. A failed parent
  // first has its leftover slots cleared.
  logic [63:0] free_ready;
  logic        free_pending;
  logic        free_checked;                 // free_failed holds for the pending parent
  logic        free_failed;
  logic        free_clearing;
  logic        free_finish;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      free_ready[p] = parent_used[p] & parent_issued[p] & parent_finished[p] & (parent_tags[p] == '0)
                    & ~(free_pending & (free_parent == 6'(p)));
    end
  end

  // A slot freed by the clear is counted a cycle later.
  logic cleared_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared_seen <= 1'b0;
    end else begin
      cleared_seen <= slot_cleared;
    end
  end

  assign clear_start = free_pending & free_checked & free_failed & ~free_clearing;
  assign clear_parent = free_parent;
  assign free_finish = free_pending & free_checked & (~free_failed | clear_done);
  assign free_valid = free_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
      free_checked <= 1'b0;
      free_clearing <= 1'b0;
      free_parent <= '0;
    end else if (free_finish) begin
      free_pending <= 1'b0;
      free_checked <= 1'b0;
      free_clearing <= 1'b0;
    end else if (clear_start) begin
      free_clearing <= 1'b1;
    end else if (!free_pending) begin
      free_pending <= |free_ready;
      free_parent <= first_parent(free_ready);
    end else begin
      free_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    free_failed <= parent_fail[free_parent];
  end

  // RESERVATIONS
  // available counts buffer beats that are neither reserved nor occupied.
  // The take comes late, so it is subtracted from the sum of the other terms.
  logic [7:0] available;
  logic [7:0] available_kept;

  assign available_kept = available
                        + 8'(counted_return)
                        + 8'(slot_read)
                        + 8'(cleared_seen)
                        + 8'(free_valid ? parent_reserved[free_parent] : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 8'(BUFFER_SLOTS);
    end else begin
      available <= available_kept - (resv_take ? 8'(resv_take_beats) : 8'd0);
    end
  end

  assign resv_free = available;

  // STATUS COUNTERS
  // Counted a cycle after the event.
  logic late_seen;
  logic error_seen;
  logic timeout_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_seen <= 1'b0;
      error_seen <= 1'b0;
      timeout_seen <= 1'b0;
      stat_late <= '0;
      stat_error <= '0;
      stat_timeout <= '0;
    end else begin
      late_seen <= beat_drop;
      error_seen <= check_valid & ~check_notice & beat_live & check_error;
      timeout_seen <= notice_hit;
      if (late_seen) begin
        stat_late <= saturate(stat_late);
      end
      if (error_seen) begin
        stat_error <= saturate(stat_error);
      end
      if (timeout_seen) begin
        stat_timeout <= saturate(stat_timeout);
      end
    end
  end

endmodule
