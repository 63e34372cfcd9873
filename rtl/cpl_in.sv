// Receive queue for fabric completion beats and the credits that pace them.
module cpl_in
  import mattoon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_ready,

  input  logic         fab_cpl_valid,
  input  logic [127:0] fab_cpl_hdr,
  input  logic [511:0] fab_cpl_data,
  output logic         fab_cpl_credit,

  output logic         head_valid,
  output logic [9:0]   head_tag,
  output logic [2:0]   head_status,
  output logic [9:0]   head_offset,
  output logic [4:0]   head_count,
  output logic         head_poisoned,
  output logic [511:0] head_data,
  input  logic         pop
);

  localparam int DEPTH = CPL_QUEUE_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [9:0] tag;
    logic [2:0] status;
    logic [9:0] offset;
    logic [4:0] count;
    logic       poisoned;
  } beat_hdr_t;

  fab_cpl_hdr_t in_hdr;
  beat_hdr_t    in_fields;

  assign in_hdr = fab_cpl_hdr;
  assign in_fields = '{tag: in_hdr.tag, status: in_hdr.status, offset: in_hdr.offset,
                       count: in_hdr.count, poisoned: in_hdr.poisoned};

  // QUEUE
  // The head is read straight from the entry flops, so a beat written into an
  // empty queue is at the head in the next cycle and leaves it from there.
  beat_hdr_t           entry_hdr [DEPTH];
  logic [511:0]        entry_data [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                push;
  logic                take;

  assign push = fab_cpl_valid;
  assign take = pop & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(take);
    end
  end

  // Each entry has its own clock gate, opened by the write into it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    beat_hdr_t    stored_hdr;
    logic [511:0] stored_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == PTR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_hdr <= in_fields;
      stored_data <= fab_cpl_data;
    end

    assign entry_hdr[e] = stored_hdr;
    assign entry_data[e] = stored_data;
  end

  beat_hdr_t head_fields;

  always_comb begin
    head_fields = '0;
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_ptr == PTR_BITS'(e)) begin
        head_fields = entry_hdr[e];
        head_data = entry_data[e];
      end
    end
  end

  assign head_valid = count != '0;
  assign head_tag = head_fields.tag;
  assign head_status = head_fields.status;
  assign head_offset = head_fields.offset;
  assign head_count = head_fields.count;
  assign head_poisoned = head_fields.poisoned;

  // CREDITS
  // Every entry starts as a credit owed to the fabric, so the first pulses after
  // the link comes up are the initial credits. A beat that leaves the queue can
  // be paid back in the same cycle.
  logic [PTR_BITS:0] owed;
  logic              send;

  assign send = link_ready & ((owed != '0) | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= (PTR_BITS + 1)'(DEPTH);
      fab_cpl_credit <= 1'b0;
    end else begin
      owed <= owed + (PTR_BITS + 1)'(take) - (PTR_BITS + 1)'(send);
      fab_cpl_credit <= send;
    end
  end

endmodule
