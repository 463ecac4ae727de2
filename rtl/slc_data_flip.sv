module slc_data_flip (
  input  logic [6:0]  position,
  input  logic        double,
  output logic [71:0] flip
);

  // the second flip wraps from bit 71 to bit 0. Each bit compares the position with constants, which keeps an
  // adder off the path to the macros. Position 127 is out of range and wraps to bit 0 as well, as position + 1 does in seven bits.
  always_comb begin
    for (int b = 0; b < 72; b++) begin
      flip[b] = (position == 7'(b)) | (double & (position == 7'((b + 71) % 72)));
    end
    flip[0] = flip[0] | (double & (position == 7'd127));
  end

endmodule
