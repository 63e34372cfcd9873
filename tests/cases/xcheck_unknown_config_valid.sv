// expect: cfg_in_ready
// An unknown cfg_in_valid for 20 cycles of the idle phase leaves the configuration unit's state unknown.
module xcheck_case;

  initial begin
    #200;
    force xcheck_tb.cfg_in_valid = 1'bx;
    #20;
    release xcheck_tb.cfg_in_valid;
  end

endmodule
