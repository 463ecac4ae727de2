module slc_top_ack_queue
  import slc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // acknowledges from the tag partition
  input  logic            tag_ack_valid,
  input  logic [ID_W-1:0] tag_ack_id,
  input  logic            tag_ack_hit,
  input  logic            tag_ack_dirty,
  input  logic            tag_ack_err,

  // acknowledge port
  output logic            ack_valid,
  input  logic            ack_ready,
  output logic [ID_W-1:0] ack_id,
  output logic            ack_hit,
  output logic            ack_dirty,
  output logic            ack_err,

  // credit to the tag partition
  output logic            ack_credit
);

  localparam int ENTRY_W = ID_W + 3;

  logic [ENTRY_W-1:0] head;

  // the occupancy is not needed, the tag partition holds the credits
  /* verilator lint_off PINCONNECTEMPTY */
  slc_top_queue #(
    .WIDTH(ENTRY_W),
    .DEPTH(ACK_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(tag_ack_valid),
    .push_data({tag_ack_id, tag_ack_hit, tag_ack_dirty, tag_ack_err}),
    .out_valid(ack_valid),
    .out_ready(ack_ready),
    .out_data(head),
    .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {ack_id, ack_hit, ack_dirty, ack_err} = head;

  // credit per acknowledge popped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_credit <= 1'b0;
    end
    else begin
      ack_credit <= ack_valid && ack_ready;
    end
  end

endmodule
