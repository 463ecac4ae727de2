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
  logic [1:0]              last_granted;
  logic [1:0]              owner;
  logic                    grant_pending;
  logic [1:0]              reserved;
  logic [2:0]              count;
  logic                    room;
  logic                    grant_any;
  logic [1:0]              grant_part;
  logic                    beat_valid;
  logic [LINE_W-1:0]       beat_line;
  logic [BEAT_W-1:0]       beat_data;
  logic                    beat_err;
  logic                    beat_last;
  logic [1:0]              head_owner;
  logic                    done_any;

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

  // one grant in flight until its first beat arrives, and room for both beats
  assign room = (32'(count) + 32'(reserved)) <= (DEPTH - 2);

  always_comb begin
    grant_any = 1'b0;
    grant_part = last_granted;
    for (int k = 1; k <= PARTS; k++) begin
      if (!grant_any && eligible[2'(last_granted + 2'(k))]) begin
        grant_any = 1'b1;
        grant_part = 2'(last_granted + 2'(k));
      end
    end
    grant_any = grant_any && room && !grant_pending;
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

  assign done_any = mem_wb_valid && mem_wb_ready && mem_wb_last;

  // grant and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_grant <= '0;
      wb_done <= '0;
      busy <= '0;
      last_granted <= 2'd3;
      owner <= 2'd0;
      grant_pending <= 1'b0;
      reserved <= 2'd0;
    end
    else begin
      wb_grant <= grant_any ? PARTS'(1) << grant_part : '0;
      wb_done <= done_any ? PARTS'(1) << head_owner : '0;
      for (int p = 0; p < PARTS; p++) begin
        if (grant_any && (grant_part == 2'(p))) begin
          busy[p] <= 1'b1;
        end
        else if (done_any && (head_owner == 2'(p))) begin
          busy[p] <= 1'b0;
        end
      end
      if (grant_any) begin
        last_granted <= grant_part;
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
      else if (done_any && (head_owner == 2'(p))) begin
        holdoff[p] <= 2'd3;
      end
      else if (holdoff[p] != 2'd0) begin
        holdoff[p] <= holdoff[p] - 2'd1;
      end
    end
  end

endmodule
