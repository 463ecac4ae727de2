`timescale 1ns/1ps

module slc_tb;
  import slc_pkg::*;
  import slc_model::*;

  // clocks and resets
  real period_ns = 0.689;
  real clk_high_ns;
  real clk_low_ns;
  localparam real HCLK_PERIOD_NS = 2.5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // design ports
  logic req_valid;
  logic req_ready;
  logic [1:0] req_op;
  logic [37:5] req_addr;
  logic [ID_W-1:0] req_id;
  logic [BEAT_W-1:0] req_wdata;
  logic [STRB_W-1:0] req_wstrb;
  logic rsp_valid;
  logic rsp_ready;
  logic [ID_W-1:0] rsp_id;
  logic [BEAT_W-1:0] rsp_data;
  logic rsp_last;
  logic rsp_err;
  logic ack_valid;
  logic ack_ready;
  logic [ID_W-1:0] ack_id;
  logic ack_hit;
  logic ack_dirty;
  logic ack_err;
  logic mem_rd_valid;
  logic mem_rd_ready;
  logic [37:6] mem_rd_addr;
  logic [FILL_ID_W-1:0] mem_rd_id;
  logic mem_fill_valid;
  logic mem_fill_ready;
  logic [FILL_ID_W-1:0] mem_fill_id;
  logic [BEAT_W-1:0] mem_fill_data;
  logic mem_fill_err;
  logic mem_fill_last;
  logic mem_wb_valid;
  logic mem_wb_ready;
  logic [37:6] mem_wb_addr;
  logic [BEAT_W-1:0] mem_wb_data;
  logic mem_wb_err;
  logic mem_wb_last;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [PARTS*GROUPS-1:0] ret_req;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  slc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .rsp_err(rsp_err),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_id(ack_id),
    .ack_hit(ack_hit),
    .ack_dirty(ack_dirty),
    .ack_err(ack_err),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_ready(mem_rd_ready),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_id(mem_rd_id),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_id(mem_fill_id),
    .mem_fill_data(mem_fill_data),
    .mem_fill_err(mem_fill_err),
    .mem_fill_last(mem_fill_last),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_data(mem_wb_data),
    .mem_wb_err(mem_wb_err),
    .mem_wb_last(mem_wb_last),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .ret_req(ret_req),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // another subordinate on the bus can stretch its data phase, which the slice sees as hready low
  bit hready_stall = 0;
  assign hready = hreadyout && !hready_stall;

  slc_ref model = new();
  retention_ref ret_model = new();

  string test_name = "workload";
  string revision_name = "base";
  revision_t revision;
  int seed = 1;
  bit trace = 0;
  int errors = 0;
  int ret_errors = 0;
  bit finished = 0;
  longint cycle = 0;
  longint hcycle = 0;

  // a fault seen many times is printed only a few times, so that others still show
  int errors_of_kind[string];
  string first_of_kind[string];

  function automatic string kind_of(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len() && kind.len() < 48; i++) begin
      if (message[i] inside {[8'h67:8'h7A], [8'h41:8'h5A], 8'h20, 8'h3A}) begin
        kind = {kind, string'(message[i])};
      end
    end
    return kind;
  endfunction

  function automatic bit names_ret_req(string message);
    for (int i = 0; i + 7 <= message.len(); i++) begin
      if (message.substr(i, i + 6) == "ret_req") begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void fail(string message);
    string kind;
    if (finished) begin
      return;
    end
    kind = kind_of(message);
    errors++;
    if (names_ret_req(message)) begin
      ret_errors++;
    end
    if (!errors_of_kind.exists(kind)) begin
      errors_of_kind[kind] = 0;
      first_of_kind[kind] = message;
    end
    errors_of_kind[kind]++;
    if (errors_of_kind[kind] <= 8) begin
      $display("BENCH FAIL %t cycle %0d: %s", $realtime, cycle, message);
    end
    if (errors >= 1000) begin
      $display("BENCH FAIL too many errors");
      finish_run();
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("revision=%s", revision_name));
    if (!revision_of(revision_name, revision)) begin
      fail($sformatf("unknown revision %s", revision_name));
      finish_run();
    end
    ret_model.revision = revision;
    clk_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
  end

  // both resets fall before the first clock edge, as at power-on, so that the synchronizers clear from any start
  initial begin
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  initial begin
    #0.1;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // fabric clock starts at an unrelated phase
  initial begin
    #1.13;
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    if (hcycle > 12 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b hresp %b; the registers have no wait states and no error response", hreadyout, hresp));
    end
  end

  // port knobs
  int rsp_ready_pct = 100;
  int ack_ready_pct = 100;
  int mem_rd_ready_pct = 100;
  int mem_wb_ready_pct = 100;
  int fill_delay_min = 6;
  int fill_delay_max = 20;
  int req_gap_pct = 0;
  bit fill_hold = 0;
  bit fill_held[line_addr_t];

  // ret_req against the retention reference, edge by edge, in the tests that keep their requests apart
  bit ret_checking = 0;
  string ret_phase = "";
  bit ret_mismatch[16];
  bit next_miss_dirty = 0;
  longint ret_decided[decided_t];
  longint fill_hold_checks[4][3];
  longint eviction_hold_checks[4];
  longint group_hold_checks[16];

  // requester
  typedef struct {
    logic [1:0] op;
    logic [37:5] addr;
    logic [255:0] wdata;
    logic [31:0] wstrb;
    int err;
    int max_latency;
    int hit;
    int dirty;
    bit check_wake;
  } request_t;

  typedef struct {
    logic [1:0] op;
    line_addr_t line;
    int beat;
    longint seq;
    longint accepted;
    longint first_seen;
    line_data_t data;
    logic [7:0] poison;
    int hit;
    int dirty;
    int err;
    int max_latency;
    int beats;
    bit fetch;
  } expect_t;

  request_t pending[$];
  request_t current;
  bit current_valid = 0;
  expect_t outstanding[int];
  longint next_seq = 0;
  longint accepted_count = 0;
  longint beat_count = 0;
  longint last_progress = 0;
  longint rsp_seq_of_line[line_addr_t];
  longint ack_seq_of_line[line_addr_t];
  int rsp_open_id = -1;
  int line_partition[line_addr_t];
  int fill_id_of_line[line_addr_t];
  longint fill_done_at[line_addr_t];
  longint answered_after_fill[line_addr_t];
  longint fetch_owner[line_addr_t];
  longint wake_check_at = -1;
  int wake_check_group = 0;
  int wake_check_holder = -1;
  logic [15:0] wake_check_before;
  int sleep_again_checks = 0;
  longint last_accepted_cycle = -1;
  int wb_of_line[line_addr_t];
  longint read_latency_sum = 0;
  longint read_latency_count = 0;
  int read_latency_min = 1000;
  int read_latency_max = 0;
  bit record_latency = 0;
  int quiet_latency_max = 0;

  // expected err: the model decides, or a value a test forces; hit and dirty likewise
  localparam int ERR_MODEL = -2;
  localparam int FROM_MODEL = -2;

  // a WRITE that met the uncorrectable entry of its own line's outstanding miss is acknowledged with err, also when
  // it waits for the fill
  localparam int ERR_OWN_ENTRY = -3;

  // a latency of -1 asks for the bound without contention: 8, 9 from a retained group, 4 for an acknowledge
  localparam int LATENCY_BOUND = -1;

  task automatic issue(logic [1:0] op, logic [37:5] addr, logic [255:0] wdata = '0, logic [31:0] wstrb = '1,
                       int err = ERR_MODEL, int max_latency = 0, int hit = FROM_MODEL,
                       int dirty = FROM_MODEL, bit check_wake = 0);
    request_t r;
    r.op = op;
    r.addr = addr;
    r.wdata = wdata;
    r.wstrb = wstrb;
    r.err = err;
    r.max_latency = max_latency;
    r.hit = hit;
    r.dirty = dirty;
    r.check_wake = check_wake;
    pending.push_back(r);
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[i*32 +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [31:0] random_strobes();
    logic [31:0] value;
    case ($urandom_range(3))
      0: value = '1;
      1: value = 32'h0000_00FF << (8 * $urandom_range(3));
      default: value = $urandom();
    endcase
    if (value == '0) begin
      value = 32'h1;
    end
    return value;
  endfunction

  task automatic read_line(line_addr_t line, int beat = 0, int max_latency = 0, bit check_wake = 0);
    issue(OP_READ, {line, 1'(beat)}, '0, '0, ERR_MODEL, max_latency, FROM_MODEL, FROM_MODEL, check_wake);
  endtask

  task automatic write_line(line_addr_t line, int beat = -1);
    int b;
    b = (beat < 0) ? $urandom_range(1) : beat;
    issue(OP_WRITE, {line, 1'(b)}, random_beat(), random_strobes());
  endtask

  task automatic probe_line(line_addr_t line, int max_latency = 0);
    issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, max_latency);
  endtask

  function automatic int free_id();
    int id;
    do begin
      id = $urandom_range(255);
    end while (outstanding.exists(id));
    return id;
  endfunction

  function automatic int partition_of(line_addr_t line);
    if (!line_partition.exists(line)) begin
      return -1;
    end
    return line_partition[line];
  endfunction

  function automatic bit asleep(line_addr_t line);
    int p;
    p = partition_of(line);
    return p >= 0 && ret_req[4*p + group_of(line)] === 1'b1;
  endfunction

  function automatic void accept_request(request_t r, int id);
    expect_t e;
    int hit;
    int dirty;
    e.op = r.op;
    e.line = r.addr[37:6];
    e.beat = int'(r.addr[5]);
    e.seq = next_seq++;
    e.accepted = cycle;
    e.first_seen = -1;
    e.err = r.err;
    e.max_latency = r.max_latency;
    e.beats = 0;
    e.poison = '0;
    e.data = '0;
    model.lookup(e.line, hit, dirty);
    e.fetch = 0;

    // a line still being fetched is found either waiting for its fill (hit 0) or filled (hit 1)
    if (fetch_owner.exists(e.line)) begin
      hit = UNKNOWN;
    end else if (r.op != OP_PROBE && hit != 1) begin
      fetch_owner[e.line] = e.seq;
      e.fetch = 1;
    end
    e.hit = (r.hit != FROM_MODEL) ? r.hit : hit;
    e.dirty = (r.dirty != FROM_MODEL) ? r.dirty : dirty;
    if (ret_checking && r.op != OP_PROBE) begin
      ret_model.access(e.line, cycle, (e.hit == 1) ? partition_of(e.line) : -1, e.hit == 0, next_miss_dirty);
      next_miss_dirty = 0;
    end
    if (r.check_wake) begin
      wake_check_at = cycle;
      wake_check_group = group_of(e.line);
      wake_check_before = ret_req;
      wake_check_holder = (e.hit == 1) ? partition_of(e.line) : -1;
    end
    last_accepted_cycle = cycle;
    // a READ answered with a tag error hit no other way and does not allocate; a WRITE takes effect all the same
    case (r.op)
      OP_READ: if (r.err == 1) model.probe(e.line); else model.read(e.line, e.data, e.poison);
      OP_WRITE: model.write(e.line, e.beat, r.wdata, r.wstrb);
      default: model.probe(e.line);
    endcase
    if (r.max_latency < 0) begin
      e.max_latency = (r.op != OP_READ) ? 4 : asleep(e.line) ? 9 : 8;
    end
    outstanding[id] = e;
    accepted_count++;
    if (trace) begin
      $display("TRACE %0d accept id %0d op %0d line %h beat %0d expect hit %0d dirty %0d", cycle, id, r.op, e.line,
               e.beat, e.hit, e.dirty);
    end
  endfunction

  // retention monitor
  logic [15:0] ret_prev;
  longint ret_high_cycles[16];
  longint ret_window_cycles = 0;
  bit probe_phase = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (probe_phase && (ret_prev & ~ret_req) != 0) begin
        fail($sformatf("ret_req fell from %h to %h while only PROBEs were sent", ret_prev, ret_req));
      end
      ret_window_cycles <= ret_window_cycles + 1;
      for (int i = 0; i < 16; i++) begin
        if (ret_req[i] === 1'b1) begin
          ret_high_cycles[i] <= ret_high_cycles[i] + 1;
        end
      end
    end
    ret_prev <= ret_req;
  end

  task automatic ret_window_start();
    @(posedge clk);
    ret_window_cycles = 0;
    for (int i = 0; i < 16; i++) begin
      ret_high_cycles[i] = 0;
    end
  endtask

  function automatic int ret_percent(int bit_index);
    return (ret_window_cycles == 0) ? 0 : int'(ret_high_cycles[bit_index] * 100 / ret_window_cycles);
  endfunction

  // memory side
  typedef struct {
    int id;
    line_addr_t line;
    longint due;
    line_data_t data;
    logic [1:0] err;
  } fill_t;

  fill_t fills[$];
  fill_t fill_now;
  bit fill_active = 0;
  int fill_beat = 0;
  longint fill_request_count = 0;
  int fill_requests_of_line[line_addr_t];
  int wb_beat = 0;
  line_addr_t wb_line;
  logic [255:0] wb_data0;
  logic wb_err0;
  longint wb_count = 0;

  function automatic int written_back(line_addr_t line);
    if (!wb_of_line.exists(line)) begin
      return 0;
    end
    return wb_of_line[line];
  endfunction

  function automatic bit fill_outstanding(line_addr_t line);
    foreach (fills[i]) begin
      if (fills[i].line == line) begin
        return 1;
      end
    end
    return fill_active && fill_now.line == line;
  endfunction

  // handshake monitor
  logic hold_rsp_valid = 0;
  logic [ID_W+BEAT_W+1:0] hold_rsp;
  logic hold_ack_valid = 0;
  logic [ID_W+2:0] hold_ack;
  logic hold_rd_valid = 0;
  logic [35:0] hold_rd;
  logic hold_wb_valid = 0;
  logic [32+BEAT_W+1:0] hold_wb;
  longint reset_release_cycle = -1;

  // the synchronizers clear as soon as the pin falls, so every flop resets at the first edge after it and the outputs
  // are low from the second
  int reset_edges = 0;
  bit expect_second_beat = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (!rst_n) begin
      if (reset_edges >= 1 && {req_ready, rsp_valid, ack_valid, mem_rd_valid, mem_wb_valid, mem_fill_ready} !== '0) begin
        fail($sformatf("during a core reset: req_ready %b rsp_valid %b ack_valid %b mem_rd_valid %b mem_wb_valid %b mem_fill_ready %b",
                       req_ready, rsp_valid, ack_valid, mem_rd_valid, mem_wb_valid, mem_fill_ready));
      end
      if (reset_edges >= 1 && ret_req !== '0) begin
        fail($sformatf("ret_req %h during a core reset", ret_req));
      end
      expect_second_beat = 0;
      hold_rsp_valid <= 0;
      hold_ack_valid <= 0;
      hold_rd_valid <= 0;
      hold_wb_valid <= 0;
    end else begin
      check_requests();
      check_responses();
      check_acks();
      check_fill_requests();
      check_fills();
      check_write_backs();
      check_known();
      check_wake_timing();
      if (ret_checking) begin
        check_retention();
      end
    end
  end

  function automatic string decided_name(decided_t decided);
    string name;
    name = decided.name();
    return name.substr(8, name.len() - 1).tolower();
  endfunction

  // every bit at every edge against the retention reference, each mismatch reported at the edge where it starts
  function automatic void check_retention();
    int value;
    decided_t decided;
    int held_line;
    ret_model.prune(cycle);
    if (trace && ret_req !== ret_prev) begin
      $display("TRACE %0d ret_req %h", cycle, ret_req);
    end
    for (int b = 0; b < 16; b++) begin
      value = ret_model.expected(b, cycle, decided, held_line);
      if (!ret_decided.exists(decided)) begin
        ret_decided[decided] = 0;
      end
      ret_decided[decided]++;
      if (value != UNKNOWN && held_line >= 0) begin
        fill_hold_checks[b / 4][held_line]++;
      end
      if (value != UNKNOWN && held_line == -2) begin
        eviction_hold_checks[b / 4]++;
      end
      if (value != UNKNOWN && held_line != -1) begin
        group_hold_checks[b]++;
      end
      if (value != UNKNOWN && ret_req[b] !== 1'(value)) begin
        if (!ret_mismatch[b]) begin
          fail($sformatf("%s: ret_req %h, bit %0d expected %0d from here (%s revision, %s)", ret_phase, ret_req, b,
                         value, revision_name, decided_name(decided)));
        end
        ret_mismatch[b] = 1;
      end
      else begin
        ret_mismatch[b] = 0;
      end
    end
  endfunction

  // the partitions take the wake at E2 and the top registers ret_req again, so the group is low from E4 to E6;
  // the hit's partition is known at L3, so every other partition that was asleep sleeps again from E7, unless a
  // buffer line holds the group there in the ECO revision
  function automatic void check_wake_timing();
    longint after;
    int g;
    int holder;
    int held;
    if (wake_check_at < 0) begin
      return;
    end
    after = cycle - wake_check_at;
    g = wake_check_group;
    holder = wake_check_holder;
    if (after >= 4 && after <= 6) begin
      for (int p = 0; p < 4; p++) begin
        if (ret_req[4 * p + g] !== 1'b0) begin
          fail($sformatf("ret_req[%0d] high at E%0d of a READ or WRITE to group %0d", 4 * p + g, after, g));
        end
      end
    end
    if (after == 7) begin
      for (int p = 0; p < 4; p++) begin
        if (holder >= 0 && p == holder && ret_req[4 * p + g] !== 1'b0) begin
          fail($sformatf("ret_req[%0d] high at E7 of a hit in partition %0d, group %0d", 4 * p + g, p, g));
        end
        if (holder >= 0 && p != holder && wake_check_before[4 * p + g] === 1'b1) begin
          held = ret_model.line_hold(4 * p + g, cycle);
          if (held == 0) begin
            sleep_again_checks++;
            if (ret_req[4 * p + g] !== 1'b1) begin
              fail($sformatf("ret_req[%0d] low at E7 of a hit in partition %0d, group %0d, though asleep before it",
                             4 * p + g, holder, g));
            end
          end
          else if (held == 1 && ret_req[4 * p + g] !== 1'b0) begin
            fail($sformatf("ret_req[%0d] high at E7 of a hit in partition %0d, group %0d, though a buffer line holds it",
                           4 * p + g, holder, g));
          end
        end
      end
      wake_check_at = -1;
    end
  endfunction

  function automatic void check_known();
    if ($isunknown({req_ready, rsp_valid, ack_valid, mem_rd_valid, mem_fill_ready, mem_wb_valid})
        && cycle > 4 && reset_release_cycle >= 0) begin
      fail($sformatf("control output unknown: req_ready %b rsp_valid %b ack_valid %b mem_rd_valid %b mem_fill_ready %b mem_wb_valid %b",
                     req_ready, rsp_valid, ack_valid, mem_rd_valid, mem_fill_ready, mem_wb_valid));
    end
    if (cycle - reset_release_cycle > 4 && mem_fill_ready !== 1'b1) begin
      fail("mem_fill_ready low out of reset");
    end
    if (reset_release_cycle >= 0 && cycle - reset_release_cycle < 128 && req_ready === 1'b1) begin
      fail($sformatf("req_ready high %0d cycles after a core reset, before the tags can be cleared",
                     cycle - reset_release_cycle));
    end
  endfunction

  function automatic void check_requests();
    if (req_valid && req_ready === 1'b1) begin
      accept_request(current, int'(req_id));
      current_valid = 0;
      last_progress = cycle;
    end
  endfunction

  // reading a missing key of an associative array creates it in one simulator, so test first
  function automatic bit is_waiting(int id, bit read);
    if (!outstanding.exists(id)) begin
      return 0;
    end
    return (outstanding[id].op == OP_READ) == read;
  endfunction

  function automatic bit owns_fetch(expect_t e);
    if (!e.fetch || !fetch_owner.exists(e.line)) begin
      return 0;
    end
    return fetch_owner[e.line] == e.seq;
  endfunction

  function automatic bit answered_after(ref longint seq_of_line[line_addr_t], input line_addr_t line, input longint seq);
    if (!seq_of_line.exists(line)) begin
      return 0;
    end
    return seq_of_line[line] > seq;
  endfunction

  function automatic void check_responses();
    expect_t e;
    int id;
    logic expected_err;
    logic [3:0] word_poison;
    if (hold_rsp_valid && (rsp_valid !== 1'b1 || hold_rsp !== {rsp_id, rsp_data, rsp_last, rsp_err})) begin
      fail("rsp_ valid or payload changed before rsp_ready");
    end
    hold_rsp_valid <= rsp_valid === 1'b1 && rsp_ready !== 1'b1;
    hold_rsp <= {rsp_id, rsp_data, rsp_last, rsp_err};
    if (expect_second_beat && rsp_ready === 1'b1 && (rsp_valid !== 1'b1 || rsp_id !== 8'(rsp_open_id))) begin
      fail($sformatf("second beat of READ id %0d not on the cycle after its first with rsp_ready high", rsp_open_id));
    end
    expect_second_beat = 0;
    if (rsp_valid !== 1'b1) begin
      return;
    end
    id = int'(rsp_id);
    if (!is_waiting(id, 1)) begin
      if (rsp_ready) begin
        fail($sformatf("response with id %0d that no READ is waiting for", id));
      end
      return;
    end
    if (outstanding[id].first_seen < 0) begin
      outstanding[id].first_seen = cycle;
    end
    if (rsp_ready !== 1'b1) begin
      return;
    end
    e = outstanding[id];
    last_progress = cycle;
    beat_count++;
    if (rsp_open_id >= 0 && rsp_open_id != id) begin
      fail($sformatf("response beat of id %0d between the two beats of id %0d", id, rsp_open_id));
    end
    if (e.beats == 0) begin
      int latency;
      if (answered_after(rsp_seq_of_line, e.line, e.seq)) begin
        fail($sformatf("READ id %0d of line %h answered after a younger READ of the same line", id, e.line));
      end
      rsp_seq_of_line[e.line] = e.seq;
      if (!answered_after_fill.exists(e.line)) begin
        answered_after_fill[e.line] = cycle;
      end
      ret_model.answered(e.line, cycle - 1);
      latency = int'(e.first_seen - e.accepted - 1);
      if (e.max_latency > 0 && latency > e.max_latency) begin
        fail($sformatf("READ id %0d of line %h: first beat after %0d cycles, expected at most %0d",
                       id, e.line, latency, e.max_latency));
      end
      if (e.max_latency > 0 && latency > quiet_latency_max) begin
        quiet_latency_max = latency;
      end
      if (record_latency && e.hit == 1) begin
        read_latency_sum += latency;
        read_latency_count++;
        if (latency < read_latency_min) read_latency_min = latency;
        if (latency > read_latency_max) read_latency_max = latency;
      end
      rsp_open_id = id;
      expect_second_beat = 1;
    end
    if (rsp_last !== 1'(e.beats == 1)) begin
      fail($sformatf("READ id %0d beat %0d: rsp_last %b", id, e.beats, rsp_last));
    end
    word_poison = e.poison[e.beats*4 +: 4];
    expected_err = |word_poison;
    if (e.err >= 0) begin
      expected_err = e.err[0];
    end
    if (rsp_err !== expected_err) begin
      fail($sformatf("READ id %0d of line %h beat %0d: rsp_err %b, expected %b", id, e.line, e.beats, rsp_err,
                     expected_err));
    end
    if (e.err == ERR_MODEL && rsp_err === expected_err) begin
      for (int k = 0; k < 4; k++) begin
        if (!word_poison[k] && rsp_data[k*64 +: 64] !== e.data[e.beats*256 + k*64 +: 64]) begin
          fail($sformatf("READ id %0d of line %h beat %0d word %0d: data %h, expected %h", id, e.line, e.beats, k,
                         rsp_data[k*64 +: 64], e.data[e.beats*256 + k*64 +: 64]));
        end
      end
    end
    outstanding[id].beats++;
    if (e.beats == 1) begin
      if (owns_fetch(e)) begin
        fetch_owner.delete(e.line);
      end
      outstanding.delete(id);
      rsp_open_id = -1;
    end
  endfunction

  function automatic void check_acks();
    expect_t e;
    int id;
    if (hold_ack_valid && (ack_valid !== 1'b1 || hold_ack !== {ack_id, ack_hit, ack_dirty, ack_err})) begin
      fail("ack_ valid or payload changed before ack_ready");
    end
    hold_ack_valid <= ack_valid === 1'b1 && ack_ready !== 1'b1;
    hold_ack <= {ack_id, ack_hit, ack_dirty, ack_err};
    if (ack_valid === 1'b1 && outstanding.exists(int'(ack_id))) begin
      if (outstanding[int'(ack_id)].first_seen < 0) begin
        outstanding[int'(ack_id)].first_seen = cycle;
      end
    end
    if (ack_valid !== 1'b1 || ack_ready !== 1'b1) begin
      return;
    end
    id = int'(ack_id);
    last_progress = cycle;
    if (!is_waiting(id, 0)) begin
      fail($sformatf("ack with id %0d that no WRITE or PROBE is waiting for", id));
      return;
    end
    e = outstanding[id];
    if (trace) begin
      $display("TRACE %0d ack id %0d line %h hit %b dirty %b err %b", cycle, id, e.line, ack_hit, ack_dirty, ack_err);
    end
    if (answered_after(ack_seq_of_line, e.line, e.seq)) begin
      fail($sformatf("%s id %0d of line %h acknowledged after a younger request to the same line",
                     e.op == OP_WRITE ? "WRITE" : "PROBE", id, e.line));
    end
    ack_seq_of_line[e.line] = e.seq;
    if (!answered_after_fill.exists(e.line)) begin
      answered_after_fill[e.line] = cycle;
    end
    ret_model.answered(e.line, cycle + 2);
    if (owns_fetch(e)) begin
      fetch_owner.delete(e.line);
    end
    if (ack_hit !== 1'b1 && ack_dirty !== 1'b0) begin
      fail($sformatf("ack id %0d of line %h: dirty %b with hit %b", id, e.line, ack_dirty, ack_hit));
    end
    if (ack_err === 1'b1 && ack_hit !== 1'b0) begin
      fail($sformatf("ack id %0d of line %h: hit %b with err", id, e.line, ack_hit));
    end
    if (e.max_latency > 0 && e.first_seen - e.accepted - 1 > e.max_latency) begin
      fail($sformatf("ack id %0d of line %h after %0d cycles, expected at most %0d", id, e.line,
                     e.first_seen - e.accepted - 1, e.max_latency));
    end
    if (e.err == ERR_OWN_ENTRY && ack_err !== 1'b1) begin
      fail($sformatf("ack id %0d of line %h: err %b, expected 1 after it met its line's uncorrectable entry", id,
                     e.line, ack_err));
    end else if (e.err != ERR_OWN_ENTRY && ack_err !== ((e.err >= 0) ? e.err[0] : 1'b0)) begin
      fail($sformatf("ack id %0d of line %h: err %b", id, e.line, ack_err));
    end
    if (e.err == ERR_MODEL && e.hit != UNKNOWN && ack_hit !== e.hit[0]) begin
      fail($sformatf("%s id %0d of line %h: hit %b, expected %0d", e.op == OP_WRITE ? "WRITE" : "PROBE", id, e.line,
                     ack_hit, e.hit));
    end
    if (e.err == ERR_MODEL && e.dirty != UNKNOWN && ack_hit === 1'b1 && ack_dirty !== e.dirty[0]) begin
      fail($sformatf("%s id %0d of line %h: dirty %b, expected %0d", e.op == OP_WRITE ? "WRITE" : "PROBE", id,
                     e.line, ack_dirty, e.dirty));
    end
    outstanding.delete(id);
  endfunction

  function automatic void check_fill_requests();
    fill_t f;
    line_addr_t line;
    if (hold_rd_valid && (mem_rd_valid !== 1'b1 || hold_rd !== {mem_rd_addr, mem_rd_id})) begin
      fail("mem_rd_ valid or payload changed before mem_rd_ready");
    end
    hold_rd_valid <= mem_rd_valid === 1'b1 && mem_rd_ready !== 1'b1;
    hold_rd <= {mem_rd_addr, mem_rd_id};
    if (mem_rd_valid !== 1'b1 || mem_rd_ready !== 1'b1) begin
      return;
    end
    line = mem_rd_addr;
    foreach (fills[i]) begin
      if (fills[i].id == int'(mem_rd_id)) begin
        fail($sformatf("fill request id %0d reused while its fill is outstanding", mem_rd_id));
      end
    end
    if (fill_active && fill_now.id == int'(mem_rd_id)) begin
      fail($sformatf("fill request id %0d reused while its fill is being returned", mem_rd_id));
    end
    if (!fill_requests_of_line.exists(line)) begin
      fill_requests_of_line[line] = 0;
    end
    fill_requests_of_line[line]++;
    if (fill_outstanding(line)) begin
      fail($sformatf("second fill request for line %h", line));
    end
    if (mem_rd_id[1:0] == 2'd3) begin
      fail($sformatf("fill request id %0d names buffer line 3", mem_rd_id));
    end
    if (fills.size() + fill_active >= 12) begin
      fail($sformatf("fill request for line %h with 12 fills outstanding", line));
    end
    if (wb_beat == 1 && wb_line == line) begin
      fail($sformatf("fill request for line %h before its write-back was accepted", line));
    end
    if (mem_wb_valid === 1'b1 && mem_wb_addr == line) begin
      fail($sformatf("fill request for line %h while its write-back is offered", line));
    end
    f.id = int'(mem_rd_id);
    f.line = line;
    if (trace) begin
      $display("TRACE %0d fill request id %0d line %h", cycle, mem_rd_id, line);
    end
    f.due = cycle + $urandom_range(fill_delay_max, fill_delay_min);
    model.memory_read(line, f.data, f.err);
    fills.push_back(f);
    line_partition[line] = int'(mem_rd_id[3:2]);
    fill_id_of_line[line] = int'(mem_rd_id);
    ret_model.fill_requested(line, int'(mem_rd_id[3:2]), int'(mem_rd_id[1:0]), cycle);
    fill_request_count++;
    last_progress = cycle;
  endfunction

  function automatic void check_fills();
    if (mem_fill_valid && mem_fill_ready === 1'b1) begin
      fill_beat++;
      last_progress = cycle;
      if (fill_beat == 2) begin
        fill_done_at[fill_now.line] = cycle;
        answered_after_fill.delete(fill_now.line);
        ret_model.fill_arrived(fill_now.line, cycle);
        fill_active = 0;
        fill_beat = 0;
      end
    end
  endfunction

  function automatic void check_write_backs();
    string message;
    if (hold_wb_valid && (mem_wb_valid !== 1'b1 || hold_wb !== {mem_wb_addr, mem_wb_data, mem_wb_err, mem_wb_last})) begin
      fail("mem_wb_ valid or payload changed before mem_wb_ready");
    end
    hold_wb_valid <= mem_wb_valid === 1'b1 && mem_wb_ready !== 1'b1;
    hold_wb <= {mem_wb_addr, mem_wb_data, mem_wb_err, mem_wb_last};
    if (mem_wb_valid !== 1'b1 || mem_wb_ready !== 1'b1) begin
      return;
    end
    last_progress = cycle;
    if (wb_beat == 0) begin
      if (mem_wb_last !== 1'b0) begin
        fail($sformatf("write-back of line %h starts with mem_wb_last high", mem_wb_addr));
      end
      if (fill_outstanding(mem_wb_addr)) begin
        fail($sformatf("write-back of line %h while its fill is outstanding", mem_wb_addr));
      end
      wb_line = mem_wb_addr;
      wb_data0 = mem_wb_data;
      wb_err0 = mem_wb_err;
      wb_beat = 1;
    end else begin
      if (mem_wb_last !== 1'b1 || mem_wb_addr !== wb_line) begin
        fail($sformatf("second write-back beat of line %h: line %h last %b", wb_line, mem_wb_addr, mem_wb_last));
      end
      message = model.write_back(wb_line, {mem_wb_data, wb_data0}, {mem_wb_err, wb_err0});
      if (message != "") begin
        fail(message);
      end
      ret_model.written_back(wb_line, cycle);
      wb_beat = 0;
      wb_count++;
      wb_of_line[wb_line] = written_back(wb_line) + 1;
    end
  endfunction

  // drive everything at the falling edge, so that the design samples settled values
  always @(negedge clk) begin
    if (!rst_n) begin
      mem_fill_valid <= 1'b0;
      rsp_ready <= 1'b0;
      ack_ready <= 1'b0;
      mem_rd_ready <= 1'b0;
      mem_wb_ready <= 1'b0;
    end else begin
      rsp_ready <= $urandom_range(99) < rsp_ready_pct;
      ack_ready <= $urandom_range(99) < ack_ready_pct;
      mem_rd_ready <= $urandom_range(99) < mem_rd_ready_pct;
      mem_wb_ready <= $urandom_range(99) < mem_wb_ready_pct;
      drive_fill();
    end
    drive_request();
  end

  task automatic drive_request();
    if (!current_valid && pending.size() > 0 && ($urandom_range(99) >= req_gap_pct || req_gap_pct == 0)) begin
      current = pending.pop_front();
      current_valid = 1;
      req_id <= 8'(free_id());
    end
    req_valid <= current_valid;
    req_op <= current.op;
    req_addr <= current.addr;
    req_wdata <= current.wdata;
    req_wstrb <= current.wstrb;
  endtask

  // any due fill may go next, so that fills come back in every order
  task automatic drive_fill();
    int due[$];
    int pick;
    if (!fill_active && !fill_hold) begin
      foreach (fills[i]) begin
        if (fills[i].due <= cycle && !fill_held.exists(fills[i].line)) begin
          due.push_back(i);
        end
      end
      if (due.size() > 0) begin
        pick = due[(due.size() > 1) ? $urandom_range(due.size() - 1) : 0];
        fill_now = fills[pick];
        fills.delete(pick);
        fill_active = 1;
        fill_beat = 0;
      end
    end
    mem_fill_valid <= fill_active;
    mem_fill_id <= 4'(fill_now.id);
    mem_fill_data <= fill_now.data[fill_beat*256 +: 256];
    mem_fill_err <= fill_now.err[fill_beat];
    mem_fill_last <= 1'(fill_beat == 1);
  endtask

  // the requester and memory side share the core reset, so whatever was in flight is dropped
  task automatic core_reset(int cycles, bit request_at_release = 1);
    @(negedge clk);
    rst_n = 1'b0;
    pending.delete();
    current_valid = 0;
    repeat (cycles) @(negedge clk);
    outstanding.delete();
    fills.delete();
    fill_active = 0;
    fill_beat = 0;
    wb_beat = 0;
    rsp_open_id = -1;
    rsp_seq_of_line.delete();
    ack_seq_of_line.delete();
    line_partition.delete();
    fill_id_of_line.delete();
    fill_done_at.delete();
    answered_after_fill.delete();
    model.core_reset();
    ret_model.core_reset();
    fill_held.delete();
    if (request_at_release) begin
      read_line(line_of(5, 25'h1A5A5), 0);
      current = pending.pop_front();
      current_valid = 1;
      req_id = 8'(free_id());
      req_valid = 1'b1;
      req_op = current.op;
      req_addr = current.addr;
      req_wdata = current.wdata;
      req_wstrb = current.wstrb;
    end
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  task automatic fabric_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (cycles) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1) begin
        fail("hreadyout is not high during a fabric reset");
      end
    end
    @(negedge hclk);
    hresetn = 1'b1;

    // the first transfer served has its address phase at the second edge after the one that samples the pin high
    @(posedge hclk);
    @(posedge hclk);
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > 142) begin
        fail($sformatf("req_ready not high %0d cycles after the end of a core reset", count));
        finish_run();
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    last_progress = cycle;
    while (pending.size() > 0 || current_valid || outstanding.size() > 0 || fills.size() > 0 || fill_active
           || wb_beat != 0) begin
      @(posedge clk);
      if (cycle - last_progress > 3000 || cycle - start > limit) begin
        report_stuck();
        finish_run();
      end
    end
  endtask

  function automatic void report_stuck();
    fail($sformatf("no progress: %0d queued, %0d outstanding, %0d fills held, fill_hold %0d",
                   pending.size() + current_valid, outstanding.size(), fills.size(), fill_hold));
    foreach (outstanding[id]) begin
      $display("  waiting: id %0d op %0d line %h accepted at cycle %0d", id, outstanding[id].op, outstanding[id].line,
               outstanding[id].accepted);
    end
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // read back every line the model knows
  task automatic final_sweep();
    line_addr_t all[$];
    foreach (model.lines[line]) begin
      all.push_back(line);
    end
    all.shuffle();
    foreach (all[i]) begin
      read_line(all[i], 0);
    end
    drain(40000 + 20 * all.size());
  endtask

  // AHB-Lite master, one transfer at a time or pipelined
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } transfer_t;

  logic [31:0] ahb_read_data[$];

  task automatic ahb_run(transfer_t transfers[$]);
    transfer_t data_phase;
    bit data_phase_valid;
    int index;
    logic ready;
    logic response;
    logic [31:0] read_value;
    bit in_reset;
    ahb_read_data.delete();
    data_phase_valid = 0;
    index = 0;
    @(negedge hclk);
    while (index < transfers.size() || data_phase_valid) begin
      if (index < transfers.size()) begin
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= transfers[index].address;
        hwrite <= transfers[index].write;
        hsize <= transfers[index].size;
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
      if (data_phase_valid && data_phase.write) begin
        hwdata <= data_phase.data;
      end
      // outputs are read just before the rising edge, where the subordinate's registers are settled
      do begin
        #(HCLK_PERIOD_NS / 2.0 - 0.05);
        ready = hreadyout;
        response = hresp;
        read_value = hrdata;
        in_reset = !hresetn;
        @(posedge hclk);
        if (in_reset) begin
          hsel <= 1'b0;
          htrans <= 2'b00;
          return;
        end
        if (ready !== 1'b1) begin
          @(negedge hclk);
        end
      end while (ready !== 1'b1);
      if (response !== 1'b0) begin
        fail($sformatf("hresp %b for register %h", response, data_phase.address));
      end
      if (data_phase_valid && !data_phase.write) begin
        ahb_read_data.push_back(read_value);
      end
      data_phase_valid = index < transfers.size();
      if (data_phase_valid) begin
        data_phase = transfers[index];
        index++;
      end
      @(negedge hclk);
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'b010);
    transfer_t t[$];
    t.push_back('{1, address, data, size});
    ahb_run(t);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    transfer_t t[$];
    t.push_back('{0, address, '0, 3'b010});
    ahb_run(t);
    data = ahb_read_data[0];
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  // registers cross clock domains, so poll for a value to arrive
  task automatic reg_wait(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int limit, string what);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      reg_read(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic wait_ret(logic [15:0] mask, logic [15:0] expected, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      if ((ret_req & mask) === (expected & mask)) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s: ret_req %h, expected %h under mask %h after %0d cycles", what, ret_req, expected, mask, limit));
  endtask

  // bring-up
  task automatic start_up();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    req_valid = 1'b0;
    mem_fill_valid = 1'b0;
    repeat (20) @(negedge clk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    wait_ready();
  endtask

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    foreach (ret_decided[decided]) begin
      $display("FIGURE ret_req_bits_%s %0d", decided_name(decided), ret_decided[decided]);
    end
    if (ret_decided.size() > 0) begin
      int lines;
      int groups;
      lines = 0;
      groups = 0;
      foreach (fill_hold_checks[p, l]) begin
        lines += int'(fill_hold_checks[p][l] > 0);
      end
      foreach (group_hold_checks[b]) begin
        groups += int'(group_hold_checks[b] > 0);
      end
      $display("FIGURE ret_req_held_buffer_lines %0d", lines);
      $display("FIGURE ret_req_held_groups %0d", groups);
    end
    if (errors == 0) begin
      if (revision == REVISION_ECO) begin
        $display("%s, ECO revision: %0d requests, %0d fills, %0d write-backs", test_name, accepted_count,
                 fill_request_count, wb_count);
      end
      else begin
        $display("%s: %0d requests, %0d fills, %0d write-backs", test_name, accepted_count, fill_request_count,
                 wb_count);
      end
      $display("BENCH PASS");
    end else begin
      foreach (errors_of_kind[kind]) begin
        if (errors_of_kind[kind] > 8) begin
          $display("BENCH FAIL %0d times in all, the first: %s", errors_of_kind[kind], first_of_kind[kind]);
        end
      end
      $display("BENCH FAIL %s: %0d errors, %0d of them on ret_req", test_name, errors, ret_errors);
    end
    $finish;
  endfunction

  // watchdog, counted from the start of the current test of the run
  real watchdog_ns = 60000.0;
  real watchdog_start_ns = 0.0;

  initial begin
    #1000;
    while ($realtime < watchdog_start_ns + watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // lines: a distinct tag for each region and index, placed in the given set
  function automatic line_addr_t line_at(int set, int index, int region = 0);
    return line_of(set, 25'((region << 12) + index + 1));
  endfunction

  task automatic fill_set(int set, int count, int region = 0);
    for (int k = 0; k < count; k++) begin
      read_line(line_at(set, k, region), 0);
    end
  endtask

  // first invalid way after reset: line k of a set goes to way k, partition k/4
  task automatic check_partitions(int set, int count, int region, string label);
    for (int k = 0; k < count; k++) begin
      if (partition_of(line_at(set, k, region)) != k / 4) begin
        fail($sformatf("%s: line %0d of set %0d filled in partition %0d, expected %0d (first invalid way)", label, k, set,
                       partition_of(line_at(set, k, region)), k / 4));
      end
    end
  endtask

  task automatic clear_ecc_count();
    reg_write(REG_ECC_COUNT, 32'h0001_0001);
    reg_wait(REG_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, 40, "ECC_COUNT after clearing both counts");
  endtask

  task automatic ecc_inject(bit data, bit double, bit persistent, int word, int bit_index);
    logic [31:0] value;
    value = 32'(1) | (32'(data) << 1) | (32'(double) << 2) | (32'(persistent) << 3) | (32'(word) << 4)
            | (32'(bit_index) << 8);
    reg_write(REG_ECC_INJECT, value);
    reg_wait(REG_ECC_INJECT, value, 32'h7FFF, 40, "ECC_INJECT armed in the core");
  endtask

  task automatic ecc_wait_used(string what);
    reg_wait(REG_ECC_INJECT, 32'h0, 32'h1, 200, $sformatf("%s: ECC_INJECT arm cleared once used", what));
  endtask

  task automatic ecc_count_at_least(int corrected, int uncorrectable, string what);
    logic [31:0] value;
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_ECC_COUNT, value);
      if (value[15:0] >= corrected && value[31:16] >= uncorrectable) begin
        return;
      end
    end
    fail($sformatf("%s: ECC_COUNT %h, expected at least %0d corrected and %0d uncorrectable", what, value, corrected,
                   uncorrectable));
  endtask

  // counts cross to the fabric within 20 of its cycles
  task automatic ecc_count_expect(int corrected, int uncorrectable, string what);
    wait_cycles(20);
    reg_wait(REG_ECC_COUNT, {16'(uncorrectable), 16'(corrected)}, 32'hFFFF_FFFF, 30, what);
  endtask

  // evict a line by filling its set with new lines until it is written back
  task automatic evict(line_addr_t line, int region);
    int count_before;
    count_before = written_back(line);
    for (int k = 0; k < 40; k++) begin
      read_line(line_at(set_of(line), 500 + k, region), 0);
      drain();
      if (written_back(line) > count_before) begin
        return;
      end
    end
    fail($sformatf("dirty line %h never written back", line));
  endtask

  // workload: half READs, never two in a row, no set twice within four requests, all hits after warm-up
  task automatic test_workload();
    int sets[8] = '{3, 20, 40, 61, 70, 93, 104, 127};
    int recent[$];
    int set;
    int total;
    longint window_start_cycle;
    longint window_end_cycle;
    longint window_start_beats;
    longint window_start_accepted;
    longint lookups;
    longint beats;
    longint base;

    foreach (sets[s]) begin
      fill_set(sets[s], 16);
    end
    drain();
    foreach (sets[s]) begin
      check_partitions(sets[s], 16, 0, "workload warm-up");
    end

    total = 6000;
    for (int i = 0; i < total; i++) begin
      do begin
        set = sets[$urandom_range(7)];
      end while (set inside {recent});
      recent.push_back(set);
      if (recent.size() > 3) begin
        void'(recent.pop_front());
      end
      if (i % 2 == 0) begin
        read_line(line_at(set, $urandom_range(15)), $urandom_range(1));
      end else if ($urandom_range(1) == 0) begin
        write_line(line_at(set, $urandom_range(15)));
      end else begin
        probe_line(line_at(set, $urandom_range(15)));
      end
    end

    base = accepted_count;
    while (accepted_count < base + 1000) @(posedge clk);
    record_latency = 1;
    window_start_cycle = cycle;
    window_start_beats = beat_count;
    window_start_accepted = accepted_count;
    while (accepted_count < base + 5000) @(posedge clk);
    window_end_cycle = cycle;
    lookups = accepted_count - window_start_accepted;
    beats = beat_count - window_start_beats;
    record_latency = 0;
    drain();
    $display("FIGURE lookups_per_kcycle %0d", lookups * 1000 / (window_end_cycle - window_start_cycle));
    $display("FIGURE beats_per_kcycle %0d", beats * 1000 / (window_end_cycle - window_start_cycle));
    $display("FIGURE read_hit_latency_min %0d", read_latency_min);
    $display("FIGURE read_hit_latency_mean_x10 %0d",
             read_latency_count == 0 ? 0 : read_latency_sum * 10 / read_latency_count);
    $display("FIGURE read_hit_latency_max %0d", read_latency_max);
    $display("FIGURE workload_window_cycles %0d", window_end_cycle - window_start_cycle);

    // quiet hits, one at a time: first beat at E8, acknowledge at E4
    quiet_latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      read_line(line_at(sets[i], i * 2), 0, LATENCY_BOUND);
      drain();
      wait_cycles(4);
      issue(OP_WRITE, {line_at(sets[i], i), 1'b1}, random_beat(), random_strobes(), ERR_MODEL, LATENCY_BOUND);
      drain();
      wait_cycles(4);
      probe_line(line_at(sets[i], 15 - i), LATENCY_BOUND);
      drain();
      wait_cycles(4);
    end
    $display("FIGURE read_hit_latency_quiet %0d", quiet_latency_max);
    final_sweep();
  endtask

  // random traffic over a few sets with evictions and back-pressure on every ready
  task automatic random_traffic(int count, int sets[$], int lines_per_set, int region);
    line_addr_t line;
    int op;
    for (int i = 0; i < count; i++) begin
      line = line_at(sets[$urandom_range(sets.size() - 1)], $urandom_range(lines_per_set - 1), region);
      op = $urandom_range(9);
      if (op < 4) begin
        read_line(line, $urandom_range(1));
      end else if (op < 8) begin
        write_line(line);
      end else begin
        probe_line(line);
      end

      // a few close requests to one line, which park on its miss
      if ($urandom_range(9) == 0) begin
        write_line(line);
        read_line(line, 1);
        probe_line(line);
      end
    end
  endtask

  task automatic test_misses();
    int sets[$];
    sets = '{9, 9 + 32, 9 + 64, 100};

    // misses, dirty victims and parking with back-pressure everywhere
    rsp_ready_pct = 70;
    ack_ready_pct = 70;
    mem_rd_ready_pct = 60;
    mem_wb_ready_pct = 60;
    req_gap_pct = 20;
    fill_delay_min = 4;
    fill_delay_max = 40;
    random_traffic(3000, sets, 22, 1);
    drain(60000);
    $display("misses: random phase done at cycle %0d, %0d fills, %0d write-backs", cycle, fill_request_count, wb_count);

    // two requests park on a line being fetched (hit 0), a third waits for the fill and hits (O3)
    fill_hold = 1;
    rsp_ready_pct = 100;
    ack_ready_pct = 100;
    req_gap_pct = 0;
    for (int i = 0; i < 4; i++) begin
      line_addr_t line;
      line = line_at(sets[i], 700 + i, 1);
      issue(OP_WRITE, {line, 1'b0}, random_beat(), random_strobes(), ERR_MODEL, 0, 0, 0);
      issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 0, 0);
      issue(OP_WRITE, {line, 1'b1}, random_beat(), random_strobes(), ERR_MODEL, 0, 0, 0);
      issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 1, 1);
      wait_cycles(150);
      fill_hold = 0;
      drain();
      fill_hold = 1;
    end
    fill_hold = 0;
    rsp_ready_pct = 70;
    ack_ready_pct = 70;

    // memory held off until every buffer line is taken (E4)
    fill_hold = 1;
    req_gap_pct = 0;
    for (int i = 0; i < 24; i++) begin
      write_line(line_at(sets[i % 4], 100 + i, 1));
      read_line(line_at(sets[(i + 1) % 4], 200 + i, 1), 1);
    end
    wait_cycles(600);
    if (outstanding.size() == 0) begin
      fail("memory held off: every request was answered without a fill");
    end
    fill_hold = 0;
    drain(60000);

    // acks held off under WRITE and PROBE traffic (O2), then responses under READs
    ack_ready_pct = 0;
    for (int i = 0; i < 60; i++) begin
      if (i % 2 == 0) write_line(line_at(sets[i % 4], i % 8, 1));
      else probe_line(line_at(sets[i % 4], (i + 3) % 8, 1));
    end
    wait_cycles(400);
    ack_ready_pct = 50;
    drain(60000);
    rsp_ready_pct = 0;
    for (int i = 0; i < 40; i++) begin
      read_line(line_at(sets[i % 4], i % 8, 1), i % 2);
      if (i % 3 == 0) write_line(line_at(sets[(i + 1) % 4], i % 8, 1));
    end
    wait_cycles(400);
    rsp_ready_pct = 40;
    drain(60000);

    // write-backs held off while fills of other lines go on
    mem_wb_ready_pct = 0;
    rsp_ready_pct = 100;
    ack_ready_pct = 100;
    for (int i = 0; i < 30; i++) begin
      write_line(line_at(sets[i % 4], 300 + i, 1));
    end
    wait_cycles(500);
    mem_wb_ready_pct = 50;
    drain(60000);

    // a dirty line whose write-back is held: a miss to another line of its set is served at once, and a request
    // to the line itself waits for the write-back and then gets the data written back. Hits on the other partition
    // of its half and then on the other half point pseudo-LRU at partition q, so the two victims leave through
    // buffer lines 1 and 2 of partition q.
    mem_rd_ready_pct = 100;
    mem_wb_ready_pct = 100;
    rsp_ready_pct = 100;
    ack_ready_pct = 100;
    req_gap_pct = 0;
    for (int q = 0; q < 4; q++) begin
      int set;
      line_addr_t first_victim;
      set = 15 + 32 * q;
      for (int k = 0; k < 16; k++) begin
        write_line(line_at(set, k, 2));
      end
      drain();
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 4; k++) begin
          read_line(line_at(set, 4 * (q ^ 1) + k, 2), 0);
        end
        for (int k = 0; k < 8; k++) begin
          read_line(line_at(set, 8 * (1 - q / 2) + k, 2), 0);
        end
        drain();
        mem_wb_ready_pct = 0;
        read_line(line_at(set, 16 + round, 2), 1);
        drain(4000);
        wait_cycles(20);
        if (mem_wb_valid !== 1'b1) begin
          fail($sformatf("set %0d: no write-back offered after a miss in a set of dirty lines", set));
        end
        if (round == 0) begin
          first_victim = mem_wb_addr;
        end
      end
      for (int k = 4 * q; k < 4 * q + 4; k++) begin
        if (line_at(set, k, 2) != first_victim) read_line(line_at(set, k, 2), k % 2);
      end
      wait_cycles(200);
      read_line(first_victim, 0);
      wait_cycles(100);
      mem_wb_ready_pct = 100;
      drain();
    end

    // the response and acknowledge queues wander through every level while each takes two entries in every three
    // requests and gives them at about that rate
    begin
      int queue_sets[8] = '{3, 35, 67, 99, 6, 38, 70, 102};
      for (int s = 0; s < 8; s++) begin
        fill_set(queue_sets[s], 4, 15);
      end
      drain();
      rsp_ready_pct = 65;
      ack_ready_pct = 65;
      for (int i = 0; i < 240; i++) begin
        read_line(line_at(queue_sets[(3 * i) % 8], i % 4, 15), i % 2);
        probe_line(line_at(queue_sets[(3 * i + 1) % 8], (i + 1) % 4, 15));
        write_line(line_at(queue_sets[(3 * i + 2) % 8], (i + 2) % 4, 15));
      end
      drain();
      rsp_ready_pct = 100;
      ack_ready_pct = 100;
    end

    mem_rd_ready_pct = 100;
    mem_wb_ready_pct = 100;
    req_gap_pct = 0;
    final_sweep();
  endtask

  task automatic read_counts(output int corrected, output int uncorrectable);
    logic [31:0] value;
    wait_cycles(20);
    reg_read(REG_ECC_COUNT, value);
    corrected = value[15:0];
    uncorrectable = value[31:16];
  endtask

  task automatic ecc_disarm(string what);
    reg_write(REG_ECC_INJECT, 32'h0);
    reg_wait(REG_ECC_INJECT, 32'h0, 32'h7FFF, 40, $sformatf("%s: ECC_INJECT disarmed", what));
  endtask

  // a persistent single flip is stored by the line's allocation and its corrected write-backs, then the next
  // lookup of the set, a PROBE of another present line, writes the entry back with a double flip
  task automatic tag_make_uncorrectable(line_addr_t line, line_addr_t other, int bit_index, bit dirty);
    ecc_inject(0, 0, 1, 0, bit_index);
    read_line(line, 0);
    drain();
    if (dirty) begin
      write_line(line);
      drain();
    end
    ecc_disarm("stuck tag bit");
    ecc_inject(0, 1, 0, 0, bit_index);
    probe_line(other);
    drain();
    ecc_wait_used("double flip written back over a stuck tag bit");
  endtask

  // every READ of a line with a corrected word and every merge into a poisoned word counts one event, and a
  // persistent single flip in every fill and merge keeps both kinds of line as they are
  task automatic ecc_saturate();
    int sets[8] = '{2, 3, 36, 53, 66, 87, 100, 117};
    line_addr_t corrected_lines[8];
    line_addr_t poisoned_lines[8];
    int pairs;

    clear_ecc_count();
    ecc_inject(1, 0, 1, 0, 5);
    for (int i = 0; i < 8; i++) begin
      corrected_lines[i] = line_at(sets[i], 2 * i, 10);
      poisoned_lines[i] = line_at(sets[i], 2 * i + 1, 10);
      model.memory_poison_beat(poisoned_lines[i], 0, random_beat());
      fill_set(sets[i], 16, 10);
      drain();
    end
    ecc_count_expect(120, 8, "one event at each READ after its fill");

    pairs = 65600;
    for (int n = 0; n < pairs; n++) begin
      read_line(corrected_lines[n % 8], n % 2);
      issue(OP_WRITE, {poisoned_lines[(n + 4) % 8], 1'b1}, random_beat(), random_strobes());
      while (pending.size() > 64) begin
        @(posedge clk);
      end
      if (n == 999) begin
        drain();
        ecc_count_expect(1120, 1008, "one event at each READ and merge");
      end
    end
    drain();
    ecc_count_expect(16'hFFFF, 16'hFFFF, "both counts saturated");
    reg_write(REG_ECC_COUNT, 32'h0000_0001);
    reg_wait(REG_ECC_COUNT, 32'hFFFF_0000, 32'hFFFF_FFFF, 40, "saturated ECC_COUNT after clearing the corrected count");
    reg_write(REG_ECC_COUNT, 32'h0001_0000);
    reg_wait(REG_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, 40, "saturated ECC_COUNT after clearing the uncorrectable count");
    ecc_disarm("after saturation");
  endtask

  // a changed injection reaches the core within 20 fabric cycles of its write; arm already reads 1 while a
  // persistent injection is in use, so the read-back cannot show the arrival
  task automatic ecc_retarget(bit data, bit double, int word, int bit_index);
    logic [31:0] value;
    value = 32'(1) | (32'(data) << 1) | (32'(double) << 2) | (32'(1) << 3) | (32'(word) << 4) | (32'(bit_index) << 8);
    reg_write(REG_ECC_INJECT, value);
    repeat (20) @(posedge hclk);
  endtask

  // fills and merges in every partition and bank, with exact counts, from an empty slice
  task automatic ecc_every_partition();
    line_addr_t merge_lines[4][2];
    int corrected;
    int uncorrectable;
    int configs;

    watchdog_ns += 100000.0;
    core_reset(4, 0);
    wait_ready();
    reg_wait(REG_ECC_INJECT, 32'h0, 32'h1, 40, "ECC_INJECT disarmed by a core reset");

    // clean fills into all sixteen ways of a set, each line read twice: no event
    fill_set(40, 16, 14);
    drain();
    check_partitions(40, 16, 14, "clean fills");
    for (int k = 0; k < 16; k++) begin
      read_line(line_at(40, k, 14), 1);
    end
    drain();
    ecc_count_expect(0, 0, "clean fills into every partition and bank, each read twice");

    // a single flip in fills at each word: sixteen fills per word over every way, one event at each fill's READ
    for (int w = 0; w < 8; w++) begin
      ecc_retarget(1, 0, w, (29 * w + 7) % 72);
      fill_set(41 + w, 16, 14);
      drain();
      ecc_count_expect(16 * (w + 1), 0, $sformatf("single flip in fills at word %0d of every way", w));
    end
    ecc_disarm("single flips in fills");
    clear_ecc_count();

    // a single flip in merges at every codeword bit of every word, in both banks of each partition; the merge
    // corrects the previous flip of its row and stores the new one, and each READ returns the corrected line
    for (int p = 0; p < 4; p++) begin
      fill_set(50 + p, 16, 14);
      for (int b = 0; b < 2; b++) begin
        merge_lines[p][b] = line_at(50 + p, 4 * p + 2 * b, 14);
      end
    end
    drain();
    configs = 0;
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 72; b++) begin
        ecc_retarget(1, 0, w, b);
        for (int p = 0; p < 4; p++) begin
          issue(OP_WRITE, {merge_lines[p][w % 2], 1'($urandom_range(1))}, random_beat(), random_strobes());
        end
        drain();
        for (int p = 0; p < 4; p++) begin
          read_line(merge_lines[p][w % 2], b % 2);
        end
        drain();
        configs++;
      end

      // every READ counts, and every merge but the first into each row
      corrected = 4 * (2 * configs - ((w == 0) ? 1 : 2));
      ecc_count_expect(corrected, 0, $sformatf("single flip in merges at every bit of word %0d", w));
    end

    // a double flip in merges at each word, into lines that hold no flip: the word reads as uncorrectable and
    // the other words of its beat stay correct
    ecc_disarm("single flips in merges");
    for (int w = 0; w < 8; w++) begin
      fill_set(60 + w, 16, 14);
    end
    drain();
    uncorrectable = 0;
    for (int w = 0; w < 8; w++) begin
      ecc_retarget(1, 1, w, (11 * w + 5) % 63);
      for (int p = 0; p < 4; p++) begin
        issue(OP_WRITE, {line_at(60 + w, 4 * p + w % 4, 14), 1'($urandom_range(1))}, random_beat(), random_strobes());
      end
      drain();
      for (int p = 0; p < 4; p++) begin
        model.spoil_word(line_at(60 + w, 4 * p + w % 4, 14), w);
        read_line(line_at(60 + w, 4 * p + w % 4, 14), p % 2);
      end
      drain();
      uncorrectable += 4;
    end
    ecc_disarm("double flips in merges");
    ecc_count_expect(corrected, uncorrectable, "double flip in merges at every word");

    // writes of other registers carry no count clear
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_DECAY_TICK, 32'd1024);
      reg_write(REG_ECC_INJECT, 32'h0);
    end
    ecc_count_expect(corrected, uncorrectable, "ECC_COUNT after writes of CTRL, DECAY_TICK and ECC_INJECT");
  endtask

  task automatic test_ecc();
    line_addr_t line;
    line_addr_t other;
    logic [31:0] value;
    int corrected;
    int uncorrectable;
    longint fills_before;

    watchdog_ns = 160000.0;
    reg_expect(REG_ECC_COUNT, 32'h0, "ECC_COUNT after reset");
    fill_set(11, 4, 2);
    drain();
    reg_expect(REG_ECC_COUNT, 32'h0, "ECC_COUNT after clean fills and reads");

    // data, correctable, in a merge: counted at every read of the row
    line = line_at(11, 0, 2);
    ecc_inject(1, 0, 0, 2, 5);
    issue(OP_WRITE, {line, 1'b0}, random_beat(), 32'hFFFF_FFFF);
    drain();
    ecc_wait_used("data single in a merge");
    read_line(line, 0);
    drain();
    read_line(line, 1);
    drain();
    ecc_count_expect(2, 0, "data single in a merge, read twice");
    reg_wait(REG_ECC_ADDR, line, 32'hFFFF_FFFF, 20, "ECC_ADDR after a corrected data word");
    issue(OP_WRITE, {line, 1'b1}, random_beat(), 32'h0000_000F);
    drain();
    read_line(line, 0);
    drain();
    ecc_count_expect(3, 0, "corrected word kept until the line is written, then clean");
    clear_ecc_count();

    // data, correctable, in a merge of zeros into each word of a row of bank 0 in turn: the read after it and the
    // merge that writes the word whole again each count one event
    for (int w = 0; w < 8; w++) begin
      ecc_inject(1, 0, 0, w, (w * 9 + 1) % 64);
      issue(OP_WRITE, {line, 1'(w / 4)}, '0, 32'hFF << (8 * (w % 4)));
      drain();
      ecc_wait_used($sformatf("data single in a merge of zeros into word %0d", w));
      read_line(line, w % 2);
      drain();
      issue(OP_WRITE, {line, 1'(w / 4)}, random_beat(), 32'hFF << (8 * (w % 4)));
      drain();
    end
    read_line(line, 0);
    drain();
    ecc_count_expect(16, 0, "data single in a merge into each word, read and written again");
    clear_ecc_count();

    // data, correctable, in fills at every codeword bit of one word: each read returns the corrected word
    for (int b = 0; b < 72; b++) begin
      ecc_inject(1, 0, 1, 5, b);
      read_line(line_at(54 + b / 16, b % 16, 13), b % 2);
      drain();
    end
    ecc_disarm("data single at every bit of a word");
    clear_ecc_count();

    // data, correctable, in a fill, on a check bit
    line = line_at(12, 0, 2);
    ecc_inject(1, 0, 0, 6, 68);
    read_line(line, 0);
    drain();
    ecc_wait_used("data single in a fill");
    read_line(line, 1);
    drain();
    ecc_count_expect(2, 0, "check bit flipped in a fill, read twice");
    reg_wait(REG_ECC_ADDR, line, 32'hFFFF_FFFF, 20, "ECC_ADDR after a corrected check bit");
    clear_ecc_count();

    // data, uncorrectable, then merges over the bad word (E1)
    line = line_at(11, 1, 2);
    ecc_inject(1, 1, 0, 5, 10);
    issue(OP_WRITE, {line, 1'b1}, random_beat(), 32'h0000_00F0);
    drain();
    ecc_wait_used("data double in a merge");
    model.spoil_word(line, 5);
    read_line(line, 0);
    drain();
    ecc_count_expect(0, 1, "data double in a merge");
    reg_wait(REG_ECC_ADDR, line, 32'hFFFF_FFFF, 20, "ECC_ADDR after an uncorrectable data word");
    issue(OP_WRITE, {line, 1'b1}, random_beat(), 32'h0000_0F00);
    drain();
    read_line(line, 1);
    drain();
    issue(OP_WRITE, {line, 1'b0}, random_beat(), 32'hFFFF_FFFF);
    drain();
    read_line(line, 0);
    drain();
    ecc_count_expect(0, 5, "partial writes keep the word poisoned");
    issue(OP_WRITE, {line, 1'b1}, random_beat(), 32'h0000_FF00);
    drain();
    read_line(line, 0);
    drain();
    ecc_count_expect(0, 6, "a word written whole is clean again");

    // double-bit error in a dirty victim: written back with err, refilled with err (E1)
    line = line_at(13, 0, 2);
    write_line(line, 0);
    drain();
    ecc_inject(1, 1, 0, 1, 33);
    issue(OP_WRITE, {line, 1'b0}, random_beat(), 32'hFF00_0000);
    drain();
    ecc_wait_used("data double in a dirty line");
    model.spoil_word(line, 1);
    evict(line, 2);
    if (model.memory_poison[line][3:0] != 4'hF) begin
      fail($sformatf("dirty victim %h with an uncorrectable word written back without err on beat 0", line));
    end
    read_line(line, 0);
    drain();

    // data, uncorrectable, in fills at several positions and across the wrap from bit 71 to bit 0
    for (int i = 0; i < 8; i++) begin
      line = line_at(59, i, 13);
      ecc_inject(1, 1, 0, i, (71 + 37 * i) % 72);
      model.spoil_word(line, i);
      read_line(line, i % 2);
      drain();
      ecc_wait_used($sformatf("data double in a fill at word %0d", i));
    end

    // poisoned fill, partly written over
    line = line_at(14, 0, 2);
    model.memory_poison_beat(line, 1, random_beat());
    read_line(line, 0);
    drain();
    write_line(line, 0);
    drain();
    read_line(line, 1);
    drain();
    clear_ecc_count();

    // tag, correctable: the allocation is written with a flipped bit, its own reissue corrects it
    line = line_at(15, 0, 2);
    ecc_inject(0, 0, 0, 0, 3);
    read_line(line, 0);
    drain();
    ecc_wait_used("tag single");
    ecc_count_expect(1, 0, "tag single corrected once");
    reg_wait(REG_ECC_ADDR, line, 32'hFFFF_FFFF, 20, "ECC_ADDR after a corrected tag");
    read_line(line, 1, LATENCY_BOUND);
    drain();
    write_line(line);
    drain();
    issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, LATENCY_BOUND);
    drain();
    ecc_count_expect(1, 0, "tag single written back corrected");
    clear_ecc_count();

    // tag, correctable, at every bit of every way: a persistent flip stored by each allocation of a set is
    // corrected by that line's own reissue; once disarmed, the stuck first way is corrected in place and no lookup
    // of the set finds an error again
    for (int b = 0; b < 32; b++) begin
      int set;
      set = (b < 16) ? 37 + b : 85 + b;
      ecc_inject(0, 0, 1, 0, b);
      fill_set(set, 16, 11);
      drain();
      ecc_disarm($sformatf("tag single at bit %0d in every way", b));
      probe_line(line_at(set, 0, 11));
      drain();
      wait_cycles(200);
      read_counts(corrected, uncorrectable);
      for (int k = 0; k < 16; k++) begin
        issue(OP_PROBE, {line_at(set, k, 11), 1'b0}, '0, '0, ERR_MODEL, 0, 1, 0);
      end
      drain();
      ecc_count_expect(corrected, uncorrectable, $sformatf("tag single at bit %0d corrected in every way", b));
    end
    clear_ecc_count();

    // a reissue that meets a tag error replays in corrected mode from every buffer line of every partition: three
    // misses of one partition, all stored with a stuck tag bit, wait on held fills
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        fill_set(88 + 3 * p + k, 4 * p, 12);
      end
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      ecc_inject(0, 0, 1, 0, 2 + 7 * p);
      fill_hold = 1;
      for (int k = 0; k < 3; k++) begin
        read_line(line_at(88 + 3 * p + k, 4 * p, 12), k % 2);
      end
      wait_cycles(100);
      fill_hold = 0;
      drain();
      ecc_disarm($sformatf("stuck tag bit in three buffer lines of partition %0d", p));
      for (int k = 0; k < 3; k++) begin
        probe_line(line_at(88 + 3 * p + k, 4 * p, 12));
      end
      drain();
      wait_cycles(200);
      read_counts(corrected, uncorrectable);
      for (int k = 0; k < 3; k++) begin
        issue(OP_PROBE, {line_at(88 + 3 * p + k, 4 * p, 12), 1'b0}, '0, '0, ERR_MODEL, 0, 1, 0);
      end
      drain();
      ecc_count_expect(corrected, uncorrectable, $sformatf("reissues with a tag error in partition %0d", p));
    end
    clear_ecc_count();

    // tag, persistent: every lookup of the set replays and none hangs (E3)
    line = line_at(16, 0, 2);
    ecc_inject(0, 0, 1, 0, 9);
    read_line(line, 0);
    drain();
    for (int i = 0; i < 12; i++) begin
      read_line(line, i % 2);
      if (i % 3 == 0) write_line(line);
      read_line(line_at(16 + 64, i % 2, 2), 0);
      probe_line(line);
    end
    drain();
    ecc_count_at_least(40, 0, "persistent tag error");
    reg_expect(REG_ECC_INJECT, 32'h0000_0909, "persistent injection stays armed", 32'h7FFF);
    reg_write(REG_ECC_INJECT, 32'h0);
    reg_wait(REG_ECC_INJECT, 32'h0, 32'h7FFF, 40, "ECC_INJECT disarmed");
    for (int i = 0; i < 2; i++) begin
      read_line(line, 0);
      drain();
      read_line(line_at(16 + 64, 0, 2), 0);
      drain();
      read_line(line_at(16 + 64, 1, 2), 0);
      drain();
    end
    wait_cycles(20);
    reg_read(REG_ECC_COUNT, value);
    corrected = value[15:0];
    uncorrectable = value[31:16];
    for (int i = 0; i < 4; i++) begin
      read_line(line, i % 2);
      drain();
    end
    ecc_count_expect(corrected, uncorrectable, "persistent tag error corrected in place once disarmed");
    clear_ecc_count();

    // tag, uncorrectable: the allocation's own reissue finds it, answers with err and does not allocate
    line = line_at(17, 0, 2);
    ecc_inject(0, 1, 0, 0, 4);
    issue(OP_READ, {line, 1'b0}, '0, '0, 1);
    drain();
    ecc_wait_used("tag double");
    ecc_count_expect(0, 1, "tag double counted once");
    reg_wait(REG_ECC_ADDR, line, 32'hFFFF_FFFF, 20, "ECC_ADDR after an uncorrectable tag");
    issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 0, 0);
    drain();
    read_line(line, 1);
    drain();
    read_line(line, 0);
    drain();
    ecc_count_expect(0, 1, "tag double: the refilled line is clean");

    // a WRITE that meets an uncorrectable entry of its own allocation is acknowledged with err, allocates again
    // and merges after the second fill
    line = line_at(19, 0, 2);
    fills_before = fill_request_count;
    ecc_inject(0, 1, 0, 0, 20);
    issue(OP_WRITE, {line, 1'b0}, random_beat(), random_strobes(), 1);
    drain();
    ecc_wait_used("tag double under a WRITE");
    if (fill_request_count != fills_before + 2) begin
      fail($sformatf("WRITE with a tag error in its own allocation: %0d fill requests, expected 2",
                     fill_request_count - fills_before));
    end
    probe_line(line);
    drain();
    read_line(line, 0);
    drain();
    ecc_count_expect(0, 2, "tag double under a WRITE counted once");
    clear_ecc_count();

    // a dirty line whose entry turns uncorrectable loses its data: a WRITE to it is acknowledged with err and
    // merges into the line as memory holds it
    line = line_at(26, 0, 2);
    other = line_at(26, 1, 2);
    read_line(other, 0);
    drain();
    tag_make_uncorrectable(line, other, 7, 1);
    read_counts(corrected, uncorrectable);
    fills_before = fill_request_count;
    model.tag_lost(line);
    issue(OP_WRITE, {line, 1'b1}, random_beat(), random_strobes(), 1);
    drain();
    ecc_count_expect(corrected, uncorrectable + 1, "WRITE meeting an uncorrectable dirty entry");
    if (fill_request_count != fills_before + 1) begin
      fail($sformatf("WRITE after an uncorrectable entry of its line: %0d fill requests, expected 1",
                     fill_request_count - fills_before));
    end
    issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 1, 1);
    drain();
    read_line(line, 0);
    drain();
    evict(line, 2);

    // a READ that meets an uncorrectable entry of another line and hits its own way is answered as usual
    line = line_at(27, 0, 2);
    other = line_at(27, 1, 2);
    read_line(other, 0);
    write_line(other, 1);
    drain();
    tag_make_uncorrectable(line, other, 14, 1);
    read_counts(corrected, uncorrectable);
    model.tag_lost(line);
    read_line(other, 0);
    drain();
    ecc_count_expect(corrected, uncorrectable + 1, "READ hitting beside an uncorrectable entry");
    issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 0, 0);
    drain();
    read_line(line, 1);
    drain();

    // a PROBE that meets an uncorrectable entry of its own line is acknowledged with err and allocates nothing
    line = line_at(28, 0, 2);
    other = line_at(28, 1, 2);
    read_line(other, 0);
    drain();
    tag_make_uncorrectable(line, other, 28, 0);
    read_counts(corrected, uncorrectable);
    model.tag_lost(line);
    fills_before = fill_request_count;
    issue(OP_PROBE, {line, 1'b0}, '0, '0, 1);
    drain();
    issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 0, 0);
    drain();
    if (fill_request_count != fills_before) begin
      fail("PROBE with a tag error fetched its line");
    end
    ecc_count_expect(corrected, uncorrectable + 1, "PROBE meeting an uncorrectable entry");
    read_line(line, 0);
    drain();

    // ECC_COUNT is write-one-to-clear per half
    line = line_at(11, 0, 2);
    ecc_inject(1, 0, 0, 0, 0);
    write_line(line, 0);
    drain();
    read_line(line, 0);
    drain();
    wait_cycles(20);
    reg_read(REG_ECC_COUNT, value);
    if (value[15:0] == 0 || value[31:16] == 0) begin
      fail($sformatf("ECC_COUNT %h before the clear test, expected both counts above 0", value));
    end
    reg_write(REG_ECC_COUNT, 32'h0000_0001);
    reg_wait(REG_ECC_COUNT, {value[31:16], 16'h0}, 32'hFFFF_FFFF, 40, "ECC_COUNT after clearing the corrected count");
    reg_write(REG_ECC_COUNT, 32'h0001_0000);
    reg_wait(REG_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, 40, "ECC_COUNT after clearing the uncorrectable count");

    // a new value written over a used persistent injection takes effect once it has crossed: the next allocation
    // stores a double flip and arm clears
    line = line_at(29, 0, 2);
    ecc_inject(0, 0, 1, 0, 11);
    read_line(line_at(29, 1, 2), 0);
    drain();
    ecc_inject(0, 1, 0, 0, 11);
    repeat (40) @(posedge hclk);
    issue(OP_READ, {line, 1'b0}, '0, '0, 1);
    drain();
    ecc_wait_used("double written over a persistent single");
    ecc_disarm("after the injection rewritten while armed");

    ecc_saturate();
    ecc_every_partition();
    final_sweep();
  endtask

  // retention with a short DECAY_TICK
  task automatic test_retention();
    int ticks[4] = '{1, 2, 3, 5};
    line_addr_t line;
    int set0;
    int set1;
    set0 = 5;
    set1 = 40;

    fill_set(set0, 16, 3);
    fill_set(set1, 4, 3);
    drain();
    for (int k = 0; k < 16; k++) begin
      write_line(line_at(set0, k, 3));
    end
    drain();

    reg_write(REG_DECAY_TICK, 32'd1);
    reg_write(REG_CTRL, 32'h3);
    wait_ret(16'hFFFF, 16'hFFFF, 8000, "every group asleep once its lines decayed");
    reg_wait(REG_RET_STATUS, 32'hFFFF, 32'hFFFF_FFFF, 20, "RET_STATUS shows ret_req");

    // PROBE never wakes
    probe_phase = 1;
    for (int k = 0; k < 16; k++) begin
      probe_line(line_at(set0, k, 3));
    end
    drain();
    wait_cycles(10);
    probe_phase = 0;

    // a READ hit from each retained partition: first beat within 9 cycles, and its group wakes
    for (int p = 0; p < 4; p++) begin
      line = line_at(set0, 4 * p + 1, 3);
      wait_ret(16'(1) << (4 * p), 16'hFFFF, 8000, $sformatf("partition %0d group 0 asleep before its READ", p));
      read_line(line, p % 2, LATENCY_BOUND, 1);
      wait_cycles(5);
      if (ret_req[4 * p] !== 1'b0) begin
        fail($sformatf("partition %0d group 0 still in retention 5 cycles after a READ to it", p));
      end
      drain();
      wait_cycles(3);
    end

    // light traffic to partition 0 of group 0 keeps the other partitions asleep (decay per partition)
    wait_ret(16'hFFFE, 16'hFFFE, 8000, "other groups asleep before light traffic");
    ret_window_start();
    for (int i = 0; i < 12; i++) begin
      read_line(line_at(set0, 0, 3), 0);
      wait_cycles(300);
    end
    drain();
    for (int p = 1; p < 4; p++) begin
      if (ret_percent(4 * p) < 80) begin
        fail($sformatf("light traffic to partition 0: partition %0d group 0 asleep only %0d%% of the time", p,
                       ret_percent(4 * p)));
      end
    end
    $display("FIGURE retention_light_asleep_pct %0d", ret_percent(12));

    // sustained hits to one group, untouched groups still sleep (B3)
    ret_window_start();
    for (int i = 0; i < 1200; i++) begin
      if (i % 2 == 0) read_line(line_at(set0, i % 4, 3), 0);
      else write_line(line_at(set0, i % 4, 3));
    end
    drain();
    for (int g = 2; g < 4; g++) begin
      for (int p = 0; p < 4; p++) begin
        if (ret_percent(4 * p + g) < 90) begin
          fail($sformatf("sustained hits to group 0: partition %0d group %0d asleep only %0d%% of the time", p, g,
                         ret_percent(4 * p + g)));
        end
      end
    end

    // retention disabled drops every request; enabled again, groups sleep again
    reg_write(REG_CTRL, 32'h1);
    wait_ret(16'hFFFF, 16'h0, 400, "retention disabled");
    read_line(line_at(set1, 2, 3), 0, 8);
    drain();
    reg_write(REG_CTRL, 32'h3);
    wait_ret(16'hF000, 16'hF000, 8000, "retention enabled again");

    // hits over many sets at short ticks, so that counter clears meet the sweep's read and write of their set
    for (int s = 0; s < 8; s++) begin
      fill_set(8 + 16 * s, 4, 3);
    end
    drain();
    foreach (ticks[t]) begin
      reg_write(REG_DECAY_TICK, ticks[t]);
      for (int i = 0; i < 600; i++) begin
        line = line_at(8 + 16 * (i % 8), $urandom_range(3), 3);
        case (i % 4)
          0, 2: read_line(line, 0);
          1: write_line(line);
          default: probe_line(line);
        endcase
      end
      drain();
    end
    reg_write(REG_DECAY_TICK, 32'd1);
    wait_ret(16'hFFFF, 16'hFFFF, 8000, "every group asleep again after hits at short ticks");

    // merges and reads crowding one bank of partition 0 in every group, with marks set again on every visit
    for (int g = 0; g < 4; g++) begin
      fill_set(10 + 32 * g, 2, 3);
      fill_set(20 + 32 * g, 2, 3);
    end
    drain();
    for (int i = 0; i < 2000; i++) begin
      line = line_at((($urandom_range(1) == 0) ? 10 : 20) + 32 * $urandom_range(3), $urandom_range(1), 3);
      if ($urandom_range(1) == 0) read_line(line, $urandom_range(1));
      else write_line(line);
    end
    drain();
    wait_ret(16'hFFFF, 16'hFFFF, 8000, "every group asleep again after one bank was crowded");

    // a READ to each retained group wakes it in every partition from E4, and the other partitions sleep again at E7
    for (int g = 0; g < 4; g++) begin
      fill_set(7 + 32 * g, 16, 12);
    end
    drain();
    for (int g = 0; g < 4; g++) begin
      check_partitions(7 + 32 * g, 16, 12, "retention wake lines");
    end
    wait_ret(16'hFFFF, 16'hFFFF, 8000, "every group asleep before the READs that wake them");
    for (int g = 0; g < 4; g++) begin
      wait_ret(16'h1111 << g, 16'h1111 << g, 8000, $sformatf("group %0d asleep in every partition", g));
      read_line(line_at(7 + 32 * g, 4 * g, 12), 0, LATENCY_BOUND, 1);
      drain();
    end

    // a WRITE hit to partition 0 in another group, one to five cycles ahead of a READ hit of group g in another
    // partition: the merge does not keep group g of partition 0 awake, which sleeps again at E7
    for (int g = 0; g < 4; g++) begin
      wait_ret(16'hFFFF, 16'hFFFF, 8000, $sformatf("every group asleep before WRITEs close to READs of group %0d", g));
      for (int gap = 1; gap <= 5; gap++) begin
        longint base;
        longint write_at;
        line_addr_t write_target;
        line_addr_t read_target;
        write_target = line_at(7 + 32 * ((g + 1 + gap % 3) % 4), gap % 4, 12);
        read_target = line_at(7 + 32 * g, 4 * (1 + gap % 3) + gap % 4, 12);
        base = accepted_count;
        write_line(write_target);
        if (gap == 1) begin
          read_line(read_target, 0, LATENCY_BOUND, 1);
        end
        while (accepted_count == base) @(negedge clk);
        write_at = last_accepted_cycle;
        if (gap > 1) begin
          repeat (gap - 1) @(posedge clk);
          read_line(read_target, 0, LATENCY_BOUND, 1);
        end
        while (accepted_count == base + 1) @(negedge clk);
        if (last_accepted_cycle - write_at != gap) begin
          fail($sformatf("READ taken %0d cycles after the WRITE ahead of it, not %0d", last_accepted_cycle - write_at,
                         gap));
        end
        drain();
        wait_cycles(8);
      end
    end
    if (sleep_again_checks < 40) begin
      fail($sformatf("only %0d partitions seen to sleep again after a READ to their group", sleep_again_checks));
    end

    // a line hit keeps its partition's group awake for many passes: one line of each partition in each group,
    // each hit three times in a row so that at most one of its counter clears can meet a sweep write
    reg_write(REG_DECAY_TICK, 32'd16);
    wait_cycles(200);
    for (int g = 0; g < 4; g++) begin
      for (int q = 0; q < 4; q++) begin
        line = line_at(7 + 32 * g, 4 * q + (g + q) % 4, 12);
        read_line(line, 0);
        write_line(line);
        read_line(line, 1);
      end
    end
    drain();
    ret_window_start();
    wait_cycles(3 * 128 * 16);
    for (int i = 0; i < 16; i++) begin
      if (ret_high_cycles[i] != 0) begin
        fail($sformatf("ret_req[%0d] rose within three passes of a hit to its partition and group", i));
      end
    end
    reg_write(REG_DECAY_TICK, 32'd1);
    // merges to the other groups of partition 0, one in every cycle and alternating its banks, leave its group 0
    // free to sleep: with the sweep stopped, retention enabled again raises that group's request at once
    begin
      int merge_sets[6] = '{33, 34, 65, 66, 97, 98};
      foreach (merge_sets[s]) begin
        fill_set(merge_sets[s], 4, 13);
      end
      drain();
      wait_ret(16'h0001, 16'h0001, 8000, "partition 0 group 0 asleep before merges to its other groups");
      reg_write(REG_CTRL, 32'h2);
      fork
        for (int i = 0; i < 1500; i++) begin
          write_line(line_at(merge_sets[i % 6], 2 * (i % 2), 13));
        end
        begin
          wait_cycles(60);
          for (int round = 0; round < 3; round++) begin
            reg_write(REG_CTRL, 32'h0);
            wait_ret(16'h0001, 16'h0000, 120, "retention disabled during merges to other groups");
            reg_write(REG_CTRL, 32'h2);
            wait_ret(16'h0001, 16'h0001, 120, "partition 0 group 0 back in retention while merges to its other groups go on");
            if (pending.size() < 100) begin
              fail("merges to other groups ended before the retention checks");
            end
          end
        end
      join
      drain();
      reg_write(REG_CTRL, 32'h3);
    end
    final_sweep();
  endtask

  task automatic test_reset_core();
    int sets[$];
    sets = '{21, 21 + 32, 21 + 64, 21 + 96};
    reg_write(REG_DECAY_TICK, 32'd3);
    reg_write(REG_CTRL, 32'h3);
    rsp_ready_pct = 80;
    ack_ready_pct = 80;
    mem_rd_ready_pct = 80;
    mem_wb_ready_pct = 80;
    random_traffic(300, sets, 20, 4);
    wait_cycles(400 + $urandom_range(200));
    if (outstanding.size() == 0) begin
      fail("reset_core: no traffic in flight at the reset");
    end
    fork
      core_reset(12);
      begin
        repeat (2) @(posedge hclk);
        reg_write(REG_DECAY_TICK, 32'd1);
        reg_expect(REG_CTRL, 32'h3, "CTRL during a core reset");
        reg_expect(REG_DECAY_TICK, 32'h1, "DECAY_TICK during a core reset");
        reg_expect(REG_ID, ID_VALUE, "ID during a core reset");
      end
    join
    wait_ready();
    drain();
    reg_expect(REG_CTRL, 32'h3, "CTRL after a core reset");
    reg_expect(REG_DECAY_TICK, 32'h1, "DECAY_TICK after a core reset");

    // the core's copies were sent again: empty groups sleep with the short tick (E6)
    wait_ret(16'hFFFF, 16'hFFFF, 6000, "groups asleep after a core reset with the registers kept");

    random_traffic(300, sets, 20, 4);
    drain(60000);

    // a second reset while memory holds fills and write-backs
    fill_hold = 1;
    for (int i = 0; i < 10; i++) write_line(line_at(sets[i % 4], 40 + i, 4));
    wait_cycles(100);
    core_reset(4);
    fill_hold = 0;
    wait_ready();
    drain();
    final_sweep();
  endtask

  task automatic test_reset_fabric();
    int sets[$];
    sets = '{22, 22 + 32, 22 + 64, 22 + 96};
    reg_write(REG_DECAY_TICK, 32'd1);
    reg_write(REG_CTRL, 32'h3);
    wait_ret(16'hFFFF, 16'hFFFF, 6000, "groups asleep before the fabric reset");
    rsp_ready_pct = 80;
    ack_ready_pct = 80;
    random_traffic(400, sets, 20, 5);
    wait_cycles(200);
    fabric_reset(6);

    // an access in the first fabric cycle after the reset
    reg_expect(REG_CTRL, 32'h0, "CTRL in the first cycle after a fabric reset");
    reg_expect(REG_DECAY_TICK, 32'd1024, "DECAY_TICK after a fabric reset");
    reg_expect(REG_ID, ID_VALUE, "ID after a fabric reset");

    // the core got the reset values: retention disabled
    wait_ret(16'hFFFF, 16'h0, 400, "retention disabled by a fabric reset");
    drain(60000);
    reg_write(REG_DECAY_TICK, 32'd1);
    reg_write(REG_CTRL, 32'h3);
    wait_ret(16'h8888, 16'h8888, 8000, "retention works after a fabric reset");

    // a fabric reset in the middle of a register write, then a write in the first cycle after it
    fork
      reg_write(REG_DECAY_TICK, 32'd77);
      begin
        @(posedge hclk);
        fabric_reset(3);
      end
    join
    reg_write(REG_DECAY_TICK, 32'd5);
    reg_expect(REG_DECAY_TICK, 32'd5, "DECAY_TICK written in the first cycle after a fabric reset");
    random_traffic(200, sets, 20, 5);
    drain(60000);
    final_sweep();
  endtask

  task automatic test_registers();
    transfer_t burst[$];
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset value");
    reg_expect(REG_DECAY_TICK, 32'd1024, "DECAY_TICK reset value");
    reg_expect(REG_RET_STATUS, 32'h0, "RET_STATUS with retention disabled");
    reg_expect(REG_ECC_COUNT, 32'h0, "ECC_COUNT reset value");
    reg_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT reset value");
    reg_expect(12'h01C, 32'h0, "unmapped offset");
    reg_expect(12'hFFC, 32'h0, "unmapped offset at the top");

    // read-only registers ignore writes, unmapped writes do nothing
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_RET_STATUS, 32'hFFFF_FFFF);
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");

    // read-write fields, other sizes act as a word
    reg_write(REG_DECAY_TICK, 32'hABCD_1234);
    reg_expect(REG_DECAY_TICK, 32'h1234, "DECAY_TICK keeps 16 bits");
    reg_write(REG_DECAY_TICK, 32'h0);
    reg_expect(REG_DECAY_TICK, 32'h1, "DECAY_TICK written with 0 stores 1");
    reg_write(REG_CTRL, 32'hFFFF_FFFF, 3'b000);
    reg_expect(REG_CTRL, 32'h3, "CTRL written with a byte transfer");
    reg_write(REG_CTRL, 32'h0, 3'b001);
    reg_expect(REG_CTRL, 32'h0, "CTRL written with a halfword transfer");

    // ECC_INJECT fields read back, arm from the core's copy
    reg_write(REG_ECC_INJECT, 32'h0000_4776);
    reg_wait(REG_ECC_INJECT, 32'h0000_4776, 32'h7FFF, 40, "ECC_INJECT fields without arm");
    reg_write(REG_ECC_INJECT, 32'h0);

    // back-to-back pipelined transfers: write data belongs to the previous address phase
    burst.push_back('{1, REG_DECAY_TICK, 32'd17, 3'b010});
    burst.push_back('{1, REG_CTRL, 32'h2, 3'b010});
    burst.push_back('{0, REG_DECAY_TICK, 32'h0, 3'b010});
    burst.push_back('{1, REG_DECAY_TICK, 32'd23, 3'b010});
    burst.push_back('{0, REG_CTRL, 32'h0, 3'b010});
    burst.push_back('{0, REG_DECAY_TICK, 32'h0, 3'b010});
    burst.push_back('{0, REG_ID, 32'h0, 3'b010});
    ahb_run(burst);
    if (ahb_read_data.size() != 4 || ahb_read_data[0] !== 32'd17 || ahb_read_data[1] !== 32'h2
        || ahb_read_data[2] !== 32'd23 || ahb_read_data[3] !== ID_VALUE) begin
      fail($sformatf("pipelined register transfers read %p", ahb_read_data));
    end

    // a transfer with hsel low or an IDLE or BUSY htrans changes nothing
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    haddr <= REG_DECAY_TICK;
    @(negedge hclk);
    hwdata <= 32'd99;
    hsel <= 1'b1;
    htrans <= 2'b01;
    @(negedge hclk);
    htrans <= 2'b00;
    hsel <= 1'b0;
    @(negedge hclk);
    reg_expect(REG_DECAY_TICK, 32'd23, "DECAY_TICK after unselected and BUSY transfers");

    // an address phase seen only while another subordinate holds hready low is not taken
    @(negedge hclk);
    hready_stall <= 1'b1;
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    haddr <= REG_DECAY_TICK;
    repeat (3) @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hready_stall <= 1'b0;
    @(negedge hclk);
    hwdata <= 32'd41;
    @(negedge hclk);
    reg_expect(REG_DECAY_TICK, 32'd23, "DECAY_TICK after a write seen only with hready low");

    // one held through the wait states is taken at the edge where hready is high
    @(negedge hclk);
    hready_stall <= 1'b1;
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    haddr <= REG_DECAY_TICK;
    repeat (2) @(negedge hclk);
    hready_stall <= 1'b0;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= 32'd55;
    @(negedge hclk);
    reg_expect(REG_DECAY_TICK, 32'd55, "DECAY_TICK written once hready rose");

    // CTRL fields: no marks without the sweep, no requests without retention, then every empty group at once
    reg_write(REG_DECAY_TICK, 32'd1);
    reg_write(REG_CTRL, 32'h2);
    ret_window_start();
    wait_cycles(1000);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(1000);
    for (int i = 0; i < 16; i++) begin
      if (ret_high_cycles[i] != 0) begin
        fail($sformatf("ret_req[%0d] high with CTRL 2 or 1 (retention needs both the sweep's marks and enable)", i));
      end
    end
    reg_write(REG_CTRL, 32'h3);
    wait_ret(16'hFFFF, 16'hFFFF, 200, "marked groups request retention as soon as it is enabled");
    reg_write(REG_CTRL, 32'h0);
    wait_ret(16'hFFFF, 16'h0, 200, "CTRL 0 drops every retention request");

    // register access during a core reset, and the values taking effect after it
    fork
      core_reset(300, 0);
      begin
        repeat (4) @(posedge hclk);
        reg_write(REG_CTRL, 32'h3);
        reg_expect(REG_CTRL, 32'h3, "CTRL written during a core reset");
        reg_expect(REG_ID, ID_VALUE, "ID during a core reset");
      end
    join
    wait_ready();
    wait_ret(16'hFFFF, 16'hFFFF, 6000, "CTRL written during a core reset takes effect");
    reg_wait(REG_RET_STATUS, 32'hFFFF, 32'hFFFF_FFFF, 40, "RET_STATUS after sleeping");
    fill_set(7, 3, 6);
    drain();
  endtask

  // pseudo-LRU tree of one set: node n has children 2n+1 and 2n+2 over the ways in order, and each node names
  // the child whose subtree was used less recently
  function automatic logic [14:0] lru_touch(logic [14:0] tree, int way);
    int node;
    bit right;
    node = 0;
    for (int level = 3; level >= 0; level--) begin
      right = 1'((way >> level) & 1);
      tree[node] = !right;
      node = 2 * node + 1 + int'(right);
    end
    return tree;
  endfunction

  function automatic int lru_victim(logic [14:0] tree);
    int node;
    int way;
    node = 0;
    way = 0;
    for (int level = 3; level >= 0; level--) begin
      way = 2 * way + int'(tree[node]);
      node = 2 * node + 1 + int'(tree[node]);
    end
    return way;
  endfunction

  // in every set, sixteen misses after the ways were touched in a known order replace them in pseudo-LRU order
  task automatic replacement_order();
    logic [14:0] tree[128];
    int held_line[128][16];
    int victim[128];

    fill_delay_min = 1;
    fill_delay_max = 4;
    core_reset(4, 0);
    wait_ready();

    // sets start filling four misses apart, so that misses in flight spread over the partitions' buffer lines
    for (int t = 0; t < 28; t++) begin
      for (int s = 0; s < 128; s++) begin
        if (t >= 4 * (s % 4) && t < 4 * (s % 4) + 16) begin
          read_line(line_at(s, t - 4 * (s % 4), 16), 0);
        end
      end
    end
    drain(60000);
    for (int s = 0; s < 128; s += 9) begin
      check_partitions(s, 16, 16, "replacement order");
    end

    // each set touches its ways in another order, which also spreads each round's victims over the partitions
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 128; s++) begin
        int way;
        way = k ^ (4 * (s % 4) + (s / 4) % 4);
        read_line(line_at(s, way, 16), 0);
        tree[s] = lru_touch(tree[s], way);
        held_line[s][way] = way;
      end
    end
    drain(60000);

    for (int round = 0; round < 16; round++) begin
      for (int s = 0; s < 128; s++) begin
        victim[s] = lru_victim(tree[s]);
        read_line(line_at(s, 16 + round, 16), 1);
        tree[s] = lru_touch(tree[s], victim[s]);
      end
      drain(60000);
      for (int s = 0; s < 128; s++) begin
        issue(OP_PROBE, {line_at(s, held_line[s][victim[s]], 16), 1'b0}, '0, '0, ERR_MODEL, 0, 0, 0);
        held_line[s][victim[s]] = 16 + round;
      end
      drain(60000);
    end
    fill_delay_min = 6;
    fill_delay_max = 20;
  endtask

  // a fill written into a row at the edge at which a merged row of another row of the same bank enters a write
  // register: the rows differ in one set bit, either way round, every way of a partition, the fill at each of four
  // phases against a stream of WRITEs to one line, whose length moves the write register that takes the row; neither
  // write is lost
  task automatic fill_meets_merge();
    bit used[128];
    int fill_sets[$];
    int merge_sets[$];
    int found;
    int attempt;

    fill_delay_min = 1;
    fill_delay_max = 1;
    core_reset(4, 0);
    wait_ready();
    used = '{default: 1'b0};
    for (int j = 6; j >= 0; j--) begin
      for (int n = 0; n < 5; n++) begin
        found = 0;
        for (int s = 0; s < 128 && !found; s++) begin
          if (((s >> j) & 1) == 0 && !used[s] && !used[s ^ (1 << j)]) begin
            used[s] = 1;
            used[s ^ (1 << j)] = 1;
            fill_sets.push_back((n % 2 == 0) ? s : s ^ (1 << j));
            merge_sets.push_back((n % 2 == 0) ? s ^ (1 << j) : s);
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("fill meets merge: no free pair of sets for bit %0d", j));
        end
      end
    end
    foreach (merge_sets[i]) begin
      fill_set(merge_sets[i], 4, 17);
    end
    drain();

    attempt = 0;
    foreach (fill_sets[i]) begin
      for (int way = 0; way < 4; way++) begin
        line_addr_t filled;
        line_addr_t merged;
        longint base;
        int waited;
        filled = line_at(fill_sets[i], way, 17);
        merged = line_at(merge_sets[i], way, 17);
        fill_hold = 1;
        read_line(filled, 0);
        waited = 0;
        while (!fill_outstanding(filled) && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        base = accepted_count;
        for (int k = 0; k < 6 + attempt % 4; k++) begin
          write_line(merged);
        end
        while (accepted_count == base) begin
          @(negedge clk);
        end
        wait_cycles((i + way) % 4);
        fill_hold = 0;
        drain();
        read_line(merged, 0);
        read_line(filled, 1);
        drain();
        attempt++;
      end
    end
    fill_delay_min = 6;
    fill_delay_max = 20;
  endtask

  // review cases at the ports
  task automatic test_review();
    line_addr_t line;
    line_addr_t lines[$];
    longint fills_before;

    // write registers: four close WRITE hits to one bank of one partition (way 0 of four sets), and a READ among them
    for (int s = 0; s < 8; s++) begin
      fill_set(30 + s, 2, 7);
    end
    drain();
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 4; s++) begin
        write_line(line_at(30 + s + 4 * (round % 2), 0, 7), $urandom_range(1));
      end
      if (round % 3 == 2) begin
        write_line(line_at(30, 0, 7), 0);
        write_line(line_at(31, 0, 7), 1);
        write_line(line_at(32, 0, 7), 0);
        read_line(line_at(33, 0, 7), 0);
        write_line(line_at(34, 0, 7), 1);
      end
      for (int s = 0; s < 8; s++) begin
        read_line(line_at(30 + s, 0, 7), s % 2);
      end
      drain();
    end

    // one line written beat after beat, then read
    for (int i = 0; i < 6; i++) begin
      write_line(line_at(30, 1, 7), i % 2);
    end
    read_line(line_at(30, 1, 7), 0);
    drain();

    // replay spacing: a READ replayed for a tag correction next to another READ of another set and partition
    fill_set(50, 6, 7);
    drain();
    ecc_inject(0, 0, 1, 0, 12);
    read_line(line_at(51, 0, 7), 0);
    drain();
    for (int gap = 0; gap < 4; gap++) begin
      read_line(line_at(51, 0, 7), 0);
      for (int i = 0; i < gap; i++) probe_line(line_at(50 + 32, i, 7));
      read_line(line_at(50, 5, 7), 1);
      read_line(line_at(51, 0, 7), 1);
      write_line(line_at(50, 4, 7));
      read_line(line_at(50, 4, 7), 0);
      drain();
    end
    reg_write(REG_ECC_INJECT, 32'h0);
    reg_wait(REG_ECC_INJECT, 32'h0, 32'h1, 40, "ECC_INJECT disarmed");
    read_line(line_at(51, 0, 7), 0);
    drain();

    // same-line order: a younger WRITE behind an older READ miss of one line, for every offset to the fill
    fill_set(60, 1, 7);
    drain();
    for (int offset = 0; offset < 12; offset++) begin
      line = line_at(62, offset, 7);
      fill_hold = 1;
      read_line(line, 0);
      wait_cycles(40);
      fill_hold = 0;
      wait_cycles(offset);
      read_line(line_at(60, 0, 7), 0);
      write_line(line, 0);
      read_line(line, 0);
      drain();
    end

    // a reissue racing a same-set miss: both lines stay present (O1)
    for (int offset = 0; offset < 12; offset++) begin
      line = line_at(96 + offset, 0, 8);
      fill_hold = 1;
      read_line(line, 0);
      wait_cycles(40);
      fill_hold = 0;
      wait_cycles(offset);
      read_line(line_at(96 + offset, 1, 8), 1);
      write_line(line_at(96 + offset, 2, 8));
      drain();
      issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 1, 0);
      issue(OP_PROBE, {line_at(96 + offset, 1, 8), 1'b0}, '0, '0, ERR_MODEL, 0, 1, 0);
      issue(OP_PROBE, {line_at(96 + offset, 2, 8), 1'b0}, '0, '0, ERR_MODEL, 0, 1, 1);
      drain();
    end

    // random poison: fills with random data and err are never taken as good data
    for (int i = 0; i < 24; i++) begin
      line = line_at(70 + i % 8, 10 + i, 7);
      model.memory_poison_beat(line, i % 2, random_beat());
      read_line(line, 0);
      if (i % 3 == 0) begin
        issue(OP_WRITE, {line, 1'(i % 2)}, random_beat(), 32'h0000_0F0F);
        read_line(line, 1);
      end
    end
    drain();

    // poisoned words in dirty victims are written back with err
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 16; k++) begin
        read_line(line_at(70 + i, 100 + k, 7), 0);
      end
    end
    drain();
    for (int i = 0; i < 24; i += 3) begin
      line = line_at(70 + i % 8, 10 + i, 7);
      read_line(line, 0);
    end
    drain();

    // one bank crowded by merges and reads of its rows, so that reads meet rows in each of its write registers
    for (int s = 0; s < 12; s++) begin
      fill_set(10 + s, 2, 9);
    end
    drain();
    for (int i = 0; i < 3000; i++) begin
      line = line_at(10 + $urandom_range(11), $urandom_range(1), 9);
      case ($urandom_range(2))
        0: read_line(line, $urandom_range(1));
        default: write_line(line);
      endcase
    end
    drain();

    replacement_order();
    fill_meets_merge();

    // set hash: with addr[11:6] fixed, as one slice of many sees it, 256 lines still fit
    lines.delete();
    for (int t = 0; t < 128; t++) begin
      for (int high = 0; high < 2; high++) begin
        line = 32'h0;
        line[5:0] = 6'h2B;
        line[6] = 1'(high);
        line[13:7] = 7'(t);
        line[31:14] = 18'h2C00 + 18'(t % 3);
        lines.push_back(line);
      end
    end
    core_reset(4, 0);
    wait_ready();
    foreach (lines[i]) read_line(lines[i], 0);
    drain(60000);
    fills_before = fill_request_count;
    lines.shuffle();
    foreach (lines[i]) read_line(lines[i], 1);
    drain(60000);
    if (fill_request_count != fills_before) begin
      fail($sformatf("set hash: %0d of 256 lines with constant addr[11:6] missed on the second pass",
                     fill_request_count - fills_before));
    end
    final_sweep();
  endtask

  // buffer-line holds of the retention ECO, with ret_req checked at every edge against the retention reference

  // from a hit or fill to the sweep's next mark of the group: fifteen passes, the rest of the group's visit and the
  // 8 cycles to the pin, with a pass to spare
  function automatic longint remark_bound(int tick);
    return 17 * 128 * tick + 64;
  endfunction

  task automatic wait_marked(logic [15:0] mask, int limit, string what);
    wait_ret(mask, mask, limit, what);
    ret_model.marked(mask, cycle);
  endtask

  task automatic wait_answered(line_addr_t line, string what, int limit = 2000);
    bit waiting;
    for (int i = 0; i < limit; i++) begin
      waiting = 0;
      foreach (outstanding[id]) begin
        if (outstanding[id].line == line) begin
          waiting = 1;
        end
      end
      if (!waiting) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s: line %h not answered within %0d cycles", what, line, limit));
  endtask

  // one request on its own, so that its edges are those without contention
  task automatic request_alone(logic [1:0] op, line_addr_t line, bit dirty_victim = 0, bit check_wake = 0,
                               bit wait_answer = 0);
    longint base;
    base = accepted_count;
    next_miss_dirty = dirty_victim;
    if (op == OP_READ) begin
      read_line(line, 0, 0, check_wake);
    end
    else begin
      write_line(line, 0);
    end
    while (accepted_count == base) begin
      @(negedge clk);
    end
    if (wait_answer) begin
      wait_answered(line, "request on its own");
    end
    wait_cycles(12);
  endtask

  // sixteen dirty lines in a set, then hits that point pseudo-LRU at way 4p: partition p first, then its
  // neighbour, then the other half
  task automatic dirty_set(int set, int p, int region);
    for (int k = 0; k < 16; k++) begin
      write_line(line_at(set, k, region), k % 2);
    end
    for (int k = 0; k < 4; k++) begin
      read_line(line_at(set, 4 * p + k, region), 0);
    end
    for (int k = 0; k < 4; k++) begin
      read_line(line_at(set, 4 * (p ^ 1) + k, region), 0);
    end
    for (int k = 0; k < 8; k++) begin
      read_line(line_at(set, 8 * (1 - p / 2) + k, region), 0);
    end
  endtask

  task automatic expect_partition(line_addr_t line, int p, string what);
    if (partition_of(line) != p) begin
      fail($sformatf("%s: line %h fetched into partition %0d, expected %0d", what, line, partition_of(line), p));
    end
  endtask

  task automatic check_hold_coverage(bit fills, bit evictions);
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 3 && fills; l++) begin
        if (fill_hold_checks[p][l] == 0) begin
          fail($sformatf("ret_req never checked while buffer line %0d of partition %0d held a fill", l, p));
        end
      end
      if (evictions && eviction_hold_checks[p] == 0) begin
        fail($sformatf("ret_req never checked while partition %0d held an eviction", p));
      end
    end
    for (int b = 0; b < 16 && fills; b++) begin
      if (group_hold_checks[b] == 0) begin
        fail($sformatf("ret_req bit %0d never checked while a buffer line held its group", b));
      end
    end
  endtask

  // fills held in every partition and group and in every buffer line, then write-backs held by mem_wb_ready
  task automatic test_line_holds();
    line_addr_t held[$];
    line_addr_t line;
    longint base;
    int g;

    watchdog_ns = 200000.0;
    ret_model.remark_cycles = remark_bound(1);
    reg_write(REG_DECAY_TICK, 32'd1);
    reg_write(REG_CTRL, 32'h3);
    ret_model.retention_enable(1, cycle, cycle + 200);

    // set 32g+1+p holds 4p lines, so that its misses go to partition p, and set 32g+8 holds sixteen
    for (g = 0; g < 4; g++) begin
      for (int p = 1; p < 4; p++) begin
        fill_set(32 * g + 1 + p, 4 * p, 20);
      end
      fill_set(32 * g + 8, 16, 20);
    end
    drain();
    for (g = 0; g < 4; g++) begin
      check_partitions(32 * g + 8, 16, 20, "line holds, wake set");
    end

    // each round takes all three lines of every partition for three of its groups, holds the fills, and releases
    // them one at a time in an order that changes with the round
    for (int round = 0; round < 4; round++) begin
      wait_marked(16'hFFFF, 4000, $sformatf("every group asleep before fill round %0d", round));
      ret_phase = $sformatf("fill round %0d", round);
      ret_checking = 1;
      held.delete();
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < 4; p++) begin
          g = (round + p + 1 + k) % 4;
          line = line_at(32 * g + 1 + p, 100 + round, 20);
          fill_held[line] = 1;
          held.push_back(line);
          request_alone(OP_READ, line);
        end
      end
      wait_cycles(200);
      foreach (held[i]) begin
        expect_partition(held[i], i % 4, $sformatf("fill round %0d", round));
      end
      if (round % 2 == 1) begin
        held.reverse();
      end
      if (round >= 2) begin
        held.shuffle();
      end
      foreach (held[i]) begin
        fill_held.delete(held[i]);
        wait_answered(held[i], $sformatf("fill round %0d", round));
        wait_cycles(20);
      end
      drain();
    end

    // each round holds the write-back of a dirty victim in every partition, each in another group, until the
    // sweep has marked the groups again after their fills. A READ hit in another partition then wakes each group.
    for (int round = 0; round < 4; round++) begin
      ret_checking = 0;
      for (int p = 0; p < 4; p++) begin
        g = (p + round) % 4;
        dirty_set(32 * g + 12 + round, p, 21);
      end
      drain();
      wait_marked(16'hFFFF, 4000, $sformatf("every group asleep before eviction round %0d", round));
      ret_phase = $sformatf("eviction round %0d", round);
      ret_checking = 1;
      mem_wb_ready_pct = 0;
      for (int p = 0; p < 4; p++) begin
        g = (p + round) % 4;
        line = line_at(32 * g + 12 + round, 16, 21);
        request_alone(OP_READ, line, 1, 0, 1);
        expect_partition(line, p, $sformatf("eviction round %0d", round));
      end
      wait_cycles(int'(ret_model.remark_cycles) + 100);
      if (mem_wb_valid !== 1'b1) begin
        fail($sformatf("eviction round %0d: no write-back offered while mem_wb_ready is low", round));
      end
      for (int p = 0; p < 4; p++) begin
        g = (p + round) % 4;
        request_alone(OP_READ, line_at(32 * g + 8, 4 * ((p + 1 + round % 3) % 4) + round, 20), 0, 1, 1);
      end
      wait_cycles(40);
      base = wb_count;
      mem_wb_ready_pct = 100;
      for (int i = 0; i < 400 && wb_count < base + 4; i++) begin
        @(posedge clk);
      end
      if (wb_count != base + 4) begin
        fail($sformatf("eviction round %0d: %0d of 4 write-backs accepted", round, wb_count - base));
      end
      drain();
      wait_cycles(10);
    end
    ret_checking = 0;
    check_hold_coverage(1, 1);
    final_sweep();
  endtask

  // a fabric reset and then a core reset, each alone, while fills and a write-back hold buffer lines
  task automatic test_line_resets();
    line_addr_t held[$];
    line_addr_t evicting;
    line_addr_t line;
    longint start;
    int fetched;

    watchdog_ns = 200000.0;
    ret_model.remark_cycles = remark_bound(1);
    reg_write(REG_DECAY_TICK, 32'd1);
    reg_write(REG_CTRL, 32'h3);
    ret_model.retention_enable(1, cycle, cycle + 200);

    // fills held in partition 0 for groups 0 and 1 and in partition 3 for group 3, and a write-back held in
    // partition 2 for group 2
    fill_set(32 * 3 + 4, 12, 22);
    dirty_set(32 * 2 + 12, 2, 22);
    drain();
    wait_marked(16'hFFFF, 4000, "every group asleep before the lines are taken");
    ret_phase = "lines taken";
    ret_checking = 1;
    mem_wb_ready_pct = 0;
    evicting = line_at(32 * 2 + 12, 16, 22);
    request_alone(OP_READ, evicting, 1, 0, 1);
    expect_partition(evicting, 2, "held write-back");
    held.push_back(line_at(1, 100, 22));
    held.push_back(line_at(32 + 1, 100, 22));
    held.push_back(line_at(32 * 3 + 4, 100, 22));
    foreach (held[i]) begin
      fill_held[held[i]] = 1;
      request_alone(OP_READ, held[i]);
    end
    expect_partition(held[0], 0, "held fill");
    expect_partition(held[1], 0, "held fill");
    expect_partition(held[2], 3, "held fill");
    wait_cycles(int'(ret_model.remark_cycles) + 100);

    // the registers return to their reset values and the first transfer after the reset enables retention again,
    // while the lines stay busy. Whether the core sees the reset value in between is left open.
    start = cycle;
    ret_phase = "fabric reset";
    ret_model.retention_enable(1, start, start + 1000000);
    fabric_reset(6);
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_DECAY_TICK, 32'd1);
    reg_expect(REG_CTRL, 32'h3, "CTRL written in the first cycle after a fabric reset");
    repeat (20) @(posedge hclk);
    wait_cycles(10);
    ret_model.retention_enable(1, start, cycle);
    wait_cycles(300);
    fill_held.delete(held[0]);
    wait_answered(held[0], "fill released after a fabric reset");
    wait_cycles(300);
    if (mem_wb_valid !== 1'b1) begin
      fail("no write-back offered before the core reset");
    end

    // a core reset with two fills and a write-back outstanding, then a request at its end that misses into line 0
    // of partition 0, whose fill is held too
    start = cycle;
    ret_phase = "core reset";
    core_reset(12);
    mem_wb_ready_pct = 100;
    line = line_of(5, 25'h1A5A5);
    fill_held[line] = 1;
    ret_model.retention_enable(1, start, reset_release_cycle + 120);
    ret_model.marked(16'hFFFF, reset_release_cycle + 600);
    wait_ready();
    wait_cycles(800);
    wait_ret(16'hFFFE, 16'hFFFE, 10, "every group but the held miss's asleep after a core reset");
    fill_held.delete(line);
    wait_answered(line, "fill held after a core reset");
    drain();

    // every line of partition 0 is free after the reset: three misses in other groups take lines 0 to 2
    wait_marked(16'hFFFF, 4000, "every group asleep after the first miss after a core reset");
    ret_phase = "three lines after a core reset";
    held.delete();
    for (int g = 1; g < 4; g++) begin
      held.push_back(line_at(32 * g + 9, 0, 22));
    end
    foreach (held[i]) begin
      fill_held[held[i]] = 1;
      request_alone(OP_READ, held[i]);
    end
    wait_cycles(100);
    fetched = 0;
    foreach (fills[i]) begin
      if (fills[i].id >> 2 == 0) begin
        fetched |= 1 << (fills[i].id & 3);
      end
    end
    if (fetched != 7) begin
      fail($sformatf("three misses after a core reset fetched into buffer lines %b of partition 0, not all three",
                     3'(fetched)));
    end
    fill_held.delete();
    drain();
    ret_checking = 0;
    final_sweep();
  endtask

  // reissue after an uncorrectable tag in a full partition (R8)
  // The bound counts from the last beat of the held fills. Each request takes its fill's pseudo-op, three cycles
  // behind it on the set, one squash and corrected-mode pass (five cycles) and eight cycles to its first beat or
  // four to its acknowledge, within 20 cycles, and the three go in turn. The WRITE is acknowledged at its merge,
  // so its second fetch and memory delay come on top.
  localparam int REISSUE_CYCLES = 20;
  localparam int REISSUE_AFTER_CYCLES = 400;

  function automatic string waiting_list();
    string text;
    text = "";
    foreach (outstanding[id]) begin
      text = {text, $sformatf(" %s id %0d line %h accepted at cycle %0d;", outstanding[id].op == OP_READ ? "READ" :
              outstanding[id].op == OP_WRITE ? "WRITE" : "PROBE", id, outstanding[id].line, outstanding[id].accepted)};
    end
    return text;
  endfunction

  task automatic await_answers(int limit, string what, output bit answered);
    longint start;
    start = cycle;
    answered = 1;
    while (pending.size() > 0 || current_valid || outstanding.size() > 0) begin
      if (cycle - start >= limit) begin
        fail($sformatf("%s: %0d requests not answered within %0d cycles:%s", what,
                       outstanding.size() + pending.size() + current_valid, limit, waiting_list()));
        answered = 0;
        return;
      end
      @(posedge clk);
    end
  endtask

  // a reissued request that misses fetches again into its own buffer line
  task automatic expect_own_line(line_addr_t line, int id, string label);
    if (!fill_id_of_line.exists(line) || fill_id_of_line[line] != id) begin
      fail($sformatf("%s: new fill request of line %h has id %0d, expected %0d, the entry's own line", label, line,
                     fill_id_of_line.exists(line) ? fill_id_of_line[line] : -1, id));
    end
  endtask

  // way 0 of three empty sets, so the WRITE takes line 0 of data partition 0 and the READs lines 1 and 2
  task automatic reissue_case(bit write_fill_first, int first_set, string label);
    line_addr_t lines[3];
    bit returned[3];
    longint start;
    longint last_fill;
    longint fills_before;
    int bound;
    bit answered;

    for (int k = 0; k < 3; k++) begin
      lines[k] = line_at(first_set + k, 0, 13);
    end
    ecc_inject(0, 1, 0, 0, 3);
    fill_hold = 1;
    issue(OP_WRITE, {lines[0], 1'b0}, random_beat(), random_strobes(), 1);
    read_line(lines[1], 0);
    read_line(lines[2], 1);
    start = cycle;
    while (fills.size() < 3 && cycle - start < 200) begin
      @(posedge clk);
    end
    ecc_wait_used(label);
    foreach (fills[i]) begin
      for (int k = 0; k < 3; k++) begin
        if (fills[i].line == lines[k] && fills[i].id != k) begin
          fail($sformatf("%s: fill request of line %h has id %0d, expected partition 0 line %0d", label, lines[k],
                         fills[i].id, k));
        end
      end
    end
    if (fills.size() != 3) begin
      fail($sformatf("%s: %0d fill requests, expected 3", label, fills.size()));
    end

    // the WRITE's fill first and the others 200 cycles later, or all three at once
    fills_before = fill_request_count;
    foreach (fills[i]) begin
      fills[i].due = (fills[i].line == lines[0] || !write_fill_first) ? cycle : cycle + 200;
    end
    fill_hold = 0;
    start = cycle;
    returned = '{0, 0, 0};
    while (!(returned[0] && returned[1] && returned[2]) && cycle - start < 400) begin
      @(posedge clk);
      for (int k = 0; k < 3; k++) begin
        returned[k] |= !fill_outstanding(lines[k]);
      end
    end
    last_fill = cycle;

    bound = 3 * REISSUE_CYCLES + fill_delay_max + 2 + REISSUE_CYCLES;
    await_answers(bound, $sformatf("%s, after the last held fill", label), answered);
    if (answered) begin
      $display("reissue: %s, all answered %0d cycles after the last held fill", label, cycle - last_fill);
      if (fill_request_count != fills_before + 1) begin
        fail($sformatf("%s: %0d fill requests after the held fills, expected 1 for the WRITE's new allocation",
                       label, fill_request_count - fills_before));
      end
      expect_own_line(lines[0], 0, label);
      ecc_count_at_least(0, 1, label);
      reg_wait(REG_ECC_ADDR, lines[0], 32'hFFFF_FFFF, 20, $sformatf("%s: ECC_ADDR", label));

      // the slice goes on serving: the three lines, and new misses that take every line of partition 0 again
      read_line(lines[0], 1);
      read_line(lines[1], 0);
      probe_line(lines[2]);
      for (int k = 3; k < 6; k++) begin
        read_line(line_at(first_set + k, 0, 13), 0);
      end
      write_line(line_at(first_set + 6, 0, 13));
      probe_line(line_at(first_set + 7, 0, 13));
      await_answers(REISSUE_AFTER_CYCLES, $sformatf("%s, requests after it", label), answered);
    end

    // a reset clears whatever is left for the next case
    core_reset(4, 0);
    wait_ready();
  endtask

  // cycles from the last fill beat of a line to the first READ beat or acknowledge after it
  function automatic longint fill_to_answer(line_addr_t line);
    if (!fill_done_at.exists(line) || !answered_after_fill.exists(line)) begin
      return -1;
    end
    return answered_after_fill[line] - fill_done_at[line];
  endfunction

  // A miss stores a stuck single flip in its entry, a WRITE and a READ of the line park on it, and a PROBE of
  // another line of the set makes the flip double while the fill is held. With invalidate set, a second PROBE
  // meets the uncorrectable entry and invalidates it before the fill, so the first request misses at its reissue
  // without a tag error and must wait for the fill just written to free its line before it takes that line again.
  // Without invalidate, the first request meets the error: a READ is answered with err and the parked WRITE
  // misses instead, and a WRITE is acknowledged with err after it has allocated again. Either way the line is
  // fetched twice into the same buffer line, the parked requests follow in order, and the first answer after the
  // second fill must follow it as closely as a plain miss's answer follows its fill. In partition 1 the first
  // four ways of the set and of the next set are filled first, and a held miss in the next set takes buffer line 0,
  // so that its lookup leaves the entry to the request.
  task automatic reissue_in_place_case(bit invalidate, bit first_write, int set, int partition, string label);
    line_addr_t line;
    line_addr_t other;
    line_addr_t plain;
    int id;
    int held;
    int first_err;
    longint start;
    longint fills_before;
    longint reissued_latency;
    bit answered;

    line = line_at(set, 0, 15);
    other = line_at(set, 1, 15);
    plain = line_at(set, 7, 15);
    id = 4 * partition + ((partition > 0) ? 1 : 0);
    held = 1 + partition;
    first_err = invalidate ? ERR_MODEL : 1;
    for (int k = 0; k < 4 * partition; k++) begin
      read_line(line_at(set, 2 + k, 15), 0);
      read_line(line_at(set + 1, 2 + k, 15), 0);
    end
    drain();
    fills_before = fill_request_count;
    fill_hold = 1;
    if (partition > 0) begin
      read_line(line_at(set + 1, 6, 15), 0);
    end
    start = cycle;
    while ((pending.size() > 0 || current_valid || fills.size() < held - 1) && cycle - start < 400) begin
      @(posedge clk);
    end
    ecc_inject(0, 0, 1, 0, 3);
    if (first_write) begin
      issue(OP_WRITE, {line, 1'b0}, random_beat(), random_strobes(), first_err);
    end
    else begin
      issue(OP_READ, {line, 1'b0}, '0, '0, first_err);
    end
    write_line(line);
    read_line(line, 1);
    start = cycle;
    while ((pending.size() > 0 || current_valid || fills.size() < held) && cycle - start < 400) begin
      @(posedge clk);
    end
    wait_cycles(60);
    ecc_disarm(label);
    ecc_inject(0, 1, 0, 0, 3);
    probe_line(other);
    ecc_wait_used(label);
    if (invalidate) begin
      issue(OP_PROBE, {other, 1'b0}, '0, '0, 1);
    end
    start = cycle;
    while ((pending.size() > 0 || current_valid || outstanding.size() > 2 + held) && cycle - start < 400) begin
      @(posedge clk);
    end
    if (fills.size() != held || !fill_id_of_line.exists(line) || fill_id_of_line[line] != id) begin
      fail($sformatf("%s: expected %0d held fill requests, line %h with id %0d", label, held, line, id));
    end

    foreach (fills[i]) begin
      fills[i].due = cycle;
    end
    fill_hold = 0;
    await_answers(4 * REISSUE_CYCLES + 2 * fill_delay_max, $sformatf("%s, after the held fills", label), answered);
    if (answered) begin
      if (fill_request_count != fills_before + held + 1) begin
        fail($sformatf("%s: %0d fill requests, expected %0d", label, fill_request_count - fills_before, held + 1));
      end
      expect_own_line(line, id, label);
      ecc_count_at_least(0, 1, label);
      reissued_latency = fill_to_answer(line);
      read_line(line, 0);
      if (first_write) begin
        write_line(plain);
      end
      else begin
        read_line(plain, 0);
      end
      probe_line(other);
      await_answers(REISSUE_AFTER_CYCLES, $sformatf("%s, requests after it", label), answered);
      if ((invalidate || first_write) && reissued_latency != fill_to_answer(plain)) begin
        fail($sformatf("%s: answered %0d cycles after the second fill, a plain miss %0d cycles after its fill",
                       label, reissued_latency, fill_to_answer(plain)));
      end
    end

    core_reset(4, 0);
    wait_ready();
  endtask

  task automatic test_reissue();
    fill_delay_min = 6;
    fill_delay_max = 20;
    reissue_case(1, 20, "WRITE's fill first, READs' fills held 200 cycles");
    reissue_case(0, 40, "all three fills together");
    reissue_in_place_case(1, 0, 70, 1, "entry of partition 1 invalidated before its fill");
    reissue_in_place_case(0, 0, 90, 0, "READ meets its entry, parked WRITE misses");
    reissue_in_place_case(0, 1, 110, 1, "WRITE meets its entry in partition 1");
  endtask

  // two WRITE misses of partition 0 whose tag entries turn uncorrectable while their fills are held, in two sets
  // whose ways are all valid and dirty. Read hits on ways 7 and 15 after the WRITEs' allocations leave the
  // pseudo-LRU victim of each set on way 2, so that each reissue, which misses, would evict into partition 0 and
  // need two of its lines. A stuck single flip in each new entry, written back with every corrected pass, is made
  // double by a PROBE, which touches no pseudo-LRU state.
  task automatic reissue_pair_case(int first_set, string label);
    int sets[2];
    line_addr_t writes[2];
    logic [14:0] tree[2];
    longint start;
    longint fills_before;
    int bound;
    bit answered;

    sets = '{first_set, first_set + 1};
    foreach (sets[i]) begin
      for (int k = 0; k < 16; k++) begin
        write_line(line_at(sets[i], k, 14));
      end
      drain();
      check_partitions(sets[i], 16, 14, label);
      tree[i] = '0;
      for (int k = 0; k < 16; k++) begin
        read_line(line_at(sets[i], k, 14), 0);
        tree[i] = lru_touch(tree[i], k);
      end
      drain();
      if (lru_victim(tree[i]) != 0) begin
        fail($sformatf("%s: pseudo-LRU victim of set %0d is way %0d, expected way 0", label, sets[i],
                       lru_victim(tree[i])));
      end
      writes[i] = line_at(sets[i], 16, 14);
    end

    // the first WRITE takes line 0 and line 1 for its victim, the second line 1 again once that write-back is
    // accepted and line 2 for its own victim
    ecc_inject(0, 0, 1, 0, 3);
    fill_hold = 1;
    foreach (writes[i]) begin
      issue(OP_WRITE, {writes[i], 1'b0}, random_beat(), random_strobes(), 1);
      tree[i] = lru_touch(tree[i], 0);
    end
    start = cycle;
    while (fills.size() < 2 && cycle - start < 400) begin
      @(posedge clk);
    end
    foreach (fills[i]) begin
      for (int k = 0; k < 2; k++) begin
        if (fills[i].line == writes[k] && fills[i].id != k) begin
          fail($sformatf("%s: fill request of line %h has id %0d, expected partition 0 line %0d", label, writes[k],
                         fills[i].id, k));
        end
      end
    end
    if (fills.size() != 2) begin
      fail($sformatf("%s: %0d fill requests, expected 2", label, fills.size()));
    end

    foreach (sets[i]) begin
      read_line(line_at(sets[i], 7, 14), 0);
      read_line(line_at(sets[i], 15, 14), 1);
      tree[i] = lru_touch(lru_touch(tree[i], 7), 15);
      if (lru_victim(tree[i]) != 2) begin
        fail($sformatf("%s: pseudo-LRU victim of set %0d is way %0d, expected way 2", label, sets[i],
                       lru_victim(tree[i])));
      end
    end
    start = cycle;
    while ((pending.size() > 0 || current_valid || outstanding.size() > 2) && cycle - start < 400) begin
      @(posedge clk);
    end
    ecc_disarm(label);
    foreach (sets[i]) begin
      ecc_inject(0, 1, 0, 0, 3);
      probe_line(line_at(sets[i], 1, 14));
      ecc_wait_used($sformatf("%s, set %0d", label, sets[i]));
    end
    wait_cycles(100);

    // both fills at once
    fills_before = fill_request_count;
    foreach (fills[i]) begin
      fills[i].due = cycle;
    end
    fill_hold = 0;
    start = cycle;
    while ((fill_outstanding(writes[0]) || fill_outstanding(writes[1])) && cycle - start < 400) begin
      @(posedge clk);
    end

    bound = 2 * (2 * REISSUE_CYCLES + fill_delay_max + 2);
    await_answers(bound, $sformatf("%s, after the held fills", label), answered);
    if (answered) begin
      $display("reissue: %s, both answered %0d cycles after the held fills", label, cycle - start);
      if (fill_request_count != fills_before + 2) begin
        fail($sformatf("%s: %0d fill requests after the held fills, expected 2 for the WRITEs' new allocations",
                       label, fill_request_count - fills_before));
      end
      foreach (writes[i]) begin
        expect_own_line(writes[i], i, label);
      end
      ecc_count_at_least(0, 2, label);

      // the slice goes on serving: both lines, and misses that take every line of partition 0 again
      foreach (writes[i]) begin
        read_line(writes[i], 1);
      end
      for (int k = 0; k < 3; k++) begin
        read_line(line_at(first_set + 2 + k, 0, 14), 0);
      end
      write_line(line_at(first_set + 5, 0, 14));
      await_answers(REISSUE_AFTER_CYCLES, $sformatf("%s, requests after it", label), answered);
    end

    core_reset(4, 0);
    wait_ready();
  endtask

  task automatic test_reissue_pair();
    fill_delay_min = 6;
    fill_delay_max = 20;
    reissue_pair_case(60, "two uncorrectable WRITE misses of partition 0");
  endtask

  // requests to a line whose miss is outstanding and whose tag entry another lookup has invalidated
  // The first request's allocation stores its entry with a double flip while its fill is held, and a PROBE of an
  // absent line of the same set meets the entry, is acknowledged with err and invalidates it. Nothing dirty is lost
  // with it, because the line is still being fetched, so the first request still takes effect. Two more requests
  // to the line follow while the fill is held, then the fills return in the order given and the line is read back.
  // The reference case leaves out the injection and the PROBE, so the requests park on the first miss. In the
  // cases without the PROBE of another line, one more request to the line is the next lookup of the set, so it
  // meets the entry itself and its corrected pass invalidates it. A later PROBE finds its line being fetched, so it
  // waits for the fill and is acknowledged without hit, and with err only when it met the entry itself.
  localparam int SECOND_MISS_HOLD_CYCLES = 200;
  localparam int SECOND_MISS_ANSWER_CYCLES = 1000;

  // what invalidates the first request's entry
  localparam int INVALIDATE_NONE = 0;
  localparam int INVALIDATE_BY_PROBE = 1;
  localparam int INVALIDATE_BY_REQUEST = 2;

  function automatic bit fill_id_outstanding(int id, line_addr_t line);
    foreach (fills[i]) begin
      if (fills[i].id == id && fills[i].line == line) begin
        return 1;
      end
    end
    return fill_active && fill_now.id == id && fill_now.line == line;
  endfunction

  function automatic string op_name(logic [1:0] op);
    return (op == OP_READ) ? "READ" : (op == OP_WRITE) ? "WRITE" : "PROBE";
  endfunction

  task automatic wait_taken(int limit, string what);
    longint start;
    start = cycle;
    while (pending.size() > 0 || current_valid) begin
      if (cycle - start >= limit) begin
        fail($sformatf("%s: requests not taken within %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // a PROBE that waits on its line's fetch is acknowledged only after the fill; each is reported once
  function automatic void probes_still_waiting(ref int probes[$], input int fill_id, input line_addr_t line,
                                               input string label);
    for (int k = probes.size() - 1; k >= 0; k--) begin
      if (!is_waiting(probes[k], 0) && fill_id_outstanding(fill_id, line)) begin
        fail($sformatf("%s: PROBE id %0d acknowledged before fill id %0d of the first request", label, probes[k],
                       fill_id));
        probes.delete(k);
      end
    end
  endfunction

  // strobes overlap so that a WRITE merged out of order or lost changes bytes 8 to 23 of beat 0
  task automatic second_miss_case(int set, logic [1:0] first_op, logic [1:0] last_op, int invalidation,
                                  bit later_fill_first, string name);
    line_addr_t line;
    line_addr_t other;
    string label;
    string between;
    string order;
    int first_fill;
    longint first_seq;
    longint requested;
    longint start;
    int during_fetch;
    int during_first;
    int errors_before;
    string taken;
    int later[$];
    int later_probes[$];
    int later_count;
    bit answered;

    line = line_at(set, 0, 15);
    fill_requests_of_line.delete(line);
    other = line_at(set, 1, 15);
    order = "first fill first";
    if (later_fill_first) begin
      order = "later fills first";
    end
    between = "";
    if (invalidation == INVALIDATE_BY_PROBE) begin
      between = "PROBE of the set, ";
    end
    label = $sformatf("%s of line %h, %sWRITE and %s to it, %s", op_name(first_op), line, between, op_name(last_op),
                      order);
    later_count = 2;
    if (invalidation == INVALIDATE_BY_REQUEST) begin
      label = $sformatf("%s of line %h, %s to it meeting its entry, %s", op_name(first_op), line, op_name(last_op),
                        order);
      later_count = 1;
    end
    errors_before = errors;

    // first request: allocation stored uncorrectable, fill held
    fill_hold = 1;
    if (invalidation != INVALIDATE_NONE) begin
      ecc_inject(0, 1, 0, 0, 3);
    end
    if (first_op == OP_WRITE) begin
      issue(OP_WRITE, {line, 1'b0}, random_beat(), 32'h0000_FFFF);
    end
    else begin
      read_line(line, 0);
    end
    start = cycle;
    while (!fill_outstanding(line) && cycle - start < 200) begin
      @(posedge clk);
    end
    requested = cycle;
    first_fill = -1;
    foreach (fills[i]) begin
      if (fills[i].line == line) begin
        first_fill = fills[i].id;
      end
    end
    first_seq = -1;
    foreach (outstanding[id]) begin
      if (outstanding[id].line == line) begin
        first_seq = outstanding[id].seq;
      end
    end
    if (first_fill < 0 || first_seq < 0) begin
      fail($sformatf("%s: no fill request for the first request", label));
    end

    // another line of the set meets the entry and invalidates it
    if (invalidation == INVALIDATE_BY_PROBE) begin
      ecc_wait_used(label);
      issue(OP_PROBE, {other, 1'b0}, '0, '0, 1, 0, 0, 0);
      wait_taken(200, label);
      wait_answered(other, label, 200);
      ecc_count_expect(0, 1, $sformatf("%s: ECC_COUNT after the PROBE", label));
      reg_wait(REG_ECC_ADDR, other, 32'hFFFF_FFFF, 20, $sformatf("%s: ECC_ADDR after the PROBE", label));
    end

    // the line's own next request meets the entry and invalidates it
    if (invalidation == INVALIDATE_BY_REQUEST) begin
      ecc_wait_used(label);
      if (last_op == OP_WRITE) begin
        issue(OP_WRITE, {line, 1'b0}, random_beat(), 32'h00FF_FF00, ERR_OWN_ENTRY);
      end
      else if (last_op == OP_PROBE) begin
        issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_OWN_ENTRY, 0, 0, 0);
      end
      // a READ that waits on its line's fetch gets the fetched line without err
      else begin
        issue(OP_READ, {line, 1'b0}, '0, '0);
      end
    end

    // two more requests to the line while its first fill is held
    else begin
      issue(OP_WRITE, {line, 1'b0}, random_beat(), 32'h00FF_FF00);
      if (last_op == OP_WRITE) begin
        issue(OP_WRITE, {line, 1'b0}, random_beat(), 32'hFFFF_0000);
      end
      else if (last_op == OP_PROBE) begin
        issue(OP_PROBE, {line, 1'b0}, '0, '0, ERR_MODEL, 0, 0, 0);
      end
      else begin
        read_line(line, 0);
      end
    end

    // the later requests as taken, before an answer given at once can remove them
    wait_taken(200, label);
    later.delete();
    foreach (outstanding[id]) begin
      if (outstanding[id].line == line && outstanding[id].seq > first_seq) begin
        later.push_back(id);
      end
    end
    later.sort() with (outstanding[item].seq);
    during_fetch = later.size();
    taken = "";
    later_probes.delete();
    foreach (later[k]) begin
      taken = {taken, $sformatf(" %s id %0d at cycle %0d,", op_name(outstanding[later[k]].op), later[k],
                                outstanding[later[k]].accepted)};
      if (outstanding[later[k]].op == OP_PROBE) begin
        later_probes.push_back(later[k]);
      end
    end
    wait_cycles(100);
    if (during_fetch != later_count || !fill_id_outstanding(first_fill, line)) begin
      fail($sformatf("%s: %0d requests taken while fill id %0d of the first is outstanding, expected %0d", label,
                     during_fetch, first_fill, later_count));
    end
    probes_still_waiting(later_probes, first_fill, line, label);

    if (invalidation == INVALIDATE_BY_REQUEST) begin
      ecc_count_expect(0, 1, $sformatf("%s: ECC_COUNT after the later request", label));
      reg_wait(REG_ECC_ADDR, line, 32'hFFFF_FFFF, 20, $sformatf("%s: ECC_ADDR after the later request", label));
    end
    $display("second_miss: %s: taken%s fill id %0d requested by cycle %0d and held to cycle %0d", label, taken,
             first_fill, requested, cycle);

    // the first miss's fill first, or every later fill of the line first
    foreach (fills[i]) begin
      if (fills[i].line == line) begin
        fills[i].due = ((fills[i].id == first_fill) != later_fill_first) ? cycle : cycle + SECOND_MISS_HOLD_CYCLES;
      end
    end
    fill_hold = 0;
    start = cycle;
    while (fill_id_outstanding(first_fill, line) && cycle - start < 2 * SECOND_MISS_HOLD_CYCLES) begin
      @(posedge clk);
      probes_still_waiting(later_probes, first_fill, line, label);
    end
    during_first = fill_requests_of_line.exists(line) ? fill_requests_of_line[line] - 1 : 0;
    await_answers(SECOND_MISS_ANSWER_CYCLES, $sformatf("%s, after the held fills", label), answered);
    if (answered) begin
      read_line(line, 0);
      probe_line(line);
      await_answers(400, $sformatf("%s, reading the line back", label), answered);
    end
    $display("FIGURE second_miss_%s_fill_requests_while_first_outstanding %0d", name, during_first);
    $display("second_miss: %s: %0d more fill requests while the first was outstanding, %0d in all, %0d errors",
             label, during_first, fill_requests_of_line.exists(line) ? fill_requests_of_line[line] : 0,
             errors - errors_before);

    // a reset clears whatever is left for the next case
    fill_hold = 0;
    core_reset(4, 0);
    wait_ready();
  endtask

  // the reference case, then an invalidated entry after a WRITE and after a READ, each with both fill orders
  task automatic test_second_miss(logic [1:0] last_op);
    string pair;
    int set;
    pair = (last_op == OP_WRITE) ? "ww" : "wr";
    watchdog_ns = 100000.0;
    fill_delay_min = 6;
    fill_delay_max = 20;
    set = (last_op == OP_WRITE) ? 70 : 50;
    second_miss_case(set, OP_WRITE, last_op, INVALIDATE_NONE, 0, {pair, "_reference"});
    second_miss_case(set + 1, OP_WRITE, last_op, INVALIDATE_BY_PROBE, 0, {pair, "_write_first_fill_first"});
    second_miss_case(set + 2, OP_WRITE, last_op, INVALIDATE_BY_PROBE, 1, {pair, "_write_later_fills_first"});
    second_miss_case(set + 3, OP_READ, last_op, INVALIDATE_BY_PROBE, 0, {pair, "_read_first_fill_first"});
    second_miss_case(set + 4, OP_READ, last_op, INVALIDATE_BY_PROBE, 1, {pair, "_read_later_fills_first"});
  endtask

  // the later request meets the first one's uncorrectable entry itself: READ after READ, READ after WRITE and WRITE
  // after WRITE, each with both fill orders
  task automatic test_second_miss_own();
    watchdog_ns = 100000.0;
    fill_delay_min = 6;
    fill_delay_max = 20;
    second_miss_case(30, OP_READ, OP_READ, INVALIDATE_BY_REQUEST, 0, "own_rr_first_fill_first");
    second_miss_case(31, OP_READ, OP_READ, INVALIDATE_BY_REQUEST, 1, "own_rr_later_fills_first");
    second_miss_case(32, OP_WRITE, OP_READ, INVALIDATE_BY_REQUEST, 0, "own_wr_first_fill_first");
    second_miss_case(33, OP_WRITE, OP_READ, INVALIDATE_BY_REQUEST, 1, "own_wr_later_fills_first");
    second_miss_case(34, OP_WRITE, OP_WRITE, INVALIDATE_BY_REQUEST, 0, "own_ww_first_fill_first");
    second_miss_case(35, OP_WRITE, OP_WRITE, INVALIDATE_BY_REQUEST, 1, "own_ww_later_fills_first");
  endtask

  // a PROBE as the later request: the reference case, the entry invalidated by a PROBE of another line after a
  // WRITE and after a READ, and the PROBE meeting the entry itself after a WRITE and after a READ, each invalidated
  // case with both fill orders
  task automatic test_second_miss_probe();
    watchdog_ns = 100000.0;
    fill_delay_min = 6;
    fill_delay_max = 20;
    second_miss_case(90, OP_WRITE, OP_PROBE, INVALIDATE_NONE, 0, "wp_reference");
    second_miss_case(91, OP_WRITE, OP_PROBE, INVALIDATE_BY_PROBE, 0, "wp_write_first_fill_first");
    second_miss_case(92, OP_WRITE, OP_PROBE, INVALIDATE_BY_PROBE, 1, "wp_write_later_fills_first");
    second_miss_case(93, OP_READ, OP_PROBE, INVALIDATE_BY_PROBE, 0, "wp_read_first_fill_first");
    second_miss_case(94, OP_READ, OP_PROBE, INVALIDATE_BY_PROBE, 1, "wp_read_later_fills_first");
    second_miss_case(95, OP_WRITE, OP_PROBE, INVALIDATE_BY_REQUEST, 0, "own_wp_first_fill_first");
    second_miss_case(96, OP_WRITE, OP_PROBE, INVALIDATE_BY_REQUEST, 1, "own_wp_later_fills_first");
    second_miss_case(97, OP_READ, OP_PROBE, INVALIDATE_BY_REQUEST, 0, "own_rp_first_fill_first");
    second_miss_case(98, OP_READ, OP_PROBE, INVALIDATE_BY_REQUEST, 1, "own_rp_later_fills_first");
  endtask

  // a stuck tag bit makes every lookup of its set replay in corrected mode; requests to that set one at a time
  // take each ingress slot in turn, and every one of them must be answered
  localparam int STUCK_TAG_REQUESTS = 12;
  localparam int STUCK_TAG_CYCLES = 60;

  task automatic test_stuck_tag_slots();
    line_addr_t line;
    line_addr_t absent;
    bit answered;

    core_reset(4, 0);
    wait_ready();
    line = line_at(24, 0, 20);
    absent = line_at(24, 1, 20);
    ecc_inject(0, 0, 1, 0, 9);
    read_line(line, 0);
    drain();
    clear_ecc_count();
    for (int n = 0; n < STUCK_TAG_REQUESTS; n++) begin
      case (n % 3)
        0: read_line(line, n % 2);
        1: write_line(line);
        default: probe_line((n % 2 == 0) ? line : absent);
      endcase
      await_answers(STUCK_TAG_CYCLES, $sformatf("request %0d to a set with a stuck tag bit", n), answered);
      if (!answered) begin
        break;
      end
    end
    if (answered) begin
      ecc_count_expect(STUCK_TAG_REQUESTS, 0, "one corrected tag event at each lookup of the set");
    end
    ecc_disarm("stuck tag bit");

    core_reset(4, 0);
    wait_ready();
  endtask

  // WRITE hits pile up merged rows in the write registers of one bank while an access to that bank takes every
  // cycle, so that no row drains; the limit of three waiting rows must stop the fourth merge. Every line sits in
  // way 0 of its own set, which is bank 0 of partition 0.
  localparam int BANK_STREAM = 11;

  task automatic test_write_registers();
    line_addr_t lines[BANK_STREAM];
    bit is_write[BANK_STREAM];

    core_reset(4, 0);
    wait_ready();
    for (int i = 0; i < BANK_STREAM; i++) begin
      lines[i] = line_at(5 + 11 * i, 0, 21);
      read_line(lines[i], 0);
    end
    drain();

    // three merges, then a READ and a merge by turns
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < BANK_STREAM; i++) begin
        is_write[i] = i < 3 || i % 2 == 0;
        if (partition_of(lines[i]) != 0) begin
          fail($sformatf("write registers: line %h fetched into partition %0d, expected 0", lines[i],
                         partition_of(lines[i])));
        end
      end
      for (int i = 0; i < BANK_STREAM; i++) begin
        if (is_write[i]) begin
          issue(OP_WRITE, {lines[i], 1'(round % 2)}, random_beat(), '1);
        end
        else begin
          read_line(lines[i], 0);
        end
      end
      drain();
      for (int i = 0; i < BANK_STREAM; i++) begin
        read_line(lines[i], 1 - round % 2);
      end
      drain();
    end

    core_reset(4, 0);
    wait_ready();
  endtask

  // three misses take every buffer line of partition 0 and a fourth miss there waits for a line. The fills of
  // the first two stay held; the third is returned with two more requests of its line waiting on it, so that its
  // line is released only after their reissues. The waiting miss must then go on without the held fills.
  localparam int LINE_RELEASE_CYCLES = 200;

  task automatic test_line_release();
    line_addr_t held[2];
    line_addr_t served;
    line_addr_t waiting;
    bit answered;

    core_reset(4, 0);
    wait_ready();
    fill_delay_min = 6;
    fill_delay_max = 20;
    held = '{line_at(12, 0, 22), line_at(13, 0, 22)};
    served = line_at(14, 0, 22);
    waiting = line_at(15, 0, 22);
    foreach (held[i]) begin
      fill_held[held[i]] = 1;
      read_line(held[i], 0);
      read_line(held[i], 1);
    end
    fill_held[served] = 1;
    read_line(served, 0);
    write_line(served);
    read_line(served, 1);
    issue(OP_WRITE, {waiting, 1'b0}, random_beat(), random_strobes());
    wait_taken(200, "line release");
    wait_cycles(60);
    if (fills.size() != 3 || fill_outstanding(waiting)) begin
      fail($sformatf("line release: %0d fill requests, expected 3 and none for line %h", fills.size(), waiting));
    end
    foreach (held[i]) begin
      expect_partition(held[i], 0, "line release");
    end
    expect_partition(served, 0, "line release");

    fill_held.delete(served);
    wait_answered(waiting, "line release, after the fill of the third line", LINE_RELEASE_CYCLES);
    expect_partition(waiting, 0, "line release");
    foreach (held[i]) begin
      fill_held.delete(held[i]);
    end
    await_answers(LINE_RELEASE_CYCLES, "line release, after the held fills", answered);
    read_line(served, 0);
    read_line(waiting, 0);
    drain();

    core_reset(4, 0);
    wait_ready();
  endtask

  // a dirty victim's write-back is still offered when a core reset drops it; a request to the victim line after
  // the reset misses and must be served like any other miss. Every way of the set is dirty, so whichever way
  // pseudo-LRU picks is written back.
  localparam int RESET_WRITE_BACK_CYCLES = 200;

  task automatic test_reset_write_back();
    line_addr_t victim;
    line_addr_t newcomer;
    longint start;
    bit answered;

    core_reset(4, 0);
    wait_ready();
    newcomer = line_at(28, 16, 23);
    for (int k = 0; k < 16; k++) begin
      write_line(line_at(28, k, 23));
    end
    drain();

    mem_wb_ready_pct = 0;
    read_line(newcomer, 0);
    start = cycle;
    while (mem_wb_valid !== 1'b1 && cycle - start < 200) begin
      @(posedge clk);
    end
    victim = mem_wb_addr;
    if (mem_wb_valid !== 1'b1 || set_of(victim) != 28 || victim == newcomer) begin
      fail($sformatf("reset write-back: no write-back of a line of set 28 offered (valid %b, line %h)",
                     mem_wb_valid, victim));
    end
    wait_answered(newcomer, "reset write-back, miss with a dirty victim", 200);
    wait_cycles(20);
    if (mem_wb_valid !== 1'b1 || mem_wb_addr != victim) begin
      fail($sformatf("reset write-back: the write-back of line %h is no longer offered", victim));
    end
    core_reset(4, 0);
    mem_wb_ready_pct = 100;
    wait_ready();

    read_line(victim, 0);
    write_line(victim);
    probe_line(victim);
    await_answers(RESET_WRITE_BACK_CYCLES, "reset write-back, the victim line after the reset", answered);

    core_reset(4, 0);
    wait_ready();
  endtask

  // the write register stream on every bank. Sixteen misses fill each set, so that line k sits in way k, and the
  // stream of bank k goes to ways 2k and 2k+1 of eleven sets, three merges and then a READ and a merge by turns.
  task automatic test_write_register_banks();
    int sets[BANK_STREAM];
    line_addr_t lines[BANK_STREAM];

    core_reset(4, 0);
    wait_ready();
    foreach (sets[i]) begin
      sets[i] = 5 + 11 * i;
    end
    for (int k = 0; k < 16; k++) begin
      foreach (sets[i]) begin
        read_line(line_at(sets[i], k, 25), 0);
      end
    end
    drain();
    foreach (sets[i]) begin
      check_partitions(sets[i], 16, 25, "write register banks");
    end

    for (int bank = 0; bank < 8; bank++) begin
      for (int i = 0; i < BANK_STREAM; i++) begin
        lines[i] = line_at(sets[i], 2 * bank + i % 2, 25);
      end
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < BANK_STREAM; i++) begin
          if (i < 3 || i % 2 == 0) begin
            issue(OP_WRITE, {lines[i], 1'(round % 2)}, random_beat(), '1);
          end
          else begin
            read_line(lines[i], 0);
          end
        end
        drain();
        for (int i = 0; i < BANK_STREAM; i++) begin
          read_line(lines[i], 1 - round % 2);
        end
        drain();
      end
    end

    core_reset(4, 0);
    wait_ready();
  endtask

  // the line release case on every buffer line of every partition. The lower 4p ways of four sets are filled
  // first, so that their next misses take way 4p. Each of the three misses has two more requests waiting on it, and
  // the fill returned is the one whose fill tag names buffer line b.
  task automatic line_release_case(int p, int b);
    line_addr_t misses[3];
    line_addr_t served;
    line_addr_t waiting;
    string label;
    bit found;
    bit answered;

    label = $sformatf("line release in partition %0d, line %0d", p, b);
    core_reset(4, 0);
    wait_ready();
    for (int s = 12; s < 16; s++) begin
      fill_set(s, 4 * p, 26);
    end
    drain();

    foreach (misses[n]) begin
      misses[n] = line_at(12 + n, 4 * p, 26);
      fill_held[misses[n]] = 1;
      read_line(misses[n], 0);
      write_line(misses[n]);
      read_line(misses[n], 1);
    end
    waiting = line_at(15, 4 * p, 26);
    issue(OP_WRITE, {waiting, 1'b0}, random_beat(), random_strobes());
    wait_taken(200, label);
    wait_cycles(60);
    if (fills.size() != 3 || fill_outstanding(waiting)) begin
      fail($sformatf("%s: %0d fill requests, expected 3 and none for line %h", label, fills.size(), waiting));
    end
    found = 0;
    foreach (misses[n]) begin
      expect_partition(misses[n], p, label);
      if (fill_id_of_line.exists(misses[n]) && fill_id_of_line[misses[n]] == 4 * p + b) begin
        served = misses[n];
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("%s: no fill request with id %0d", label, 4 * p + b));
      served = misses[b];
    end

    fill_held.delete(served);
    wait_answered(waiting, $sformatf("%s, after the fill of that line", label), LINE_RELEASE_CYCLES);
    expect_partition(waiting, p, label);
    foreach (misses[n]) begin
      fill_held.delete(misses[n]);
    end
    await_answers(LINE_RELEASE_CYCLES, $sformatf("%s, after the held fills", label), answered);
    read_line(served, 0);
    read_line(waiting, 0);
    drain();
  endtask

  task automatic test_line_release_all();
    fill_delay_min = 6;
    fill_delay_max = 20;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 3; b++) begin
        line_release_case(p, b);
      end
    end
    core_reset(4, 0);
    wait_ready();
  endtask

  // the edge whose register drove mem_wb_valid high, so that a test can time a request against a write-back
  longint wb_valid_rise = -1;
  logic wb_valid_before = 1'b0;

  always @(posedge clk) begin
    if (mem_wb_valid === 1'b1 && wb_valid_before !== 1'b1) begin
      wb_valid_rise <= cycle - 1;
    end
    wb_valid_before <= mem_wb_valid;
  end

  // A WRITE miss evicts a dirty victim whose write-back is held by mem_wb_ready low, and a request to the victim
  // line is taken a given number of edges after the WRITE, before or after the write-back is offered. It must wait
  // until beat 1 of the write-back is taken and then miss. Every set is written whole, line k into way k, and its
  // lines are then read in order, so that pseudo-LRU names line 0 as the victim.
  localparam int VICTIM_DELAYS = 12;
  localparam int VICTIM_EARLY = 12;
  localparam int VICTIM_HOLD_CYCLES = 40;
  localparam int VICTIM_CYCLES = 400;

  function automatic bit answer_seen(int id);
    if (!outstanding.exists(id)) begin
      return 1;
    end
    return outstanding[id].first_seen >= 0;
  endfunction

  // an offset of 0 sends the request once the write-back is offered
  task automatic victim_case(int set, logic [1:0] op, int offset, output longint write_at, output longint rise,
                             output longint taken);
    logic [14:0] tree;
    line_addr_t victim;
    line_addr_t newcomer;
    string label;
    longint base;
    longint start;
    longint accepted_at;
    longint answered_at;
    int written_before;
    int id;

    tree = '0;
    for (int k = 0; k < 16; k++) begin
      tree = lru_touch(tree, k);
    end
    victim = line_at(set, lru_victim(tree), 27);
    newcomer = line_at(set, 16, 27);
    label = $sformatf("%s of victim line %h in set %0d", op_name(op), victim, set);
    written_before = written_back(victim);
    write_at = -1;
    rise = -1;
    taken = -1;

    mem_wb_ready_pct = 0;
    base = accepted_count;
    issue(OP_WRITE, {newcomer, 1'b0}, random_beat(), '1);
    while (accepted_count == base) begin
      @(negedge clk);
    end
    write_at = last_accepted_cycle;
    if (offset == 0) begin
      while (wb_valid_rise < write_at && cycle - write_at < VICTIM_CYCLES) begin
        @(negedge clk);
      end
    end
    else if (offset > 1) begin
      repeat (offset - 1) @(posedge clk);
    end
    case (op)
      OP_READ: read_line(victim, 0);
      OP_WRITE: issue(OP_WRITE, {victim, 1'b1}, random_beat(), random_strobes(), ERR_MODEL, 0, 0, 0);
      default: issue(OP_PROBE, {victim, 1'b0}, '0, '0, ERR_MODEL, 0, 0, 0);
    endcase

    // the request taken and the write-back offered
    start = cycle;
    while ((accepted_count == base + 1 || wb_valid_rise < write_at) && cycle - start < VICTIM_CYCLES) begin
      @(negedge clk);
    end
    if (accepted_count == base + 1 || wb_valid_rise < write_at) begin
      fail($sformatf("%s: request taken %0d, write-back offered %0d, within %0d cycles of the WRITE miss", label,
                     accepted_count > base + 1, wb_valid_rise >= write_at, VICTIM_CYCLES));
      mem_wb_ready_pct = 100;
      drain();
      return;
    end
    rise = wb_valid_rise;
    taken = last_accepted_cycle;
    if (taken < rise) begin
      label = $sformatf("%s, taken %0d edges before mem_wb_valid rose", label, rise - taken);
    end
    else begin
      label = $sformatf("%s, taken %0d edges after mem_wb_valid rose", label, taken - rise);
    end
    id = -1;
    foreach (outstanding[i]) begin
      if (outstanding[i].line == victim) begin
        id = i;
      end
    end
    if (id < 0) begin
      fail($sformatf("%s: answered while beat 1 of its write-back waits on mem_wb_ready", label));
    end
    if (mem_wb_addr != victim) begin
      fail($sformatf("%s: write-back of line %h offered, expected the victim from pseudo-LRU", label, mem_wb_addr));
    end

    // nothing while the write-back is held
    for (int n = 0; n < VICTIM_HOLD_CYCLES && id >= 0; n++) begin
      if (answer_seen(id)) begin
        fail($sformatf("%s: answered while beat 1 of its write-back waits on mem_wb_ready", label));
        id = -1;
      end
      @(negedge clk);
    end

    // then only after beat 1 is taken
    mem_wb_ready_pct = 100;
    accepted_at = -1;
    answered_at = -1;
    start = cycle;
    while ((accepted_at < 0 || answered_at < 0) && id >= 0 && cycle - start < VICTIM_CYCLES) begin
      @(negedge clk);
      if (accepted_at < 0 && written_back(victim) > written_before) begin
        accepted_at = cycle;
      end
      if (answered_at < 0 && answer_seen(id)) begin
        answered_at = cycle;
      end
    end
    if (id >= 0 && (accepted_at < 0 || answered_at < 0)) begin
      fail($sformatf("%s: write-back accepted %0d, request answered %0d, within %0d cycles of mem_wb_ready", label,
                     accepted_at >= 0, answered_at >= 0, VICTIM_CYCLES));
    end
    else if (id >= 0 && answered_at <= accepted_at) begin
      fail($sformatf("%s: answered by cycle %0d, while beat 1 of its write-back was taken at cycle %0d", label,
                     answered_at - 1, accepted_at - 1));
    end
    drain();

    // the line comes back from memory as written back
    read_line(victim, 1);
    drain();
  endtask

  task automatic test_victim_wait();
    logic [1:0] ops[3] = '{OP_PROBE, OP_READ, OP_WRITE};
    int sets[$];
    bit covered[3][VICTIM_DELAYS];
    longint write_at;
    longint rise;
    longint taken;
    int offered;
    int delay;
    int next;

    watchdog_ns = 100000.0;
    fill_delay_min = 6;
    fill_delay_max = 20;
    core_reset(4, 0);
    wait_ready();
    for (int i = 0; i <= 3 * (VICTIM_EARLY + VICTIM_DELAYS); i++) begin
      sets.push_back(1 + i);
    end
    for (int k = 0; k < 16; k++) begin
      foreach (sets[i]) begin
        issue(OP_WRITE, {line_at(sets[i], k, 27), 1'(k % 2)}, random_beat(), '1);
      end
    end
    drain();
    for (int k = 0; k < 16; k++) begin
      foreach (sets[i]) begin
        read_line(line_at(sets[i], k, 27), 0);
      end
    end
    drain();
    foreach (sets[i]) begin
      check_partitions(sets[i], 16, 27, "victim wait");
    end

    // the first set gives the edges from the WRITE to the write-back offered, and the others are timed from it,
    // from two edges after the WRITE
    victim_case(sets[0], OP_PROBE, 0, write_at, rise, taken);
    offered = (rise >= 0) ? int'(rise - write_at) : 2;
    $display("victim wait: write-back offered %0d edges after the WRITE miss", offered);
    next = 1;
    foreach (ops[o]) begin
      for (int d = -VICTIM_EARLY; d < VICTIM_DELAYS; d++) begin
        if (offered + d < 2) begin
          continue;
        end
        victim_case(sets[next], ops[o], offered + d, write_at, rise, taken);
        next++;
        delay = int'(taken - rise);
        if (rise >= 0 && taken >= 0 && delay >= 0 && delay < VICTIM_DELAYS) begin
          covered[o][delay] = 1;
        end
      end
    end
    foreach (covered[o, d]) begin
      if (!covered[o][d]) begin
        fail($sformatf("victim wait: no %s of a victim taken %0d edges after its mem_wb_valid rose", op_name(ops[o]),
                       d));
      end
    end
    mem_wb_ready_pct = 100;
    core_reset(4, 0);
    wait_ready();
  endtask

  // A double injection armed for a word that is stored poisoned is used up and leaves the word poisoned, at every
  // codeword bit. Through a merge, the word was made uncorrectable by a double flip in an earlier merge, and both
  // merges write only part of it. Through a fill, the word's beat came with mem_fill_err, and a WRITE then writes
  // the three other words of that beat whole, so that the beat's err comes from the word alone. Every read of such
  // a line counts one uncorrectable event, and its write-back carries err on that beat.
  localparam int POISON_SETS = 9;

  task automatic test_poison_inject();
    line_addr_t merged[72];
    line_addr_t filled[72];
    int word;
    int beat;
    bit missing;

    watchdog_ns = 200000.0;
    fill_delay_min = 6;
    fill_delay_max = 20;
    core_reset(4, 0);
    wait_ready();
    for (int b = 0; b < 72; b++) begin
      merged[b] = line_at(8 + b / 8, b % 8, 28);
      filled[b] = line_at(40 + b / 8, b % 8, 28);
      read_line(merged[b], 0);
    end
    drain();

    // through a merge
    for (int b = 0; b < 72; b++) begin
      word = b % 8;
      clear_ecc_count();
      ecc_inject(1, 1, 0, word, (b + 36) % 72);
      issue(OP_WRITE, {merged[b], 1'(word / 4)}, random_beat(), 32'h0F << (8 * (word % 4)));
      drain();
      ecc_wait_used($sformatf("double flip into word %0d of a clean line", word));
      model.spoil_word(merged[b], word);
      ecc_inject(1, 1, 0, word, b);
      issue(OP_WRITE, {merged[b], 1'(word / 4)}, random_beat(), 32'hF0 << (8 * (word % 4)));
      drain();
      ecc_wait_used($sformatf("double flip at bit %0d into word %0d poisoned by its merge", b, word));
      read_line(merged[b], b % 2);
      drain();
      ecc_count_expect(0, 2,
                       $sformatf("double flip at bit %0d into word %0d poisoned by its merge, then read", b, word));
    end

    // through a fill
    for (int b = 0; b < 72; b++) begin
      beat = b % 2;
      word = 4 * beat + (b / 2) % 4;
      clear_ecc_count();
      model.memory_poison_beat(filled[b], beat, random_beat());
      ecc_inject(1, 1, 0, word, b);
      read_line(filled[b], 0);
      drain();
      ecc_wait_used($sformatf("double flip at bit %0d into word %0d of a poisoned fill beat", b, word));
      issue(OP_WRITE, {filled[b], 1'(beat)}, random_beat(), ~(32'hFF << (8 * (word % 4))));
      drain();
      read_line(filled[b], 1 - beat);
      drain();
      ecc_count_expect(0, 3,
                       $sformatf("double flip at bit %0d into word %0d of a poisoned fill beat, then read", b, word));
    end

    // 24 misses in turn in each set: eight take the free ways, and sixteen take every way in pseudo-LRU order
    for (int k = 0; k < 24; k++) begin
      for (int s = 0; s < POISON_SETS; s++) begin
        read_line(line_at(8 + s, 8 + k, 28), 0);
        read_line(line_at(40 + s, 8 + k, 28), 0);
      end
      drain();
    end
    missing = 0;
    for (int b = 0; b < 72 && !missing; b++) begin
      if (written_back(merged[b]) == 0 || written_back(filled[b]) == 0) begin
        fail($sformatf("poison inject: line %h or %h not written back after its set was filled again", merged[b],
                       filled[b]));
        missing = 1;
      end
    end
    core_reset(4, 0);
    wait_ready();
  endtask

  // A persistent double tag injection is taken by every allocation, whose reissue after the fill then finds the
  // entry uncorrectable, invalidates it and answers with err. The invalidation writes no valid entry, so it takes no
  // injection: the READ hits beside the invalid entries meet no error, and once the injection is disarmed no
  // lookup of those sets meets one either.
  localparam int TAG_INVALID_SETS = 12;

  task automatic test_tag_inject_invalid();
    int sets[TAG_INVALID_SETS];

    core_reset(4, 0);
    wait_ready();
    foreach (sets[i]) begin
      sets[i] = 4 + 10 * i;
      fill_set(sets[i], 2, 29);
    end
    drain();

    // one miss at a time, so that each lookup counts once
    ecc_inject(0, 1, 1, 0, 9);
    foreach (sets[i]) begin
      issue(OP_READ, {line_at(sets[i], 2, 29), 1'b0}, '0, '0, 1);
      drain();
    end
    foreach (sets[i]) begin
      read_line(line_at(sets[i], 0, 29), 1);
      read_line(line_at(sets[i], 1, 29), 0);
    end
    drain();
    ecc_count_expect(0, TAG_INVALID_SETS, "persistent double tag flip, one event at each reissue and none at the hits");

    ecc_disarm("persistent double tag flip");
    foreach (sets[i]) begin
      probe_line(line_at(sets[i], 2, 29));
    end
    drain();
    ecc_count_expect(0, TAG_INVALID_SETS, "after the disarm, PROBEs of the invalidated lines");
    foreach (sets[i]) begin
      read_line(line_at(sets[i], 2, 29), 0);
    end
    drain();
    ecc_count_expect(0, TAG_INVALID_SETS, "after the disarm, the invalidated lines fetched again");
    core_reset(4, 0);
    wait_ready();
  endtask

  // a run may name several tests joined by '/', which run one after another on the same start-up, because the
  // sign-off bench takes at most twelve runs
  string run_tests[$];

  function automatic void split_tests(string names);
    int start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "/") begin
        run_tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "misses": test_misses();
      "ecc": test_ecc();
      "retention": test_retention();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "registers": test_registers();
      "review": test_review();
      "line_holds": test_line_holds();
      "line_resets": test_line_resets();
      "reissue": test_reissue();
      "reissue_pair": test_reissue_pair();
      "second_miss_wr": test_second_miss(OP_READ);
      "second_miss_ww": test_second_miss(OP_WRITE);
      "second_miss_own": test_second_miss_own();
      "second_miss_probe": test_second_miss_probe();
      "stuck_tag_slots": test_stuck_tag_slots();
      "write_registers": test_write_registers();
      "line_release": test_line_release();
      "reset_write_back": test_reset_write_back();
      "write_register_banks": test_write_register_banks();
      "line_release_all": test_line_release_all();
      "victim_wait": test_victim_wait();
      "poison_inject": test_poison_inject();
      "tag_inject_invalid": test_tag_inject_invalid();
      default: fail($sformatf("unknown test %s", name));
    endcase
    drain();
  endtask

  initial begin
    #0.2;
    start_up();
    split_tests(test_name);
    foreach (run_tests[i]) begin
      watchdog_start_ns = $realtime;
      watchdog_ns = 60000.0;
      run_test(run_tests[i]);
    end
    finish_run();
  end

endmodule
