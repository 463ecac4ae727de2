module slc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  // the pin is sampled like any other input, so every flop stays a plain d flop that scan can replace
  slc_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(rst_n)
  );

endmodule
