// expect: req0_ready
// Both resets are held released from the start, so the registers keep their unknown start.
module xcheck_case;

  initial begin
    force xcheck_tb.rst_core_n = 1'b1;
    force xcheck_tb.rst_ref_n = 1'b1;
  end

endmodule
