module slc_top_fill_request
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // fill requests from the tag partition
  input  logic                 fill_req_valid,
  input  logic [37:6]          fill_req_addr,
  input  logic [FILL_ID_W-1:0] fill_req_id,

  // memory read port
  output logic                 mem_rd_valid,
  input  logic                 mem_rd_ready,
  output logic [37:6]          mem_rd_addr,
  output logic [FILL_ID_W-1:0] mem_rd_id
);

  // one entry per buffer line of the four data partitions, so it never overflows
  localparam int DEPTH = PARTS * BUF_LINES;
  localparam int ENTRY_W = LINE_W + FILL_ID_W;

  logic [ENTRY_W-1:0] head;

  // the occupancy is not needed, the tag partition holds the credits
  /* verilator lint_off PINCONNECTEMPTY */
  slc_top_queue #(
    .WIDTH(ENTRY_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(fill_req_valid),
    .push_data({fill_req_addr, fill_req_id}),
    .out_valid(mem_rd_valid),
    .out_ready(mem_rd_ready),
    .out_data(head),
    .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {mem_rd_addr, mem_rd_id} = head;

endmodule
