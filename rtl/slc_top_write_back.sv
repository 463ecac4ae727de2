module slc_top_write_back
  import slc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // write-backs of the four data partitions, zero when not valid
  input  logic [PARTS-1:0]        wb_req,
  output logic [PARTS-1:0]        wb_grant,
  input  logic [PARTS-1:0]        wb_valid,
  input  logic [PARTS*LINE_W-1:0] wb_line,
  input  logic [PARTS*BEAT_W-1:0] wb_data,
  input  logic [PARTS-1:0]        wb_err,
  input  logic [PARTS-1:0]        wb_last,
  output logic [PARTS-1:0]        wb_done,

  // memory write-back port
  output logic                    mem_wb_valid,
  input  logic                    mem_wb_ready,
  output logic [37:6]             mem_wb_addr,
  output logic [BEAT_W-1:0]       mem_wb_data,
  output logic                    mem_wb_err,
  output logic                    mem_wb_last
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = 2 + LINE_W + 2 + BEAT_W;

  logic [PARTS-1:0]        request_q;
  logic [PARTS-1:0]        busy;
  logic [1:0]              holdoff [PARTS];
  logic [PARTS-1:0]        eligible;
  logic [PARTS-1:0]        above_last;
  logic [PARTS-1:0]        eligible_above;
  logic [PARTS-1:0]        pick_above;
  logic [PARTS-1:0]        pick_any;
  logic [PARTS-1:0]        grant;
  logic [1:0]              grant_part;
  logic [1:0]              owner;
  logic                    grant_pending;
  logic [1:0]              reserved;
  logic [2:0]              count;
  logic [2:0]              taken;
  logic                    allowed;
  logic                    allowed_kept;
  logic                    allowed_popped;
  logic                    grant_any;
  logic                    beat_valid;
  logic [LINE_W-1:0]       beat_line;
  logic [BEAT_W-1:0]       beat_data;
  logic                    beat_err;
  logic                    beat_last;
  logic [1:0]              head_owner;
  logic [PARTS-1:0]        head_done;
  logic [PARTS-1:0]        done;

  // requests seen from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end
    else begin
      request_q <= wb_req;
    end
  end

  // a partition is not granted again until its write-back is done and three more cycles have passed,
  // because its request level takes that long to reflect wb_done
  for (genvar p = 0; p < PARTS; p++) begin : g_eligible
    assign eligible[p] = request_q[p] && !busy[p] && (holdoff[p] == 2'd0);
  end

  // round robin, the partitions after the last granted one first
  assign eligible_above = eligible & above_last;

  always_comb begin
    pick_above = '0;
    pick_any = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (eligible_above[p]) begin
        pick_above = PARTS'(1) << p;
      end
      if (eligible[p]) begin
        pick_any = PARTS'(1) << p;
      end
    end
  end

  // one grant in flight until its first beat arrives, and room for both beats (allowed, a flop)
  assign grant = !allowed ? '0 : (eligible_above != '0) ? pick_above : pick_any;
  assign grant_any = allowed && (eligible != '0);

  always_comb begin
    grant_part = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (grant[p]) begin
        grant_part = 2'(p);
      end
    end
  end

  // beats from the granted partition
  always_comb begin
    beat_line = '0;
    beat_data = '0;
    for (int p = 0; p < PARTS; p++) begin
      beat_line = beat_line | wb_line[p*LINE_W +: LINE_W];
      beat_data = beat_data | wb_data[p*BEAT_W +: BEAT_W];
    end
  end

  assign beat_valid = |wb_valid;
  assign beat_err = |wb_err;
  assign beat_last = |wb_last;

  slc_top_queue #(
    .WIDTH(ENTRY_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(beat_valid),
    .push_data({owner, beat_line, beat_err, beat_last, beat_data}),
    .out_valid(mem_wb_valid),
    .out_ready(mem_wb_ready),
    .out_data({head_owner, mem_wb_addr, mem_wb_err, mem_wb_last, mem_wb_data}),
    .count(count)
  );

  // the last beat of a write-back leaves the queue; mem_wb_ready only completes the decision
  for (genvar p = 0; p < PARTS; p++) begin : g_done
    assign head_done[p] = mem_wb_valid && mem_wb_last && (head_owner == 2'(p));
    assign done[p] = head_done[p] && mem_wb_ready;
  end

  // next value of allowed
  // the queue holds its entries plus the beats granted but not yet arrived, and a pop frees one
  assign taken = count + 3'(reserved);
  assign allowed_kept = (taken <= 3'(DEPTH - 2)) && (beat_valid || !grant_pending);
  assign allowed_popped = (taken <= 3'(DEPTH - 1)) && (beat_valid || !grant_pending);

  // grant and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_grant <= '0;
      wb_done <= '0;
      busy <= '0;
      above_last <= '0;
      owner <= 2'd0;
      grant_pending <= 1'b0;
      reserved <= 2'd0;
      allowed <= 1'b1;
    end
    else begin
      wb_grant <= grant;
      wb_done <= done;
      busy <= grant | (busy & ~done);
      allowed <= !grant_any && ((mem_wb_valid && mem_wb_ready) ? allowed_popped : allowed_kept);
      if (grant_any) begin
        for (int p = 0; p < PARTS; p++) begin
          above_last[p] <= (grant & ((PARTS'(1) << p) - 1'b1)) != '0;
        end
        owner <= grant_part;
        grant_pending <= 1'b1;
        reserved <= reserved + 2'd2 - 2'(beat_valid);
      end
      else begin
        if (beat_valid) begin
          grant_pending <= 1'b0;
          reserved <= reserved - 2'd1;
        end
      end
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_holdoff
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holdoff[p] <= 2'd0;
      end
      else if (done[p]) begin
        holdoff[p] <= 2'd3;
      end
      else if (holdoff[p] != 2'd0) begin
        holdoff[p] <= holdoff[p] - 2'd1;
      end
    end
  end

endmodule
