module slc_tag_decay
  import slc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clearing,
  input  logic [SET_W-1:0]        clear_row,
  input  logic                    init_done,

  // configuration
  input  logic                    cfg_decay_en,
  input  logic [15:0]             cfg_decay_tick,
  input  logic                    cfg_ret_en,

  // counter writes from l4
  input  logic                    l4_valid,
  input  logic [SET_W-1:0]        l4_set,
  input  logic [WAYS-1:0]         l4_clear,
  input  logic [WAYS-1:0]         l4_stale,

  // a hit or fill in a partition and row group
  input  logic                    fresh_valid,
  input  logic [1:0]              fresh_part,
  input  logic [1:0]              fresh_group,

  // groups with an access between l1 and its bank slot
  input  logic [PARTS*GROUPS-1:0] busy,
  output logic [PARTS*GROUPS-1:0] sleep_group
);

  logic [15:0]             tick_count;
  logic                    step;
  logic [SET_W-1:0]        sweep_set;
  logic                    read_pending;
  logic [SET_W-1:0]        read_set;
  logic                    last_valid;
  logic [SET_W-1:0]        last_set;
  logic [WAYS-1:0]         last_clear;
  logic [WAYS-1:0]         last_stale;
  logic [63:0]             read_data;
  logic [63:0]             swept;
  logic [63:0]             write_data;
  logic [63:0]             write_mask;
  logic [SET_W-1:0]        write_addr;
  logic                    write_enable;
  logic [PARTS-1:0]        set_decayed;
  logic [PARTS-1:0]        accumulated;
  logic [PARTS-1:0]        accumulate_in;
  logic [PARTS*GROUPS-1:0] decayed;
  logic [1:0]              visit_group;

  // sweep timing, against a limit registered from the tick so that the compare starts at flops
  logic [15:0] tick_limit;

  always_ff @(posedge clk) begin
    tick_limit <= (cfg_decay_tick == 16'd0) ? 16'd0 : cfg_decay_tick - 16'd1;
  end

  assign step = init_done && cfg_decay_en && tick_count >= tick_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || !init_done) begin
      tick_count <= '0;
      sweep_set <= '0;
      read_pending <= 1'b0;
    end
    else begin
      if (cfg_decay_en) begin
        tick_count <= step ? 16'd0 : tick_count + 16'd1;
      end
      if (step) begin
        sweep_set <= sweep_set + 7'd1;
      end
      read_pending <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      read_set <= sweep_set;
    end
  end

  // clears landing between the sweep read and its write are merged into it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end
    else begin
      last_valid <= l4_valid;
    end
    last_set <= l4_set;
    last_clear <= l4_clear;
    last_stale <= l4_stale;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [3:0] counter;
      logic       current_hit;
      logic       last_hit;
      counter = read_data[4*w +: 4];
      current_hit = l4_valid && l4_set == read_set;
      last_hit = last_valid && last_set == read_set;
      if (current_hit && l4_stale[w]) begin
        swept[4*w +: 4] = 4'hF;
      end
      else if (current_hit && l4_clear[w]) begin
        swept[4*w +: 4] = 4'h0;
      end
      else if (last_hit && last_stale[w]) begin
        swept[4*w +: 4] = 4'hF;
      end
      else if (last_hit && last_clear[w]) begin
        swept[4*w +: 4] = 4'h0;
      end
      else if (counter == 4'hF) begin
        swept[4*w +: 4] = 4'hF;
      end
      else begin
        swept[4*w +: 4] = counter + 4'd1;
      end
    end
  end

  // write port: clearing, then the sweep, then l4
  always_comb begin
    write_enable = 1'b1;
    write_addr = l4_set;
    write_data = '0;
    write_mask = '0;
    if (clearing) begin
      write_addr = clear_row;
      write_data = '1;
      write_mask = '1;
    end
    else if (read_pending) begin
      write_addr = read_set;
      write_data = swept;
      write_mask = '1;
    end
    else if (l4_valid) begin
      for (int w = 0; w < WAYS; w++) begin
        write_data[4*w +: 4] = {4{l4_stale[w]}};
        write_mask[4*w +: 4] = {4{l4_clear[w] || l4_stale[w]}};
      end
    end
    else begin
      write_enable = 1'b0;
    end
  end

  slc_regfile_decay u_counters (
    .clk(clk),
    .rd_en(step),
    .rd_addr(sweep_set),
    .rd_data(read_data),
    .wr_en(write_enable),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .wr_mask(write_mask)
  );

  // decayed flags per partition and row group
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      set_decayed[p] = swept[16*p +: 16] == 16'hFFFF;
    end
  end

  assign accumulate_in = (read_set[4:0] == 5'd0) ? '1 : accumulated;
  assign visit_group = read_pending ? read_set[6:5] : sweep_set[6:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decayed <= '0;
      accumulated <= '1;
    end
    else begin
      if (read_pending) begin
        for (int p = 0; p < PARTS; p++) begin
          accumulated[p] <= accumulate_in[p] && set_decayed[p];
          if (read_set[4:0] == 5'd31) begin
            decayed[4*p + 32'(read_set[6:5])] <= accumulate_in[p] && set_decayed[p];
          end
        end
      end
      if (fresh_valid) begin
        decayed[4*32'(fresh_part) + 32'(fresh_group)] <= 1'b0;
        if (fresh_group == visit_group) begin
          accumulated[fresh_part] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_group <= '0;
    end
    else begin
      sleep_group <= decayed & {(PARTS*GROUPS){cfg_ret_en}} & ~busy;
    end
  end

endmodule
