module slc_data_inject (
  input  logic         enable,
  input  logic [2:0]   word,
  input  logic [6:0]   position,
  input  logic         double,
  input  logic [511:0] data_in,
  input  logic [63:0]  check_in,
  output logic [511:0] data_out,
  output logic [63:0]  check_out
);

  logic [6:0]  second;
  logic [71:0] flip;

  // the second flip wraps from codeword bit 71 to bit 0
  assign second = (position == 7'd71) ? 7'd0 : position + 7'd1;

  always_comb begin
    for (int b = 0; b < 72; b++) begin
      flip[b] = (position == 7'(b)) | (double & (second == 7'(b)));
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (enable && word == 3'(w)) begin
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
