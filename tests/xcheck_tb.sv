// Four-state check that no control output of mattoon_p2p is unknown once reset has acted.
module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real REF_PERIOD_NS = 10.0;
  localparam real REF_PHASE_NS = 0.37;   // clk_ref is asynchronous to clk_core
  localparam int RESET_REF_CYCLES = 10;
  localparam int ACTED_REF_EDGES = 4;    // edges of each clock before outputs are judged
  localparam int IDLE_CYCLES = 1500;     // about three tracker sweeps
  localparam int AFTER_CONFIG_CYCLES = 200;
  localparam int ACK_TIMEOUT_CYCLES = 500;
  localparam int CONTROLS = 34;

  // PORTS
  logic          clk_core = 1'b0;
  logic          clk_ref = 1'b0;
  logic          rst_core_n = 1'bx;
  logic          rst_ref_n = 1'bx;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [101:0]  scan_in = '0;
  logic [101:0]  scan_out;
  logic          cfg_in_valid = 1'b0;
  logic [63:0]   cfg_in_data = '0;
  logic          cfg_in_ready;
  logic          cfg_out_valid;
  logic [63:0]   cfg_out_data;
  logic          cfg_out_ready = 1'b1;

  logic          req0_valid = 1'b0;
  logic [191:0]  req0_hdr = '0;
  logic          req0_ready;
  logic          req0_np_ready;
  logic          fab_req0_valid;
  logic [207:0]  fab_req0_hdr;
  logic          fab_req0_credit = 1'b0;
  logic          fab_req0_np_credit = 1'b0;
  logic          fab_link0_ready;
  logic          fab_cpl0_valid = 1'b0;
  logic [127:0]  fab_cpl0_hdr = '0;
  logic [511:0]  fab_cpl0_data = '0;
  logic          fab_cpl0_credit;
  logic          cpl0_valid;
  logic [127:0]  cpl0_hdr;
  logic [511:0]  cpl0_data;
  logic [15:0]   cpl0_dw_en;
  logic          cpl0_sop;
  logic          cpl0_eop;
  logic          cpl0_ready = 1'b1;

  logic          req1_valid = 1'b0;
  logic [191:0]  req1_hdr = '0;
  logic          req1_ready;
  logic          req1_np_ready;
  logic          fab_req1_valid;
  logic [207:0]  fab_req1_hdr;
  logic          fab_req1_credit = 1'b0;
  logic          fab_req1_np_credit = 1'b0;
  logic          fab_link1_ready;
  logic          fab_cpl1_valid = 1'b0;
  logic [127:0]  fab_cpl1_hdr = '0;
  logic [511:0]  fab_cpl1_data = '0;
  logic          fab_cpl1_credit;
  logic          cpl1_valid;
  logic [127:0]  cpl1_hdr;
  logic [511:0]  cpl1_data;
  logic [15:0]   cpl1_dw_en;
  logic          cpl1_sop;
  logic          cpl1_eop;
  logic          cpl1_ready = 1'b1;

  logic          req2_valid = 1'b0;
  logic [191:0]  req2_hdr = '0;
  logic          req2_ready;
  logic          req2_np_ready;
  logic          fab_req2_valid;
  logic [207:0]  fab_req2_hdr;
  logic          fab_req2_credit = 1'b0;
  logic          fab_req2_np_credit = 1'b0;
  logic          fab_link2_ready;
  logic          fab_cpl2_valid = 1'b0;
  logic [127:0]  fab_cpl2_hdr = '0;
  logic [511:0]  fab_cpl2_data = '0;
  logic          fab_cpl2_credit;
  logic          cpl2_valid;
  logic [127:0]  cpl2_hdr;
  logic [511:0]  cpl2_data;
  logic [15:0]   cpl2_dw_en;
  logic          cpl2_sop;
  logic          cpl2_eop;
  logic          cpl2_ready = 1'b1;

  logic          req3_valid = 1'b0;
  logic [191:0]  req3_hdr = '0;
  logic          req3_ready;
  logic          req3_np_ready;
  logic          fab_req3_valid;
  logic [207:0]  fab_req3_hdr;
  logic          fab_req3_credit = 1'b0;
  logic          fab_req3_np_credit = 1'b0;
  logic          fab_link3_ready;
  logic          fab_cpl3_valid = 1'b0;
  logic [127:0]  fab_cpl3_hdr = '0;
  logic [511:0]  fab_cpl3_data = '0;
  logic          fab_cpl3_credit;
  logic          cpl3_valid;
  logic [127:0]  cpl3_hdr;
  logic [511:0]  cpl3_data;
  logic [15:0]   cpl3_dw_en;
  logic          cpl3_sop;
  logic          cpl3_eop;
  logic          cpl3_ready = 1'b1;

  mattoon_p2p dut (.*);

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(REF_PHASE_NS);
    forever #(REF_PERIOD_NS / 2.0) clk_ref = ~clk_ref;
  end

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] control;
  string name [CONTROLS] = '{
    "cfg_in_ready", "cfg_out_valid",
    "req0_ready", "req0_np_ready", "fab_req0_valid", "fab_link0_ready", "fab_cpl0_credit", "cpl0_valid", "cpl0_sop", "cpl0_eop",
    "req1_ready", "req1_np_ready", "fab_req1_valid", "fab_link1_ready", "fab_cpl1_credit", "cpl1_valid", "cpl1_sop", "cpl1_eop",
    "req2_ready", "req2_np_ready", "fab_req2_valid", "fab_link2_ready", "fab_cpl2_credit", "cpl2_valid", "cpl2_sop", "cpl2_eop",
    "req3_ready", "req3_np_ready", "fab_req3_valid", "fab_link3_ready", "fab_cpl3_credit", "cpl3_valid", "cpl3_sop", "cpl3_eop"
  };

  assign control = {
    cpl3_eop, cpl3_sop, cpl3_valid, fab_cpl3_credit, fab_link3_ready, fab_req3_valid, req3_np_ready, req3_ready,
    cpl2_eop, cpl2_sop, cpl2_valid, fab_cpl2_credit, fab_link2_ready, fab_req2_valid, req2_np_ready, req2_ready,
    cpl1_eop, cpl1_sop, cpl1_valid, fab_cpl1_credit, fab_link1_ready, fab_req1_valid, req1_np_ready, req1_ready,
    cpl0_eop, cpl0_sop, cpl0_valid, fab_cpl0_credit, fab_link0_ready, fab_req0_valid, req0_np_ready, req0_ready,
    cfg_out_valid, cfg_in_ready
  };

  // JUDGING
  // Outputs are sampled on every rising edge of clk_core from the point where
  // both resets have seen ACTED_REF_EDGES edges of each clock.
  string phase = "start";
  bit judging = 1'b0;
  int cycle = 0;
  int judged_from = -1;
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  string first_phase [CONTROLS];
  int known_from [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
      first_phase[i] = "none";
      known_from[i] = -1;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        known_from[i] = -1;
        if (judging) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
            first_phase[i] = phase;
          end
          unknown_cycles[i]++;
        end
      end else if (known_from[i] < 0) begin
        known_from[i] = cycle;
      end
    end
  end

  // CONFIGURATION
  int refused_words = 0;

  task automatic send_word(logic [63:0] word);
    int waited = 0;
    cfg_in_valid <= 1'b1;
    cfg_in_data <= word;
    do begin
      @(posedge clk_core);
      waited++;
    end while (cfg_in_ready !== 1'b1 && waited < ACK_TIMEOUT_CYCLES);
    if (cfg_in_ready !== 1'b1) begin
      refused_words++;
    end
    cfg_in_valid <= 1'b0;
    cfg_in_data <= '0;
  endtask

  // The answer must come as one known word with the expected code.
  task automatic await_answer(logic [3:0] code, string what);
    int waited = 0;
    while (cfg_out_valid !== 1'b1 && waited < ACK_TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (refused_words > 0) begin
      $display("CONFIG %s NOT_ACCEPTED %0d words", what, refused_words);
    end else if (cfg_out_valid !== 1'b1) begin
      $display("CONFIG %s NO_ANSWER after %0d cycles", what, waited);
    end else if ($isunknown(cfg_out_data) || cfg_out_data[63:60] !== code) begin
      $display("CONFIG %s WRONG_ANSWER %h", what, cfg_out_data);
    end else begin
      $display("CONFIG %s ANSWERED %h after %0d cycles", what, cfg_out_data, waited);
    end
    @(posedge clk_core);
  endtask

  // SEQUENCE
  // Registers and memories start unknown and the resets undriven. Both resets
  // are asserted together and released on a falling edge of clk_core.
  initial begin
    #(3.3 * CORE_PERIOD_NS);
    phase = "reset";
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    repeat (ACTED_REF_EDGES) @(posedge clk_ref);
    @(posedge clk_core);
    judging = 1'b1;
    judged_from = cycle;
    repeat (RESET_REF_CYCLES - ACTED_REF_EDGES) @(posedge clk_ref);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_core);

    phase = "config";
    send_word({4'h1, 52'd0, 8'h00});
    send_word(64'd1000);
    await_answer(4'h9, "register_write");
    refused_words = 0;
    send_word({4'h2, 52'd0, 8'd0});
    send_word(64'h0000_0000_8000_0000);
    send_word(64'h0000_0000_8000_f000);
    send_word(64'h0000_0000_0000_0001);
    await_answer(4'hA, "window_write");

    phase = "after_config";
    repeat (AFTER_CONFIG_CYCLES) @(posedge clk_core);

    // REPORT
    for (int i = 0; i < CONTROLS; i++) begin
      $display("OUTPUT %s UNKNOWN_CYCLES %0d FIRST %0d PHASE %s KNOWN_FROM %0d", name[i], unknown_cycles[i],
               first_unknown[i], first_phase[i], known_from[i]);
    end
    $display("XCHECK DONE cycles %0d judged_from %0d", cycle, judged_from);
    $finish;
  end

endmodule
