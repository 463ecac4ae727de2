module slc_data
  import slc_pkg::*;
#(
  parameter int BANK_WIDTH = 512
)
(
  input  logic                          clk,
  input  logic                          rst_n,

  // command from the tag partition
  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_kind,
  input  logic [SET_W-1:0]              cmd_set,
  input  logic [1:0]                    cmd_way,
  input  logic                          cmd_beat,
  input  logic [ID_W-1:0]               cmd_id,
  input  logic [TAG_W-1:0]              cmd_tag,
  input  logic [1:0]                    cmd_line,
  input  logic                          cmd_evict,
  input  logic [1:0]                    cmd_evict_line,
  input  logic                          cmd_inject,

  // write data from the top's write buffer, one cycle after the command
  input  logic [BEAT_W-1:0]             wdata,
  input  logic [STRB_W-1:0]             wstrb,

  // wake and sleep
  input  logic                          wake_valid,
  input  logic [1:0]                    wake_group,
  input  logic [GROUPS-1:0]             sleep_group,

  // fill beats
  input  logic                          fill_valid,
  input  logic [1:0]                    fill_line,
  input  logic                          fill_last,
  input  logic [BEAT_W-1:0]             fill_data,
  input  logic                          fill_err,

  // read beats
  output logic                          rd_valid,
  output logic [ID_W-1:0]               rd_id,
  output logic [BEAT_W-1:0]             rd_data,
  output logic                          rd_last,
  output logic                          rd_err,

  // write-backs
  output logic                          wb_req,
  input  logic                          wb_grant,
  output logic                          wb_valid,
  output logic [LINE_W-1:0]             wb_line,
  output logic [BEAT_W-1:0]             wb_data,
  output logic                          wb_err,
  output logic                          wb_last,
  input  logic                          wb_done,

  // events to the tag partition
  output logic [BUF_LINES-1:0]          line_free,
  output logic [BUF_LINES-1:0]          line_filled,
  output logic [1:0]                    wreg_drain,

  // retention
  output logic [GROUPS-1:0]             ret_req,

  // error injection and reports
  input  logic                          cfg_inject_double,
  input  logic [6:0]                    cfg_inject_bit,
  input  logic [2:0]                    cfg_inject_word,
  output logic                          err_valid,
  output logic                          err_fatal,
  output logic [LINE_W-1:0]             err_line,

  // scan
  input  logic                          scan_en,
  // scan_in reaches the chains only once they are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0]        scan_out
);

  if (BANK_WIDTH != 512) begin : g_width_check
    $error("slc_data: BANK_WIDTH %0d is not implemented, only 512 is", BANK_WIDTH);
  end

  logic                  command_valid;
  logic [2:0]            command_kind;
  logic [SET_W-1:0]      command_set;
  logic [1:0]            command_way;
  logic                  command_beat;
  logic [ID_W-1:0]       command_id;
  logic [TAG_W-1:0]      command_tag;
  logic [1:0]            command_line;
  logic [BUF_LINES-1:0]  command_line_select;
  logic [SET_W-1:0]      lookup_set;
  logic [1:0]            lookup_way;
  logic                  command_evict;
  logic [1:0]            command_evict_line;
  logic                  command_inject;
  logic                  inject_double;
  logic [6:0]            inject_position;
  logic [2:0]            inject_word;
  logic [71:0]           fill_flip;
  logic [7:0]            fill_word_hit;
  logic [1:0]            fill_bank;

  logic                  read_e4;
  logic                  refuse_e4;
  logic                  refuse_e5;
  logic                  refuse_e6;
  logic                  refuse_e7;
  logic                  merge_e4;
  logic                  fill_e4;
  logic                  alloc_e4;
  logic                  evict_e4;
  logic                  fetch_e4;
  logic [7:0]            row_e4;
  logic [SET_W-1:0]      fill_set;
  logic                  fill_way_low;
  logic [7:0]            fill_row;
  logic [511:0]          fill_line_data;
  logic [63:0]           fill_line_check;
  logic [1:0]            fill_line_poison;
  logic [511:0]          fill_row_data;
  logic [63:0]           fill_row_check;
  logic [1:0]            access_valid;
  logic [7:0]            access_row;

  logic                  fetch_e5;
  logic                  read_e5;
  logic                  merge_e5;
  logic                  evict_e5;
  logic                  bank_e5;
  logic                  beat_e5;
  logic [ID_W-1:0]       id_e5;
  logic [TAG_W-1:0]      tag_e5;
  logic [7:0]            row_e5;
  logic [1:0]            evict_line_e5;
  logic                  inject_e5;
  logic                  inject_double_e5;
  logic [6:0]            inject_position_e5;
  logic [2:0]            inject_word_e5;
  logic                  wdata_clock_e5;
  logic [BEAT_W-1:0]     wdata_e5;
  logic [STRB_W-1:0]     wstrb_e5;

  logic                  fetch_e6;
  logic                  read_e6;
  logic                  merge_e6;
  logic                  evict_e6;
  logic                  bank_e6;
  logic                  beat_e6;
  logic [ID_W-1:0]       id_e6;
  logic [TAG_W-1:0]      tag_e6;
  logic [7:0]            row_e6;
  logic [1:0]            evict_line_e6;
  logic                  inject_e6;
  logic                  inject_double_e6;
  logic [6:0]            inject_position_e6;
  logic [2:0]            inject_word_e6;
  logic                  wdata_clock_e6;
  logic [BEAT_W-1:0]     wdata_e6;
  logic [STRB_W-1:0]     wstrb_e6;

  logic                  read_e7;
  logic                  merge_e7;
  logic                  evict_e7;
  logic                  bank_e7;
  logic [ID_W-1:0]       id_e7;
  logic [7:0]            row_e7;
  logic [1:0]            evict_line_e7;
  logic                  inject_e7;
  logic                  inject_double_e7;
  logic [6:0]            inject_position_e7;
  logic [2:0]            inject_word_e7;

  logic [511:0]          bank_read_data [2];
  logic [63:0]           bank_read_check [2];
  logic [511:0]          line_data;
  logic [7:0]            line_poison;
  logic [511:0]          land_data;
  logic [63:0]           land_check;
  logic [3:0]            bank_awake [2];
  logic [3:0]            merge_awake;
  logic                  local_rst_n;

  // the reset is taken into a local flop first because of its fan-out, which includes the memories' enables
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // command
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      command_valid <= 1'b0;
      fill_bank <= '0;
    end
    else begin
      command_valid <= cmd_valid;
      fill_bank[0] <= cmd_valid & (cmd_kind == CMD_FILL) & ~lookup_way[1];
      fill_bank[1] <= cmd_valid & (cmd_kind == CMD_FILL) & lookup_way[1];
    end
  end

  always_ff @(posedge clk) begin
    command_kind <= cmd_kind;
    command_set <= cmd_set;
    command_way <= cmd_way;
    command_beat <= cmd_beat;
    command_id <= cmd_id;
    command_tag <= cmd_tag;
    command_line <= cmd_line;
    command_line_select <= 3'b001 << cmd_line;
    fill_set <= lookup_set;
    fill_way_low <= lookup_way[0];
    command_evict <= cmd_evict;
    command_evict_line <= cmd_evict_line;
    command_inject <= cmd_inject;
    inject_double <= cfg_inject_double;
    inject_position <= cfg_inject_bit;
    inject_word <= cfg_inject_word;
  end

  // bank slot
  assign read_e4 = command_valid & (command_kind == CMD_READ);
  assign refuse_e4 = command_valid & (command_kind == CMD_ERROR);
  assign merge_e4 = command_valid & (command_kind == CMD_MERGE);
  assign fill_e4 = command_valid & (command_kind == CMD_FILL);
  assign alloc_e4 = command_valid & (command_kind == CMD_ALLOC);
  assign evict_e4 = alloc_e4 & command_evict;
  assign fetch_e4 = read_e4 | merge_e4 | evict_e4;
  assign row_e4 = {command_set, command_way[0]};
  assign fill_row = {fill_set, fill_way_low};

  assign access_row = fill_e4 ? fill_row : row_e4;
  assign access_valid[0] = (fetch_e4 & ~command_way[1]) | fill_bank[0];
  assign access_valid[1] = (fetch_e4 & command_way[1]) | fill_bank[1];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      fill_word_hit[w] = command_inject & (inject_word == 3'(w)) & ~fill_line_poison[w/4];
    end
  end

  slc_data_flip u_fill_flip (
    .position(inject_position),
    .double(inject_double),
    .flip(fill_flip)
  );

  slc_data_inject u_fill_inject (
    .word_hit(fill_word_hit),
    .flip(fill_flip),
    .data_in(fill_line_data),
    .check_in(fill_line_check),
    .data_out(fill_row_data),
    .check_out(fill_row_check)
  );

  // read pipeline
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fetch_e5 <= 1'b0;
      read_e5 <= 1'b0;
      refuse_e5 <= 1'b0;
      refuse_e6 <= 1'b0;
      refuse_e7 <= 1'b0;
      merge_e5 <= 1'b0;
      evict_e5 <= 1'b0;
      fetch_e6 <= 1'b0;
      read_e6 <= 1'b0;
      merge_e6 <= 1'b0;
      evict_e6 <= 1'b0;
      read_e7 <= 1'b0;
      merge_e7 <= 1'b0;
      evict_e7 <= 1'b0;
    end
    else begin
      fetch_e5 <= fetch_e4;
      read_e5 <= read_e4;
      refuse_e5 <= refuse_e4;
      refuse_e6 <= refuse_e5;
      refuse_e7 <= refuse_e6;
      merge_e5 <= merge_e4;
      evict_e5 <= evict_e4;
      fetch_e6 <= fetch_e5;
      read_e6 <= read_e5;
      merge_e6 <= merge_e5;
      evict_e6 <= evict_e5;
      read_e7 <= read_e6;
      merge_e7 <= merge_e6;
      evict_e7 <= evict_e6;
    end
  end

  always_ff @(posedge clk) begin
    bank_e5 <= command_way[1];
    beat_e5 <= command_beat;
    id_e5 <= command_id;
    tag_e5 <= command_tag;
    row_e5 <= row_e4;
    evict_line_e5 <= command_evict_line;
    inject_e5 <= command_inject;
    inject_double_e5 <= inject_double;
    inject_position_e5 <= inject_position;
    inject_word_e5 <= inject_word;

    bank_e6 <= bank_e5;
    beat_e6 <= beat_e5;
    id_e6 <= id_e5;
    tag_e6 <= tag_e5;
    row_e6 <= row_e5;
    evict_line_e6 <= evict_line_e5;
    inject_e6 <= inject_e5;
    inject_double_e6 <= inject_double_e5;
    inject_position_e6 <= inject_position_e5;
    inject_word_e6 <= inject_word_e5;

    bank_e7 <= bank_e6;
    id_e7 <= id_e6;
    row_e7 <= row_e6;
    evict_line_e7 <= evict_line_e6;
    inject_e7 <= inject_e6;
    inject_double_e7 <= inject_double_e6;
    inject_position_e7 <= inject_position_e6;
    inject_word_e7 <= inject_word_e6;
  end

  slc_clock_gate u_wdata_gate_e5 (
    .clk(clk),
    .enable(merge_e4),
    .test_enable(scan_en),
    .gated_clk(wdata_clock_e5)
  );

  // the write data arrive one cycle after their command, so the merge flag of E4 takes them at E5
  always_ff @(posedge wdata_clock_e5) begin
    wdata_e5 <= wdata;
    wstrb_e5 <= wstrb;
  end

  slc_clock_gate u_wdata_gate_e6 (
    .clk(clk),
    .enable(merge_e5),
    .test_enable(scan_en),
    .gated_clk(wdata_clock_e6)
  );

  always_ff @(posedge wdata_clock_e6) begin
    wdata_e6 <= wdata_e5;
    wstrb_e6 <= wstrb_e5;
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    slc_data_bank u_bank (
      .clk(clk),
      .rst_n(local_rst_n),
      .pin_rst_n(rst_n),
      .scan_en(scan_en),
      .retention(ret_req),
      .access_valid(access_valid[b]),
      .access_write(fill_bank[b]),
      .access_row(access_row),
      .access_data(fill_row_data),
      .access_check(fill_row_check),
      .read_data(bank_read_data[b]),
      .read_check(bank_read_check[b]),
      .land_valid(merge_e7 & (bank_e7 == b[0])),
      .land_row(row_e7),
      .land_data(land_data),
      .land_check(land_check),
      .drain(wreg_drain[b]),
      .awake_groups(bank_awake[b])
    );
  end

  // correction, merge and read port
  slc_data_read u_read (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .capture(fetch_e5),
    .row_data(bank_read_data[0] | bank_read_data[1]),
    .row_check(bank_read_check[0] | bank_read_check[1]),
    .access(fetch_e6),
    .read(read_e6),
    .merge(merge_e6),
    .beat(beat_e6),
    .id(id_e6),
    .tag(tag_e6),
    .set(row_e6[7:1]),
    .wdata(wdata_e6),
    .wstrb(wstrb_e6),
    .read_late(read_e7),
    .id_late(id_e7),
    .refuse(refuse_e6),
    .refuse_late(refuse_e7),
    .line_data(line_data),
    .line_poison(line_poison),
    .rd_valid(rd_valid),
    .rd_id(rd_id),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_err(rd_err),
    .err_valid(err_valid),
    .err_fatal(err_fatal),
    .err_line(err_line)
  );

  slc_data_merge u_merge (
    .line_data(line_data),
    .line_poison(line_poison),
    .inject(inject_e7),
    .inject_word(inject_word_e7),
    .inject_position(inject_position_e7),
    .inject_double(inject_double_e7),
    .row_data(land_data),
    .row_check(land_check)
  );

  // fill and eviction buffer
  slc_data_buffer u_buffer (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_e4),
    .alloc_line(command_line),
    .alloc_set(command_set),
    .alloc_way(command_way),
    .evict_valid(evict_e4),
    .evict_line(command_evict_line),
    .evict_tag(command_tag),
    .store_valid(evict_e7),
    .store_line(evict_line_e7),
    .store_data(line_data),
    .store_poison(line_poison),
    .lookup_line(cmd_line),
    .lookup_set(lookup_set),
    .lookup_way(lookup_way),
    .write_valid(fill_e4),
    .write_select(command_line_select),
    .write_data(fill_line_data),
    .write_check(fill_line_check),
    .write_poison(fill_line_poison),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .wb_req(wb_req),
    .wb_grant(wb_grant),
    .wb_valid(wb_valid),
    .wb_line(wb_line),
    .wb_data(wb_data),
    .wb_err(wb_err),
    .wb_last(wb_last),
    .wb_done(wb_done),
    .line_free(line_free),
    .line_filled(line_filled)
  );

  // retention
  always_comb begin
    merge_awake = '0;
    if (merge_e4) begin
      merge_awake[command_set[6:5]] = 1'b1;
    end
    if (merge_e5) begin
      merge_awake[row_e5[7:6]] = 1'b1;
    end
    if (merge_e6) begin
      merge_awake[row_e6[7:6]] = 1'b1;
    end
    if (merge_e7) begin
      merge_awake[row_e7[7:6]] = 1'b1;
    end
  end

  slc_data_retention u_retention (
    .clk(clk),
    .rst_n(local_rst_n),
    .wake_valid(wake_valid),
    .wake_group(wake_group),
    .sleep_group(sleep_group),
    .awake_groups(bank_awake[0] | bank_awake[1] | merge_awake),
    .ret_req(ret_req)
  );

  assign scan_out = '0;

endmodule
