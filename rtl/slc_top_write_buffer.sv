module slc_top_write_buffer
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // request handshake of a WRITE
  input  logic                  write_accept,
  input  logic [BEAT_W-1:0]     req_wdata,
  input  logic [STRB_W-1:0]     req_wstrb,

  // slot offered with the next request
  output logic [WBUF_IDX_W-1:0] slot,
  output logic                  slot_free,

  // read and release from the tag partition
  input  logic                  wbuf_rd_valid,
  input  logic [WBUF_IDX_W-1:0] wbuf_rd_idx,
  input  logic                  wbuf_free_valid,
  input  logic [WBUF_IDX_W-1:0] wbuf_free_idx,

  // write data towards the data partitions, loaded at the edge that ends a cycle with wdata_load high
  output logic [BEAT_W-1:0]     wdata,
  output logic [STRB_W-1:0]     wstrb,
  output logic                  wdata_load
);

  localparam int ENTRY_W = BEAT_W + STRB_W;

  logic [WBUF_DEPTH-1:0]  busy;
  logic [WBUF_DEPTH-1:0]  busy_now;
  logic                   taken;
  logic [WBUF_IDX_W-1:0]  taken_slot;
  logic [WBUF_DEPTH-1:0]  slot_onehot;
  logic [WBUF_DEPTH-1:0]  free_mask;
  logic [WBUF_DEPTH-1:0]  busy_kept;
  logic [WBUF_DEPTH-1:0]  busy_taken;
  logic [WBUF_IDX_W-1:0]  lowest_kept;
  logic [WBUF_IDX_W-1:0]  lowest_taken;
  logic                   any_kept;
  logic                   any_taken;
  logic                   free_valid_q;
  logic [WBUF_IDX_W-1:0]  free_idx_q;
  logic                   read_valid_q;
  logic [WBUF_IDX_W-1:0]  read_idx_q;
  logic [ENTRY_W-1:0]     entry [WBUF_DEPTH];
  logic [WBUF_DEPTH-1:0]  entry_clk;
  logic                   out_clk;

  // release and read index from the tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end
    else begin
      free_valid_q <= wbuf_free_valid;
      read_valid_q <= wbuf_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wbuf_free_valid) begin
      free_idx_q <= wbuf_free_idx;
    end
    if (wbuf_rd_valid) begin
      read_idx_q <= wbuf_rd_idx;
    end
  end

  // slot occupancy
  // a slot taken at the handshake joins the busy flops one cycle later, so that the request pins drive only
  // the offered slot and the taken flag; the next free slot is found for both outcomes of the handshake
  assign busy_now = busy | (taken ? WBUF_DEPTH'(1) << taken_slot : '0);
  assign slot_onehot = WBUF_DEPTH'(1) << slot;
  assign free_mask = free_valid_q ? WBUF_DEPTH'(1) << free_idx_q : '0;
  assign busy_kept = busy_now & ~free_mask;
  assign busy_taken = (busy_now | slot_onehot) & ~free_mask;

  always_comb begin
    lowest_kept = '0;
    any_kept = 1'b0;
    for (int i = WBUF_DEPTH - 1; i >= 0; i--) begin
      if (!busy_kept[i]) begin
        lowest_kept = WBUF_IDX_W'(i);
        any_kept = 1'b1;
      end
    end
  end

  always_comb begin
    lowest_taken = '0;
    any_taken = 1'b0;
    for (int i = WBUF_DEPTH - 1; i >= 0; i--) begin
      if (!busy_taken[i]) begin
        lowest_taken = WBUF_IDX_W'(i);
        any_taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      taken <= 1'b0;
      slot <= '0;
      slot_free <= 1'b0;
    end
    else begin
      busy <= busy_kept;
      taken <= write_accept;
      if (write_accept) begin
        slot <= lowest_taken;
        slot_free <= any_taken;
      end
      else begin
        slot <= lowest_kept;
        slot_free <= any_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= slot;
  end

  // entries
  // the offered slot is free, so it takes the request pins in every cycle and keeps them once a WRITE is
  // accepted; its clock gate then sees flops alone
  for (genvar i = 0; i < WBUF_DEPTH; i++) begin : g_entry
    slc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_free && (slot == WBUF_IDX_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {req_wstrb, req_wdata};
    end

    assign entry[i] = stored;
  end

  // write data register
  slc_clock_gate u_out_gate (
    .clk(clk),
    .enable(read_valid_q),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {wstrb, wdata} <= entry[read_idx_q];
  end

  assign wdata_load = read_valid_q;

endmodule
