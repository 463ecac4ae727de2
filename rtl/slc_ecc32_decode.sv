module slc_ecc32_decode (
  input  logic [31:0] entry,
  input  logic [5:0]  syndrome,
  output logic [31:0] corrected,
  output logic        error,
  output logic        fatal
);

  // data columns of the hsiao code; check bit k has the column with bit k alone
  localparam logic [5:0] COLUMN [26] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19, 6'h1A, 6'h1C,
    6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C, 6'h31, 6'h32, 6'h34, 6'h38,
    6'h1F, 6'h2F, 6'h37, 6'h3B, 6'h3D, 6'h3E
  };

  assign error = |syndrome;

  // every odd syndrome is a column, so only an even one is uncorrectable
  assign fatal = error && !(^syndrome);

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      corrected[i] = entry[i] ^ (syndrome == COLUMN[i]);
    end
    for (int k = 0; k < 6; k++) begin
      corrected[26+k] = entry[26+k] ^ (syndrome == 6'(1 << k));
    end
  end

endmodule
