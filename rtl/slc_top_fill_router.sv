module slc_top_fill_router
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // memory fill port
  input  logic                 mem_fill_valid,
  output logic                 mem_fill_ready,
  input  logic [FILL_ID_W-1:0] mem_fill_id,
  input  logic [BEAT_W-1:0]    mem_fill_data,
  input  logic                 mem_fill_err,
  input  logic                 mem_fill_last,

  // fill beats to the data partitions
  output logic [PARTS-1:0]     fill_valid,
  output logic [1:0]           fill_line,
  output logic                 fill_last,
  output logic [BEAT_W-1:0]    fill_data,
  output logic                 fill_err
);

  logic accept;

  assign accept = mem_fill_valid && mem_fill_ready;

  // ready from the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_fill_ready <= 1'b0;
      fill_valid <= '0;
    end
    else begin
      mem_fill_ready <= 1'b1;
      fill_valid <= accept ? PARTS'(1) << mem_fill_id[3:2] : '0;
    end
  end

  // beat register shared by the four partitions
  // it takes the pins in every cycle, since mem_fill_valid is an input and may not drive a clock gate,
  // and the partitions look at it only with fill_valid
  always_ff @(posedge clk) begin
    fill_line <= mem_fill_id[1:0];
    fill_last <= mem_fill_last;
    fill_data <= mem_fill_data;
    fill_err <= mem_fill_err;
  end

endmodule
