`timescale 1ns/1ps

module slc_data_tb;
  import slc_pkg::*;

  // clock and reset
  real period_ns = 0.689;
  real clk_high_ns;
  real clk_low_ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // partition ports
  logic                   cmd_valid;
  logic [2:0]             cmd_kind;
  logic [SET_W-1:0]       cmd_set;
  logic [1:0]             cmd_way;
  logic                   cmd_beat;
  logic [ID_W-1:0]        cmd_id;
  logic [TAG_W-1:0]       cmd_tag;
  logic [1:0]             cmd_line;
  logic                   cmd_evict;
  logic [1:0]             cmd_evict_line;
  logic                   cmd_inject;
  logic [BEAT_W-1:0]      wdata;
  logic [STRB_W-1:0]      wstrb;
  logic                   wake_valid;
  logic [1:0]             wake_group;
  logic [GROUPS-1:0]      sleep_group;
  logic                   fill_valid;
  logic [1:0]             fill_line;
  logic                   fill_last;
  logic [BEAT_W-1:0]      fill_data;
  logic                   fill_err;
  logic                   rd_valid;
  logic [ID_W-1:0]        rd_id;
  logic [BEAT_W-1:0]      rd_data;
  logic                   rd_last;
  logic                   rd_err;
  logic                   wb_req;
  logic                   wb_grant;
  logic                   wb_valid;
  logic [LINE_W-1:0]      wb_line;
  logic [BEAT_W-1:0]      wb_data;
  logic                   wb_err;
  logic                   wb_last;
  logic                   wb_done;
  logic [BUF_LINES-1:0]   line_free;
  logic [BUF_LINES-1:0]   line_filled;
  logic [1:0]             wreg_drain;
  logic [GROUPS-1:0]      ret_req;
  logic                   cfg_inject_double;
  logic [6:0]             cfg_inject_bit;
  logic [2:0]             cfg_inject_word;
  logic                   err_valid;
  logic                   err_fatal;
  logic [LINE_W-1:0]      err_line;
  logic                   scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;

  slc_data dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_set(cmd_set),
    .cmd_way(cmd_way),
    .cmd_beat(cmd_beat),
    .cmd_id(cmd_id),
    .cmd_tag(cmd_tag),
    .cmd_line(cmd_line),
    .cmd_evict(cmd_evict),
    .cmd_evict_line(cmd_evict_line),
    .cmd_inject(cmd_inject),
    .wdata(wdata),
    .wstrb(wstrb),
    .wake_valid(wake_valid),
    .wake_group(wake_group),
    .sleep_group(sleep_group),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .rd_valid(rd_valid),
    .rd_id(rd_id),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_err(rd_err),
    .wb_req(wb_req),
    .wb_grant(wb_grant),
    .wb_valid(wb_valid),
    .wb_line(wb_line),
    .wb_data(wb_data),
    .wb_err(wb_err),
    .wb_last(wb_last),
    .wb_done(wb_done),
    .line_free(line_free),
    .line_filled(line_filled),
    .wreg_drain(wreg_drain),
    .ret_req(ret_req),
    .cfg_inject_double(cfg_inject_double),
    .cfg_inject_bit(cfg_inject_bit),
    .cfg_inject_word(cfg_inject_word),
    .err_valid(err_valid),
    .err_fatal(err_fatal),
    .err_line(err_line),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // run state
  string test_name = "traffic";
  string revision = "base";
  bit eco = 0;
  int seed = 1;
  int errors = 0;
  int ret_errors = 0;
  int now = 0;
  int fails_printed = 0;

  function automatic void fail(string message);
    errors++;
    if (fails_printed < 20) begin
      fails_printed++;
      $display("BENCH FAIL %t edge %0d: %s", $realtime, now, message);
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    clk_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
  end

  initial begin
    #0.05;
    rst_n = 1'b0;
  end

  initial begin
    #0.1;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // word states of a stored line, two bits per word
  localparam logic [1:0] CLEAN = 2'd0;
  localparam logic [1:0] CORRECTED = 2'd1;
  localparam logic [1:0] BAD = 2'd2;

  function automatic logic [LINE_W-1:0] line_address(logic [TAG_W-1:0] tag, logic [SET_W-1:0] set);
    return {tag, set ^ tag[6:0]};
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int chance(int percent);
    return int'($urandom_range(99) < percent);
  endfunction

  // rows of the model, indexed by {way, set}; bank is way[1]
  logic [511:0]     row_data [512];
  logic [15:0]      row_state [512];
  logic [TAG_W-1:0] row_tag [512];
  bit               row_valid [512];
  bit               row_reserved [512];
  int               set_last [128];

  function automatic int row_key(logic [SET_W-1:0] set, logic [1:0] way);
    return {way, set};
  endfunction

  // buffer lines
  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int WRITING = 2;
  localparam int EVICTING = 3;

  int               buffer_use [3];
  int               buffer_row [3];
  logic [511:0]     buffer_data [3];
  logic [15:0]      buffer_state [3];
  logic [TAG_W-1:0] buffer_tag [3];
  int               buffer_beats [3];
  bit               buffer_filled [3];
  int               filled_due [3];
  int               free_due [3];
  logic [LINE_W-1:0] evict_address [3];
  int               evict_edge [3];
  bit               evict_sent [3];

  // buffer lines as the partition marks them busy, from the edge after the allocation to the release
  int               hold_from [3];
  int               hold_until [3];
  int               hold_group [3];
  int               count_line_hold [3];

  // commands as the tag sends them
  typedef struct {
    logic [2:0]       kind;
    logic [SET_W-1:0] set;
    logic [1:0]       way;
    logic             beat;
    logic [ID_W-1:0]  id;
    logic [TAG_W-1:0] tag;
    logic [1:0]       line;
    logic             evict;
    logic [1:0]       evict_line;
    logic             inject;
    logic [255:0]     wdata;
    logic [31:0]      wstrb;
    logic [TAG_W-1:0] new_tag;
    int               group;
  } command_t;

  command_t planned [int];
  int       wake_planned [int];
  int       last_read_edge = -100;

  // expectations
  typedef struct {
    logic [ID_W-1:0] id;
    logic [255:0]    data;
    logic [3:0]      bad;
    logic            err;
    logic            last;
  } beat_t;

  beat_t rd_expect [int];

  typedef struct {
    logic              fatal;
    logic [LINE_W-1:0] line;
    int                due;
  } event_t;

  event_t err_expect [$];

  typedef struct {
    int at;
    int key;
    int group;
    int drop;
  } held_t;

  held_t held [2][$];
  int    wreg_used [2];
  int    bank_idle [2];
  int    bank_access [int];

  // fill port schedule
  typedef struct {
    logic [1:0]   line;
    logic         last;
    logic [255:0] data;
    logic         err;
  } fill_beat_t;

  fill_beat_t fill_schedule [int];

  // write-back handshake
  localparam int WB_IDLE = 0;
  localparam int WB_GRANTING = 1;
  localparam int WB_GRANTED = 2;
  localparam int WB_SECOND = 3;
  localparam int WB_FINISHING = 4;
  localparam int WB_LOST = 5;

  int wb_phase = WB_IDLE;
  int grant_at = -1;
  int done_at = -1;
  int wb_buffer = -1;
  int last_done = -100;
  int grant_seen = -1;

  // retention and reset
  bit   decayed [4];
  bit   retention_off = 0;
  logic [3:0] ret_model;
  bit   rst_sampled [int];
  int   reset_until = -1;
  int   quiet_from = 0;
  int   reset_edge = -1;

  // stimulus knobs
  bit traffic_on = 0;
  int weight_read = 30;
  int weight_merge = 30;
  int weight_alloc = 20;
  int weight_fill = 40;
  int weight_error = 4;
  int idle_percent = 10;
  int evict_percent = 60;
  int inject_percent = 8;
  int cfg_change_percent = 10;
  bit inject_sweep = 0;
  int sweep_point = 0;
  int poison_percent = 8;
  int decay_toggle = 3;
  int wake_percent = 6;
  int bank_bias = -1;
  int set_pool [$];
  int pool_offsets [$] = '{5, 4, 7, 1, 13, 21, 26};
  int fill_delay_min = 1;
  int fill_delay_max = 12;
  bit fill_any_order = 0;
  bit grant_hold = 0;
  int done_delay = -1;
  int wake_forced [int];

  // a directed merge or fill may force its injection, its strobes and the poison of its fill beats
  bit forced_inject = 0;
  bit strobes_forced = 0;
  logic forced_beat;
  logic [31:0] forced_strobes;
  bit fill_err_forced = 0;
  logic [1:0] forced_fill_err;

  // the top's sustained workload as this partition sees it: one lookup an edge over sixteen lines in each of eight
  // sets, half of them reads and never two reads in a row, the rest writes and probes, no set twice within four
  // lookups, and a quarter of them to this partition's ways; the others pass on the shared command bus with
  // cmd_valid low, and line k of a set has tag k + 1 as in the top's run
  bit               workload_on = 0;
  bit               stream_on = 0;
  int               workload_sets [8] = '{3, 20, 40, 61, 70, 93, 104, 127};
  int               workload_lookups = 6000;
  int               recent_sets [$];
  int               lookup_count = 0;
  int               lookup_stalls = 0;
  command_t         bus_planned [int];
  command_t         bus_last;
  int               lookup_group [int];
  bit               lookup_wake [int];

  // counters
  int count_read = 0;
  int count_merge = 0;
  int count_alloc = 0;
  int count_evict = 0;
  int count_fill = 0;
  int count_error = 0;
  int count_wb = 0;
  int count_held_sleep = 0;

  // pin tallies of the workload: over the run from the reset's release, and over the sustained window
  int window_from = -1;
  int window_to = -1;
  int tally_edges [2];
  int tally_kind [2][8];
  int tally_fill_beats [2];
  int tally_wb_beats [2];
  int tally_wakes [2];
  int tally_sleep [2];

  // injection settings, held while an injecting command is in flight
  int inject_busy_until = -1;

  function automatic bit set_ready(int set, int capture);
    return capture - set_last[set] >= 4;
  endfunction

  function automatic int bank_of_key(int key);
    return key / 256;
  endfunction

  function automatic int free_line(int avoid);
    int choices [$];
    for (int l = 0; l < 3; l++) begin
      if (buffer_use[l] == FREE && l != avoid) begin
        choices.push_back(l);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int pick_set(int capture);
    int choices [$];
    foreach (set_pool[i]) begin
      if (set_ready(set_pool[i], capture)) begin
        choices.push_back(set_pool[i]);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int pick_way(int set, bit want_valid);
    int choices [$];
    for (int w = 0; w < 4; w++) begin
      int key;
      key = row_key(7'(set), 2'(w));
      if (row_reserved[key] || (want_valid && !row_valid[key])) begin
        continue;
      end
      if (bank_bias >= 0 && w / 2 != bank_bias && chance(85)) begin
        continue;
      end
      choices.push_back(w);
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic logic [31:0] random_strobes();
    logic [31:0] strobes;
    int pattern;
    pattern = $urandom_range(99);
    if (pattern < 25) begin
      strobes = '1;
    end
    else if (pattern < 33) begin
      strobes = '0;
    end
    else if (pattern < 66) begin
      for (int w = 0; w < 4; w++) begin
        strobes[8*w +: 8] = chance(50) ? 8'hFF : 8'h00;
      end
    end
    else begin
      strobes = $urandom;
    end
    return strobes;
  endfunction

  // the top's write strobes: a whole beat, one whole word, or random and never empty
  function automatic logic [31:0] workload_strobes();
    logic [31:0] strobes;
    case ($urandom_range(3))
      0: strobes = '1;
      1: strobes = 32'h0000_00FF << (8 * $urandom_range(3));
      default: strobes = $urandom;
    endcase
    return strobes == '0 ? 32'h1 : strobes;
  endfunction

  // merge of a write beat into a stored line; a bad word stays bad unless all its bytes are written
  function automatic void merge_line(inout logic [511:0] data, inout logic [15:0] states, input logic beat,
                            input logic [255:0] beat_data, input logic [31:0] strobes);
    for (int w = 0; w < 8; w++) begin
      bit covered;
      covered = 0;
      if (w / 4 == int'(beat)) begin
        covered = &strobes[8*(w%4) +: 8];
        for (int b = 0; b < 8; b++) begin
          if (strobes[8*(w%4) + b]) begin
            data[64*w + 8*b +: 8] = beat_data[64*(w%4) + 8*b +: 8];
          end
        end
      end
      if (covered || states[2*w +: 2] != BAD) begin
        states[2*w +: 2] = CLEAN;
      end
    end
  endfunction

  function automatic logic [15:0] inject_state(logic [15:0] states, int word, bit twice);
    if (states[2*word +: 2] != BAD) begin
      states[2*word +: 2] = twice ? BAD : CORRECTED;
    end
    return states;
  endfunction

  function automatic logic [3:0] bad_words(logic [15:0] states, int beat);
    logic [3:0] bad;
    for (int w = 0; w < 4; w++) begin
      bad[w] = states[2*(4*beat + w) +: 2] == BAD;
    end
    return bad;
  endfunction

  function automatic void expect_event(logic [15:0] states, logic [TAG_W-1:0] tag, logic [SET_W-1:0] set,
                                       int at);
    event_t item;
    bit any_bad;
    bit any_corrected;
    any_bad = 0;
    any_corrected = 0;
    for (int w = 0; w < 8; w++) begin
      any_bad |= states[2*w +: 2] == BAD;
      any_corrected |= states[2*w +: 2] == CORRECTED;
    end
    if (any_bad || any_corrected) begin
      item.fatal = any_bad;
      item.line = line_address(tag, set);
      item.due = at + 8;
      err_expect.push_back(item);
    end
  endfunction

  // issue at this edge: wake now, command on the pins two edges later
  function automatic void issue(command_t command);
    int capture;
    capture = now + 2;
    issued_line = command.line;
    planned[capture] = command;
    wake_planned[now] = command.group;
    set_last[command.set] = capture;
    if (command.kind == CMD_READ || command.kind == CMD_ERROR) begin
      last_read_edge = capture;
    end
    if (command.inject) begin
      inject_busy_until = capture + 1;
      sweep_point += inject_sweep;
    end
  endfunction

  function automatic command_t blank_command();
    command_t command;
    command.kind = 3'($urandom_range(7));
    command.set = 7'($urandom);
    command.way = 2'($urandom);
    command.beat = 1'($urandom);
    command.id = 8'($urandom);
    command.tag = 25'($urandom);
    command.line = 2'($urandom);
    command.evict = 1'($urandom);
    command.evict_line = 2'($urandom);
    command.inject = 1'b0;
    command.wdata = random_beat();
    command.wstrb = $urandom;
    command.new_tag = 25'($urandom);
    command.group = 0;
    return command;
  endfunction

  // single commands, each checked against the tag's issue rules
  function automatic bit try_read(int set = -1, int way = -1, bit refuse = 0);
    command_t command;
    int capture;
    int key;
    capture = now + 2;
    if (capture - last_read_edge < 2) begin
      return 0;
    end
    if (set < 0) begin
      set = pick_set(capture);
    end
    if (set < 0 || !set_ready(set, capture)) begin
      return 0;
    end
    if (way < 0) begin
      way = pick_way(set, !refuse);
    end
    if (way < 0) begin
      return 0;
    end
    key = row_key(7'(set), 2'(way));
    if (!refuse && (!row_valid[key] || row_reserved[key])) begin
      return 0;
    end
    command = blank_command();
    command.kind = refuse ? CMD_ERROR : CMD_READ;
    command.set = 7'(set);
    command.way = 2'(way);
    command.tag = refuse ? 25'($urandom) : row_tag[key];
    command.group = set / 32;
    issue(command);
    return 1;
  endfunction

  function automatic bit try_merge(int set = -1, int way = -1);
    command_t command;
    int capture;
    int key;
    capture = now + 2;
    if (set < 0) begin
      set = pick_set(capture);
    end
    if (set < 0 || !set_ready(set, capture)) begin
      return 0;
    end
    if (way < 0) begin
      way = pick_way(set, 1);
    end
    if (way < 0) begin
      return 0;
    end
    key = row_key(7'(set), 2'(way));
    if (!row_valid[key] || row_reserved[key] || wreg_used[way / 2] >= 3) begin
      return 0;
    end
    command = blank_command();
    command.kind = CMD_MERGE;
    command.set = 7'(set);
    command.way = 2'(way);
    command.tag = row_tag[key];
    command.wdata = random_beat();
    command.wstrb = workload_on ? workload_strobes() : random_strobes();
    command.group = set / 32;
    if (strobes_forced) begin
      command.beat = forced_beat;
      command.wstrb = forced_strobes;
    end
    if (forced_inject) begin
      command.inject = 1'b1;
    end
    else if (now > inject_busy_until && chance(inject_percent)) begin
      command.inject = 1'b1;
    end
    wreg_used[way / 2]++;
    issue(command);
    return 1;
  endfunction

  function automatic bit try_alloc(int set = -1, int way = -1, int evict = -1, int line = -1,
                                   int evict_line = -1);
    command_t command;
    int capture;
    int key;
    capture = now + 2;
    if (set < 0) begin
      set = pick_set(capture);
    end
    if (set < 0 || !set_ready(set, capture)) begin
      return 0;
    end
    if (way < 0) begin
      way = pick_way(set, 0);
    end
    if (way < 0) begin
      return 0;
    end
    key = row_key(7'(set), 2'(way));
    if (row_reserved[key]) begin
      return 0;
    end
    if (evict < 0) begin
      evict = row_valid[key] && chance(evict_percent);
    end
    if (evict && !row_valid[key]) begin
      return 0;
    end
    if (line < 0) begin
      line = free_line(-1);
    end
    if (line < 0 || buffer_use[line] != FREE) begin
      return 0;
    end
    if (evict) begin
      if (evict_line < 0) begin
        evict_line = free_line(line);
      end
      if (evict_line < 0 || evict_line == line || buffer_use[evict_line] != FREE) begin
        return 0;
      end
    end
    command = blank_command();
    command.kind = CMD_ALLOC;
    command.set = 7'(set);
    command.way = 2'(way);
    command.tag = row_valid[key] ? row_tag[key] : 25'($urandom);
    command.line = 2'(line);
    command.evict = 1'(evict);
    command.evict_line = evict ? 2'(evict_line) : 2'($urandom);
    command.new_tag = 25'($urandom);
    if (workload_on) begin
      command.new_tag = 25'(way + 1);
    end
    command.group = set / 32;
    row_reserved[key] = 1;
    buffer_use[line] = FILLING;
    buffer_row[line] = key;
    buffer_filled[line] = 0;
    buffer_tag[line] = command.new_tag;
    if (evict) begin
      buffer_use[evict_line] = EVICTING;
      evict_sent[evict_line] = 0;
      evict_edge[evict_line] = capture;
    end
    issue(command);
    return 1;
  endfunction

  function automatic bit try_fill(int line = -1);
    command_t command;
    int capture;
    int set;
    int choices [$];
    capture = now + 2;
    if (line < 0) begin
      for (int l = 0; l < 3; l++) begin
        if (buffer_use[l] == FILLING && buffer_filled[l]) begin
          choices.push_back(l);
        end
      end
      if (choices.size() == 0) begin
        return 0;
      end
      line = choices[$urandom_range(choices.size() - 1)];
    end
    if (buffer_use[line] != FILLING || !buffer_filled[line]) begin
      return 0;
    end
    set = buffer_row[line] % 128;
    if (!set_ready(set, capture)) begin
      return 0;
    end
    command = blank_command();
    command.kind = CMD_FILL;
    command.line = 2'(line);
    command.group = set / 32;
    command.set = 7'(set);
    if (forced_inject) begin
      command.inject = 1'b1;
    end
    else if (now > inject_busy_until && chance(inject_percent)) begin
      command.inject = 1'b1;
    end
    buffer_use[line] = WRITING;
    issue(command);
    return 1;
  endfunction

  // one random choice of the tag
  function automatic void random_issue();
    int total;
    int pick;
    bit done;
    if (chance(idle_percent)) begin
      return;
    end
    total = weight_read + weight_merge + weight_alloc + weight_fill + weight_error;
    for (int attempt = 0; attempt < 3; attempt++) begin
      pick = $urandom_range(total - 1);
      if (pick < weight_fill) begin
        done = try_fill();
      end
      else if (pick < weight_fill + weight_read) begin
        done = try_read();
      end
      else if (pick < weight_fill + weight_read + weight_merge) begin
        done = try_merge();
      end
      else if (pick < weight_fill + weight_read + weight_merge + weight_alloc) begin
        done = try_alloc();
      end
      else begin
        done = try_read(-1, -1, 1);
      end
      if (done) begin
        return;
      end
    end
  endfunction

  // memory answers an allocation with two beats
  function automatic void schedule_fill(int line, int capture);
    logic [255:0] beat_data [2];
    logic         beat_err [2];
    int           first;
    int           order;
    int           gap;
    fill_beat_t   item;
    for (int b = 0; b < 2; b++) begin
      beat_data[b] = random_beat();
      beat_err[b] = fill_err_forced ? forced_fill_err[b] : chance(poison_percent);
      buffer_data[line][256*b +: 256] = beat_data[b];
      for (int w = 0; w < 4; w++) begin
        buffer_state[line][2*(4*b + w) +: 2] = beat_err[b] ? BAD : CLEAN;
      end
    end
    order = fill_any_order && chance(30);
    gap = fill_any_order && chance(50) ? $urandom_range(6, 1) : 1;
    first = capture + $urandom_range(fill_delay_max, fill_delay_min);
    while (fill_schedule.exists(first) || fill_schedule.exists(first + gap)) begin
      first++;
    end
    for (int b = 0; b < 2; b++) begin
      int beat;
      beat = order ? 1 - b : b;
      item.line = 2'(line);
      item.last = 1'(beat);
      item.data = beat_data[beat];
      item.err = beat_err[beat];
      fill_schedule[first + b * gap] = item;
    end
    buffer_beats[line] = 2;
  endfunction

  // drive the pins for the next edge
  task automatic drive();
    command_t command;
    bit busy [4];

    rst_n = (now < reset_until) ? 1'b0 : 1'b1;

    if (planned.exists(now) && now >= quiet_from) begin
      command = planned[now];
      cmd_valid = 1'b1;
    end
    else if (workload_on) begin
      command = bus_planned.exists(now) ? bus_planned[now] : bus_last;
      cmd_valid = 1'b0;
    end
    else begin
      command = blank_command();
      cmd_valid = 1'b0;
      command.inject = 1'($urandom);
    end
    bus_last = command;
    cmd_kind = command.kind;
    cmd_set = command.set;
    cmd_way = command.way;
    cmd_beat = command.beat;
    cmd_id = command.id;
    cmd_tag = command.tag;
    cmd_line = command.line;
    cmd_evict = command.evict;
    cmd_evict_line = command.evict_line;
    cmd_inject = command.inject;

    if (planned.exists(now - 1) && planned[now - 1].kind == CMD_MERGE) begin
      wdata = planned[now - 1].wdata;
      wstrb = planned[now - 1].wstrb;
    end
    else if (workload_on) begin
      // the shared write data change only for a write to another partition
      if (bus_planned.exists(now - 1) && bus_planned[now - 1].kind == CMD_MERGE) begin
        wdata = bus_planned[now - 1].wdata;
        wstrb = bus_planned[now - 1].wstrb;
      end
    end
    else begin
      wdata = random_beat();
      wstrb = $urandom;
    end

    // wake at issue, sleep held off until the slot
    for (int g = 0; g < 4; g++) begin
      busy[g] = 0;
    end
    for (int e = now; e <= now + 2; e++) begin
      if (planned.exists(e)) begin
        busy[planned[e].group] = 1;
      end
    end
    if (wake_planned.exists(now)) begin
      wake_valid = 1'b1;
      wake_group = 2'(wake_planned[now]);
      if (wake_forced.exists(now) && wake_forced[now] != wake_planned[now]) begin
        fail("bench planned two wakes for one edge");
      end
    end
    else if (wake_forced.exists(now)) begin
      wake_valid = 1'b1;
      wake_group = 2'(wake_forced[now]);
    end
    else if (workload_on) begin
      // reads and writes of the other partitions wake their group, and a probe wakes none
      wake_valid = 1'(lookup_wake.exists(now));
      if (lookup_group.exists(now)) begin
        wake_group = 2'(lookup_group[now]);
      end
    end
    else begin
      wake_valid = 1'(chance(wake_percent));
      wake_group = 2'($urandom);
    end
    for (int g = 0; g < 4; g++) begin
      sleep_group[g] = decayed[g] && !busy[g] && now >= quiet_from && !retention_off;
    end

    if (fill_schedule.exists(now) && now >= quiet_from) begin
      fill_valid = 1'b1;
      fill_line = fill_schedule[now].line;
      fill_last = fill_schedule[now].last;
      fill_data = fill_schedule[now].data;
      fill_err = fill_schedule[now].err;
    end
    else if (workload_on) begin
      fill_valid = 1'b0;
    end
    else begin
      fill_valid = 1'b0;
      fill_line = 2'($urandom);
      fill_last = 1'($urandom);
      fill_data = random_beat();
      fill_err = 1'($urandom);
    end

    wb_grant = (now == grant_at);
    wb_done = (now == done_at);

    if (now > inject_busy_until && inject_sweep) begin
      cfg_inject_double = 1'b0;
      cfg_inject_bit = 7'((sweep_point / 8) % 72);
      cfg_inject_word = 3'(sweep_point % 8);
    end
    else if (now > inject_busy_until && chance(cfg_change_percent)) begin
      cfg_inject_double = 1'($urandom);
      cfg_inject_bit = 7'($urandom_range(71));
      cfg_inject_word = 3'($urandom);
    end
  endtask

  // what the partition took at this edge
  task automatic capture();
    command_t command;
    int key;
    int line;
    beat_t beat;

    if (!cmd_valid) begin
      return;
    end
    command = planned[now];
    case (command.kind)
      CMD_READ: begin
        key = row_key(command.set, command.way);
        for (int b = 0; b < 2; b++) begin
          beat.id = command.id;
          beat.data = row_data[key][256*b +: 256];
          beat.bad = bad_words(row_state[key], b);
          beat.err = |beat.bad;
          beat.last = 1'(b);
          rd_expect[now + 3 + b] = beat;
        end
        expect_event(row_state[key], command.tag, command.set, now);
        bank_access[now + 1] = command.way / 2;
        count_read++;
      end
      CMD_ERROR: begin
        for (int b = 0; b < 2; b++) begin
          beat.id = command.id;
          beat.data = '0;
          beat.bad = 4'hF;
          beat.err = 1'b1;
          beat.last = 1'(b);
          rd_expect[now + 3 + b] = beat;
        end
        count_error++;
      end
      CMD_MERGE: begin
        held_t item;
        key = row_key(command.set, command.way);
        expect_event(row_state[key], command.tag, command.set, now);
        merge_line(row_data[key], row_state[key], command.beat, command.wdata, command.wstrb);
        if (command.inject) begin
          row_state[key] = inject_state(row_state[key], cfg_inject_word, cfg_inject_double);
        end
        item.at = now;
        item.key = key;
        item.group = command.set / 32;
        item.drop = -1;
        held[command.way / 2].push_back(item);
        bank_access[now + 1] = command.way / 2;
        count_merge++;
      end
      CMD_ALLOC: begin
        key = row_key(command.set, command.way);
        if (command.evict) begin
          line = command.evict_line;
          evict_address[line] = line_address(command.tag, command.set);
          buffer_data[line] = row_data[key];
          buffer_state[line] = row_state[key];
          expect_event(row_state[key], command.tag, command.set, now);
          bank_access[now + 1] = command.way / 2;
          count_evict++;
        end
        row_valid[key] = 0;
        hold_line(command.line, command.group);
        if (command.evict) begin
          hold_line(command.evict_line, command.group);
        end
        schedule_fill(command.line, now);
        count_alloc++;
      end
      CMD_FILL: begin
        line = command.line;
        key = buffer_row[line];
        row_data[key] = buffer_data[line];
        row_state[key] = buffer_state[line];
        if (command.inject) begin
          row_state[key] = inject_state(row_state[key], cfg_inject_word, cfg_inject_double);
        end
        row_tag[key] = buffer_tag[line];
        row_valid[key] = 1;
        row_reserved[key] = 0;
        foreach (held[bank_of_key(key)][i]) begin
          if (held[bank_of_key(key)][i].key == key && held[bank_of_key(key)][i].drop < 0) begin
            held[bank_of_key(key)][i].drop = now + 1;
          end
        end
        free_due[line] = now + 6;
        hold_until[line] = now + 1;
        bank_access[now + 1] = bank_of_key(key);
        count_fill++;
      end
      default: begin
        fail($sformatf("bench planned command kind %0d", command.kind));
      end
    endcase
  endtask

  // fill beats, grants and dones taken at this edge
  task automatic capture_ports();
    if (fill_valid) begin
      int line;
      line = fill_line;
      buffer_beats[line]--;
      if (buffer_beats[line] == 0) begin
        filled_due[line] = now + 6;
      end
    end
    if (wb_grant) begin
      wb_phase = WB_GRANTED;
      grant_seen = now;
      grant_at = -1;
    end
    if (wb_done) begin
      wb_phase = WB_IDLE;
      done_at = -1;
      last_done = now;
      if (wb_buffer >= 0) begin
        free_due[wb_buffer] = now + 6;
        hold_until[wb_buffer] = now;
      end
      wb_buffer = -1;
    end
  endtask

  // an allocation taken at C holds its group from C+1, first from the command register and then from the busy
  // flags of its lines, up to the release
  function automatic void hold_line(logic [1:0] line, int g);
    hold_from[line] = now + 1;
    hold_until[line] = -1;
    hold_group[line] = g;
  endfunction

  function automatic logic [2:0] lines_holding(int g);
    logic [2:0] lines;
    for (int l = 0; l < 3; l++) begin
      lines[l] = hold_from[l] >= 0 && hold_from[l] <= now && (hold_until[l] < 0 || now <= hold_until[l])
                 && hold_group[l] == g;
    end
    return lines;
  endfunction

  function automatic bit group_held(int g);
    for (int b = 0; b < 2; b++) begin
      foreach (held[b][i]) begin
        if (held[b][i].group == g && held[b][i].at < now && (held[b][i].drop < 0 || now <= held[b][i].drop)) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void check_beat(string what, logic [255:0] data, logic [3:0] bad, logic [255:0] expected);
    for (int w = 0; w < 4; w++) begin
      if (!bad[w] && data[64*w +: 64] !== expected[64*w +: 64]) begin
        fail($sformatf("%s word %0d: %h, expected %h", what, w, data[64*w +: 64], expected[64*w +: 64]));
      end
    end
  endfunction

  // outputs after this edge
  task automatic check();
    bit in_reset;
    bit skip;
    logic [3:0] expected_ret;

    rst_sampled[now] = rst_n;
    in_reset = rst_sampled.exists(now - 1) ? !rst_sampled[now - 1] : 1'b1;
    skip = reset_edge >= 0 && now >= reset_edge && now < reset_edge + 2;

    // retention flops
    for (int g = 0; g < 4; g++) begin
      if (in_reset) begin
        expected_ret[g] = 1'b0;
      end
      else if (wake_valid && wake_group == 2'(g)) begin
        expected_ret[g] = 1'b0;
      end
      else if (!sleep_group[g]) begin
        expected_ret[g] = 1'b0;
      end
      else if (group_held(g)) begin
        expected_ret[g] = ret_model[g];
        if (!ret_model[g]) begin
          count_held_sleep++;
        end
      end
      else if (|lines_holding(g)) begin
        logic [2:0] lines;
        lines = lines_holding(g);
        expected_ret[g] = eco ? ret_model[g] : 1'b1;
        for (int l = 0; l < 3; l++) begin
          count_line_hold[l] += int'(lines[l]);
        end
      end
      else begin
        expected_ret[g] = 1'b1;
      end
    end
    if (!skip && ret_req !== expected_ret) begin
      ret_errors++;
      fail($sformatf("ret_req %b, expected %b (sleep_group %b, wake %b group %0d)", ret_req, expected_ret,
                     sleep_group, wake_valid, wake_group));
    end
    ret_model = expected_ret;
    if (in_reset) begin
      for (int l = 0; l < 3; l++) begin
        hold_from[l] = -1;
      end
    end

    if (skip) begin
      return;
    end

    // read port
    if (rd_expect.exists(now)) begin
      beat_t beat;
      beat = rd_expect[now];
      rd_expect.delete(now);
      if (rd_valid !== 1'b1) begin
        fail($sformatf("read beat %0d of id %h missing", beat.last, beat.id));
      end
      else begin
        if (rd_id !== beat.id || rd_last !== beat.last || rd_err !== beat.err) begin
          fail($sformatf("read beat id %h last %b err %b, expected id %h last %b err %b", rd_id, rd_last, rd_err,
                         beat.id, beat.last, beat.err));
        end
        check_beat($sformatf("read beat %0d of id %h", beat.last, beat.id), rd_data, beat.bad, beat.data);
      end
    end
    else if (rd_valid !== 1'b0 || rd_id !== '0 || rd_data !== '0 || rd_last !== 1'b0 || rd_err !== 1'b0) begin
      fail($sformatf("read port not idle: valid %b id %h last %b err %b", rd_valid, rd_id, rd_last, rd_err));
    end

    // error reports
    if (err_expect.size() > 0 && err_expect[0].due < now) begin
      fail($sformatf("error report for line %h missing", err_expect[0].line));
      void'(err_expect.pop_front());
    end
    if (err_valid === 1'b1) begin
      if (err_expect.size() == 0) begin
        fail($sformatf("unexpected error report for line %h", err_line));
      end
      else begin
        event_t item;
        item = err_expect.pop_front();
        if (err_fatal !== item.fatal || err_line !== item.line) begin
          fail($sformatf("error report fatal %b line %h, expected fatal %b line %h", err_fatal, err_line,
                         item.fatal, item.line));
        end
      end
    end
    else if (err_valid !== 1'b0) begin
      fail("err_valid unknown");
    end

    // buffer events
    for (int l = 0; l < 3; l++) begin
      if (line_filled[l] === 1'b1) begin
        if (filled_due[l] < 0) begin
          fail($sformatf("unexpected line_filled for line %0d", l));
        end
        else begin
          filled_due[l] = -1;
          buffer_filled[l] = 1;
        end
      end
      else if (line_filled[l] !== 1'b0) begin
        fail("line_filled unknown");
      end
      else if (filled_due[l] >= 0 && filled_due[l] < now) begin
        fail($sformatf("line_filled for line %0d missing", l));
        filled_due[l] = -1;
        buffer_filled[l] = 1;
      end

      if (line_free[l] === 1'b1) begin
        if (free_due[l] < 0) begin
          fail($sformatf("unexpected line_free for line %0d", l));
        end
        else begin
          free_due[l] = -1;
          buffer_use[l] = FREE;
        end
      end
      else if (line_free[l] !== 1'b0) begin
        fail("line_free unknown");
      end
      else if (free_due[l] >= 0 && free_due[l] < now) begin
        fail($sformatf("line_free for line %0d missing", l));
        free_due[l] = -1;
        buffer_use[l] = FREE;
      end
    end

    // write registers
    for (int b = 0; b < 2; b++) begin
      if (wreg_drain[b] === 1'b1) begin
        if (held[b].size() == 0) begin
          fail($sformatf("unexpected wreg_drain of bank %0d", b));
        end
        else begin
          void'(held[b].pop_front());
          wreg_used[b]--;
        end
        bank_idle[b] = 0;
      end
      else if (wreg_drain[b] !== 1'b0) begin
        fail("wreg_drain unknown");
      end
      else if (held[b].size() > 0 && now > held[b][0].at + 4) begin
        if (!(bank_access.exists(now) && bank_access[now] == b)) begin
          bank_idle[b]++;
        end
        if (bank_idle[b] > 2) begin
          fail($sformatf("write register of bank %0d not drained in idle cycles", b));
          bank_idle[b] = 0;
        end
      end
    end
    bank_access.delete(now);

    // write-back port
    check_write_back();
  endtask

  task automatic check_write_back();
    if (wb_valid === 1'b1) begin
      int line;
      int beat;
      if (wb_phase == WB_GRANTED && now > grant_seen + 4) begin
        fail("write-back beat 0 later than expected");
      end
      if (wb_phase == WB_GRANTED) begin
        line = -1;
        for (int l = 0; l < 3; l++) begin
          if (buffer_use[l] == EVICTING && !evict_sent[l] && evict_address[l] === wb_line
              && evict_edge[l] < now - 4) begin
            line = l;
          end
        end
        if (line < 0) begin
          fail($sformatf("write-back of line %h matches no eviction", wb_line));
          wb_phase = WB_LOST;
          return;
        end
        wb_buffer = line;
        evict_sent[line] = 1;
        beat = 0;
        wb_phase = WB_SECOND;
      end
      else if (wb_phase == WB_SECOND) begin
        line = wb_buffer;
        beat = 1;
        wb_phase = WB_FINISHING;
        done_at = now + (done_delay >= 0 ? done_delay : $urandom_range(6, 2));
        count_wb++;
      end
      else begin
        if (wb_phase != WB_LOST) begin
          fail($sformatf("write-back beat outside a grant, line %h", wb_line));
        end
        return;
      end
      if (wb_line !== evict_address[line] || wb_last !== 1'(beat) || wb_err !== |bad_words(buffer_state[line], beat)) begin
        fail($sformatf("write-back beat %0d line %h last %b err %b, expected line %h err %b", beat, wb_line, wb_last,
                       wb_err, evict_address[line], |bad_words(buffer_state[line], beat)));
      end
      check_beat($sformatf("write-back beat %0d of line %h", beat, evict_address[line]), wb_data,
                 bad_words(buffer_state[line], beat), buffer_data[line][256*beat +: 256]);
    end
    else begin
      if (wb_valid !== 1'b0 || wb_line !== '0 || wb_data !== '0 || wb_err !== 1'b0 || wb_last !== 1'b0) begin
        fail($sformatf("write-back port not idle: valid %b line %h last %b err %b", wb_valid, wb_line, wb_last,
                       wb_err));
      end
      if (wb_phase == WB_SECOND) begin
        fail("write-back beat 1 not on the cycle after beat 0");
        wb_phase = WB_FINISHING;
        done_at = now + 2;
      end
      if (wb_phase == WB_GRANTED && now > grant_seen + 4) begin
        fail("granted write-back sent no beat");
        wb_phase = WB_IDLE;
      end
    end

    // grant a request, as the top does, one at a time
    if (wb_req === 1'b1 && wb_phase == WB_IDLE && grant_at < 0 && now >= last_done + 2 && !grant_hold) begin
      grant_at = now + 1 + $urandom_range(2);
      wb_phase = WB_GRANTING;
    end
    else if (wb_req !== 1'b1 && wb_req !== 1'b0) begin
      fail("wb_req unknown");
    end

    // a stored eviction must be offered
    for (int l = 0; l < 3; l++) begin
      if (buffer_use[l] == EVICTING && !evict_sent[l] && wb_phase == WB_IDLE && now > evict_edge[l] + 12
          && now > last_done + 12 && wb_req !== 1'b1) begin
        fail($sformatf("eviction in line %0d never requested", l));
        evict_sent[l] = 1;
        buffer_use[l] = FREE;
      end
    end
  endtask

  // a command that a directed test asks for, issued by cycle() as soon as the issue rules allow
  int  request_kind = -1;
  int  request_set;
  int  request_way;
  int  request_evict;
  int  request_line;
  int  request_evict_line;
  bit  request_served;
  bit  auto_fill = 0;
  bit  quiet_miss = 0;
  int  issued_line;

  function automatic bit serve_request();
    case (request_kind)
      CMD_READ: return try_read(request_set, request_way);
      CMD_ERROR: return try_read(request_set, request_way, 1);
      CMD_MERGE: return try_merge(request_set, request_way);
      CMD_ALLOC: return try_alloc(request_set, request_way, request_evict, request_line, request_evict_line);
      CMD_FILL: return try_fill(request_line);
      default: return 0;
    endcase
  endfunction

  // one lookup of the workload; a command of this partition that the issue rules hold back is counted as a stall
  function automatic void lookup();
    command_t command;
    int set;
    int index;
    bit read;
    bit write;
    do begin
      set = workload_sets[$urandom_range(7)];
    end while (set inside {recent_sets});
    recent_sets.push_back(set);
    if (recent_sets.size() > 3) begin
      void'(recent_sets.pop_front());
    end
    read = lookup_count % 2 == 0;
    write = !read && $urandom_range(1) == 0;
    index = $urandom_range(15);
    lookup_count++;
    lookup_group[now] = set / 32;

    if (index < 4 && (read || write)) begin
      if (read ? try_read(set, index) : try_merge(set, index)) begin
        return;
      end
      lookup_stalls++;
    end

    // a lookup of another partition, or a probe, which reaches the data partitions as a fill code
    command = blank_command();
    command.kind = read ? CMD_READ : (write ? CMD_MERGE : CMD_FILL);
    command.set = 7'(set);
    command.way = 2'(index);
    command.tag = 25'(index + 1);
    command.evict = bus_last.evict;
    command.evict_line = bus_last.evict_line;
    command.wstrb = workload_strobes();
    bus_planned[now + 2] = command;
    if (read || write) begin
      lookup_wake[now] = 1;
    end
  endfunction

  // pins at this edge, index 0 for the run and 1 for the sustained window
  task automatic tally();
    for (int w = 0; w < 2; w++) begin
      if (now < reset_until || (w == 1 && (window_from < 0 || now < window_from || (window_to >= 0 && now > window_to))))
      begin
        continue;
      end
      tally_edges[w]++;
      if (cmd_valid) begin
        tally_kind[w][cmd_kind]++;
      end
      tally_fill_beats[w] += int'(fill_valid);
      tally_wb_beats[w] += int'(wb_valid === 1'b1);
      tally_wakes[w] += int'(wake_valid);
      tally_sleep[w] += int'(|sleep_group);
    end
  endtask

  // one edge: choose, drive, then judge the outputs after it
  event stepped;

  task automatic cycle();
    if (request_kind >= 0 && now + 2 >= quiet_from) begin
      request_served = serve_request();
    end
    else if (traffic_on && now + 2 >= quiet_from) begin
      random_issue();
    end
    else if (stream_on) begin
      lookup();
    end
    if (auto_fill && !planned.exists(now + 2)) begin
      void'(try_fill());
    end
    for (int g = 0; g < 4; g++) begin
      if (chance(decay_toggle)) begin
        decayed[g] = !decayed[g];
      end
    end
    if (traffic_on && chance(3)) begin
      grant_hold = !grant_hold;
    end
    drive();
    @(negedge clk);
    if (cmd_valid) begin
      capture();
    end
    capture_ports();
    check();
    if (workload_on) begin
      tally();
    end
    planned.delete(now - 2);
    bus_planned.delete(now - 2);
    lookup_group.delete(now);
    lookup_wake.delete(now);
    wake_planned.delete(now);
    wake_forced.delete(now);
    fill_schedule.delete(now);
    now++;
  endtask

  // the only caller of cycle(), which keeps the simulator's build short; directed tests wait on stepped and
  // place their requests before the next edge is driven
  initial begin
    @(negedge clk);
    rst_sampled[0] = 1'b0;
    reset_edge = 0;
    now = 1;
    forever begin
      #0.01;
      cycle();
      ->stepped;
    end
  end

  task automatic step();
    @(stepped);
  endtask

  // ask for one command and step until it is issued, or give up after a number of edges
  task automatic command(int kind, int set = -1, int way = -1, int evict = -1, int line = -1, int evict_line = -1,
                         int patience = 2000);
    request_kind = kind;
    request_set = set;
    request_way = way;
    request_evict = evict;
    request_line = line;
    request_evict_line = evict_line;
    request_served = 0;
    while (!request_served && patience > 0) begin
      step();
      patience--;
    end
    request_kind = -1;
    if (!request_served && patience == 0 && kind >= 0 && !quiet_miss) begin
      fail($sformatf("bench could not issue command kind %0d to set %0d way %0d", kind, set, way));
    end
  endtask

  // one try at the next edge only
  task automatic command_once(int kind, int set = -1, int way = -1, int evict = -1);
    quiet_miss = 1;
    command(kind, set, way, evict, -1, -1, 1);
    quiet_miss = 0;
  endtask

  task automatic run(int edges);
    repeat (edges) begin
      step();
    end
  endtask

  task automatic wait_until(int at);
    while (now < at) begin
      step();
    end
  endtask

  function automatic bit settled();
    if (planned.size() > 0 || rd_expect.size() > 0 || err_expect.size() > 0 || fill_schedule.size() > 0) begin
      return 0;
    end
    if (held[0].size() > 0 || held[1].size() > 0 || wb_phase != WB_IDLE) begin
      return 0;
    end
    for (int l = 0; l < 3; l++) begin
      if (buffer_use[l] != FREE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // stop issuing and let every buffer line, write register and write-back finish
  task automatic drain(int limit = 400);
    int start;
    traffic_on = 0;
    start = now;
    auto_fill = 1;
    while (!settled() && now < start + limit) begin
      step();
    end
    auto_fill = 0;
    if (!settled()) begin
      fail("partition did not settle");
    end
    run(4);
  endtask

  // core reset in the middle of whatever is in flight
  task automatic core_reset(int edges);
    reset_edge = now;
    reset_until = now + edges;
    quiet_from = reset_until + 3;
    planned.delete();
    wake_planned.delete();
    rd_expect.delete();
    err_expect.delete();
    fill_schedule.delete();
    bank_access.delete();
    for (int b = 0; b < 2; b++) begin
      held[b].delete();
      wreg_used[b] = 0;
      bank_idle[b] = 0;
    end
    for (int l = 0; l < 3; l++) begin
      buffer_use[l] = FREE;
      filled_due[l] = -1;
      free_due[l] = -1;
      evict_sent[l] = 0;
    end
    for (int k = 0; k < 512; k++) begin
      row_valid[k] = 0;
      row_reserved[k] = 0;
    end
    wb_phase = WB_IDLE;
    grant_at = -1;
    done_at = -1;
    wb_buffer = -1;
    last_done = -100;
    wait_until(quiet_from);
  endtask

  // lines into rows, one allocation at a time
  task automatic bring_in(int set, int way);
    int line;
    int key;
    key = row_key(7'(set), 2'(way));
    command(CMD_ALLOC, set, way, 0);
    line = issued_line;
    command(CMD_FILL, -1, -1, -1, line);
    while (!row_valid[key] || buffer_use[line] != FREE) begin
      step();
    end
  endtask

  // a merged row held in a write register keeps its group awake under sleep_group
  task automatic guard_test(int bank);
    int sets [$];
    int base;
    base = bank == 0 ? 0 : 2;
    for (int g = 0; g < 4; g++) begin
      sets.push_back(32 * g + 3);
      sets.push_back(32 * g + 9);
      sets.push_back(32 * g + 17);
    end
    foreach (sets[i]) begin
      bring_in(sets[i], base + (i % 2));
    end
    drain();

    for (int group = 0; group < 4; group++) begin
      int g;
      g = group;
      for (int k = 0; k < 4; k++) begin
        decayed[k] = 1;
      end
      decay_toggle = 0;
      run(3);

      // the held row's group sleeps again from its slot while the bank stays busy
      command_once(CMD_MERGE, 32 * g + 3, base);
      command_once(CMD_READ, 32 * ((g + 1) % 4) + 9, base + 1);
      command_once(CMD_MERGE, 32 * ((g + 2) % 4) + 17, base);
      command_once(CMD_READ, 32 * ((g + 3) % 4) + 3, base + 1);
      command_once(CMD_MERGE, 32 * ((g + 1) % 4) + 17, base + 1);
      command_once(CMD_READ, 32 * ((g + 2) % 4) + 9, base);
      run(12);
      command_once(CMD_MERGE, 32 * g + 9, base + 1);
      run(1);
      command_once(CMD_MERGE, 32 * g + 17, base);
      run(13);
    end
    decay_toggle = 3;
  endtask

  task automatic read_row(int set, int way);
    command(CMD_READ, set, way);
  endtask

  // allocate a row and wait for its line to fill, without writing it
  task automatic prepare_fill(int set, int way, output int line);
    command(CMD_ALLOC, set, way, 0);
    line = issued_line;
    while (!buffer_filled[line]) begin
      step();
    end
  endtask

  // a merged row landing, or held, while its bank writes or reads a row one bit away, three times so that
  // every write register takes it
  task automatic neighbour_test();
    for (int bank = 0; bank < 2; bank++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        for (int position = 0; position < 8; position++) begin
          for (int variant = 0; variant < 9; variant++) begin
            int row_a;
            int row_b;
            int set_a;
            int way_a;
            int set_b;
            int way_b;
            int line;
            row_a = polarity ? 8'hFF : 8'h00;
            row_b = row_a ^ (1 << position);
            set_a = row_a >> 1;
            set_b = row_b >> 1;
            way_a = 2 * bank + (row_a & 1);
            way_b = 2 * bank + (row_b & 1);
            if (!row_valid[row_key(7'(set_a), 2'(way_a))]) begin
              bring_in(set_a, way_a);
            end
            if (variant / 3 == 2) begin
              if (!row_valid[row_key(7'(set_b), 2'(way_b))]) begin
                bring_in(set_b, way_b);
              end
            end
            else begin
              prepare_fill(set_b, way_b, line);
            end
            while (wreg_used[bank] > 0) begin
              step();
            end
            command(CMD_MERGE, set_a, way_a);
            run(variant / 3 == 0 ? 2 : 3);
            if (variant / 3 == 2) begin
              command_once(CMD_READ, set_b, way_b);
            end
            else begin
              command(CMD_FILL, -1, -1, -1, line);
            end
            run(3);
            read_row(set_a, way_a);
            run(2);
            read_row(set_b, way_b);
            run(4);
          end
        end
      end
    end
    drain();
  endtask

  // a fill write to a row drops the older merge of that row that a busy bank still holds, and each round moves
  // the held merge to the next write register
  int drop_sets [$] = '{33, 66, 99, 12, 45, 78, 111, 20, 50};

  task automatic drop_test();
    int fill_line;
    int other_line;
    int way;
    for (int round = 0; round < 6; round++) begin
      way = 2 * (round % 2);
      foreach (drop_sets[i]) begin
        if (!row_valid[row_key(7'(drop_sets[i]), 2'(way))]) begin
          bring_in(drop_sets[i], way);
        end
      end
      drain();
      if (round >= 2) begin
        command(CMD_MERGE, 50, way);
        drain();
      end
      prepare_fill(20, way + 1, other_line);
      fill_delay_max = 1;

      command_once(CMD_MERGE, 33, way);
      run(1);
      command_once(CMD_MERGE, 66, way);
      run(1);
      command_once(CMD_READ, 99, way);
      command_once(CMD_MERGE, 12, way);
      command_once(CMD_ALLOC, 66, way, 1);
      fill_line = issued_line;
      command_once(CMD_READ, 45, way);
      command_once(CMD_FILL, -1, -1);
      command_once(CMD_READ, 78, way);
      run(1);
      command_once(CMD_READ, 111, way);
      command(CMD_FILL, -1, -1, -1, fill_line);

      fill_delay_max = 12;
      run(4);
      read_row(66, way);
      drain();
      read_row(66, way);
      drain();
    end
  endtask

  // evictions into every buffer line, with grants held back so that several wait together

  task automatic eviction_test();
    int set;
    poison_percent = 40;
    for (int round = 0; round < 6; round++) begin
      set = 32 * (round % 4) + 5;
      for (int w = 0; w < 4; w++) begin
        if (!row_valid[row_key(7'(set), 2'(w))]) begin
          bring_in(set, w);
        end
      end
    end
    drain();
    poison_percent = 8;
    for (int round = 0; round < 6; round++) begin
      int line;
      int evict_line;
      set = 32 * (round % 4) + 5;
      line = (round + 1) % 3;
      evict_line = round % 3;
      while (round % 2 == 0 && (buffer_use[0] == EVICTING || buffer_use[1] == EVICTING || buffer_use[2] == EVICTING))
      begin
        step();
      end
      auto_fill = 1;
      command(CMD_ALLOC, set, round % 4, 1, line, evict_line);
      auto_fill = 0;
      if (round % 2 == 0) begin
        grant_hold = 1;
      end
      run(8);
      if (round % 2 == 1) begin
        grant_hold = 0;
      end
    end
    drain();
  endtask

  // buffer lines holding their groups, with sleep_group high around them so that every edge of a hold shows
  task automatic line_hold_test();
    int set;
    int way;
    int line;
    int evict_line;
    int group;
    int done_edge;
    decay_toggle = 0;
    wake_percent = 0;
    for (int g = 0; g < 4; g++) begin
      decayed[g] = 1;
    end
    drain();
    fill_delay_min = 20;
    fill_delay_max = 40;

    // a clean miss in each slot, held while memory answers and released by its fill command
    for (int l = 0; l < 3; l++) begin
      command(CMD_ALLOC, 32 * l + 11, l, 0, l);
      while (!buffer_filled[l]) begin
        step();
      end
      run(5);
      command(CMD_FILL, -1, -1, -1, l);

      // the fill is taken at now + 1 and releases its line at now + 2, with a wake then or one edge later
      if (l > 0) begin
        wake_forced[now + l + 1] = l;
      end
      while (buffer_use[l] != FREE) begin
        step();
      end
      run(4);
    end

    // a dirty miss with its fill in each slot and its eviction in the next, the grant held back for many cycles
    // and beat 1 taken late, then at the release the group gets nothing, a wake, a wake one edge later, or
    // another allocation
    for (int round = 0; round < 12; round++) begin
      line = round % 3;
      evict_line = (line + 1) % 3;
      group = round % 4;
      set = 32 * group + 13;
      way = round / 3;
      if (!row_valid[row_key(7'(set), 2'(way))]) begin
        bring_in(set, way);
      end
      drain();
      grant_hold = 1;
      done_delay = 25;
      command(CMD_ALLOC, set, way, 1, line, evict_line);
      while (!buffer_filled[line]) begin
        step();
      end
      command(CMD_FILL, -1, -1, -1, line);
      while (buffer_use[line] != FREE) begin
        step();
      end
      run(40);
      if (wb_req !== 1'b1 || wb_phase != WB_IDLE) begin
        fail("bench write-back not waiting for its grant");
      end
      grant_hold = 0;
      while (wb_phase != WB_FINISHING) begin
        step();
      end
      done_edge = done_at;
      done_delay = -1;
      case (round / 3)
        1: wake_forced[done_edge] = group;
        2: wake_forced[done_edge + 1] = group;
        3: begin
          wait_until(done_edge - 2);
          command(CMD_ALLOC, 32 * group + 19, way, 0, line, -1, 1);
        end
        default: ;
      endcase
      while (buffer_use[evict_line] != FREE) begin
        step();
      end
      if (last_done != done_edge) begin
        fail($sformatf("bench gave wb_done at edge %0d, planned for %0d", last_done, done_edge));
      end
      run(4);
    end
    drain();

    // lines busy in three states: one filled and waiting for its fill command, one waiting for memory, and an
    // eviction waiting for its grant
    for (int core = 0; core < 2; core++) begin
      if (!row_valid[row_key(7'(32 * 2 + 23), 2'd2)]) begin
        bring_in(32 * 2 + 23, 2);
      end
      drain();
      grant_hold = 1;
      fill_delay_min = 1;
      fill_delay_max = 3;
      command(CMD_ALLOC, 32 * 0 + 23, 1, 0, 0);
      run(2);
      fill_delay_min = 80;
      fill_delay_max = 90;
      command(CMD_ALLOC, 32 * 2 + 23, 2, 1, 1, 2);
      run(2);
      while (!buffer_filled[0]) begin
        step();
      end
      run(20);

      // a register reset alone returns CTRL to retention disabled, so sleep_group falls for every group until
      // retention is enabled again, and a core reset alone frees every line
      if (!core) begin
        retention_off = 1;
        run(12);
        retention_off = 0;
        run(30);
        grant_hold = 0;
        drain();
      end
      else begin
        core_reset(5);
        grant_hold = 0;
        run(30);
      end
    end

    fill_delay_min = 1;
    fill_delay_max = 12;
    decay_toggle = 3;
    wake_percent = 6;
  endtask

  // a merge with the given strobes, which waits until the partition has taken its injection settings
  task automatic forced_merge(int set, int way, int beat, logic [31:0] strobes, bit inject);
    strobes_forced = 1;
    forced_beat = 1'(beat);
    forced_strobes = strobes;
    forced_inject = inject;
    command(CMD_MERGE, set, way);
    strobes_forced = 0;
    forced_inject = 0;
    while (now <= inject_busy_until) begin
      step();
    end
  endtask

  // A double injection into a word that is stored poisoned is used up and leaves the word poisoned, at every
  // codeword bit. Through a merge, an earlier merge's double flip made the word uncorrectable and both merges write
  // part of it. Through a fill, the word's beat came with fill_err, and a merge then writes the three other words
  // of that beat whole, so that the beat's err comes from the word alone.
  task automatic poison_test();
    int set;
    int way;
    int key;
    int line;
    int word;
    int beat;
    int errors_before;
    string failed [2];
    string paths [2] = '{"merge", "fill"};
    inject_percent = 0;
    cfg_change_percent = 0;
    poison_percent = 0;
    cfg_inject_double = 1'b1;
    for (int b = 0; b < 72; b++) begin
      set = 32 * (b % 4) + 7;
      way = (b / 4) % 4;
      key = row_key(7'(set), 2'(way));

      // through a merge
      word = b % 8;
      errors_before = errors;
      bring_in(set, way);
      cfg_inject_word = 3'(word);
      cfg_inject_bit = 7'((b + 36) % 72);
      forced_merge(set, way, word / 4, 32'h0F << (8 * (word % 4)), 1);
      cfg_inject_bit = 7'(b);
      forced_merge(set, way, word / 4, 32'hF0 << (8 * (word % 4)), 1);
      read_row(set, way);
      drain();
      if (errors > errors_before) begin
        failed[0] = $sformatf("%s %0d", failed[0], b);
      end

      // through a fill
      beat = b % 2;
      word = 4 * beat + (b / 2) % 4;
      errors_before = errors;
      fill_err_forced = 1;
      forced_fill_err = 2'b01 << beat;
      prepare_fill(set, way, line);
      fill_err_forced = 0;
      cfg_inject_word = 3'(word);
      forced_inject = 1;
      command(CMD_FILL, -1, -1, -1, line);
      forced_inject = 0;
      while (!row_valid[key] || buffer_use[line] != FREE) begin
        step();
      end
      forced_merge(set, way, beat, ~(32'hFF << (8 * (word % 4))), 0);
      read_row(set, way);
      drain();
      if (errors > errors_before) begin
        failed[1] = $sformatf("%s %0d", failed[1], b);
      end
    end
    foreach (failed[path]) begin
      if (failed[path] != "") begin
        $display("poison: a word poisoned through a %s failed its checks after a double flip at bits%s", paths[path],
                 failed[path]);
      end
    end
    inject_percent = 8;
    cfg_change_percent = 10;
    poison_percent = 8;
  endtask

  // traffic of the tag, with a few settings
  task automatic traffic(int edges);
    traffic_on = 1;
    run(edges);
    traffic_on = 0;
    grant_hold = 0;
  endtask

  function automatic int per_kcycle_x10(int count, int edges);
    return edges == 0 ? 0 : int'(longint'(count) * 10000 / edges);
  endfunction

  function automatic string per_kcycle(int count, int edges);
    int rate;
    rate = per_kcycle_x10(count, edges);
    return $sformatf("%0d.%0d", rate / 10, rate % 10);
  endfunction

  // a rate of the window outside its band fails the run, because the power check takes this run
  function automatic void expect_rate(string what, int count, int low, int high);
    int rate;
    rate = per_kcycle_x10(count, tally_edges[1]);
    $display("FIGURE %s_per_kcycle_x10 %0d", what, rate);
    if (rate < low || rate > high) begin
      fail($sformatf("workload %s %s per kcycle, outside %s to %s", what, per_kcycle(count, tally_edges[1]),
                     per_kcycle(low, 10000), per_kcycle(high, 10000)));
    end
  endfunction

  // sustained workload: the partition's ways of the eight sets filled from memory, then the lookup stream, with
  // retention off as in the top's run
  task automatic workload_test();
    workload_on = 1;
    retention_off = 1;
    decay_toggle = 0;
    inject_percent = 0;
    poison_percent = 0;
    cfg_change_percent = 0;
    auto_fill = 1;
    foreach (workload_sets[s]) begin
      for (int way = 0; way < 4; way++) begin
        command(CMD_ALLOC, workload_sets[s], way, 0);
      end
    end
    drain();

    window_from = now + 2;
    stream_on = 1;
    while (lookup_count < workload_lookups) begin
      step();
    end
    stream_on = 0;
    window_to = now + 1;
    drain();

    $display("FIGURE workload_window_cycles %0d", tally_edges[1]);
    expect_rate("reads", tally_kind[1][CMD_READ], 1050, 1450);
    expect_rate("merges", tally_kind[1][CMD_MERGE], 490, 750);
    expect_rate("wakes", tally_wakes[1], 7200, 7800);
    if (tally_kind[1][CMD_FILL] + tally_kind[1][CMD_ALLOC] + tally_kind[1][CMD_ERROR] + tally_fill_beats[1]
        + tally_wb_beats[1] + tally_sleep[1] != 0 || lookup_stalls > workload_lookups / 100) begin
      fail($sformatf("workload window: %0d fills, %0d allocations, %0d error answers, %0d fill beats, %0d write-back beats, %0d sleeping edges, %0d stalls",
                     tally_kind[1][CMD_FILL], tally_kind[1][CMD_ALLOC], tally_kind[1][CMD_ERROR], tally_fill_beats[1],
                     tally_wb_beats[1], tally_sleep[1], lookup_stalls));
    end
    $display("workload run of %0d edges, per kcycle: %s reads, %s merges, %s fills, %s allocations, %s fill beats, %s write-back beats, %s wakes; %0d lookups, %0d stalls",
             tally_edges[0], per_kcycle(tally_kind[0][CMD_READ], tally_edges[0]),
             per_kcycle(tally_kind[0][CMD_MERGE], tally_edges[0]), per_kcycle(tally_kind[0][CMD_FILL], tally_edges[0]),
             per_kcycle(tally_kind[0][CMD_ALLOC], tally_edges[0]), per_kcycle(tally_fill_beats[0], tally_edges[0]),
             per_kcycle(tally_wb_beats[0], tally_edges[0]), per_kcycle(tally_wakes[0], tally_edges[0]), lookup_count,
             lookup_stalls);
  endtask

  initial begin
    for (int k = 0; k < 512; k++) begin
      row_valid[k] = 0;
      row_reserved[k] = 0;
      row_data[k] = '0;
      row_state[k] = '0;
      row_tag[k] = '0;
    end
    for (int s = 0; s < 128; s++) begin
      set_last[s] = -100;
    end
    for (int l = 0; l < 3; l++) begin
      buffer_use[l] = FREE;
      filled_due[l] = -1;
      free_due[l] = -1;
      evict_sent[l] = 0;
      buffer_beats[l] = 0;
      hold_from[l] = -1;
      hold_until[l] = -1;
      hold_group[l] = 0;
      count_line_hold[l] = 0;
    end
    for (int g = 0; g < 4; g++) begin
      decayed[g] = 0;
    end
    ret_model = '0;
    for (int b = 0; b < 2; b++) begin
      wreg_used[b] = 0;
      bank_idle[b] = 0;
    end
    foreach (pool_offsets[k]) begin
      for (int g = 0; g < 4; g++) begin
        set_pool.push_back(32 * g + pool_offsets[k]);
      end
    end
    fill_any_order = $test$plusargs("fills=any");
    void'($value$plusargs("revision=%s", revision));
    if (revision == "eco") begin
      eco = 1;
    end
    else if (revision != "base") begin
      fail($sformatf("unknown revision %s", revision));
      finish_run();
    end
    cfg_inject_double = 1'b0;
    cfg_inject_bit = 7'd5;
    cfg_inject_word = 3'd0;

    reset_until = 12;
    quiet_from = 16;
    wait_until(quiet_from);

    if (test_name == "workload") begin
      workload_test();
      $display("%s, %s revision: %0d reads, %0d merges, %0d allocations, %0d fills", test_name, revision, count_read,
               count_merge, count_alloc, count_fill);
      finish_run();
    end
    else if (test_name == "poison") begin
      poison_test();
      $display("%s, %s revision: %0d merges, %0d fills, %0d reads", test_name, revision, count_merge, count_fill,
               count_read);
      finish_run();
    end
    else if (test_name != "traffic") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    // directed cases
    guard_test(0);
    guard_test(1);
    eviction_test();
    neighbour_test();
    drop_test();
    line_hold_test();

    // mixed traffic
    traffic(3000);
    drain();

    // every injection point, read back
    inject_sweep = 1;
    inject_percent = 100;
    poison_percent = 0;
    fill_delay_max = 3;
    weight_merge = 10;
    weight_alloc = 10;
    weight_read = 50;
    while (sweep_point < 8 * 72) begin
      traffic(100);
    end
    traffic(100);
    inject_sweep = 0;
    inject_percent = 8;
    poison_percent = 8;
    weight_merge = 30;
    weight_alloc = 20;
    weight_read = 30;
    fill_delay_max = 12;
    drain();

    // one bank crowded at a time
    bank_bias = 0;
    fill_delay_max = 3;
    traffic(1500);
    bank_bias = 1;
    traffic(1500);
    bank_bias = -1;

    // core reset under traffic
    traffic(700);
    core_reset(5);
    traffic(2000);
    drain();

    $display("%s, %s revision: %0d reads, %0d merges, %0d allocations, %0d evictions, %0d fills, %0d error answers, %0d write-backs, %0d held sleeps, %0d/%0d/%0d line holds",
             test_name, revision, count_read, count_merge, count_alloc, count_evict, count_fill, count_error, count_wb,
             count_held_sleep, count_line_hold[0], count_line_hold[1], count_line_hold[2]);
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", now);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors, %0d of them on ret_req", test_name, errors, ret_errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #40000;
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
