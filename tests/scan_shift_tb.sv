// Shifts a pattern through every scan chain of a placed netlist from an unknown start.
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;   // scan shift at 100 MHz
  localparam int STATE_CHECKS = 16;
  localparam int EDGES = 2 * MAX_LENGTH + STATE_CHECKS;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0][MAX_LENGTH-1:0] state;

  int load_errors [CHAINS];
  int load_first [CHAINS];
  int unload_errors [CHAINS];
  int unload_first [CHAINS];
  int compared [CHAINS];

  scan_harness harness (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .state     (state)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // A hash of chain and bit index, so that no shift of one chain's stream
  // matches itself or another chain's.
  function automatic logic pattern(int chain, int index);
    int unsigned hash;
    hash = (index + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    hash ^= hash >> 15;
    hash *= 32'h2c1b3c6d;
    hash ^= hash >> 13;
    return hash[7];
  endfunction

  // Each scan flop drives QN, so after shifting, flop i holds the bit that
  // entered i + 1 edges ago, inverted i + 1 times.
  task automatic check_state(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (state[chain][position] !== (pattern(chain, edges - 1 - position) ^ ((position + 1) % 2 == 1))) begin
          if (load_errors[chain] == 0) begin
            load_first[chain] = position;
          end
          load_errors[chain]++;
        end
      end
    end
  endtask

  task automatic check_scan_out(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > 0 && edges >= LENGTH[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern(chain, edges - LENGTH[chain]) ^ (LENGTH[chain] % 2 == 1))) begin
          if (unload_errors[chain] == 0) begin
            unload_first[chain] = edges;
          end
          unload_errors[chain]++;
        end
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge. The state of
  // every flop is checked on STATE_CHECKS edges after the longest chain is full.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_errors[chain] = 0;
      load_first[chain] = -1;
      unload_errors[chain] = 0;
      unload_first[chain] = -1;
      compared[chain] = 0;
      scan_in[chain] = pattern(chain, 0);
    end
    for (int edges = 1; edges <= EDGES; edges++) begin
      @(negedge clk);
      check_scan_out(edges);
      if (edges >= MAX_LENGTH && edges < MAX_LENGTH + STATE_CHECKS) begin
        check_state(edges);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edges);
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > 0) begin
        $display("CHAIN %0d LENGTH %0d LOAD_ERRORS %0d LOAD_FIRST %0d UNLOAD_ERRORS %0d UNLOAD_FIRST %0d COMPARED %0d",
                 chain, LENGTH[chain], load_errors[chain], load_first[chain], unload_errors[chain], unload_first[chain],
                 compared[chain]);
      end
    end
    $display("SCAN SHIFT DONE edges %0d", EDGES);
    $finish;
  end

endmodule
