// Tag table with one entry per read piece, written by steer and read for every completion beat.
module tag_table
  import mattoon_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_valid,
  input  logic [7:0] write_tag,
  input  tag_entry_t write_entry,

  input  logic       read_valid,
  input  logic [7:0] read_tag,
  output tag_entry_t read_entry      // from the cycle after the read until the next read
);

  // BANKS
  // Tag bit 7 picks the bank.
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    regfile_128x64 u_regfile (
      .clk   (clk),
      .ren   (read_valid & (read_tag[7] == 1'(b))),
      .raddr (read_tag[6:0]),
      .rdata (bank_rdata[b]),
      .wen   (write_valid & (write_tag[7] == 1'(b))),
      .waddr (write_tag[6:0]),
      .wdata (write_entry)
    );
  end

  // READ DATA
  // The macro output is only relied on in the cycle after the read, so it is
  // copied then and the copy serves a beat that waits in stage 2.
  logic       read_fresh;
  logic       read_bank;
  tag_entry_t fresh_entry;
  tag_entry_t held_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fresh <= 1'b0;
    end else begin
      read_fresh <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_tag[7];
    end
  end

  assign fresh_entry = read_bank ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    if (read_fresh) begin
      held_entry <= fresh_entry;
    end
  end

  assign read_entry = read_fresh ? fresh_entry : held_entry;

endmodule
