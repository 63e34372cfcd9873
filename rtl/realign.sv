// Dword rotation of fabric payload into address-aligned lanes, with the overflow carried to the next beat.
module realign (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [511:0] data,             // payload from lane 0
  input  logic [3:0]   shift,            // lane of the piece's first dword
  input  logic         poisoned,
  input  logic         use_carry,        // lanes below shift come from the previous beat
  input  logic         load,             // keep this beat's overflow for the next one

  output logic [511:0] aligned,
  output logic         aligned_poisoned
);

  // ROTATION
  logic [511:0] step1;
  logic [511:0] step2;
  logic [511:0] step3;
  logic [511:0] rotated;

  assign step1 = shift[0] ? {data[479:0], data[511:480]} : data;
  assign step2 = shift[1] ? {step1[447:0], step1[511:448]} : step1;
  assign step3 = shift[2] ? {step2[383:0], step2[511:384]} : step2;
  assign rotated = shift[3] ? {step3[255:0], step3[511:256]} : step3;

  // CARRY
  // Lane 15 never lies below the shift, so the carry holds lanes 0 to 14.
  logic [479:0] carry;
  logic         carry_poisoned;
  logic         carry_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= rotated[479:0];
    carry_poisoned <= poisoned;
  end

  // LANE SELECT
  for (genvar lane = 0; lane < 15; lane++) begin : g_lane
    assign aligned[32*lane +: 32] = (use_carry && 4'(lane) < shift) ? carry[32*lane +: 32] : rotated[32*lane +: 32];
  end
  assign aligned[511:480] = rotated[511:480];

  assign aligned_poisoned = poisoned | (use_carry & carry_poisoned);

endmodule
