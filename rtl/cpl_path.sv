// Completion path of a slice, from fabric completion beats to address-ordered port completions.
module cpl_path
  import mattoon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,      // drives only cpl_valid
  input  logic         scan_en,
  input  logic [1:0]   slice_id,

  // FABRIC COMPLETIONS
  input  logic         fab_cpl_valid,
  input  logic [127:0] fab_cpl_hdr,
  input  logic [511:0] fab_cpl_data,
  output logic         fab_cpl_credit,
  input  logic         link_ready,

  // PORT COMPLETIONS
  output logic         cpl_valid,
  output logic [127:0] cpl_hdr,
  output logic [511:0] cpl_data,
  output logic [15:0]  cpl_dw_en,
  output logic         cpl_sop,
  output logic         cpl_eop,
  input  logic         cpl_ready,

  // RESOURCES FOR STEER
  output logic         tag_avail,
  output logic [7:0]   tag_next,
  input  logic         tag_take,
  input  logic         tag_take_split,
  output logic         parent_avail,
  output logic [5:0]   parent_next,
  input  logic         parent_take,
  input  logic [10:0]  parent_take_length,
  output logic [7:0]   resv_free,
  input  logic         resv_take,
  input  logic [6:0]   resv_take_beats,
  input  logic [5:0]   resv_take_parent,
  output logic [63:0]  parent_failed,
  input  logic         parent_issue_done,
  input  logic [5:0]   parent_issue_id,

  // TAG TABLE WRITE
  input  logic         tt_wr_valid,
  input  logic [7:0]   tt_wr_tag,
  input  tag_entry_t   tt_wr_entry,

  // UNMATCHED READS
  input  logic         ur_valid,
  output logic         ur_ready,
  input  cpl_hdr_t     ur_hdr,

  // TRACKER
  output logic         tag_alloc_valid,
  output logic [7:0]   tag_alloc_tag,
  output logic         tag_alloc_gen,
  output logic         tag_rel_valid,
  output logic [7:0]   tag_rel_tag,
  output logic         tag_rel_gen,
  input  logic         tmo_valid,
  input  logic         tmo_kind,
  input  logic [7:0]   tmo_tag,
  input  logic         tmo_gen,

  // STATUS
  output logic [31:0]  stat_late,
  output logic [31:0]  stat_error,
  output logic [31:0]  stat_timeout
);

  // LOCAL TYPES
  typedef struct packed {
    logic       notice;                  // timeout notice of a split tag, not a fabric beat
    logic [9:0] tag;
    logic [2:0] status;
    logic [9:0] offset;
    logic [4:0] count;
    logic       poisoned;
  } item_t;

  typedef struct packed {
    logic        notice;
    logic        error;
    logic        split;
    logic        done;                   // ends a tag of a split read
    logic [2:0]  status;
    logic        poisoned;
    logic [15:0] requester;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [4:0]  lane;                   // request address bits 6:2
    logic [5:0]  parent;
    logic        reserved;               // a piece after piece 0
    logic [3:0]  shift;
    logic        use_carry;
    logic [6:0]  block;                  // 64-byte block of the request
    logic [6:0]  next_block;
    logic [3:0]  low;                    // first and last lane in use
    logic [3:0]  high;
    logic [4:0]  dwords;
    logic        last;
    logic        extra;                  // one more port beat follows from the overflow
    logic [3:0]  extra_high;
    logic [10:0] owed;                   // unsplit: dwords owed before this beat
  } stage4_t;

  typedef struct packed {
    logic        out;                    // to the arbiter
    logic        write;                  // into the buffer
    logic        unsplit;
    logic [5:0]  parent;
    logic        finish;
    logic [6:0]  block;
    logic        poisoned;
    logic [55:0] hdr;
    logic [15:0] dw_en;
    logic        sop;
    logic        eop;
    logic        has_data;
  } stage5_t;

  function automatic logic [15:0] lane_mask(logic [3:0] low, logic [3:0] high);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = (4'(i) >= low) && (4'(i) <= high);
    end
    return mask;
  endfunction

  // Address bits 6:0 of a block's first dword in use
  function automatic logic [6:0] lower_address(logic [4:0] lane, logic [6:0] block);
    return (block == '0) ? {lane, 2'b00} : {lane[4] ^ block[0], 6'd0};
  endfunction

  // PIPELINE CONTROL
  // move: stage 5 hands its item on, so stages 1 to 4 may advance.
  // hold: stage 4 keeps its item, for a second port beat, a full drain queue or
  // drained beats of its parent that have not yet left.
  logic move;
  logic move_up;
  logic hold_extra;
  logic hold_drain;
  logic hold_order;
  logic fire;

  // STAGE 1: RECEIVE QUEUE
  logic         head_valid;
  logic [9:0]   head_tag;
  logic [2:0]   head_status;
  logic [9:0]   head_offset;
  logic [4:0]   head_count;
  logic         head_poisoned;
  logic [511:0] head_data;
  logic         notice_valid;
  logic [7:0]   notice_tag;
  logic         notice_take;

  cpl_in u_cpl_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_ready     (link_ready),
    .fab_cpl_valid  (fab_cpl_valid),
    .fab_cpl_hdr    (fab_cpl_hdr),
    .fab_cpl_data   (fab_cpl_data),
    .fab_cpl_credit (fab_cpl_credit),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_status    (head_status),
    .head_offset    (head_offset),
    .head_count     (head_count),
    .head_poisoned  (head_poisoned),
    .head_data      (head_data),
    .pop            (move_up & ~notice_valid)
  );

  // A timeout notice of a split tag takes the next pipeline slot ahead of the queue.
  logic  item1_valid;
  item_t item1;

  assign item1_valid = notice_valid | head_valid;
  assign item1 = notice_valid ? '{notice: 1'b1, tag: {slice_id, notice_tag}, status: STATUS_SC,
                                  offset: '0, count: '0, poisoned: 1'b0}
                              : '{notice: 1'b0, tag: head_tag, status: head_status,
                                  offset: head_offset, count: head_count, poisoned: head_poisoned};
  assign notice_take = move_up & notice_valid;

  // STAGE 2: TAG TABLE READ
  logic         s2_valid;
  item_t        s2;
  logic [511:0] s2_data;
  tag_entry_t   tag_entry;

  tag_table u_tag_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (tt_wr_valid),
    .write_tag   (tt_wr_tag),
    .write_entry (tt_wr_entry),
    .read_valid  (move_up & item1_valid),
    .read_tag    (item1.tag[7:0]),
    .read_entry  (tag_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (move_up) begin
      s2_valid <= item1_valid;
    end
  end

  // The payload and fields of stages 2 to 5 are clocked through gates opened by
  // the pipeline's advance.
  logic up_clk;
  logic move_clk;

  clock_gate u_up_gate (
    .clk         (clk),
    .enable      (move_up),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  clock_gate u_move_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge up_clk) begin
    s2 <= item1;
    s2_data <= head_data;
  end

  // STAGE 3: TAG CHECK AND BEAT GEOMETRY
  logic         s3_valid;
  item_t        s3;
  logic [511:0] s3_data;
  tag_entry_t   s3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (move_up) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge up_clk) begin
    s3 <= s2;
    s3_data <= s2_data;
    s3_entry <= tag_entry;
  end

  logic        error3;
  logic [3:0]  shift3;
  logic [10:0] position3;
  logic [10:0] position3_next;           // the next block's start
  logic        last3;
  logic [4:0]  sum3;
  logic [3:0]  low3;
  logic [3:0]  high3;
  logic        check_accept;
  logic        check_split;
  logic        check_done;

  assign error3 = ~s3.notice & (s3.status != STATUS_SC);
  assign shift3 = s3_entry.lane[3:0] + s3_entry.offset[3:0];
  assign position3 = 11'(s3_entry.lane[3:0]) + 11'(s3_entry.offset) + 11'(s3.offset);
  assign position3_next = 11'(s3_entry.lane[3:0]) + 11'(s3_entry.offset) + 11'(s3.offset) + 11'd16;
  assign last3 = (11'(s3.offset) + 11'(s3.count)) >= s3_entry.length;
  assign sum3 = 5'(shift3) + s3.count;
  assign low3 = (s3.offset == '0) ? shift3 : 4'd0;
  assign high3 = (sum3 > 5'd16) ? 4'd15 : 4'(sum3 - 5'd1);

  stage4_t s4_next;

  assign s4_next = '{notice: s3.notice,
                     error: error3,
                     split: check_split,
                     done: check_done,
                     status: s3.status,
                     poisoned: s3.poisoned,
                     requester: s3_entry.requester,
                     tag: s3_entry.tag,
                     tc: s3_entry.tc,
                     attr: s3_entry.attr,
                     lane: s3_entry.lane,
                     parent: s3_entry.parent,
                     reserved: s3_entry.offset != '0,
                     shift: shift3,
                     use_carry: (s3.offset != '0) & (shift3 != '0),
                     block: position3[10:4],
                     next_block: position3_next[10:4],
                     low: low3,
                     high: high3,
                     dwords: 5'(high3) - 5'(low3) + 5'd1,
                     last: last3,
                     extra: ~check_split & ~error3 & ~s3.notice & last3 & (sum3 > 5'd16),
                     extra_high: 4'(sum3 - 5'd17),
                     owed: (s3.offset == '0) ? s3_entry.length
                                              : s3_entry.length + 11'(shift3) - 11'(s3.offset)};

  // STAGE 4: COMPARE AND UPDATE, REALIGN
  logic         s4_valid;
  stage4_t      s4;
  logic [511:0] s4_data;
  logic         s4_extra_phase;           // the second port beat of the last fabric beat

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (move_up) begin
      s4_valid <= s3_valid & check_accept;
    end
  end

  always_ff @(posedge up_clk) begin
    s4 <= s4_next;
    s4_data <= s3_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_extra_phase <= 1'b0;
    end else if (move_up) begin
      s4_extra_phase <= 1'b0;
    end else if (move && hold_extra) begin
      s4_extra_phase <= 1'b1;
    end
  end

  // Resources and parent state seen by the stage 4 item
  logic        item_new;
  logic        item_failed;
  logic [10:0] item_length;
  logic        draining;
  logic        drain_full;
  logic        stage4_behind;
  logic        probe_hit;
  logic        next_buffered;

  logic        s5_valid;
  stage5_t     s5;
  logic [511:0] s5_data;

  // The item of stage 4 next cycle, whose parent state, flags and next block in
  // the buffer are read ahead into flops
  logic [5:0] view_parent;
  logic [6:0] view_next_block;
  logic       view_buffered;

  assign view_parent = move_up ? s3_entry.parent : s4.parent;
  assign view_next_block = move_up ? position3_next[10:4] : s4.next_block;

  // A beat written into the buffer in the cycle of a probe is not yet seen by it.
  always_ff @(posedge clk) begin
    view_buffered <= probe_hit
                   | (s5_valid & s5.write & (s5.parent == view_parent) & (s5.block == view_next_block));
  end

  assign next_buffered = view_buffered
                       | (s5_valid & s5.write & (s5.parent == s4.parent) & (s5.block == s4.next_block));

  logic        bypass;
  logic        buffer;
  logic        fail;
  logic        abort;
  logic        drain;
  logic [6:0]  expected;
  logic [10:0] left;
  logic [10:0] left_after;
  logic        resume_valid;
  logic [5:0]  resume_parent;
  logic [6:0]  resume_block;
  logic        parent_freed;
  logic [5:0]  freed_parent;

  parent_state u_parent_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_valid      (move_up ? s3_valid : s4_valid),
    .read_parent     (view_parent),
    .item_valid      (s4_valid & s4.split),
    .item_fail       (s4.notice | s4.error),
    .item_parent     (s4.parent),
    .item_block      (s4.block),
    .item_next_block (s4.next_block),
    .item_dwords     (s4.dwords),
    .item_lane       (s4.lane[3:0]),
    .request_length  (item_length),
    .parent_new      (item_new),
    .parent_failed   (item_failed),
    .parent_draining (draining),
    .next_buffered   (next_buffered),
    .commit          (fire),
    .bypass          (bypass),
    .buffer          (buffer),
    .fail            (fail),
    .abort           (abort),
    .drain           (drain),
    .expected        (expected),
    .left            (left),
    .left_after      (left_after),
    .resume_valid    (resume_valid),
    .resume_parent   (resume_parent),
    .resume_block    (resume_block),
    .free_valid      (parent_freed),
    .free_parent     (freed_parent)
  );

  assign hold_extra = s4_valid & s4.extra & ~s4_extra_phase;
  assign hold_drain = s4_valid & s4.split & ~s4.notice & ~s4.error & drain_full
                    & ~draining & ~item_failed;
  assign hold_order = s4_valid & s4.split & ~draining & ~item_failed & stage4_behind;
  assign move_up = move & ~hold_extra & ~hold_drain & ~hold_order;
  assign fire = s4_valid & move & ~hold_drain & ~hold_order;

  logic [511:0] aligned;
  logic         aligned_poisoned;

  realign u_realign (
    .clk              (clk),
    .scan_en          (scan_en),
    .data             (s4_data),
    .shift            (s4.shift),
    .poisoned         (s4.poisoned),
    .use_carry        (s4.use_carry & ~s4_extra_phase),
    .load             (fire & ~s4.notice & ~s4.error & ~s4.last & (s4.shift != '0)),
    .aligned          (aligned),
    .aligned_poisoned (aligned_poisoned)
  );

  // Stage 4 result
  cpl_hdr_t hdr4;
  stage5_t  result4;
  logic     result4_valid;

  always_comb begin
    hdr4 = '{reserved: '0, requester: s4.requester, tag: s4.tag, status: STATUS_SC,
             byte_count: '0, lower_addr: '0, tc: s4.tc, attr: s4.attr, poisoned: 1'b0};
    result4 = '0;
    result4.parent = s4.parent;
    result4.block = s4.block;
    result4.poisoned = s4.poisoned;
    result4_valid = 1'b0;
    if (!s4.split) begin
      result4_valid = 1'b1;
      result4.out = 1'b1;
      result4.unsplit = 1'b1;
      if (s4.error) begin
        hdr4.status = s4.status;
        hdr4.byte_count = {s4.owed, 2'b00};
        hdr4.lower_addr = lower_address(s4.lane, s4.block);
        hdr4.poisoned = s4.poisoned;
        result4.sop = s4.block == '0;
        result4.eop = 1'b1;
      end else if (s4_extra_phase) begin
        hdr4.byte_count = {s4.owed - 11'(s4.dwords), 2'b00};
        hdr4.lower_addr = lower_address(s4.lane, s4.next_block);
        hdr4.poisoned = s4.poisoned;
        result4.dw_en = lane_mask(4'd0, s4.extra_high);
        result4.eop = 1'b1;
        result4.has_data = 1'b1;
      end else begin
        hdr4.byte_count = {s4.owed, 2'b00};
        hdr4.lower_addr = lower_address(s4.lane, s4.block);
        hdr4.poisoned = aligned_poisoned;
        result4.dw_en = lane_mask(s4.low, s4.high);
        result4.sop = s4.block == '0;
        result4.eop = s4.last & ~s4.extra;
        result4.has_data = 1'b1;
      end
    end else if (bypass) begin
      result4_valid = 1'b1;
      result4.out = 1'b1;
      hdr4.byte_count = {left, 2'b00};
      hdr4.lower_addr = lower_address(s4.lane, s4.block);
      hdr4.poisoned = aligned_poisoned;
      result4.dw_en = lane_mask(s4.low, s4.high);
      result4.sop = s4.block == '0;
      result4.eop = left_after == '0;
      result4.finish = left_after == '0;
      result4.has_data = 1'b1;
    end else if (abort) begin
      result4_valid = 1'b1;
      result4.out = 1'b1;
      hdr4.status = STATUS_CA;
      hdr4.byte_count = {left, 2'b00};
      hdr4.lower_addr = lower_address(s4.lane, expected);
      result4.sop = expected == '0;
      result4.eop = 1'b1;
      result4.finish = 1'b1;
    end else if (buffer) begin
      result4_valid = 1'b1;
      result4.write = 1'b1;
    end
    result4.hdr = hdr4[55:0];
  end

  // STAGE 5: RELEASE AND BUFFER WRITE
  logic pipe_grant;

  assign move = ~(s5_valid & s5.out & ~pipe_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (move) begin
      s5_valid <= fire & result4_valid;
    end
  end

  always_ff @(posedge move_clk) begin
    s5 <= result4;
    s5_data <= aligned;
  end

  // MERGE BUFFER
  logic         read_valid;
  logic [6:0]   read_slot;
  logic         read_issued;
  logic [511:0] read_data;
  logic [5:0]   find_parent;
  logic [6:0]   find_block;
  logic         find_ready;
  logic         find_hit;
  logic [6:0]   find_slot;
  logic         find_poisoned;
  logic         clear_start;
  logic [5:0]   clear_parent;
  logic         slot_cleared;
  logic         clear_done;

  merge_buffer u_merge_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (s5_valid & s5.write),
    .write_parent   (s5.parent),
    .write_block    (s5.block),
    .write_poisoned (s5.poisoned),
    .write_data     (s5_data),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_issued    (read_issued),
    .read_data      (read_data),
    .probe_parent   (view_parent),
    .probe_block    (view_next_block),
    .probe_hit      (probe_hit),
    .find_parent    (find_parent),
    .find_block     (find_block),
    .find_ready     (find_ready),
    .find_hit       (find_hit),
    .find_slot      (find_slot),
    .find_poisoned  (find_poisoned),
    .clear_start    (clear_start),
    .clear_parent   (clear_parent),
    .cleared        (slot_cleared),
    .clear_done     (clear_done)
  );

  // RELEASE ENGINE
  logic         drain_valid;
  logic [5:0]   drain_parent;
  logic         drain_finish;
  logic [55:0]  drain_hdr;
  logic [15:0]  drain_dw_en;
  logic         drain_eop;
  logic         drain_has_data;
  logic [511:0] drain_data;
  logic         drain_grant;

  cpl_release u_cpl_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start_offer     (fire & s4.split),
    .start_valid     (fire & drain),
    .start_parent    (s4.parent),
    .start_block     (s4.next_block),
    .start_left      (left_after),
    .start_lane6     (s4.lane[4]),
    .start_requester (s4.requester),
    .start_tag       (s4.tag),
    .start_tc        (s4.tc),
    .start_attr      (s4.attr),
    .full            (drain_full),
    .view_parent     (view_parent),
    .view_draining   (draining),
    .stage3_valid    (s3_valid & move_up & check_accept),
    .stage3_parent   (s3_entry.parent),
    .stage4_valid    (s4_valid & s4.split),
    .stage4_parent   (s4.parent),
    .stage5_valid    (s5_valid & ~s5.unsplit),
    .stage5_parent   (s5.parent),
    .failed          (parent_failed),
    .stage4_behind   (stage4_behind),
    .find_parent     (find_parent),
    .find_block      (find_block),
    .find_ready      (find_ready),
    .find_hit        (find_hit),
    .find_slot       (find_slot),
    .find_poisoned   (find_poisoned),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_issued     (read_issued),
    .read_data       (read_data),
    .resume_valid    (resume_valid),
    .resume_parent   (resume_parent),
    .resume_block    (resume_block),
    .beat_valid      (drain_valid),
    .beat_parent     (drain_parent),
    .beat_finish     (drain_finish),
    .beat_hdr        (drain_hdr),
    .beat_dw_en      (drain_dw_en),
    .beat_eop        (drain_eop),
    .beat_has_data   (drain_has_data),
    .beat_data       (drain_data),
    .beat_grant      (drain_grant)
  );

  // STAGE 6: ARBITER
  logic         out_ready;
  logic         out_valid;
  logic [55:0]  out_hdr;
  logic [15:0]  out_dw_en;
  logic         out_sop;
  logic         out_eop;
  logic [511:0] out_data;
  logic         finish_valid;
  logic [5:0]   finish_parent;

  cpl_arb u_cpl_arb (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_valid     (s5_valid & s5.out),
    .pipe_unsplit   (s5.unsplit),
    .pipe_parent    (s5.parent),
    .pipe_finish    (s5.finish),
    .pipe_hdr       (s5.hdr),
    .pipe_dw_en     (s5.dw_en),
    .pipe_sop       (s5.sop),
    .pipe_eop       (s5.eop),
    .pipe_has_data  (s5.has_data),
    .pipe_data      (s5_data),
    .pipe_grant     (pipe_grant),
    .drain_valid    (drain_valid),
    .drain_parent   (drain_parent),
    .drain_finish   (drain_finish),
    .drain_hdr      (drain_hdr),
    .drain_dw_en    (drain_dw_en),
    .drain_eop      (drain_eop),
    .drain_has_data (drain_has_data),
    .drain_data     (drain_data),
    .drain_grant    (drain_grant),
    .drain_first    (hold_order),
    .ur_valid       (ur_valid),
    .ur_ready       (ur_ready),
    .ur_hdr         (ur_hdr),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_hdr        (out_hdr),
    .out_dw_en      (out_dw_en),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_data       (out_data),
    .finish_valid   (finish_valid),
    .finish_parent  (finish_parent)
  );

  // STAGE 7: OUTPUT REGISTER
  cpl_out u_cpl_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (out_valid),
    .in_hdr    (out_hdr),
    .in_dw_en  (out_dw_en),
    .in_sop    (out_sop),
    .in_eop    (out_eop),
    .in_data   (out_data),
    .in_ready  (out_ready),
    .cpl_valid (cpl_valid),
    .cpl_hdr   (cpl_hdr),
    .cpl_data  (cpl_data),
    .cpl_dw_en (cpl_dw_en),
    .cpl_sop   (cpl_sop),
    .cpl_eop   (cpl_eop),
    .cpl_ready (cpl_ready)
  );

  // RESOURCES
  resource_pool u_resource_pool (
    .clk                (clk),
    .rst_n              (rst_n),
    .slice_id           (slice_id),
    .tag_avail          (tag_avail),
    .tag_next           (tag_next),
    .tag_take           (tag_take),
    .tag_take_split     (tag_take_split),
    .tag_take_parent    (tt_wr_entry.parent),
    .parent_avail       (parent_avail),
    .parent_next        (parent_next),
    .parent_take        (parent_take),
    .parent_take_length (parent_take_length),
    .resv_free          (resv_free),
    .resv_take          (resv_take),
    .resv_take_beats    (resv_take_beats),
    .resv_take_parent   (resv_take_parent),
    .parent_failed      (parent_failed),
    .parent_issue_done  (parent_issue_done),
    .parent_issue_id    (parent_issue_id),
    .tag_alloc_valid    (tag_alloc_valid),
    .tag_alloc_tag      (tag_alloc_tag),
    .tag_alloc_gen      (tag_alloc_gen),
    .tag_rel_valid      (tag_rel_valid),
    .tag_rel_tag        (tag_rel_tag),
    .tag_rel_gen        (tag_rel_gen),
    .tmo_valid          (tmo_valid),
    .tmo_kind           (tmo_kind),
    .tmo_tag            (tmo_tag),
    .tmo_gen            (tmo_gen),
    .notice_valid       (notice_valid),
    .notice_tag         (notice_tag),
    .notice_take        (notice_take),
    .check_valid        (move_up & s3_valid),
    .check_notice       (s3.notice),
    .check_tag          (s3.tag),
    .check_ends         (error3 | last3),
    .check_error        (error3),
    .check_accept       (check_accept),
    .check_split        (check_split),
    .check_done         (check_done),
    .view_parent        (view_parent),
    .item_parent        (s4.parent),
    .item_new           (item_new),
    .item_failed        (item_failed),
    .item_length        (item_length),
    .item_advance       (fire & bypass),
    .item_fail          (fire & fail),
    .item_done          (fire & s4.split & s4.done),
    .item_return        (fire & bypass & s4.reserved),
    .item_occupy        (fire & buffer & s4.reserved),
    .slot_read          (read_issued),
    .slot_cleared       (slot_cleared),
    .clear_done         (clear_done),
    .clear_start        (clear_start),
    .clear_parent       (clear_parent),
    .free_valid         (parent_freed),
    .free_parent        (freed_parent),
    .finish_valid       (finish_valid),
    .finish_parent      (finish_parent),
    .stat_late          (stat_late),
    .stat_error         (stat_error),
    .stat_timeout       (stat_timeout)
  );

endmodule
