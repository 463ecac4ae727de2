module slc_tag
  import slc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // requests, straight from the top's pins
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [1:0]                    req_op,
  input  logic [37:5]                   req_addr,
  input  logic [ID_W-1:0]               req_id,
  input  logic [WBUF_IDX_W-1:0]         req_wbuf,

  // write buffer read and release
  output logic                          wbuf_rd_valid,
  output logic [WBUF_IDX_W-1:0]         wbuf_rd_idx,
  output logic                          wbuf_free_valid,
  output logic [WBUF_IDX_W-1:0]         wbuf_free_idx,

  // queue credits from the top
  input  logic                          rsp_credit,
  input  logic                          ack_credit,

  // acknowledges
  output logic                          ack_valid,
  output logic [ID_W-1:0]               ack_id,
  output logic                          ack_hit,
  output logic                          ack_dirty,
  output logic                          ack_err,

  // fill requests
  output logic                          fill_req_valid,
  output logic [37:6]                   fill_req_addr,
  output logic [FILL_ID_W-1:0]          fill_req_id,

  // data partition commands
  output logic [PARTS-1:0]              cmd_valid,
  output logic [2:0]                    cmd_kind,
  output logic [SET_W-1:0]              cmd_set,
  output logic [1:0]                    cmd_way,
  output logic                          cmd_beat,
  output logic [ID_W-1:0]               cmd_id,
  output logic [TAG_W-1:0]              cmd_tag,
  output logic [1:0]                    cmd_line,
  output logic                          cmd_evict,
  output logic [1:0]                    cmd_evict_line,
  output logic                          cmd_inject,

  // wake and sleep
  output logic                          wake_valid,
  output logic [1:0]                    wake_group,
  output logic [PARTS*GROUPS-1:0]       sleep_group,

  // data partition events
  input  logic [PARTS*BUF_LINES-1:0]    line_free,
  input  logic [PARTS*BUF_LINES-1:0]    line_filled,
  input  logic [PARTS*2-1:0]            wreg_drain,

  // configuration from the registers
  input  logic                          cfg_decay_en,
  input  logic                          cfg_ret_en,
  input  logic [15:0]                   cfg_decay_tick,
  input  logic                          cfg_inject_arm,
  input  logic                          cfg_inject_data,
  input  logic                          cfg_inject_double,
  input  logic                          cfg_inject_persist,
  input  logic [6:0]                    cfg_inject_bit,
  output logic                          inject_done,

  // tag errors
  output logic                          err_valid,
  output logic                          err_fatal,
  output logic [LINE_W-1:0]             err_line,

  // status
  output logic                          init_done,

  // scan
  input  logic                          scan_en,
  input  logic [PART_CHAINS-1:0]        scan_in,
  output logic [PART_CHAINS-1:0]        scan_out
);

  localparam logic [1:0] SRC_HEAD = 2'd0;
  localparam logic [1:0] SRC_REISSUE = 2'd1;
  localparam logic [1:0] SRC_FILL = 2'd2;

  // a fill pseudo-op carries this op code
  localparam logic [1:0] OP_FILL = 2'd3;

  typedef struct packed {
    logic [1:0]            src;
    logic [3:0]            index;
    logic [1:0]            op;
    logic [TAG_W-1:0]      tag;
    logic [SET_W-1:0]      set;
    logic                  beat;
    logic [ID_W-1:0]       id;
    logic [WBUF_IDX_W-1:0] wbuf;
    logic                  first_hit;
    logic                  first_err;
    logic                  corrected;
    logic [3:0]            entry_way;
  } op_t;

  function automatic logic [14:0] plru_touch(input logic [14:0] tree, input logic [3:0] way);
    logic [14:0] result;
    result = tree;
    result[0] = !way[3];
    result[1 + 32'(way[3])] = !way[2];
    result[3 + 32'(way[3:2])] = !way[1];
    result[7 + 32'(way[3:1])] = !way[0];
    return result;
  endfunction

  assign scan_out = '0;

  // the chains are stitched after synthesis, and a tag entry has 32 bits, so the upper injection bits are not used
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, cfg_inject_bit[6:5]};

  // reset and events from the other level, registered
  logic                       local_rst_n;
  logic [PARTS*BUF_LINES-1:0] line_free_q;
  logic [PARTS*BUF_LINES-1:0] line_filled_q;
  logic [PARTS*2-1:0]         wreg_drain_q;
  logic                       rsp_credit_q;
  logic                       ack_credit_q;

  // the reset is taken into a local flop first because of its fan-out; req_ready still drops on rst_n itself
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      line_free_q <= '0;
      line_filled_q <= '0;
      wreg_drain_q <= '0;
      rsp_credit_q <= 1'b0;
      ack_credit_q <= 1'b0;
    end
    else begin
      line_free_q <= line_free;
      line_filled_q <= line_filled;
      wreg_drain_q <= wreg_drain;
      rsp_credit_q <= rsp_credit;
      ack_credit_q <= ack_credit;
    end
  end

  // configuration, registered at the partition edge
  logic        decay_enable;
  logic        retention_enable;
  logic [15:0] decay_tick;
  logic        inject_arm;
  logic        inject_target_data;
  logic        inject_double;
  logic        inject_persist;
  logic [4:0]  inject_bit;

  always_ff @(posedge clk) begin
    decay_enable <= cfg_decay_en;
    retention_enable <= cfg_ret_en;
    decay_tick <= cfg_decay_tick;
    inject_arm <= cfg_inject_arm;
    inject_target_data <= cfg_inject_data;
    inject_double <= cfg_inject_double;
    inject_persist <= cfg_inject_persist;
    inject_bit <= cfg_inject_bit[4:0];
  end

  // clearing after reset
  logic             clearing;
  logic [SET_W-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      init_done <= 1'b0;
    end
    else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // pipeline registers
  logic             p1_valid;
  op_t              p1;
  logic             p2_valid;
  logic             p2_ready;
  op_t              p2;
  logic [63:0]      p2_words [8];
  logic [5:0]       p2_syndrome [WAYS];
  logic [WAYS-1:0]  p2_dirty;
  logic [14:0]      p2_plru;
  logic [WAYS-1:0]  p2_held;
  logic [3:0]       p2_plru_way;
  logic [11:0]      p2_line_match;
  logic             p2_writeback;
  logic [7:0]       p2_fix;
  logic [WAYS-1:0]  p2_stale;
  logic [3:0]       p2_first_error;
  logic [3:0]       p2_fixed_way;
  logic             p2_fixed_any;
  logic [3:0]       p2_fatal_way;
  logic [WAYS-1:0]  p2_match;
  logic             p3_valid;
  logic [1:0]       p3_src;
  logic [3:0]       p3_index;
  logic [1:0]       p3_op;
  logic [SET_W-1:0] p3_set;
  logic [7:0]       p3_tag_we;
  logic [63:0]      p3_tag_wdata [8];
  logic             p3_row_we;
  logic [WAYS-1:0]  p3_dirty;
  logic [14:0]      p3_plru;
  logic [3:0]       p3_way;
  logic             p3_merge;
  logic             p3_alloc;
  logic             p3_reuse;
  logic             p3_error;
  logic             p3_evict;
  logic [1:0]       p3_line;
  logic [1:0]       p3_evict_line;
  logic             p3_park;
  logic [3:0]       p3_park_entry;
  logic [WAYS-1:0]  p3_dirty_clear;
  logic             p3_touch;
  logic [WAYS-1:0]  p3_decay_clear;
  logic [WAYS-1:0]  p3_decay_stale;
  logic             p3_fresh;
  logic             p3_access;
  logic             p4_access;
  logic [1:0]       p4_part;
  logic [1:0]       p4_group;

  // credits, write registers and waits
  logic [4:0]       rsp_credits;
  logic [4:0]       ack_credits;
  logic             rsp_ok;
  logic             ack_ok;
  logic [1:0]       wreg_count [PARTS*2];
  logic             read_last;
  logic             head_wait;
  logic [PARTS*BUF_LINES-1:0] reissue_wait;
  logic             inject_used;

  // the operation in l1 takes its credits one edge later, so its share is left out here,
  // and the thresholds are compared a cycle ahead
  logic [4:0] rsp_credits_next;
  logic [4:0] ack_credits_next;
  logic       rsp_two;
  logic       rsp_four;
  logic       ack_one;
  logic       ack_two;

  assign rsp_ok = (p1_valid && p1.op == OP_READ) ? rsp_four : rsp_two;
  assign ack_ok = (p1_valid && (p1.op == OP_WRITE || p1.op == OP_PROBE)) ? ack_two : ack_one;

  // signals of l3 used ahead of their stage
  logic correcting;
  logic l3_valid;
  logic allocate;
  logic lines_ok;
  logic parked;
  logic is_fill;
  logic is_read;
  logic is_write;
  logic is_reissue;
  logic squash;
  logic pass;

  // ingress queue
  logic                  head_valid;
  logic [3:0]            head_issue_ptr;
  logic [1:0]            head_op;
  logic [TAG_W-1:0]      head_tag;
  logic [SET_W-1:0]      head_set;
  logic                  head_beat;
  logic [ID_W-1:0]       head_id;
  logic [WBUF_IDX_W-1:0] head_wbuf;
  logic                  head_corrected;
  logic                  head_block;
  logic                  issue_take;
  logic [3:0]            restore_ptr;
  logic                  ecc_squash;

  slc_tag_ingress u_ingress (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .enable(init_done && rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_wbuf(req_wbuf),
    .issue_take(issue_take),
    .restore(squash),
    .restore_ptr(restore_ptr),
    .pop(p3_valid && p3_src == SRC_HEAD),
    .mark_corrected(l3_valid && ecc_squash && p2.src == SRC_HEAD),
    .mark_ptr(p2.index[2:0]),
    .cand_valid(head_valid),
    .cand_ptr(head_issue_ptr),
    .cand_op(head_op),
    .cand_tag(head_tag),
    .cand_set(head_set),
    .cand_beat(head_beat),
    .cand_id(head_id),
    .cand_wbuf(head_wbuf),
    .cand_corrected(head_corrected)
  );

  // miss table and buffer lines
  logic [16:0]           l3_request;
  logic                  release_event;
  logic [WAYS-1:0]       l2_held;
  logic [11:0]           l2_line_match;
  logic                  l2_writeback;
  logic [WAYS-1:0]       l3_hit;
  logic                  park_any;
  logic                  park_full;
  logic [3:0]            park_target;
  logic                  l3_line_busy;
  logic [PARTS-1:0]      free_one;
  logic [PARTS-1:0]      free_two;
  logic [1:0]            free_first [PARTS];
  logic [1:0]            free_second [PARTS];
  logic                  fill_cand_valid;
  logic [3:0]            fill_cand_entry;
  logic [SET_W-1:0]      fill_cand_set;
  logic [3:0]            fill_cand_way;
  logic                  reissue_cand_valid;
  logic [3:0]            reissue_cand_entry;
  logic [SET_W-1:0]      reissue_cand_set;
  logic [3:0]            reissue_cand_way;
  logic [TAG_W-1:0]      reissue_cand_tag;
  logic [16:0]           reissue_cand_request;
  logic                  reissue_cand_corrected;
  logic [3:0]            victim_way;
  logic [WAYS-1:0]       victim_onehot;
  logic                  victim_dirty;
  logic [1:0]            victim_part;
  logic [TAG_W-1:0]      victim_tag;
  logic                  issue_valid;
  op_t                   issue_op;

  slc_tag_miss u_miss (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .store_alloc(l3_valid && (is_read || is_write) && !is_reissue),
    .store_park(l3_valid && !is_fill),
    .store_line_match(p2_line_match),
    .alloc_part_onehot({|victim_onehot[15:12], |victim_onehot[11:8], |victim_onehot[7:4], |victim_onehot[3:0]}),
    .alloc_way(victim_way[1:0]),
    .alloc_set(p2.set),
    .alloc_tag(p2.tag),
    .alloc_request(l3_request),
    .alloc_victim_tag(victim_tag),
    .reissue_error(l3_valid && ecc_squash && p2.src == SRC_REISSUE),
    .error_entry(p2.index),
    .commit_alloc(p3_valid && p3_alloc),
    .commit_part(p3_way[3:2]),
    .commit_line(p3_line),
    .commit_evict(p3_evict),
    .commit_evict_line(p3_evict_line),
    .commit_op(p3_op),
    .commit_park(p3_valid && p3_park),
    .commit_fill(p3_valid && p3_src == SRC_FILL),
    .commit_reissue(p3_valid && p3_src == SRC_REISSUE && !p3_reuse),
    .commit_reuse(p3_valid && p3_reuse),
    .commit_error(p3_error),
    .commit_park_entry(p3_park_entry),
    .commit_entry(p3_index),
    .line_free(line_free_q),
    .line_filled(line_filled_q),
    .release_event(release_event),
    .l2_set(correcting ? p2.set : p1.set),
    .l2_tag(correcting ? p2.tag : p1.tag),
    .l2_held(l2_held),
    .l2_line_match(l2_line_match),
    .l2_writeback(l2_writeback),
    .l3_line_match(p2_line_match),
    .park_any(park_any),
    .park_full(park_full),
    .park_target(park_target),
    .l3_entry(p2.index),
    .l3_line_busy(l3_line_busy),
    .free_one(free_one),
    .free_two(free_two),
    .free_first(free_first),
    .free_second(free_second),
    .head_set(head_set),
    .head_block(head_block),
    .flight_issue(issue_valid && issue_op.src != SRC_HEAD),
    .flight_issue_entry(issue_op.index),
    .flight_move((p1_valid && p1.src != SRC_HEAD) || (correcting && p2.src != SRC_HEAD)),
    .flight_move_entry(correcting ? p2.index : p1.index),
    .flight_pass(l3_valid && p2.src != SRC_HEAD),
    .flight_pass_entry(p2.index),
    .rsp_ok(rsp_ok),
    .ack_ok(ack_ok),
    .read_block(read_last),
    .reissue_wait(reissue_wait),
    .fill_cand_valid(fill_cand_valid),
    .fill_cand_entry(fill_cand_entry),
    .fill_cand_set(fill_cand_set),
    .fill_cand_way(fill_cand_way),
    .reissue_cand_valid(reissue_cand_valid),
    .reissue_cand_entry(reissue_cand_entry),
    .reissue_cand_set(reissue_cand_set),
    .reissue_cand_way(reissue_cand_way),
    .reissue_cand_tag(reissue_cand_tag),
    .reissue_cand_request(reissue_cand_request),
    .reissue_cand_corrected(reissue_cand_corrected)
  );

  // issue: fill pseudo-op, then reissue, then the ingress head
  // the source is chosen from flops alone so that the tag macro address settles early,
  // and the same-set hold is checked for each source in parallel
  logic l4_tag_write;
  logic issue_open;
  logic fill_held;
  logic reissue_held;
  logic head_held;
  logic head_credit;
  logic head_ok;
  logic lookup_enable;

  assign l4_tag_write = p3_valid && |p3_tag_we;
  assign issue_open = init_done && !l4_tag_write && !(p1_valid && p1.corrected);
  assign fill_held = (p1_valid && p1.set == fill_cand_set) || (p2_valid && p2.set == fill_cand_set);
  assign reissue_held = (p1_valid && p1.set == reissue_cand_set) || (p2_valid && p2.set == reissue_cand_set);
  assign head_held = (p1_valid && p1.set == head_set) || (p2_valid && p2.set == head_set);
  assign head_credit = (head_op == OP_READ) ? (rsp_ok && !read_last) : ack_ok;
  assign head_ok = head_valid && !head_wait && !head_block && head_credit && !head_held;
  assign issue_take = issue_open && !fill_cand_valid && !reissue_cand_valid && head_ok;
  assign issue_valid = issue_open && (fill_cand_valid ? !fill_held : reissue_cand_valid ? !reissue_held : head_ok);
  assign lookup_enable = issue_open && (fill_cand_valid || reissue_cand_valid || head_valid);

  always_comb begin
    issue_op.src = SRC_HEAD;
    issue_op.index = head_issue_ptr;
    issue_op.op = head_op;
    issue_op.tag = head_tag;
    issue_op.set = head_set;
    issue_op.beat = head_beat;
    issue_op.id = head_id;
    issue_op.wbuf = head_wbuf;
    issue_op.first_hit = 1'b0;
    issue_op.first_err = 1'b0;
    issue_op.corrected = head_corrected;
    issue_op.entry_way = fill_cand_way;
    if (fill_cand_valid) begin
      issue_op.src = SRC_FILL;
      issue_op.index = fill_cand_entry;
      issue_op.op = OP_FILL;
      issue_op.set = fill_cand_set;
      issue_op.corrected = 1'b0;
    end
    else if (reissue_cand_valid) begin
      issue_op.src = SRC_REISSUE;
      issue_op.index = reissue_cand_entry;
      issue_op.op = reissue_cand_request[16:15];
      issue_op.tag = reissue_cand_tag;
      issue_op.set = reissue_cand_set;
      issue_op.entry_way = reissue_cand_way;
      issue_op.beat = reissue_cand_request[14];
      issue_op.id = reissue_cand_request[13:6];
      issue_op.wbuf = reissue_cand_request[5:2];
      issue_op.first_hit = reissue_cand_request[1];
      issue_op.first_err = reissue_cand_request[0];
      issue_op.corrected = reissue_cand_corrected;
    end
  end

  // tag macros: clearing, then the l4 write, then the lookup
  logic [SET_W-1:0] tag_addr;
  logic [63:0]      tag_rdata [8];
  logic [63:0]      l4_words [8];

  assign tag_addr = clearing ? clear_row : l4_tag_write ? p3_set : issue_op.set;

  for (genvar m = 0; m < 8; m++) begin : g_tag
    slc_sram_tag u_sram (
      .clk(clk),
      .ce(clearing || (p3_valid && p3_tag_we[m]) || lookup_enable),
      .we(clearing || (p3_valid && p3_tag_we[m])),
      .addr(tag_addr),
      .wdata(clearing ? 64'd0 : l4_words[m]),
      .rdata(tag_rdata[m])
    );
  end

  // dirty and pseudo-lru rows
  logic [WAYS-1:0] l2_dirty;
  logic [14:0]     l2_plru;
  logic [3:0]      l2_plru_way;
  logic [WAYS-1:0] l4_dirty;
  logic [14:0]     l4_plru;

  assign l4_dirty = (p3_dirty & ~p3_dirty_clear) | (p3_merge ? WAYS'(1) << p3_way : '0);
  assign l4_plru = p3_touch ? plru_touch(p3_plru, p3_way) : p3_plru;

  slc_tag_rows u_rows (
    .clk(clk),
    .scan_en(scan_en),
    .rd_set(p1.set),
    .rd_dirty(l2_dirty),
    .rd_plru(l2_plru),
    .wr_en(clearing || (p3_valid && p3_row_we)),
    .wr_set(clearing ? clear_row : p3_set),
    .wr_dirty(clearing ? '0 : l4_dirty),
    .wr_plru(clearing ? '0 : l4_plru)
  );

  // l2: the tree walk needs only the held ways, not the tag words
  slc_tag_plru_pick u_pick (
    .tree(l2_plru),
    .held(l2_held),
    .way(l2_plru_way)
  );

  // syndromes and compares of the words read, registered with them because the tag-read cycle has room after
  // the macro. An entry in error is compared as read, and the request replays before that compare is used.
  logic [5:0]      l2_syndrome [WAYS];
  logic [WAYS-1:0] l2_match;

  for (genvar w = 0; w < WAYS; w++) begin : g_syndrome
    logic [31:0] entry;
    logic [5:0]  check;

    assign entry = tag_rdata[w/2][32*(w%2) +: 32];

    slc_ecc32_encode u_syndrome (
      .data(entry[25:0]),
      .check(check)
    );

    assign l2_syndrome[w] = check ^ entry[31:26];
    assign l2_match[w] = entry[25] && entry[24:0] == p1.tag;
  end

  // correction cycle of a corrected-mode replay
  logic [31:0]     p2_entry [WAYS];
  logic [31:0]     fixed_entry [WAYS];
  logic [63:0]     fixed_words [8];
  logic [WAYS-1:0] entry_error;
  logic [WAYS-1:0] entry_fatal;
  logic [WAYS-1:0] fixed_match;
  logic [7:0]      fixed_pairs;
  logic [3:0]      first_error;
  logic [3:0]      first_fatal;
  logic [3:0]      first_fixed;
  logic            any_fixed;

  assign correcting = p2_valid && !p2_ready;

  for (genvar w = 0; w < WAYS; w++) begin : g_fix
    logic [31:0] corrected;

    assign p2_entry[w] = p2_words[w/2][32*(w%2) +: 32];

    slc_ecc32_decode u_decode (
      .entry(p2_entry[w]),
      .syndrome(p2_syndrome[w]),
      .corrected(corrected),
      .error(entry_error[w]),
      .fatal(entry_fatal[w])
    );

    // an uncorrectable entry is replaced by an invalid one
    assign fixed_entry[w] = entry_fatal[w] ? 32'd0 : corrected;
    assign fixed_match[w] = fixed_entry[w][25] && fixed_entry[w][24:0] == p2.tag;
  end

  always_comb begin
    first_error = '0;
    first_fatal = '0;
    first_fixed = '0;
    any_fixed = 1'b0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (entry_error[w] && !entry_fatal[w] && fixed_entry[w][25]) begin
        first_fixed = 4'(w);
        any_fixed = 1'b1;
      end
      if (entry_error[w]) begin
        first_error = 4'(w);
      end
      if (entry_fatal[w]) begin
        first_fatal = 4'(w);
      end
    end
    for (int m = 0; m < 8; m++) begin
      fixed_words[m] = {fixed_entry[2*m+1], fixed_entry[2*m]};
      fixed_pairs[m] = entry_error[2*m] || entry_error[2*m+1];
    end
  end

  // l1 and l2 registers
  logic words_clk;

  slc_clock_gate u_words_gate (
    .clk(clk),
    .enable(p1_valid || correcting),
    .test_enable(scan_en),
    .gated_clk(words_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p2_ready <= 1'b0;
    end
    else begin
      p1_valid <= issue_valid && !squash;
      if (correcting) begin
        p2_ready <= 1'b1;
      end
      else begin
        p2_valid <= p1_valid && !squash;
        p2_ready <= !p1.corrected;
      end
    end
  end

  always_ff @(posedge clk) begin
    p1 <= issue_op;
    if (!correcting) begin
      p2 <= p1;
    end
  end

  always_ff @(posedge words_clk) begin
    p2_writeback <= l2_writeback;
    if (correcting) begin
      p2_words <= fixed_words;
      p2_fix <= fixed_pairs;
      p2_stale <= entry_fatal;
      p2_first_error <= first_error;
      p2_fixed_way <= first_fixed;
      p2_fixed_any <= any_fixed;
      p2_fatal_way <= first_fatal;
      p2_match <= fixed_match;
    end
    else begin
      p2_words <= tag_rdata;
      p2_syndrome <= l2_syndrome;
      p2_match <= l2_match;
      p2_dirty <= l2_dirty;
      p2_plru <= l2_plru;
      // a reissue sees every way held but its own, which is invalid whenever it misses, so that is its victim
      p2_held <= (p1.src == SRC_REISSUE) ? ~(WAYS'(1) << p1.entry_way) : l2_held;
      p2_plru_way <= l2_plru_way;
      p2_line_match <= l2_line_match;
      p2_fix <= '0;
      p2_stale <= '0;
      p2_first_error <= '0;
      p2_fixed_way <= '0;
      p2_fixed_any <= 1'b0;
    end
  end

  // l3: compares, error check and victim
  logic [WAYS-1:0] l3_error;
  logic [WAYS-1:0] l3_valid_bits;
  logic            hit;
  logic [3:0]      hit_way;
  logic [7:0]      hit_bank;
  logic            is_probe;
  logic            true_hit;
  logic            first_hit;
  logic            merge;
  logic [7:0]      bank_full;
  logic            wreg_full;
  logic            wait_cond;
  logic            set_wait;
  logic            read_hit;
  logic            l3_fatal;
  logic            read_error;
  logic [TAG_W-1:0] error_tag;
  logic [3:0]      l3_way;

  assign l3_valid = p2_valid && p2_ready;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign l3_error[w] = |p2_syndrome[w];
    assign l3_hit[w] = p2_match[w];
    assign l3_valid_bits[w] = p2_entry[w][25];
  end

  slc_tag_victim u_victim (
    .valid(l3_valid_bits),
    .held(p2_held),
    .plru_way(p2_plru_way),
    .dirty(p2_dirty),
    .way(victim_way),
    .onehot(victim_onehot),
    .dirty_victim(victim_dirty)
  );

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (l3_hit[w]) begin
        hit_way = hit_way | 4'(w);
      end
    end
    for (int k = 0; k < PARTS*2; k++) begin
      hit_bank[k] = l3_hit[2*k] || l3_hit[2*k+1];
    end
  end

  // a bank is full with three rows waiting, counting the merge in l4
  always_comb begin
    for (int k = 0; k < PARTS*2; k++) begin
      bank_full[k] = wreg_count[k] == 2'd3 || (wreg_count[k] == 2'd2 && p3_valid && p3_merge && p3_way[3:1] == 3'(k));
    end
  end

  assign hit = |l3_hit;
  assign is_fill = p2.src == SRC_FILL;
  assign is_read = p2.op == OP_READ;
  assign is_write = p2.op == OP_WRITE;
  assign is_probe = p2.op == OP_PROBE;
  assign is_reissue = p2.src == SRC_REISSUE;
  assign victim_part = victim_way[3:2];
  assign victim_tag = p2_entry[victim_way][24:0];
  assign error_tag = p2_entry[p2_first_error][24:0];
  assign l3_fatal = p2.corrected && |p2_stale;

  assign ecc_squash = !is_fill && !p2.corrected && |l3_error;
  assign parked = !is_fill && park_any;
  assign true_hit = hit && !park_any;
  assign first_hit = (p2.src == SRC_REISSUE) ? p2.first_hit : true_hit;
  assign read_hit = is_read && true_hit;

  // a read that finds only an uncorrectable entry is answered with err beats, because that line may have been dirty,
  // unless its line is still being fetched, in which case it parks and the entry held no data
  assign read_error = is_read && l3_fatal && !hit && !park_any;
  assign allocate = (is_read || is_write) && !hit && !park_any && !read_error;

  // the buffer lines an allocation needs, for each way it could take
  // a reissue that misses allocates again in place, in its own entry, way and line, so it never waits for a line
  // that another completed miss holds (design review, row R8)
  logic [WAYS-1:0] lines_for_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lines_for_way[w] = is_reissue ? !l3_line_busy : (l3_valid_bits[w] && p2_dirty[w]) ? free_two[w/4] : free_one[w/4];
    end
  end

  assign lines_ok = |(victim_onehot & lines_for_way);
  assign merge = is_write && true_hit;
  assign wreg_full = |(hit_bank & bank_full);
  assign wait_cond = (parked && park_full) || (allocate && !lines_ok) || (!is_fill && p2_writeback);

  assign squash = l3_valid && (ecc_squash || wait_cond || (merge && wreg_full));
  assign pass = l3_valid && !squash;
  assign set_wait = l3_valid && !ecc_squash && wait_cond;

  assign l3_way = allocate ? victim_way : is_fill ? p2.entry_way : read_error ? p2_fatal_way : hit_way;

  // request record kept in the miss table: op, beat, id, slot, first hit, error
  assign l3_request = {p2.op, p2.beat, p2.id, p2.wbuf, p2.src == SRC_REISSUE && p2.first_hit, p2.first_err || l3_fatal};

  always_comb begin
    if (p2.src == SRC_HEAD) begin
      restore_ptr = p2.index;
    end
    else if (p1_valid && p1.src == SRC_HEAD) begin
      restore_ptr = p1.index;
    end
    else begin
      restore_ptr = head_issue_ptr;
    end
  end

  // injection, one use per arm unless persistent
  logic        inject_ready;
  logic        inject_tag;
  logic        inject_data;
  logic [WAYS-1:0] inject_onehot;
  logic [31:0] inject_mask;
  logic        tag_write_any;

  assign inject_ready = inject_arm && ((!inject_used && !inject_done) || inject_persist);
  assign inject_onehot = allocate ? victim_onehot : WAYS'(1) << p2_fixed_way;
  assign inject_mask = (32'd1 << inject_bit) | (inject_double ? 32'd1 << (inject_bit + 5'd1) : 32'd0);
  assign tag_write_any = allocate || (p2.corrected && |p2_fix);

  // an entry that a corrected pass invalidates is written without the flips
  assign inject_tag = inject_ready && !inject_target_data && (allocate || (p2.corrected && p2_fixed_any));
  assign inject_data = inject_ready && inject_target_data && (merge || is_fill);

  // l4 tag write data: the pair as read, the new entry in the victim way, the injected flips
  logic            tag_data_clk;
  logic [WAYS-1:0] p3_replace;
  logic [WAYS-1:0] p3_inject;
  logic [31:0]     p3_inject_mask;
  logic [TAG_W-1:0] p3_tag;
  logic [31:0]     new_entry;
  logic [5:0]      new_check;

  slc_clock_gate u_tag_data_gate (
    .clk(clk),
    .enable(l3_valid && tag_write_any),
    .test_enable(scan_en),
    .gated_clk(tag_data_clk)
  );

  always_ff @(posedge tag_data_clk) begin
    p3_tag_wdata <= p2_words;
    p3_tag <= p2.tag;
    p3_replace <= allocate ? victim_onehot : '0;
    p3_inject <= inject_tag ? inject_onehot : '0;
    p3_inject_mask <= inject_mask;
  end

  slc_ecc32_encode u_new_check (
    .data({1'b1, p3_tag}),
    .check(new_check)
  );

  assign new_entry = {new_check, 1'b1, p3_tag};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int h = 0; h < 2; h++) begin
        logic [31:0] entry;
        entry = p3_replace[2*m+h] ? new_entry : p3_tag_wdata[m][32*h +: 32];
        if (p3_inject[2*m+h]) begin
          entry = entry ^ p3_inject_mask;
        end
        l4_words[m][32*h +: 32] = entry;
      end
    end
  end

  // l4 register: the operation that passed l3 and what it changes
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      p3_valid <= 1'b0;
      p4_access <= 1'b0;
    end
    else begin
      p3_valid <= pass;
      p4_access <= p3_valid && p3_access;
    end
  end

  always_ff @(posedge clk) begin
    p3_src <= p2.src;
    p3_index <= p2.index;
    p3_op <= p2.op;
    p3_set <= p2.set;
    for (int m = 0; m < 8; m++) begin
      p3_tag_we[m] <= (allocate && victim_way[3:1] == 3'(m)) || (p2.corrected && p2_fix[m]);
    end
    p3_row_we <= read_hit || merge || allocate || l3_fatal;
    p3_dirty <= p2_dirty;
    p3_plru <= p2_plru;
    p3_way <= l3_way;
    p3_merge <= merge;
    p3_alloc <= allocate && !is_reissue;
    p3_reuse <= allocate && is_reissue;
    p3_error <= l3_request[0];
    p3_evict <= victim_dirty;
    p3_line <= free_first[victim_part];
    p3_evict_line <= free_second[victim_part];
    p3_park <= parked;
    p3_park_entry <= park_target;
    p3_dirty_clear <= (allocate ? victim_onehot : '0) | (p2.corrected ? p2_stale : '0);
    p3_touch <= read_hit || merge || allocate;
    p3_decay_clear <= (read_hit || merge || is_fill) ? WAYS'(1) << l3_way : '0;
    p3_decay_stale <= p2.corrected ? p2_stale : '0;
    p3_fresh <= read_hit || merge || is_fill;
    p3_access <= read_hit || merge || is_fill || (allocate && victim_dirty);
    p4_part <= p3_way[3:2];
    p4_group <= p3_set[6:5];
  end

  // sleep requests are held back while an access to the group is in flight
  logic [PARTS*GROUPS-1:0] busy;

  always_comb begin
    busy = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if ((p1_valid && p1.op != OP_PROBE && p1.set[6:5] == 2'(g))
            || (p2_valid && p2.op != OP_PROBE && p2.set[6:5] == 2'(g))
            || (p3_valid && p3_access && p3_way[3:2] == 2'(p) && p3_set[6:5] == 2'(g))
            || (p4_access && p4_part == 2'(p) && p4_group == 2'(g))) begin
          busy[4*p+g] = 1'b1;
        end
      end
    end
  end

  slc_tag_decay u_decay (
    .clk(clk),
    .rst_n(local_rst_n),
    .clearing(clearing),
    .clear_row(clear_row),
    .init_done(init_done),
    .cfg_decay_en(decay_enable),
    .cfg_decay_tick(decay_tick),
    .cfg_ret_en(retention_enable),
    .l4_valid(p3_valid && |(p3_decay_clear | p3_decay_stale)),
    .l4_set(p3_set),
    .l4_clear(p3_decay_clear),
    .l4_stale(p3_decay_stale),
    .fresh_valid(p3_valid && p3_fresh),
    .fresh_part(p3_way[3:2]),
    .fresh_group(p3_set[6:5]),
    .busy(busy),
    .sleep_group(sleep_group)
  );

  // credits, write registers, read spacing and waits
  // credits are taken from l1 and come back one cycle after l3, so a squash only selects the count returned
  logic       rsp_take;
  logic       ack_take;
  logic [2:0] rsp_pass_return;
  logic [2:0] rsp_squash_return;
  logic [1:0] ack_pass_return;
  logic [1:0] ack_squash_return;
  logic [2:0] rsp_return;
  logic [1:0] ack_return;
  logic       wait_event;
  logic       wait_event_q;
  logic [PARTS*BUF_LINES-1:0] reissue_wait_entry;

  assign rsp_take = p1_valid && p1.op == OP_READ;
  assign ack_take = p1_valid && (p1.op == OP_WRITE || p1.op == OP_PROBE);
  assign rsp_pass_return = (l3_valid && is_read && !true_hit && !read_error) ? 3'd2 : 3'd0;
  assign ack_pass_return = 2'(l3_valid && ((is_write && !merge) || (is_probe && parked)));
  assign rsp_squash_return = (l3_valid && is_read ? 3'd2 : 3'd0) + (rsp_take ? 3'd2 : 3'd0);
  assign rsp_credits_next = rsp_credits - (rsp_take ? 5'd2 : 5'd0) + 5'(rsp_return) + 5'(rsp_credit_q);
  assign ack_credits_next = ack_credits - 5'(ack_take) + 5'(ack_return) + 5'(ack_credit_q);
  assign ack_squash_return = 2'(l3_valid && (is_write || is_probe)) + 2'(ack_take);

  // the write-back match is taken in l2, so an event one cycle before the squash also ends the wait
  assign wait_event = |line_free_q || release_event;

  // a reissue that waits holds back only its own entry
  assign reissue_wait_entry = (PARTS*BUF_LINES)'(set_wait && p2.src == SRC_REISSUE) << (3 * p2.index[3:2] + p2.index[1:0]);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rsp_credits <= 5'(RSP_DEPTH);
      ack_credits <= 5'(ACK_DEPTH);
      rsp_two <= 1'b1;
      rsp_four <= 1'b1;
      ack_one <= 1'b1;
      ack_two <= 1'b1;
      rsp_return <= '0;
      ack_return <= '0;
      read_last <= 1'b0;
      head_wait <= 1'b0;
      reissue_wait <= '0;
      inject_used <= 1'b0;
      wait_event_q <= 1'b0;
      for (int k = 0; k < PARTS*2; k++) begin
        wreg_count[k] <= '0;
      end
    end
    else begin
      rsp_return <= squash ? rsp_squash_return : rsp_pass_return;
      ack_return <= squash ? ack_squash_return : ack_pass_return;
      rsp_credits <= rsp_credits_next;
      ack_credits <= ack_credits_next;
      rsp_two <= rsp_credits_next >= 5'd2;
      rsp_four <= rsp_credits_next >= 5'd4;
      ack_one <= ack_credits_next != 5'd0;
      ack_two <= ack_credits_next >= 5'd2;
      read_last <= (issue_valid && issue_op.op == OP_READ && !issue_op.corrected)
                || (p1_valid && p1.corrected && p1.op == OP_READ);
      wait_event_q <= wait_event;
      head_wait <= (head_wait || (set_wait && p2.src == SRC_HEAD)) && !wait_event && !wait_event_q;
      reissue_wait <= (reissue_wait | reissue_wait_entry) & ~{PARTS*BUF_LINES{wait_event || wait_event_q}};
      if (!inject_arm) begin
        inject_used <= 1'b0;
      end
      else if (inject_done) begin
        inject_used <= 1'b1;
      end
      for (int k = 0; k < PARTS*2; k++) begin
        wreg_count[k] <= wreg_count[k] + 2'(p3_valid && p3_merge && p3_way[3:1] == 3'(k)) - 2'(wreg_drain_q[k]);
      end
    end
  end

  // wake and write buffer read, registered at issue
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wake_valid <= 1'b0;
      wbuf_rd_valid <= 1'b0;
    end
    else begin
      wake_valid <= issue_valid && issue_op.op != OP_PROBE;
      wbuf_rd_valid <= (issue_valid && issue_op.op == OP_WRITE && !issue_op.corrected)
                    || (p1_valid && p1.corrected && p1.op == OP_WRITE);
    end
    wake_group <= issue_op.set[6:5];
    wbuf_rd_idx <= (p1_valid && p1.corrected) ? p1.wbuf : issue_op.wbuf;
  end

  // l3 outputs
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cmd_valid <= '0;
      cmd_kind <= '0;
      ack_valid <= 1'b0;
      fill_req_valid <= 1'b0;
      wbuf_free_valid <= 1'b0;
      err_valid <= 1'b0;
      err_fatal <= 1'b0;
      inject_done <= 1'b0;
    end
    else begin
      cmd_valid <= (pass && (read_hit || read_error || merge || is_fill || allocate)) ? PARTS'(1) << l3_way[3:2] : '0;
      if (l3_valid) begin
        cmd_kind <= read_hit ? CMD_READ : read_error ? CMD_ERROR : merge ? CMD_MERGE : allocate ? CMD_ALLOC : CMD_FILL;
      end
      ack_valid <= pass && (merge || (is_probe && !parked));
      fill_req_valid <= pass && allocate;
      wbuf_free_valid <= pass && merge;
      err_valid <= pass && p2.corrected && |p2_fix;
      err_fatal <= pass && l3_fatal;
      inject_done <= pass && (inject_tag || inject_data);
    end
    cmd_set <= p2.set;
    cmd_way <= l3_way[1:0];
    cmd_beat <= p2.beat;
    cmd_id <= p2.id;
    cmd_tag <= allocate ? victim_tag : p2.tag;
    cmd_line <= (allocate && !is_reissue) ? free_first[victim_part] : p2.index[1:0];
    cmd_evict <= victim_dirty;
    cmd_evict_line <= free_second[victim_part];
    cmd_inject <= inject_data;
    ack_id <= p2.id;
    ack_hit <= first_hit;
    ack_dirty <= first_hit && p2_dirty[hit_way];
    ack_err <= p2.first_err || l3_fatal;
    fill_req_addr <= {p2.tag, p2.set ^ p2.tag[6:0]};
    fill_req_id <= is_reissue ? p2.index : {victim_part, free_first[victim_part]};
    wbuf_free_idx <= p2.wbuf;
    err_line <= l3_fatal ? {p2.tag, p2.set ^ p2.tag[6:0]} : {error_tag, p2.set ^ error_tag[6:0]};
  end

endmodule
