module slc_ecc72_decode (
  input  logic [63:0] data_in,
  input  logic [7:0]  syndrome,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // the same matrix as the encoder, read by column here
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

  // syndromes of a single flip, as a table over all 256 syndromes
  function automatic logic [255:0] single_syndromes();
    logic [255:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 64; i++) begin
      table_bits[{ROWS[7][i], ROWS[6][i], ROWS[5][i], ROWS[4][i], ROWS[3][i], ROWS[2][i], ROWS[1][i], ROWS[0][i]}] = 1'b1;
    end
    for (int j = 0; j < 8; j++) begin
      table_bits[1 << j] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [255:0] SINGLE = single_syndromes();

  logic [63:0] data_flip;
  logic        error;
  logic        single;

  // syndrome match per codeword bit
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data_flip[i] = syndrome == {ROWS[7][i], ROWS[6][i], ROWS[5][i], ROWS[4][i], ROWS[3][i], ROWS[2][i], ROWS[1][i], ROWS[0][i]};
    end
  end

  assign error = |syndrome;
  assign single = SINGLE[syndrome];

  assign data = data_in ^ data_flip;
  assign corrected = single;
  assign uncorrectable = error & ~single;

endmodule
