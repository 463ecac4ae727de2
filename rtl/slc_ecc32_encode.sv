module slc_ecc32_encode (
  input  logic [25:0] data,
  output logic [5:0]  check
);

  // hsiao code: twenty columns of weight three, then six of weight five
  localparam logic [5:0] COLUMN [26] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19, 6'h1A, 6'h1C,
    6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C, 6'h31, 6'h32, 6'h34, 6'h38,
    6'h1F, 6'h2F, 6'h37, 6'h3B, 6'h3D, 6'h3E
  };

  always_comb begin
    check = '0;
    for (int i = 0; i < 26; i++) begin
      check = check ^ (COLUMN[i] & {6{data[i]}});
    end
  end

endmodule
