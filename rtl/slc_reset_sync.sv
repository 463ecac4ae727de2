module slc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  logic meta;

  // the pin clears both stages at once and its release is taken through two flops,
  // so the level is in reset from the moment the pin falls, even before its clock runs
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      meta <= 1'b0;
      rst_n <= 1'b0;
    end
    else begin
      meta <= 1'b1;
      rst_n <= meta;
    end
  end

endmodule
