module slc_data_retention (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       wake_valid,
  input  logic [1:0] wake_group,
  input  logic [3:0] sleep_group,
  input  logic [3:0] awake_groups,
  output logic [3:0] ret_req
);

  // a wake wins over a sleep in the same cycle, and a group leaves retention as soon as its sleep request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_req <= '0;
    end
    else begin
      for (int g = 0; g < 4; g++) begin
        if (wake_valid && wake_group == 2'(g)) begin
          ret_req[g] <= 1'b0;
        end
        else if (!sleep_group[g]) begin
          ret_req[g] <= 1'b0;
        end
        else if (!awake_groups[g]) begin
          ret_req[g] <= 1'b1;
        end
      end
    end
  end

endmodule
