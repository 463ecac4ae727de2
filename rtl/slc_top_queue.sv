module slc_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  localparam int STORE_DEPTH = DEPTH - 1,
  localparam int PTR_W = $clog2(STORE_DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push_valid,
  input  logic [WIDTH-1:0]   push_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,

  output logic [COUNT_W-1:0] count
);

  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [COUNT_W-1:0]     stored_count;
  logic                   stored_empty;
  logic [COUNT_W-1:0]     count_kept;
  logic [COUNT_W-1:0]     count_moved;
  logic [PTR_W-1:0]       write_ptr_next;
  logic [PTR_W-1:0]       read_ptr_next;
  logic                   pop;
  logic                   head_open;
  logic                   head_from_store;
  logic                   head_from_push;
  logic                   store_write;
  logic                   store_read;
  logic [WIDTH-1:0]       entry [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0]       store_head;
  logic                   head_clk;

  // the head register drives the port, and a push into an empty queue goes straight to it
  assign pop = out_valid && out_ready;
  assign head_open = !out_valid || pop;
  assign stored_empty = (stored_count == '0);
  assign head_from_store = head_open && !stored_empty;
  assign head_from_push = head_open && stored_empty && push_valid;
  assign store_write = push_valid && !head_from_push;
  assign store_read = head_from_store;

  // next values are prepared from flops, so that out_ready only selects among them
  assign count_kept = stored_count + COUNT_W'(push_valid);
  assign count_moved = stored_empty ? '0 : stored_count + COUNT_W'(push_valid) - 1'b1;
  assign write_ptr_next = (write_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_ptr_next = (read_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored_count <= '0;
      out_valid <= 1'b0;
    end
    else begin
      if (store_write) begin
        write_ptr <= write_ptr_next;
      end
      if (store_read) begin
        read_ptr <= read_ptr_next;
      end
      stored_count <= head_open ? count_moved : count_kept;
      if (head_open) begin
        out_valid <= !stored_empty || push_valid;
      end
    end
  end

  assign count = stored_count + COUNT_W'(out_valid);

  // entries, one clock gate each
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    slc_clock_gate u_gate (
      .clk(clk),
      .enable(store_write && (write_ptr == PTR_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        store_head = entry[i];
      end
    end
  end

  // head register
  slc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_from_store || head_from_push),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // the choice depends on flops only, so out_ready reaches no more than the clock gate
  always_ff @(posedge head_clk) begin
    out_data <= (stored_count != '0) ? store_head : push_data;
  end

endmodule
