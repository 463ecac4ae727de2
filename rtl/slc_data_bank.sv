module slc_data_bank (
  input  logic         clk,
  input  logic         rst_n,
  // the partition's reset pin, which holds the memories' retention assertion off from the first cycle
  input  logic         pin_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   retention,

  // access at the next edge; a write is a fill row and always comes with access_valid
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_row,
  input  logic [511:0] access_data,
  input  logic [63:0]  access_check,

  // row read at the last edge, zero when this bank was not read
  output logic [511:0] read_data,
  output logic [63:0]  read_check,

  // merged row entering a write register at the next edge
  input  logic         land_valid,
  input  logic [7:0]   land_row,
  input  logic [511:0] land_data,
  input  logic [63:0]  land_check,

  output logic         drain,
  output logic [3:0]   awake_groups
);

  logic [2:0]   occupied;
  logic [2:0]   live;
  logic [7:0]   entry_row [3];
  logic [511:0] entry_data [3];
  logic [63:0]  entry_check [3];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic         read_access;
  logic [8:0]   macro_pick;
  logic [2:0]   entry_pick [9];

  logic [2:0]   newest;
  logic [2:0]   middle;
  logic [2:0]   match;
  logic         land_match;
  logic         fill;
  logic         pop;
  logic         drain_write;
  logic [2:0]   bypass;
  logic [2:0]   land_entry;
  logic [2:0]   entry_clock;
  logic [7:0]   head_row;
  logic [511:0] head_data;
  logic [63:0]  head_check;

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_row;
  logic [511:0] macro_write_data;
  logic [63:0]  macro_write_check;
  logic [575:0] macro_read;
  logic [575:0] entry_read [3];
  logic [575:0] picked;

  // one-hot pointers; entries by age
  assign newest = {tail[0], tail[2:1]};
  assign middle = {newest[0], newest[2:1]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      match[i] = occupied[i] & live[i] & (entry_row[i] == access_row);
    end
  end

  assign land_match = land_valid & (land_row == access_row);
  assign fill = access_valid & access_write;

  // newest matching row, counting the row that lands at the access edge
  always_comb begin
    if (land_match) begin
      bypass = tail;
    end
    else if (|(match & newest)) begin
      bypass = newest;
    end
    else if (|(match & middle)) begin
      bypass = middle;
    end
    else begin
      bypass = match & tail;
    end
  end

  // oldest entry drains when the bank is idle; a dropped entry leaves at once
  assign pop = |(occupied & head) & (~|(live & head) | ~access_valid);
  assign drain_write = pop & |(live & head);
  assign land_entry = land_valid ? tail : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      live <= '0;
      head <= 3'b001;
      tail <= 3'b001;
      drain <= 1'b0;
    end
    else begin
      for (int i = 0; i < 3; i++) begin
        if (fill && entry_row[i] == access_row) begin
          live[i] <= 1'b0;
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (pop && head[i]) begin
          occupied[i] <= 1'b0;
        end
        if (land_entry[i]) begin
          occupied[i] <= 1'b1;
          live[i] <= ~(fill & (land_row == access_row));
        end
      end
      if (pop) begin
        head <= {head[1:0], head[2]};
      end
      if (land_valid) begin
        tail <= {tail[1:0], tail[2]};
      end
      drain <= pop;
    end
  end

  // read source per 64-bit group of the row, one copy per group so that each sits beside its gates
  assign read_access = access_valid & ~access_write;

  for (genvar g = 0; g < 9; g++) begin : g_pick
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_pick[g] <= 1'b0;
        entry_pick[g] <= '0;
      end
      else begin
        macro_pick[g] <= read_access & ~|bypass;
        entry_pick[g] <= read_access ? bypass : 3'b000;
      end
    end
  end

  // write registers
  for (genvar i = 0; i < 3; i++) begin : g_entry
    slc_clock_gate u_gate (
      .clk(clk),
      .enable(land_entry[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [7:0]   row;
    logic [511:0] data;
    logic [63:0]  check;

    always_ff @(posedge entry_clock[i]) begin
      row <= land_row;
      data <= land_data;
      check <= land_check;
    end

    assign entry_row[i] = row;
    assign entry_data[i] = data;
    assign entry_check[i] = check;
  end

  // groups that a held row keeps awake
  always_comb begin
    awake_groups = '0;
    for (int i = 0; i < 3; i++) begin
      if (occupied[i] && live[i]) begin
        awake_groups[entry_row[i][7:6]] = 1'b1;
      end
    end
  end

  always_comb begin
    head_row = '0;
    head_data = '0;
    head_check = '0;
    for (int i = 0; i < 3; i++) begin
      if (head[i]) begin
        head_row = head_row | entry_row[i];
        head_data = head_data | entry_data[i];
        head_check = head_check | entry_check[i];
      end
    end
  end

  // macro port, idle in reset
  assign macro_enable = rst_n & (access_valid | drain_write);
  assign macro_write = access_write | ~access_valid;
  assign macro_row = access_valid ? access_row : head_row;
  assign macro_write_data = access_write ? access_data : head_data;
  assign macro_write_check = access_write ? access_check : head_check;

  for (genvar m = 0; m < 4; m++) begin : g_data
    slc_sram_data u_sram (
      .clk(clk),
      .rst_n(pin_rst_n),
      .enable(macro_enable),
      .write(macro_write),
      .row(macro_row),
      .write_data(macro_write_data[128*m +: 128]),
      .read_data(macro_read[128*m +: 128]),
      .retention(retention)
    );
  end

  slc_sram_check u_check (
    .clk(clk),
    .rst_n(pin_rst_n),
    .enable(macro_enable),
    .write(macro_write),
    .row(macro_row),
    .write_data(macro_write_check),
    .read_data(macro_read[575:512]),
    .retention(retention)
  );

  // read data with the bypass
  for (genvar i = 0; i < 3; i++) begin : g_entry_read
    assign entry_read[i] = {entry_check[i], entry_data[i]};
  end

  for (genvar g = 0; g < 9; g++) begin : g_read
    assign picked[64*g +: 64] = ({64{macro_pick[g]}} & macro_read[64*g +: 64])
                              | ({64{entry_pick[g][0]}} & entry_read[0][64*g +: 64])
                              | ({64{entry_pick[g][1]}} & entry_read[1][64*g +: 64])
                              | ({64{entry_pick[g][2]}} & entry_read[2][64*g +: 64]);
  end

  assign read_data = picked[511:0];
  assign read_check = picked[575:512];

endmodule
