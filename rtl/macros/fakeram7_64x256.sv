// Simulation model of the kit's 64x256 single-port SRAM macro.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // Read data is unknown after a write or an unknown control, because the macro promises no
  // read-during-write behaviour. It holds while the macro is not selected.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
