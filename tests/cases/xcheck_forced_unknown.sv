`timescale 1ns/1ps

// a second root beside the harness that holds one control output unknown well after reset
module xcheck_forced_unknown;
  initial begin
    #200;
    force xcheck_tb.dut.hresp = 1'bx;
  end
endmodule
