// expect: fab_cpl0_credit
// An unknown fab_cpl0_valid for one cycle of the idle phase reaches slice 0's receive queue and its credit return.
module xcheck_case;

  initial begin
    #200;
    force xcheck_tb.fab_cpl0_valid = 1'bx;
    #1;
    release xcheck_tb.fab_cpl0_valid;
  end

endmodule
