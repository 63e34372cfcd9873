// One register stage of a west channel between the top and the slices.
module relay_stage #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [VALID_WIDTH-1:0] valid_d,
  input  logic [DATA_WIDTH-1:0]  data_d,
  output logic [VALID_WIDTH-1:0] valid_q,
  output logic [DATA_WIDTH-1:0]  data_q
);

  logic data_clk;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_d;
    end
  end

  // DATA BITS
  // The data flops load only beside a valid bit and hold otherwise, so they need no reset.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|valid_d),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_d;
  end

endmodule
