module slc_top
  import slc_pkg::*;
(
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  // requests
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [1:0]               req_op,
  input  logic [37:5]              req_addr,
  input  logic [ID_W-1:0]          req_id,
  input  logic [BEAT_W-1:0]        req_wdata,
  input  logic [STRB_W-1:0]        req_wstrb,

  // read responses
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [ID_W-1:0]          rsp_id,
  output logic [BEAT_W-1:0]        rsp_data,
  output logic                     rsp_last,
  output logic                     rsp_err,

  // write and probe acknowledges
  output logic                     ack_valid,
  input  logic                     ack_ready,
  output logic [ID_W-1:0]          ack_id,
  output logic                     ack_hit,
  output logic                     ack_dirty,
  output logic                     ack_err,

  // fill requests
  output logic                     mem_rd_valid,
  input  logic                     mem_rd_ready,
  output logic [37:6]              mem_rd_addr,
  output logic [FILL_ID_W-1:0]     mem_rd_id,

  // fill data
  input  logic                     mem_fill_valid,
  output logic                     mem_fill_ready,
  input  logic [FILL_ID_W-1:0]     mem_fill_id,
  input  logic [BEAT_W-1:0]        mem_fill_data,
  input  logic                     mem_fill_err,
  input  logic                     mem_fill_last,

  // write-backs
  output logic                     mem_wb_valid,
  input  logic                     mem_wb_ready,
  output logic [37:6]              mem_wb_addr,
  output logic [BEAT_W-1:0]        mem_wb_data,
  output logic                     mem_wb_err,
  output logic                     mem_wb_last,

  // registers
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  // every access acts as a word access
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]               hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic [31:0]              hrdata,
  output logic                     hreadyout,
  output logic                     hresp,

  // retention requests
  output logic [PARTS*GROUPS-1:0]  ret_req,

  // scan
  input  logic                     scan_en,
  // the top's own chain inputs are connected when the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic                           core_rst_n;
  logic                           host_rst_n;

  logic                           tag_req_valid;
  logic                           tag_req_ready;
  logic                           write_accept;
  logic [WBUF_IDX_W-1:0]          wbuf_slot;
  logic                           wbuf_slot_free;
  logic                           wbuf_rd_valid;
  logic [WBUF_IDX_W-1:0]          wbuf_rd_idx;
  logic                           wbuf_free_valid;
  logic [WBUF_IDX_W-1:0]          wbuf_free_idx;
  logic [BEAT_W-1:0]              wbuf_wdata;
  logic [STRB_W-1:0]              wbuf_wstrb;
  logic                           wbuf_wdata_load;
  logic [BEAT_W-1:0]              south_wdata;
  logic [STRB_W-1:0]              south_wstrb;
  logic [BEAT_W-1:0]              north_wdata;
  logic [STRB_W-1:0]              north_wstrb;

  logic                           rsp_credit;
  logic                           ack_credit;
  logic                           tag_ack_valid;
  logic [ID_W-1:0]                tag_ack_id;
  logic                           tag_ack_hit;
  logic                           tag_ack_dirty;
  logic                           tag_ack_err;
  logic                           fill_req_valid;
  logic [37:6]                    fill_req_addr;
  logic [FILL_ID_W-1:0]           fill_req_id;

  logic [PARTS-1:0]               cmd_valid;
  logic [2:0]                     cmd_kind;
  logic [SET_W-1:0]               cmd_set;
  logic [1:0]                     cmd_way;
  logic                           cmd_beat;
  logic [ID_W-1:0]                cmd_id;
  logic [TAG_W-1:0]               cmd_tag;
  logic [1:0]                     cmd_line;
  logic                           cmd_evict;
  logic [1:0]                     cmd_evict_line;
  logic                           cmd_inject;
  logic                           wake_valid;
  logic [1:0]                     wake_group;
  logic [PARTS*GROUPS-1:0]        sleep_group;
  logic [PARTS*BUF_LINES-1:0]     line_free;
  logic [PARTS*BUF_LINES-1:0]     line_filled;
  logic [PARTS*2-1:0]             wreg_drain;

  logic [PARTS-1:0]               fill_valid;
  logic [1:0]                     fill_line;
  logic                           fill_last;
  logic [BEAT_W-1:0]              fill_data;
  logic                           fill_err;

  logic [PARTS-1:0]               rd_valid;
  logic [PARTS*ID_W-1:0]          rd_id;
  logic [PARTS*BEAT_W-1:0]        rd_data;
  logic [PARTS-1:0]               rd_last;
  logic [PARTS-1:0]               rd_err;

  logic [PARTS-1:0]               wb_req;
  logic [PARTS-1:0]               wb_grant;
  logic [PARTS-1:0]               wb_valid;
  logic [PARTS*LINE_W-1:0]        wb_line;
  logic [PARTS*BEAT_W-1:0]        wb_data;
  logic [PARTS-1:0]               wb_err;
  logic [PARTS-1:0]               wb_last;
  logic [PARTS-1:0]               wb_done;

  logic [PARTS*GROUPS-1:0]        data_ret_req;

  logic [PARTS:0]                 err_valid;
  logic [PARTS:0]                 err_fatal;
  logic [(PARTS+1)*LINE_W-1:0]    err_line;
  logic [15:0]                    corrected_count;
  logic [15:0]                    uncorrectable_count;
  logic [LINE_W-1:0]              error_line;

  logic                           cfg_decay_en;
  logic                           cfg_ret_en;
  logic [15:0]                    cfg_decay_tick;
  logic                           cfg_inject_arm;
  logic                           cfg_inject_data;
  logic                           cfg_inject_double;
  logic                           cfg_inject_persist;
  logic [2:0]                     cfg_inject_word;
  logic [6:0]                     cfg_inject_bit;
  logic                           inject_done;
  logic                           clear_corrected;
  logic                           clear_uncorrectable;
  // the tag partition holds req_ready low until it has cleared its tags, so the top needs no copy
  /* verilator lint_off UNUSEDSIGNAL */
  logic                           init_done;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                           config_req;
  logic [34:0]                    config_data;
  logic                           config_ack;
  logic                           status_req;
  logic [80:0]                    status_data;
  logic                           status_ack;
  logic                           host_resetting;
  logic                           core_resetting;
  logic                           core_reset_seen;

  // reset synchronizers
  slc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst_n(core_rst_n)
  );

  slc_reset_sync u_host_reset (
    .clk(hclk),
    .rst_n_pin(hresetn),
    .rst_n(host_rst_n)
  );

  // request handshake
  // the tag partition sees a request only while the write buffer has a free slot, so that both
  // levels count the same handshakes; that one gate is the only logic on the request pins
  assign req_ready = tag_req_ready && wbuf_slot_free;
  assign tag_req_valid = req_valid && wbuf_slot_free;
  assign write_accept = req_valid && req_ready && (req_op == OP_WRITE);

  slc_top_write_buffer u_write_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_accept(write_accept),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .slot(wbuf_slot),
    .slot_free(wbuf_slot_free),
    .wbuf_rd_valid(wbuf_rd_valid),
    .wbuf_rd_idx(wbuf_rd_idx),
    .wbuf_free_valid(wbuf_free_valid),
    .wbuf_free_idx(wbuf_free_idx),
    .wdata(wbuf_wdata),
    .wstrb(wbuf_wstrb),
    .wdata_load(wbuf_wdata_load)
  );

  // write data stage in the spine, one copy for each row of data partitions
  // the write data cross the die in two cycles, so the partitions take them one cycle after their command
  slc_top_write_spine u_write_spine_south (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .source_load(wbuf_wdata_load),
    .source_wdata(wbuf_wdata),
    .source_wstrb(wbuf_wstrb),
    .wdata(south_wdata),
    .wstrb(south_wstrb)
  );

  slc_top_write_spine u_write_spine_north (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .source_load(wbuf_wdata_load),
    .source_wdata(wbuf_wdata),
    .source_wstrb(wbuf_wstrb),
    .wdata(north_wdata),
    .wstrb(north_wstrb)
  );

  // tag partition
  slc_tag u_tag (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(tag_req_valid),
    .req_ready(tag_req_ready),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_wbuf(wbuf_slot),
    .wbuf_rd_valid(wbuf_rd_valid),
    .wbuf_rd_idx(wbuf_rd_idx),
    .wbuf_free_valid(wbuf_free_valid),
    .wbuf_free_idx(wbuf_free_idx),
    .rsp_credit(rsp_credit),
    .ack_credit(ack_credit),
    .ack_valid(tag_ack_valid),
    .ack_id(tag_ack_id),
    .ack_hit(tag_ack_hit),
    .ack_dirty(tag_ack_dirty),
    .ack_err(tag_ack_err),
    .fill_req_valid(fill_req_valid),
    .fill_req_addr(fill_req_addr),
    .fill_req_id(fill_req_id),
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
    .wake_valid(wake_valid),
    .wake_group(wake_group),
    .sleep_group(sleep_group),
    .line_free(line_free),
    .line_filled(line_filled),
    .wreg_drain(wreg_drain),
    .cfg_decay_en(cfg_decay_en),
    .cfg_ret_en(cfg_ret_en),
    .cfg_decay_tick(cfg_decay_tick),
    .cfg_inject_arm(cfg_inject_arm),
    .cfg_inject_data(cfg_inject_data),
    .cfg_inject_double(cfg_inject_double),
    .cfg_inject_persist(cfg_inject_persist),
    .cfg_inject_bit(cfg_inject_bit),
    .inject_done(inject_done),
    .err_valid(err_valid[0]),
    .err_fatal(err_fatal[0]),
    .err_line(err_line[0 +: LINE_W]),
    .init_done(init_done),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS +: PART_CHAINS])
  );

  // data partitions
  slc_data u_data0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[0]),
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
    .wdata(south_wdata),
    .wstrb(south_wstrb),
    .wake_valid(wake_valid),
    .wake_group(wake_group),
    .sleep_group(sleep_group[0*GROUPS +: GROUPS]),
    .fill_valid(fill_valid[0]),
    .fill_line(fill_line),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .rd_valid(rd_valid[0]),
    .rd_id(rd_id[0*ID_W +: ID_W]),
    .rd_data(rd_data[0*BEAT_W +: BEAT_W]),
    .rd_last(rd_last[0]),
    .rd_err(rd_err[0]),
    .wb_req(wb_req[0]),
    .wb_grant(wb_grant[0]),
    .wb_valid(wb_valid[0]),
    .wb_line(wb_line[0*LINE_W +: LINE_W]),
    .wb_data(wb_data[0*BEAT_W +: BEAT_W]),
    .wb_err(wb_err[0]),
    .wb_last(wb_last[0]),
    .wb_done(wb_done[0]),
    .line_free(line_free[0*BUF_LINES +: BUF_LINES]),
    .line_filled(line_filled[0*BUF_LINES +: BUF_LINES]),
    .wreg_drain(wreg_drain[0*2 +: 2]),
    .ret_req(data_ret_req[0*GROUPS +: GROUPS]),
    .cfg_inject_double(cfg_inject_double),
    .cfg_inject_bit(cfg_inject_bit),
    .cfg_inject_word(cfg_inject_word),
    .err_valid(err_valid[1]),
    .err_fatal(err_fatal[1]),
    .err_line(err_line[1*LINE_W +: LINE_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + PART_CHAINS * 1 +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + PART_CHAINS * 1 +: PART_CHAINS])
  );

  slc_data u_data1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[1]),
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
    .wdata(south_wdata),
    .wstrb(south_wstrb),
    .wake_valid(wake_valid),
    .wake_group(wake_group),
    .sleep_group(sleep_group[1*GROUPS +: GROUPS]),
    .fill_valid(fill_valid[1]),
    .fill_line(fill_line),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .rd_valid(rd_valid[1]),
    .rd_id(rd_id[1*ID_W +: ID_W]),
    .rd_data(rd_data[1*BEAT_W +: BEAT_W]),
    .rd_last(rd_last[1]),
    .rd_err(rd_err[1]),
    .wb_req(wb_req[1]),
    .wb_grant(wb_grant[1]),
    .wb_valid(wb_valid[1]),
    .wb_line(wb_line[1*LINE_W +: LINE_W]),
    .wb_data(wb_data[1*BEAT_W +: BEAT_W]),
    .wb_err(wb_err[1]),
    .wb_last(wb_last[1]),
    .wb_done(wb_done[1]),
    .line_free(line_free[1*BUF_LINES +: BUF_LINES]),
    .line_filled(line_filled[1*BUF_LINES +: BUF_LINES]),
    .wreg_drain(wreg_drain[1*2 +: 2]),
    .ret_req(data_ret_req[1*GROUPS +: GROUPS]),
    .cfg_inject_double(cfg_inject_double),
    .cfg_inject_bit(cfg_inject_bit),
    .cfg_inject_word(cfg_inject_word),
    .err_valid(err_valid[2]),
    .err_fatal(err_fatal[2]),
    .err_line(err_line[2*LINE_W +: LINE_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + PART_CHAINS * 2 +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + PART_CHAINS * 2 +: PART_CHAINS])
  );

  slc_data u_data2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[2]),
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
    .wdata(north_wdata),
    .wstrb(north_wstrb),
    .wake_valid(wake_valid),
    .wake_group(wake_group),
    .sleep_group(sleep_group[2*GROUPS +: GROUPS]),
    .fill_valid(fill_valid[2]),
    .fill_line(fill_line),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .rd_valid(rd_valid[2]),
    .rd_id(rd_id[2*ID_W +: ID_W]),
    .rd_data(rd_data[2*BEAT_W +: BEAT_W]),
    .rd_last(rd_last[2]),
    .rd_err(rd_err[2]),
    .wb_req(wb_req[2]),
    .wb_grant(wb_grant[2]),
    .wb_valid(wb_valid[2]),
    .wb_line(wb_line[2*LINE_W +: LINE_W]),
    .wb_data(wb_data[2*BEAT_W +: BEAT_W]),
    .wb_err(wb_err[2]),
    .wb_last(wb_last[2]),
    .wb_done(wb_done[2]),
    .line_free(line_free[2*BUF_LINES +: BUF_LINES]),
    .line_filled(line_filled[2*BUF_LINES +: BUF_LINES]),
    .wreg_drain(wreg_drain[2*2 +: 2]),
    .ret_req(data_ret_req[2*GROUPS +: GROUPS]),
    .cfg_inject_double(cfg_inject_double),
    .cfg_inject_bit(cfg_inject_bit),
    .cfg_inject_word(cfg_inject_word),
    .err_valid(err_valid[3]),
    .err_fatal(err_fatal[3]),
    .err_line(err_line[3*LINE_W +: LINE_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + PART_CHAINS * 3 +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + PART_CHAINS * 3 +: PART_CHAINS])
  );

  slc_data u_data3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[3]),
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
    .wdata(north_wdata),
    .wstrb(north_wstrb),
    .wake_valid(wake_valid),
    .wake_group(wake_group),
    .sleep_group(sleep_group[3*GROUPS +: GROUPS]),
    .fill_valid(fill_valid[3]),
    .fill_line(fill_line),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_err(fill_err),
    .rd_valid(rd_valid[3]),
    .rd_id(rd_id[3*ID_W +: ID_W]),
    .rd_data(rd_data[3*BEAT_W +: BEAT_W]),
    .rd_last(rd_last[3]),
    .rd_err(rd_err[3]),
    .wb_req(wb_req[3]),
    .wb_grant(wb_grant[3]),
    .wb_valid(wb_valid[3]),
    .wb_line(wb_line[3*LINE_W +: LINE_W]),
    .wb_data(wb_data[3*BEAT_W +: BEAT_W]),
    .wb_err(wb_err[3]),
    .wb_last(wb_last[3]),
    .wb_done(wb_done[3]),
    .line_free(line_free[3*BUF_LINES +: BUF_LINES]),
    .line_filled(line_filled[3*BUF_LINES +: BUF_LINES]),
    .wreg_drain(wreg_drain[3*2 +: 2]),
    .ret_req(data_ret_req[3*GROUPS +: GROUPS]),
    .cfg_inject_double(cfg_inject_double),
    .cfg_inject_bit(cfg_inject_bit),
    .cfg_inject_word(cfg_inject_word),
    .err_valid(err_valid[4]),
    .err_fatal(err_fatal[4]),
    .err_line(err_line[4*LINE_W +: LINE_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + PART_CHAINS * 4 +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + PART_CHAINS * 4 +: PART_CHAINS])
  );

  // read responses
  slc_top_response_queue u_response_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_id(rd_id),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_err(rd_err),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .rsp_err(rsp_err),
    .rsp_credit(rsp_credit)
  );

  // acknowledges
  slc_top_ack_queue u_ack_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tag_ack_valid(tag_ack_valid),
    .tag_ack_id(tag_ack_id),
    .tag_ack_hit(tag_ack_hit),
    .tag_ack_dirty(tag_ack_dirty),
    .tag_ack_err(tag_ack_err),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_id(ack_id),
    .ack_hit(ack_hit),
    .ack_dirty(ack_dirty),
    .ack_err(ack_err),
    .ack_credit(ack_credit)
  );

  // memory side
  slc_top_fill_request u_fill_request (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_req_valid(fill_req_valid),
    .fill_req_addr(fill_req_addr),
    .fill_req_id(fill_req_id),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_ready(mem_rd_ready),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_id(mem_rd_id)
  );

  slc_top_fill_router u_fill_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_id(mem_fill_id),
    .mem_fill_data(mem_fill_data),
    .mem_fill_err(mem_fill_err),
    .mem_fill_last(mem_fill_last),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_err(fill_err)
  );

  slc_top_write_back u_write_back (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wb_req(wb_req),
    .wb_grant(wb_grant),
    .wb_valid(wb_valid),
    .wb_line(wb_line),
    .wb_data(wb_data),
    .wb_err(wb_err),
    .wb_last(wb_last),
    .wb_done(wb_done),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_data(mem_wb_data),
    .mem_wb_err(mem_wb_err),
    .mem_wb_last(mem_wb_last)
  );

  // retention requests beside the pins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ret_req <= '0;
    end
    else begin
      ret_req <= data_ret_req;
    end
  end

  // error counts
  slc_top_error_counters u_error_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .err_valid(err_valid),
    .err_fatal(err_fatal),
    .err_line(err_line),
    .clear_corrected(clear_corrected),
    .clear_uncorrectable(clear_uncorrectable),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .last_line(error_line)
  );

  // registers and their crossing
  slc_top_registers u_registers (
    .hclk(hclk),
    .hrst_n(host_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .config_req(config_req),
    .config_data(config_data),
    .config_ack_core(config_ack),
    .status_req_core(status_req),
    .status_data_core(status_data),
    .status_ack(status_ack),
    .host_resetting(host_resetting),
    .core_resetting_core(core_resetting),
    .core_reset_seen(core_reset_seen)
  );

  slc_top_core_config u_core_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .config_req_host(config_req),
    .config_data_host(config_data),
    .config_ack(config_ack),
    .status_req(status_req),
    .status_data(status_data),
    .status_ack_host(status_ack),
    .host_resetting_host(host_resetting),
    .core_resetting(core_resetting),
    .core_reset_seen_host(core_reset_seen),
    .ret_status(ret_req),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .error_line(error_line),
    .cfg_decay_en(cfg_decay_en),
    .cfg_ret_en(cfg_ret_en),
    .cfg_decay_tick(cfg_decay_tick),
    .cfg_inject_arm(cfg_inject_arm),
    .cfg_inject_data(cfg_inject_data),
    .cfg_inject_double(cfg_inject_double),
    .cfg_inject_persist(cfg_inject_persist),
    .cfg_inject_word(cfg_inject_word),
    .cfg_inject_bit(cfg_inject_bit),
    .inject_done(inject_done),
    .clear_corrected(clear_corrected),
    .clear_uncorrectable(clear_uncorrectable)
  );

  // every transfer is answered OKAY
  assign hresp = 1'b0;

  // the top's own chains are stitched by the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
