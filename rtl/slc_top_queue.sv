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
  logic [PTR_W-1:0]       ptr_if_ready;
  logic [PTR_W-1:0]       ptr_if_waiting;
  logic [COUNT_W-1:0]     count_if_ready;
  logic [COUNT_W-1:0]     count_if_waiting;
  logic [STORE_DEPTH-1:0] open_if_ready;
  logic [STORE_DEPTH-1:0] open_if_waiting;
  logic [STORE_DEPTH-1:0] write_open;
  logic                   pop;
  logic                   head_open;
  logic                   head_from_store;
  logic                   head_from_push;
  logic                   store_write;
  logic                   store_read;
  logic [WIDTH-1:0]       entry [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0]       store_head;
  logic [WIDTH-1:0]       head_next;
  logic [WIDTH-1:0]       head_if_waiting;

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

  // open entry
  // the entry under the write pointer is free unless the store is full, so it takes the push data in every
  // cycle and keeps it only when the pointer moves on; its clock gate then sees flops of this level alone.
  // The next open entry is prepared for both outcomes of out_ready.
  assign ptr_if_ready = (push_valid && !stored_empty) ? write_ptr_next : write_ptr;
  assign ptr_if_waiting = (push_valid && out_valid) ? write_ptr_next : write_ptr;
  assign count_if_ready = count_moved;
  assign count_if_waiting = out_valid ? count_kept : count_moved;

  always_comb begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      open_if_ready[i] = (count_if_ready != COUNT_W'(STORE_DEPTH)) && (ptr_if_ready == PTR_W'(i));
      open_if_waiting[i] = (count_if_waiting != COUNT_W'(STORE_DEPTH)) && (ptr_if_waiting == PTR_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_open <= STORE_DEPTH'(1);
    end
    else begin
      write_open <= out_ready ? open_if_ready : open_if_waiting;
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    slc_clock_gate u_gate (
      .clk(clk),
      .enable(write_open[i]),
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
  // it loads through a multiplexer rather than a clock gate, because out_ready decides the load. The payload
  // means nothing while out_valid is low, so an empty head loads in every cycle and out_ready selects alone.
  assign head_next = stored_empty ? push_data : store_head;
  assign head_if_waiting = out_valid ? out_data : head_next;

  always_ff @(posedge clk) begin
    out_data <= out_ready ? head_next : head_if_waiting;
  end

endmodule
