module slc_tag_miss
  import slc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // l3: storage written before the outcome is known, which only touches a free line or an unused slot
  input  logic                       store_alloc,
  input  logic                       store_park,
  input  logic [11:0]                store_line_match,
  input  logic [PARTS-1:0]           alloc_part_onehot,
  input  logic [1:0]                 alloc_way,
  input  logic [SET_W-1:0]           alloc_set,
  input  logic [TAG_W-1:0]           alloc_tag,
  input  logic [16:0]                alloc_request,
  input  logic [TAG_W-1:0]           alloc_victim_tag,

  // l3: a reissue that met a tag error replays in corrected mode
  input  logic                       reissue_error,
  input  logic [3:0]                 error_entry,

  // l4: state changes of the operation that passed l3
  input  logic                       commit_alloc,
  input  logic [1:0]                 commit_part,
  input  logic [1:0]                 commit_line,
  input  logic                       commit_evict,
  input  logic [1:0]                 commit_evict_line,
  input  logic [1:0]                 commit_op,
  input  logic                       commit_park,
  input  logic [3:0]                 commit_park_entry,
  input  logic                       commit_fill,
  input  logic                       commit_reissue,
  input  logic                       commit_reuse,
  input  logic                       commit_error,
  input  logic [3:0]                 commit_entry,

  // data partition events, registered
  input  logic [PARTS*BUF_LINES-1:0] line_free,
  input  logic [PARTS*BUF_LINES-1:0] line_filled,
  output logic                       release_event,

  // l2 lookup
  input  logic [SET_W-1:0]           l2_set,
  input  logic [TAG_W-1:0]           l2_tag,
  output logic [WAYS-1:0]            l2_held,
  output logic [11:0]                l2_line_match,
  output logic                       l2_writeback,

  // l3 parking check
  input  logic [11:0]                l3_line_match,
  output logic                       park_any,
  output logic                       park_full,
  output logic [3:0]                 park_target,

  // l3: a reissue that misses takes its own line again, once that line is free
  input  logic [3:0]                 l3_entry,
  output logic                       l3_line_busy,

  // free buffer lines per partition
  output logic [PARTS-1:0]           free_one,
  output logic [PARTS-1:0]           free_two,
  output logic [1:0]                 free_first [PARTS],
  output logic [1:0]                 free_second [PARTS],

  // ingress head ordering
  input  logic [SET_W-1:0]           head_set,
  output logic                       head_block,

  // operations of an entry in l2, l3 or l4 keep it from being chosen again
  input  logic                       flight_issue,
  input  logic [3:0]                 flight_issue_entry,
  input  logic                       flight_move,
  input  logic [3:0]                 flight_move_entry,
  input  logic                       flight_pass,
  input  logic [3:0]                 flight_pass_entry,

  // issue candidates
  input  logic                       rsp_ok,
  input  logic                       ack_ok,
  input  logic                       read_block,
  input  logic [PARTS*BUF_LINES-1:0] reissue_wait,
  output logic                       fill_cand_valid,
  output logic [3:0]                 fill_cand_entry,
  output logic [SET_W-1:0]           fill_cand_set,
  output logic [3:0]                 fill_cand_way,
  output logic                       reissue_cand_valid,
  output logic [3:0]                 reissue_cand_entry,
  output logic [SET_W-1:0]           reissue_cand_set,
  output logic [3:0]                 reissue_cand_way,
  output logic [TAG_W-1:0]           reissue_cand_tag,
  output logic [16:0]                reissue_cand_request,
  output logic                       reissue_cand_corrected
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] FILLED = 2'd2;
  localparam logic [1:0] REISSUE = 2'd3;

  logic [1:0]       state [PARTS][BUF_LINES];
  logic [1:0]       count [PARTS][BUF_LINES];
  logic [1:0]       next [PARTS][BUF_LINES];
  logic [1:0]       current_op [PARTS][BUF_LINES];
  logic             corrected [PARTS][BUF_LINES];
  logic             in_flight [PARTS][BUF_LINES];
  logic             busy [PARTS][BUF_LINES];
  logic             evicting [PARTS][BUF_LINES];
  logic             claimed [PARTS][BUF_LINES];
  logic             available [PARTS][BUF_LINES];
  logic [SET_W-1:0] entry_set [PARTS][BUF_LINES];
  logic [1:0]       entry_way [PARTS][BUF_LINES];
  logic [TAG_W-1:0] entry_tag [PARTS][BUF_LINES];
  logic [16:0]      entry_request [PARTS][BUF_LINES][3];
  logic [16:0]      current_request [PARTS][BUF_LINES];
  logic [SET_W-1:0] evict_set [PARTS][BUF_LINES];
  logic [TAG_W-1:0] evict_tag [PARTS][BUF_LINES];

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar b = 0; b < BUF_LINES; b++) begin : g_line
      logic             entry_clk;
      logic             alloc_gate;
      logic             park_gate;
      logic             reuse_gate;
      logic             here;
      logic [SET_W-1:0] set_q;
      logic [1:0]       way_q;
      logic [TAG_W-1:0] tag_q;
      logic [16:0]      request_q [3];

      assign alloc_gate = store_alloc && available[p][b] && alloc_part_onehot[p] && free_first[p] == 2'(b);
      assign park_gate = store_park && store_line_match[3*p+b] && (state[p][b] == WAIT || state[p][b] == FILLED);
      assign here = commit_entry == {2'(p), 2'(b)};
      assign reuse_gate = commit_reuse && here;

      // entry storage
      slc_clock_gate u_entry_gate (
        .clk(clk),
        .enable(alloc_gate || park_gate || reuse_gate),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (alloc_gate) begin
          set_q <= alloc_set;
          way_q <= alloc_way;
          tag_q <= alloc_tag;
          request_q[0] <= alloc_request;
        end
        for (int s = 1; s < 3; s++) begin
          if (park_gate && count[p][b] == 2'(s)) begin
            request_q[s] <= alloc_request;
          end
        end
        for (int s = 0; s < 3; s++) begin
          if (reuse_gate && next[p][b] == 2'(s)) begin
            request_q[s][0] <= commit_error;
          end
        end
      end

      // the second free line is line 1 or 2, so line 0 never holds an eviction
      if (b == 0) begin : g_no_evict
        assign evict_set[p][b] = '0;
        assign evict_tag[p][b] = '0;
        assign evicting[p][b] = 1'b0;
      end
      else begin : g_evict
        logic evict_gate;
        logic evict_clk;
        logic [SET_W-1:0] evict_set_q;
        logic [TAG_W-1:0] evict_tag_q;
        logic evicting_q;

        assign evict_gate = store_alloc && available[p][b] && alloc_part_onehot[p] && free_second[p] == 2'(b);

        slc_clock_gate u_evict_gate (
          .clk(clk),
          .enable(evict_gate),
          .test_enable(scan_en),
          .gated_clk(evict_clk)
        );

        always_ff @(posedge evict_clk) begin
          evict_set_q <= alloc_set;
          evict_tag_q <= alloc_victim_tag;
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            evicting_q <= 1'b0;
          end
          else if (commit_alloc && commit_evict && commit_part == 2'(p) && commit_evict_line == 2'(b)) begin
            evicting_q <= 1'b1;
          end
          else if (line_free[3*p+b]) begin
            evicting_q <= 1'b0;
          end
        end

        assign evict_set[p][b] = evict_set_q;
        assign evict_tag[p][b] = evict_tag_q;
        assign evicting[p][b] = evicting_q;
      end

      assign entry_set[p][b] = set_q;
      assign entry_way[p][b] = way_q;
      assign entry_tag[p][b] = tag_q;
      assign entry_request[p][b] = request_q;
      assign current_request[p][b] = (next[p][b] == 2'd0) ? request_q[0] : (next[p][b] == 2'd1) ? request_q[1] : request_q[2];

      // a line taken by the operation in l4 is not offered again
      assign claimed[p][b] = commit_alloc && commit_part == 2'(p)
                          && (commit_line == 2'(b) || (commit_evict && commit_evict_line == 2'(b)));
      assign available[p][b] = !busy[p][b] && state[p][b] == FREE && !claimed[p][b];

      // line and entry state
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state[p][b] <= FREE;
          count[p][b] <= '0;
          next[p][b] <= '0;
          corrected[p][b] <= 1'b0;
          in_flight[p][b] <= 1'b0;
          busy[p][b] <= 1'b0;
        end
        else begin
          in_flight[p][b] <= (flight_issue && flight_issue_entry == {2'(p), 2'(b)})
                          || (flight_move && flight_move_entry == {2'(p), 2'(b)})
                          || (flight_pass && flight_pass_entry == {2'(p), 2'(b)});
          if (line_free[3*p+b]) begin
            busy[p][b] <= 1'b0;
          end
          if (commit_alloc && commit_part == 2'(p) && commit_line == 2'(b)) begin
            busy[p][b] <= 1'b1;
            state[p][b] <= WAIT;
            count[p][b] <= 2'd1;
            next[p][b] <= 2'd0;
            corrected[p][b] <= 1'b0;
          end
          if (commit_alloc && commit_evict && commit_part == 2'(p) && commit_evict_line == 2'(b)) begin
            busy[p][b] <= 1'b1;
          end
          if (reuse_gate) begin
            busy[p][b] <= 1'b1;
            state[p][b] <= WAIT;
            corrected[p][b] <= 1'b0;
          end
          if (commit_park && commit_park_entry == {2'(p), 2'(b)}) begin
            count[p][b] <= count[p][b] + 2'd1;
          end
          if (line_filled[3*p+b] && state[p][b] == WAIT) begin
            state[p][b] <= FILLED;
          end
          if (commit_fill && here) begin
            state[p][b] <= REISSUE;
          end
          if (reissue_error && error_entry == {2'(p), 2'(b)}) begin
            corrected[p][b] <= 1'b1;
          end
          if (commit_reissue && here) begin
            next[p][b] <= next[p][b] + 2'd1;
            corrected[p][b] <= 1'b0;
            if (next[p][b] + 2'd1 == count[p][b]) begin
              state[p][b] <= FREE;
            end
          end
        end
      end

      // op of the request to reissue next, kept in a flop for the credit check
      always_ff @(posedge clk) begin
        if (commit_alloc && commit_part == 2'(p) && commit_line == 2'(b)) begin
          current_op[p][b] <= commit_op;
        end
        else if (commit_reissue && here) begin
          current_op[p][b] <= (next[p][b] == 2'd0) ? entry_request[p][b][1][16:15] : entry_request[p][b][2][16:15];
        end
      end
    end
  end

  always_comb begin
    release_event = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < BUF_LINES; b++) begin
        if (commit_reissue && commit_entry == {2'(p), 2'(b)} && next[p][b] + 2'd1 == count[p][b]) begin
          release_event = 1'b1;
        end
      end
    end
  end

  // l2 lookup
  always_comb begin
    l2_held = '0;
    l2_line_match = '0;
    l2_writeback = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < BUF_LINES; b++) begin
        if (state[p][b] != FREE && entry_set[p][b] == l2_set) begin
          l2_held[4*p + 32'(entry_way[p][b])] = 1'b1;
          l2_line_match[3*p+b] = entry_tag[p][b] == l2_tag;
        end
        if (evicting[p][b] && evict_set[p][b] == l2_set && evict_tag[p][b] == l2_tag) begin
          l2_writeback = 1'b1;
        end
      end
    end
  end

  // l3 parking on a line that is still being filled
  // the match is by line, so a request also parks when another lookup has invalidated the entry's uncorrectable
  // tag and it hits no way; a reissue matches only its own entry, which is not in WAIT or FILLED
  always_comb begin
    park_any = 1'b0;
    park_full = 1'b0;
    park_target = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < BUF_LINES; b++) begin
        logic match;
        match = l3_line_match[3*p+b] && (state[p][b] == WAIT || state[p][b] == FILLED);
        park_any = park_any || match;
        park_full = park_full || (match && count[p][b] == 2'd3);
        park_target = park_target | ({2'(p), 2'(b)} & {4{match}});
      end
    end
  end

  // own line of the reissue in l3
  always_comb begin
    l3_line_busy = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < BUF_LINES; b++) begin
        if (l3_entry == {2'(p), 2'(b)} && busy[p][b]) begin
          l3_line_busy = 1'b1;
        end
      end
    end
  end

  // free buffer lines
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      free_one[p] = available[p][0] || available[p][1] || available[p][2];
      free_two[p] = (available[p][0] && available[p][1]) || (available[p][0] && available[p][2]) || (available[p][1] && available[p][2]);
      free_first[p] = available[p][0] ? 2'd0 : available[p][1] ? 2'd1 : 2'd2;
      free_second[p] = (available[p][0] && available[p][1]) ? 2'd1 : 2'd2;
    end
  end

  // a completed miss holds younger requests to its set at the ingress head
  always_comb begin
    head_block = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      for (int b = 0; b < BUF_LINES; b++) begin
        if ((state[p][b] == FILLED || state[p][b] == REISSUE) && entry_set[p][b] == head_set) begin
          head_block = 1'b1;
        end
      end
    end
  end

  // candidates, lowest entry first
  // an entry that waits for its line, a parking slot or a write-back is passed over, so the others still end
  always_comb begin
    fill_cand_valid = 1'b0;
    fill_cand_entry = '0;
    fill_cand_set = '0;
    fill_cand_way = '0;
    reissue_cand_valid = 1'b0;
    reissue_cand_entry = '0;
    reissue_cand_set = '0;
    reissue_cand_way = '0;
    reissue_cand_tag = '0;
    reissue_cand_request = '0;
    reissue_cand_corrected = 1'b0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      for (int b = BUF_LINES - 1; b >= 0; b--) begin
        logic credit;
        credit = (current_op[p][b] == OP_READ) ? (rsp_ok && !read_block) : ack_ok;
        if (state[p][b] == FILLED && !in_flight[p][b]) begin
          fill_cand_valid = 1'b1;
          fill_cand_entry = {2'(p), 2'(b)};
          fill_cand_set = entry_set[p][b];
          fill_cand_way = {2'(p), entry_way[p][b]};
        end
        if (state[p][b] == REISSUE && !in_flight[p][b] && !reissue_wait[3*p+b] && credit) begin
          reissue_cand_valid = 1'b1;
          reissue_cand_entry = {2'(p), 2'(b)};
          reissue_cand_set = entry_set[p][b];
          reissue_cand_way = {2'(p), entry_way[p][b]};
          reissue_cand_tag = entry_tag[p][b];
          reissue_cand_request = current_request[p][b];
          reissue_cand_corrected = corrected[p][b];
        end
      end
    end
  end

endmodule
