module slc_ecc72_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao (72,64) rows: the 56 weight-3 columns, then the eight rotations of 8'h1F
  localparam logic [63:0] ROWS [8] = '{
    64'hF104225844B12CB7,
    64'hE30844A88952555B,
    64'hC710893112649A6D,
    64'h8F2111C22388E38E,
    64'h1F421E043C0F03F0,
    64'h3E83E007C00FFC00,
    64'h7CFC0007FFF00000,
    64'hF8FFFFF800000000
  };

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & ROWS[j]);
    end
  end

endmodule
