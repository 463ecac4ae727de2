module slc_tag_rows (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [6:0]  rd_set,
  output logic [15:0] rd_dirty,
  output logic [14:0] rd_plru,
  input  logic        wr_en,
  input  logic [6:0]  wr_set,
  input  logic [15:0] wr_dirty,
  input  logic [14:0] wr_plru
);

  logic [15:0] dirty_rows [128];
  logic [14:0] plru_rows [128];

  for (genvar r = 0; r < 128; r++) begin : g_row
    logic        row_clk;
    logic [15:0] row_dirty;
    logic [14:0] row_plru;

    slc_clock_gate u_gate (
      .clk(clk),
      .enable(wr_en && wr_set == 7'(r)),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_dirty <= wr_dirty;
      row_plru <= wr_plru;
    end

    assign dirty_rows[r] = row_dirty;
    assign plru_rows[r] = row_plru;
  end

  assign rd_dirty = dirty_rows[rd_set];
  assign rd_plru = plru_rows[rd_set];

endmodule
