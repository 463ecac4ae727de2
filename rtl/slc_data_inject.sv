module slc_data_inject (
  input  logic [7:0]   word_hit,
  input  logic [71:0]  flip,
  input  logic [511:0] data_in,
  input  logic [63:0]  check_in,
  output logic [511:0] data_out,
  output logic [63:0]  check_out
);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (word_hit[w]) begin
        data_out[64*w +: 64] = data_in[64*w +: 64] ^ flip[63:0];
        check_out[8*w +: 8] = check_in[8*w +: 8] ^ flip[71:64];
      end
      else begin
        data_out[64*w +: 64] = data_in[64*w +: 64];
        check_out[8*w +: 8] = check_in[8*w +: 8];
      end
    end
  end

endmodule
