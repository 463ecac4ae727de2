module slc_top_response_queue
  import slc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // read beats of the four data partitions, zero when not valid
  input  logic [PARTS-1:0]        rd_valid,
  input  logic [PARTS*ID_W-1:0]   rd_id,
  input  logic [PARTS*BEAT_W-1:0] rd_data,
  input  logic [PARTS-1:0]        rd_last,
  input  logic [PARTS-1:0]        rd_err,

  // response port
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [ID_W-1:0]         rsp_id,
  output logic [BEAT_W-1:0]       rsp_data,
  output logic                    rsp_last,
  output logic                    rsp_err,

  // credit to the tag partition
  output logic                    rsp_credit
);

  localparam int ENTRY_W = ID_W + BEAT_W + 2;

  logic                beat_valid;
  logic [ID_W-1:0]     beat_id;
  logic [BEAT_W-1:0]   beat_data;
  logic                beat_last;
  logic                beat_err;
  logic [ENTRY_W-1:0]  head;

  // or of the partition beats
  // the pipeline never lets two partitions drive a beat in one cycle
  always_comb begin
    beat_id = '0;
    beat_data = '0;
    for (int p = 0; p < PARTS; p++) begin
      beat_id = beat_id | rd_id[p*ID_W +: ID_W];
      beat_data = beat_data | rd_data[p*BEAT_W +: BEAT_W];
    end
  end

  assign beat_valid = |rd_valid;
  assign beat_last = |rd_last;
  assign beat_err = |rd_err;

  // the queue entries are the response register
  // the occupancy is not needed, the tag partition holds the credits
  /* verilator lint_off PINCONNECTEMPTY */
  slc_top_queue #(
    .WIDTH(ENTRY_W),
    .DEPTH(RSP_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(beat_valid),
    .push_data({beat_id, beat_last, beat_err, beat_data}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data(head),
    .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {rsp_id, rsp_last, rsp_err, rsp_data} = head;

  // credit per beat popped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 1'b0;
    end
    else begin
      rsp_credit <= rsp_valid && rsp_ready;
    end
  end

endmodule
