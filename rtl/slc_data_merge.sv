module slc_data_merge (
  input  logic [511:0] line_data,
  input  logic [7:0]   line_poison,
  input  logic         inject,
  input  logic [2:0]   inject_word,
  input  logic [6:0]   inject_position,
  input  logic         inject_double,
  output logic [511:0] row_data,
  output logic [63:0]  row_check
);

  logic [63:0] check;
  logic [7:0]  word_hit;
  logic [71:0] flip;

  // encode and poison
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [7:0] computed;

    slc_ecc72_encode u_encode (
      .data(line_data[64*w +: 64]),
      .check(computed)
    );

    assign check[8*w +: 8] = line_poison[w] ? (computed ^ slc_pkg::POISON_SYNDROME) : computed;
  end

  // injection, never into a poisoned word, whose check byte two more flips could turn into a correctable one
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_hit[w] = inject & (inject_word == 3'(w)) & ~line_poison[w];
    end
  end

  slc_data_flip u_flip (
    .position(inject_position),
    .double(inject_double),
    .flip(flip)
  );

  slc_data_inject u_inject (
    .word_hit(word_hit),
    .flip(flip),
    .data_in(line_data),
    .check_in(check),
    .data_out(row_data),
    .check_out(row_check)
  );

endmodule
