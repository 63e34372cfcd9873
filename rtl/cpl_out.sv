// Completion output register with a skid entry, so that cpl_ready reaches no logic but these flops.
module cpl_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,      // drives only cpl_valid
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [55:0]  in_hdr,
  input  logic [15:0]  in_dw_en,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [511:0] in_data,
  output logic         in_ready,

  output logic         cpl_valid,
  output logic [127:0] cpl_hdr,
  output logic [511:0] cpl_data,
  output logic [15:0]  cpl_dw_en,
  output logic         cpl_sop,
  output logic         cpl_eop,
  input  logic         cpl_ready
);

  typedef struct packed {
    logic [55:0] hdr;
    logic [15:0] dw_en;
    logic        sop;
    logic        eop;
  } frame_t;

  frame_t       in_frame;
  frame_t       main_frame;
  frame_t       skid_frame;
  logic [511:0] main_data;
  logic [511:0] skid_data;
  logic         main_valid;
  logic         skid_valid;
  logic         main_free;
  logic         main_load;
  logic         skid_load;

  assign in_frame = '{hdr: in_hdr, dw_en: in_dw_en, sop: in_sop, eop: in_eop};
  assign in_ready = ~skid_valid;
  assign main_free = ~main_valid | cpl_ready;
  assign main_load = main_free & (skid_valid | in_valid);
  assign skid_load = ~main_free & in_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | in_valid;
        skid_valid <= 1'b0;
      end else if (in_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // BEAT REGISTERS
  // Both entries are clocked through gates, so that cpl_ready drives two gate
  // enables rather than every bit. The framing and header of the output entry
  // are reset, so that no output but the payload is unknown after reset.
  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_frame <= '0;
    end else begin
      main_frame <= skid_valid ? skid_frame : in_frame;
    end
  end

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_frame <= in_frame;
    skid_data <= in_data;
  end

  // OUTPUTS
  // The valid output falls with the reset itself, before any clock edge.
  assign cpl_valid = main_valid & port_rst_n;
  assign cpl_hdr = {72'd0, main_frame.hdr};
  assign cpl_dw_en = main_frame.dw_en;
  assign cpl_sop = main_frame.sop;
  assign cpl_eop = main_frame.eop;
  assign cpl_data = main_data;

endmodule
