// Simulation model of the kit's 64x64 register file macro, one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // A read of the word being written on the same edge returns unknown data, because the macro
  // promises no read-during-write behaviour. This compare takes both ports on one clock, as every
  // wrapper connects them. Read data holds while ren_in is low.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !(wen_in !== 1'b0 && waddr_in == raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
