module slc_tag_ingress
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  // request pins
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [1:0]            req_op,
  input  logic [37:5]           req_addr,
  input  logic [ID_W-1:0]       req_id,
  input  logic [WBUF_IDX_W-1:0] req_wbuf,

  // pipeline control
  input  logic                  issue_take,
  input  logic                  restore,
  input  logic [3:0]            restore_ptr,
  input  logic                  pop,
  input  logic                  mark_corrected,
  input  logic [2:0]            mark_ptr,

  // oldest request not yet issued
  output logic                  cand_valid,
  output logic [3:0]            cand_ptr,
  output logic [1:0]            cand_op,
  output logic [TAG_W-1:0]      cand_tag,
  output logic [SET_W-1:0]      cand_set,
  output logic                  cand_beat,
  output logic [ID_W-1:0]       cand_id,
  output logic [WBUF_IDX_W-1:0] cand_wbuf,
  output logic                  cand_corrected
);

  typedef struct packed {
    logic [1:0]            op;
    logic [TAG_W-1:0]      tag;
    logic [SET_W-1:0]      set;
    logic                  beat;
    logic [ID_W-1:0]       id;
    logic [WBUF_IDX_W-1:0] wbuf;
  } entry_t;

  logic                     accept;
  logic [3:0]               tail_ptr;
  logic [3:0]               head_ptr;
  logic [3:0]               issue_ptr;
  logic [3:0]               count;
  logic [3:0]               count_kept;
  logic                     room_kept;
  logic                     room_taken;
  logic [INGRESS_DEPTH-1:0] corrected;
  entry_t                   incoming;
  entry_t                   entries [INGRESS_DEPTH];

  assign accept = req_valid && req_ready;

  // capture straight from the pins, with the hashed set
  assign incoming.op = req_op;
  assign incoming.tag = req_addr[37:13];
  assign incoming.set = req_addr[12:6] ^ req_addr[19:13];
  assign incoming.beat = req_addr[5];
  assign incoming.id = req_id;
  assign incoming.wbuf = req_wbuf;

  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    slc_clock_gate u_gate (
      .clk(clk),
      .enable(accept && tail_ptr[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign entries[i] = entry_q;
  end

  // pointers; the room for the next request is worked out for both outcomes of the handshake, which comes late
  assign count = tail_ptr - head_ptr;
  assign count_kept = count - 4'(pop);
  assign room_kept = enable && count_kept < 4'(INGRESS_DEPTH);
  assign room_taken = enable && count_kept < 4'(INGRESS_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      head_ptr <= '0;
      issue_ptr <= '0;
      req_ready <= 1'b0;
    end
    else begin
      if (accept) begin
        tail_ptr <= tail_ptr + 4'd1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 4'd1;
      end
      if (restore) begin
        issue_ptr <= restore_ptr;
      end
      else if (issue_take) begin
        issue_ptr <= issue_ptr + 4'd1;
      end
      req_ready <= accept ? room_taken : room_kept;
    end
  end

  // corrected mode flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      if (!rst_n) begin
        corrected[i] <= 1'b0;
      end
      else if (accept && tail_ptr[2:0] == 3'(i)) begin
        corrected[i] <= 1'b0;
      end
      else if (mark_corrected && mark_ptr == 3'(i)) begin
        corrected[i] <= 1'b1;
      end
    end
  end

  // issue candidate
  assign cand_valid = issue_ptr != tail_ptr;
  assign cand_ptr = issue_ptr;
  assign cand_op = entries[issue_ptr[2:0]].op;
  assign cand_tag = entries[issue_ptr[2:0]].tag;
  assign cand_set = entries[issue_ptr[2:0]].set;
  assign cand_beat = entries[issue_ptr[2:0]].beat;
  assign cand_id = entries[issue_ptr[2:0]].id;
  assign cand_wbuf = entries[issue_ptr[2:0]].wbuf;
  assign cand_corrected = corrected[issue_ptr[2:0]];

endmodule
