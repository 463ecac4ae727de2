module slc_data_buffer
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation at the next edge
  input  logic                  alloc_valid,
  input  logic [1:0]            alloc_line,
  input  logic [SET_W-1:0]      alloc_set,
  input  logic [1:0]            alloc_way,
  input  logic                  evict_valid,
  input  logic [1:0]            evict_line,
  input  logic [TAG_W-1:0]      evict_tag,

  // victim row stored at the next edge
  input  logic                  store_valid,
  input  logic [1:0]            store_line,
  input  logic [511:0]          store_data,
  input  logic [7:0]            store_poison,

  // row of a fill line, looked up a cycle ahead
  input  logic [1:0]            lookup_line,
  output logic [SET_W-1:0]      lookup_set,
  output logic [1:0]            lookup_way,

  // fill line written into its row at the next edge
  input  logic                  write_valid,
  input  logic [BUF_LINES-1:0]  write_select,
  output logic [511:0]          write_data,
  output logic [63:0]           write_check,
  output logic [1:0]            write_poison,

  // fill beats
  input  logic                  fill_valid,
  input  logic [1:0]            fill_line,
  input  logic                  fill_last,
  input  logic [BEAT_W-1:0]     fill_data,
  input  logic                  fill_err,

  // write-backs
  output logic                  wb_req,
  input  logic                  wb_grant,
  output logic                  wb_valid,
  output logic [LINE_W-1:0]     wb_line,
  output logic [BEAT_W-1:0]     wb_data,
  output logic                  wb_err,
  output logic                  wb_last,
  input  logic                  wb_done,

  output logic [BUF_LINES-1:0]  line_free,
  output logic [BUF_LINES-1:0]  line_filled
);

  logic                  fill_valid_q;
  logic [1:0]            fill_line_q;
  logic                  fill_last_q;
  logic                  fill_err_q;
  logic [BEAT_W-1:0]     fill_data_q;
  logic                  fill_clock;
  logic [31:0]           fill_check;

  logic [511:0]          line_data [BUF_LINES];
  logic [63:0]           line_check [BUF_LINES];
  logic [1:0]            line_fill_poison [BUF_LINES];
  logic [7:0]            line_poison [BUF_LINES];
  logic [SET_W-1:0]      line_set [BUF_LINES];
  logic [1:0]            line_way [BUF_LINES];
  logic [TAG_W-1:0]      line_tag [BUF_LINES];
  logic [BUF_LINES-1:0]  busy;
  logic [BUF_LINES-1:0]  evict;
  logic [BUF_LINES-1:0]  stored;
  logic [1:0]            beats [BUF_LINES];

  logic [BUF_LINES-1:0]  candidate;
  logic [BUF_LINES-1:0]  first;
  logic                  start;
  logic                  active;
  logic [BUF_LINES-1:0]  selected;
  logic [BUF_LINES-1:0]  releasing;
  logic [511:0]          victim_data;
  logic [7:0]            victim_poison;
  logic [TAG_W-1:0]      victim_tag;
  logic [SET_W-1:0]      victim_set;
  logic                  send_first;
  logic                  send_second;

  // fill beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end
    else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_line_q <= fill_line;
    fill_last_q <= fill_last;
    fill_err_q <= fill_err;
  end

  slc_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data_q <= fill_data;
  end

  // encode on arrival, a poisoned beat poisons all four words
  for (genvar w = 0; w < 4; w++) begin : g_fill_word
    logic [7:0] computed;

    slc_ecc72_encode u_encode (
      .data(fill_data_q[64*w +: 64]),
      .check(computed)
    );

    assign fill_check[8*w +: 8] = fill_err_q ? (computed ^ POISON_SYNDROME) : computed;
  end

  // line data, one clock gate per beat
  for (genvar l = 0; l < BUF_LINES; l++) begin : g_line
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic victim;
      logic half_enable;
      logic half_clock;

      assign victim = store_valid & (store_line == 2'(l));
      assign half_enable = victim | (fill_valid_q & (fill_line_q == 2'(l)) & (fill_last_q == h[0]));

      slc_clock_gate u_gate (
        .clk(clk),
        .enable(half_enable),
        .test_enable(scan_en),
        .gated_clk(half_clock)
      );

      logic [255:0] data;
      logic [31:0]  check;
      logic         poisoned;

      always_ff @(posedge half_clock) begin
        data <= victim ? store_data[256*h +: 256] : fill_data_q;
        check <= fill_check;
        poisoned <= fill_err_q;
      end

      assign line_data[l][256*h +: 256] = data;
      assign line_check[l][32*h +: 32] = check;
      assign line_fill_poison[l][h] = poisoned;
    end
  end

  // line state
  always_ff @(posedge clk) begin
    for (int l = 0; l < BUF_LINES; l++) begin
      if (alloc_valid && alloc_line == 2'(l)) begin
        line_set[l] <= alloc_set;
        line_way[l] <= alloc_way;
      end
      if (evict_valid && evict_line == 2'(l)) begin
        line_set[l] <= alloc_set;
        line_way[l] <= alloc_way;
        line_tag[l] <= evict_tag;
      end
      if (store_valid && store_line == 2'(l)) begin
        line_poison[l] <= store_poison;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      evict <= '0;
      stored <= '0;
      line_filled <= '0;
      line_free <= '0;
      for (int l = 0; l < BUF_LINES; l++) begin
        beats[l] <= '0;
      end
    end
    else begin
      for (int l = 0; l < BUF_LINES; l++) begin
        logic [1:0] arrived;
        logic [1:0] held;

        arrived = (fill_valid_q && fill_line_q == 2'(l)) ? (fill_last_q ? 2'b10 : 2'b01) : 2'b00;
        held = (alloc_valid && alloc_line == 2'(l)) ? 2'b00 : beats[l];
        beats[l] <= held | arrived;
        line_filled[l] <= (|arrived) & (&(held | arrived)) & ~(&held);

        if (alloc_valid && alloc_line == 2'(l)) begin
          busy[l] <= 1'b1;
          evict[l] <= 1'b0;
          stored[l] <= 1'b0;
        end
        if (evict_valid && evict_line == 2'(l)) begin
          busy[l] <= 1'b1;
          evict[l] <= 1'b1;
          stored[l] <= 1'b0;
        end
        if (store_valid && store_line == 2'(l)) begin
          stored[l] <= 1'b1;
        end

        line_free[l] <= (write_valid & write_select[l]) | (wb_done & releasing[l]);
        if (write_valid && write_select[l]) begin
          busy[l] <= 1'b0;
        end
        if (wb_done && releasing[l]) begin
          busy[l] <= 1'b0;
        end
      end
    end
  end

  // fill line to its row
  always_comb begin
    lookup_set = '0;
    lookup_way = '0;
    write_data = '0;
    write_check = '0;
    write_poison = '0;
    for (int l = 0; l < BUF_LINES; l++) begin
      if (lookup_line == 2'(l)) begin
        lookup_set = lookup_set | line_set[l];
        lookup_way = lookup_way | line_way[l];
      end
      if (write_select[l]) begin
        write_data = write_data | line_data[l];
        write_check = write_check | line_check[l];
        write_poison = write_poison | line_fill_poison[l];
      end
    end
  end

  // write-back of one stored victim at a time
  assign candidate = busy & evict & stored;
  assign first = candidate[0] ? 3'b001 : (candidate[1] ? 3'b010 : 3'b100);
  assign start = ~active & |candidate;

  // releasing is active & selected, held in a flop of its own to keep wb_done a short path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      releasing <= '0;
      wb_req <= 1'b0;
      send_first <= 1'b0;
      send_second <= 1'b0;
    end
    else begin
      if (start) begin
        active <= 1'b1;
        releasing <= first;
      end
      else if (wb_done) begin
        active <= 1'b0;
        releasing <= '0;
      end
      wb_req <= start | (wb_req & ~wb_grant);
      send_first <= wb_req & wb_grant;
      send_second <= send_first;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      selected <= first;
    end
  end

  always_comb begin
    victim_data = '0;
    victim_poison = '0;
    victim_tag = '0;
    victim_set = '0;
    for (int l = 0; l < BUF_LINES; l++) begin
      if (selected[l]) begin
        victim_data = victim_data | line_data[l];
        victim_poison = victim_poison | line_poison[l];
        victim_tag = victim_tag | line_tag[l];
        victim_set = victim_set | line_set[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
      wb_err <= 1'b0;
    end
    else begin
      wb_valid <= send_first | send_second;
      wb_last <= send_second;
      wb_err <= (send_first & |victim_poison[3:0]) | (send_second & |victim_poison[7:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (send_first) begin
      wb_data <= victim_data[255:0];
      wb_line <= {victim_tag, victim_set ^ victim_tag[6:0]};
    end
    else if (send_second) begin
      wb_data <= victim_data[511:256];
      wb_line <= {victim_tag, victim_set ^ victim_tag[6:0]};
    end
    else begin
      wb_data <= '0;
      wb_line <= '0;
    end
  end

endmodule
