module slc_top_write_spine
  import slc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // write data from the write buffer register, which loads at the edge that ends a cycle with source_load high
  input  logic              source_load,
  input  logic [BEAT_W-1:0] source_wdata,
  input  logic [STRB_W-1:0] source_wstrb,

  // write data to one row of data partitions, a cycle after the write buffer register
  output logic [BEAT_W-1:0] wdata,
  output logic [STRB_W-1:0] wstrb
);

  logic load;
  logic stage_clk;

  // the load flag is kept here, so that the clock gate's enable stays local
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end
    else begin
      load <= source_load;
    end
  end

  slc_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    wdata <= source_wdata;
    wstrb <= source_wstrb;
  end

endmodule
