`timescale 1ns/1ps

module xcheck_tb;
  import slc_pkg::*;

  logic                    clk = 1'b0;
  logic                    hclk = 1'b0;
  logic                    rst_n;
  logic                    hresetn;

  logic                    req_ready;
  logic                    rsp_valid;
  logic [ID_W-1:0]         rsp_id;
  logic [BEAT_W-1:0]       rsp_data;
  logic                    rsp_last;
  logic                    rsp_err;
  logic                    ack_valid;
  logic [ID_W-1:0]         ack_id;
  logic                    ack_hit;
  logic                    ack_dirty;
  logic                    ack_err;
  logic                    mem_rd_valid;
  logic [37:6]             mem_rd_addr;
  logic [FILL_ID_W-1:0]    mem_rd_id;
  logic                    mem_fill_ready;
  logic                    mem_wb_valid;
  logic [37:6]             mem_wb_addr;
  logic [BEAT_W-1:0]       mem_wb_data;
  logic                    mem_wb_err;
  logic                    mem_wb_last;
  logic [31:0]             hrdata;
  logic                    hreadyout;
  logic                    hresp;
  logic [PARTS*GROUPS-1:0] ret_req;
  logic [SCAN_CHAINS-1:0]  scan_out;

  // every input idle, the bus parked with hready high
  slc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_op         (2'b00),
    .req_addr       ('0),
    .req_id         ('0),
    .req_wdata      ('0),
    .req_wstrb      ('0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_err        (rsp_err),
    .ack_valid      (ack_valid),
    .ack_ready      (1'b1),
    .ack_id         (ack_id),
    .ack_hit        (ack_hit),
    .ack_dirty      (ack_dirty),
    .ack_err        (ack_err),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_ready   (1'b1),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_id      (mem_rd_id),
    .mem_fill_valid (1'b0),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_id    ('0),
    .mem_fill_data  ('0),
    .mem_fill_err   (1'b0),
    .mem_fill_last  (1'b0),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (1'b1),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_wb_err     (mem_wb_err),
    .mem_wb_last    (mem_wb_last),
    .hsel           (1'b0),
    .haddr          ('0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'b010),
    .hwdata         ('0),
    .hready         (1'b1),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .ret_req        (ret_req),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #0.3445 clk = !clk;
  always #1.25 hclk = !hclk;

  // the control outputs, which must never be unknown once reset has reached their registers.
  // ack_id, ack_hit and ack_dirty are payload that ack_valid qualifies, like rsp_id and rsp_data, so they are left out
  localparam int CONTROLS = 11;
  localparam string NAMES [CONTROLS] = '{"req_ready", "rsp_valid", "rsp_last", "ack_valid", "ack_err", "mem_rd_valid",
                                         "mem_wb_valid", "mem_fill_ready", "hreadyout", "hresp", "ret_req"};
  logic [CONTROLS-1:0] unknown;
  assign unknown = {$isunknown(ret_req), $isunknown(hresp), $isunknown(hreadyout), $isunknown(mem_fill_ready),
                    $isunknown(mem_wb_valid), $isunknown(mem_rd_valid), $isunknown(ack_err), $isunknown(ack_valid),
                    $isunknown(rsp_last), $isunknown(rsp_valid), $isunknown(req_ready)};

  int unknown_cycles [CONTROLS];
  realtime first_unknown [CONTROLS];
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  int failed;

  // power-up with both reset pins low; the pins fall just after time 0 so that the synchronizers see an edge
  initial begin
    rst_n = 1'bx;
    hresetn = 1'bx;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    repeat (12) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (600) @(posedge clk);
    checking = 1'b0;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("XCHECK unknown %s in %0d cycles, first at %.3f ns", NAMES[index], unknown_cycles[index],
                 first_unknown[index]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("XCHECK FAIL: %0d control outputs unknown after reset", failed);
      $error("control outputs unknown after reset");
    end
    else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
