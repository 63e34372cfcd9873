// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // Held released in test mode, so that scan controls every flop behind it
  assign rst_n_out = second_n | scan_mode;

endmodule
