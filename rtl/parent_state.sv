// Next expected block and dwords owed of each split read, compared and updated in stage 4.
module parent_state (
  input  logic        clk,
  input  logic        rst_n,

  // READ FOR THE NEXT STAGE 4 ITEM
  input  logic        read_valid,
  input  logic [5:0]  read_parent,

  // STAGE 4 ITEM
  input  logic        item_valid,           // accepted item of a split read
  input  logic        item_fail,            // error beat or timeout notice
  input  logic [5:0]  item_parent,
  input  logic [6:0]  item_block,
  input  logic [6:0]  item_next_block,
  input  logic [4:0]  item_dwords,
  input  logic [3:0]  item_lane,            // request address bits 5:2
  input  logic [10:0] request_length,
  input  logic        parent_new,
  input  logic        parent_failed,
  input  logic        parent_draining,
  input  logic        next_buffered,
  input  logic        commit,

  // DECISION
  output logic        bypass,
  output logic        buffer,
  output logic        fail,
  output logic        abort,                // send the CA completion from stage 4
  output logic        drain,
  output logic [6:0]  expected,
  output logic [10:0] left,
  output logic [10:0] left_after,

  // DRAIN END AND FREED PARENTS
  input  logic        resume_valid,
  input  logic [5:0]  resume_parent,
  input  logic [6:0]  resume_block,
  input  logic        free_valid,
  input  logic [5:0]  free_parent
);

  typedef struct packed {
    logic        valid;
    logic [5:0]  parent;
    logic [6:0]  block;
    logic [10:0] left;
  } update_t;

  // MACRO
  // Only update_now is ever written. update_last is the word written on the edge
  // that also sampled the read now at the macro output, so the output misses it.
  update_t     update_now;
  update_t     update_last;
  logic [63:0] rdata;

  regfile_64x64 u_regfile (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_parent),
    .rdata (rdata),
    .wen   (update_now.valid),
    .waddr (update_now.parent),
    .wdata ({46'd0, update_now.block, update_now.left})
  );

  // RESUME POINTS
  // The release engine owns the next expected block while it drains a parent and
  // hands it back here. It never writes the macro.
  logic [63:0]      resumed;
  logic [63:0][6:0] resume_at;

  // The resume point of the next stage 4 item is read a cycle ahead, like the macro.
  logic       view_resumed;
  logic [6:0] view_resume_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_resumed <= 1'b0;
    end else begin
      view_resumed <= (resumed[read_parent] | (resume_valid & (resume_parent == read_parent)))
                    & ~(commit & bypass & (item_parent == read_parent))
                    & ~(free_valid & (free_parent == read_parent));
    end
  end

  always_ff @(posedge clk) begin
    view_resume_at <= (resume_valid && resume_parent == read_parent) ? resume_block : resume_at[read_parent];
  end

  // CURRENT STATE
  logic [10:0] resume_left;

  assign resume_left = request_length + 11'(item_lane) - {view_resume_at, 4'd0};

  always_comb begin
    if (parent_new) begin
      expected = '0;
      left = request_length;
    end else if (view_resumed) begin
      expected = view_resume_at;
      left = resume_left;
    end else if (update_now.valid && update_now.parent == item_parent) begin
      expected = update_now.block;
      left = update_now.left;
    end else if (update_last.valid && update_last.parent == item_parent) begin
      expected = update_last.block;
      left = update_last.left;
    end else begin
      expected = rdata[17:11];
      left = rdata[10:0];
    end
  end

  // DECISION
  logic live;
  logic in_order;

  assign live = item_valid & ~parent_failed;
  assign in_order = item_block == expected;
  assign fail = live & item_fail;
  assign abort = fail & ~parent_draining;
  assign bypass = live & ~item_fail & ~parent_draining & in_order;
  assign buffer = live & ~item_fail & (parent_draining | ~in_order);
  assign drain = bypass & next_buffered;
  assign left_after = left - 11'(item_dwords);

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_now.valid <= 1'b0;
      update_last.valid <= 1'b0;
    end else begin
      update_now.valid <= commit & bypass;
      update_last.valid <= update_now.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && bypass) begin
      update_now.parent <= item_parent;
      update_now.block <= item_next_block;
      update_now.left <= left_after;
    end
    update_last.parent <= update_now.parent;
    update_last.block <= update_now.block;
    update_last.left <= update_now.left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resumed <= '0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        if (resume_valid && resume_parent == 6'(p)) begin
          resumed[p] <= 1'b1;
        end else if (commit && bypass && item_parent == 6'(p)) begin
          resumed[p] <= 1'b0;
        end else if (free_valid && free_parent == 6'(p)) begin
          resumed[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (resume_valid && resume_parent == 6'(p)) begin
        resume_at[p] <= resume_block;
      end
    end
  end

endmodule
