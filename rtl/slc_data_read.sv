module slc_data_read
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // row from the banks, zero from a bank that was not read, registered here
  input  logic                 capture,
  input  logic [511:0]         row_data,
  input  logic [63:0]          row_check,

  // operation of the registered row
  input  logic                 access,
  input  logic                 read,
  input  logic                 merge,
  input  logic                 beat,
  input  logic [ID_W-1:0]      id,
  input  logic [TAG_W-1:0]     tag,
  input  logic [SET_W-1:0]     set,
  input  logic [BEAT_W-1:0]    wdata,
  input  logic [STRB_W-1:0]    wstrb,

  // read one stage later, for its second beat
  input  logic                 read_late,
  input  logic [ID_W-1:0]      id_late,

  // error answer in place of a read
  input  logic                 refuse,
  input  logic                 refuse_late,

  // corrected and merged line
  output logic [511:0]         line_data,
  output logic [7:0]           line_poison,

  output logic                 rd_valid,
  output logic [ID_W-1:0]      rd_id,
  output logic [BEAT_W-1:0]    rd_data,
  output logic                 rd_last,
  output logic                 rd_err,

  output logic                 err_valid,
  output logic                 err_fatal,
  output logic [LINE_W-1:0]    err_line
);

  logic         raw_clock;
  logic         line_clock;
  logic [63:0]  row_computed;
  logic [511:0] raw_data;
  logic [63:0]  raw_check;
  logic [63:0]  raw_computed;
  logic [63:0]  syndrome;
  logic [511:0] corrected_data;
  logic [7:0]   corrected;
  logic [7:0]   uncorrectable;
  logic [511:0] merged_data;
  logic [7:0]   covered;
  logic         event_error;
  logic         event_fatal;
  logic [LINE_W-1:0] event_line;

  // row register
  slc_clock_gate u_raw_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(raw_clock)
  );

  // check bits of the data are computed before the row register, which splits the syndrome over two cycles
  for (genvar w = 0; w < 8; w++) begin : g_row_word
    slc_ecc72_encode u_encode (
      .data(row_data[64*w +: 64]),
      .check(row_computed[8*w +: 8])
    );
  end

  always_ff @(posedge raw_clock) begin
    raw_data <= row_data;
    raw_check <= row_check;
    raw_computed <= row_computed;
  end

  // correction
  assign syndrome = raw_computed ^ raw_check;

  for (genvar w = 0; w < 8; w++) begin : g_word
    slc_ecc72_decode u_decode (
      .data_in(raw_data[64*w +: 64]),
      .syndrome(syndrome[8*w +: 8]),
      .data(corrected_data[64*w +: 64]),
      .corrected(corrected[w]),
      .uncorrectable(uncorrectable[w])
    );
  end

  // byte merge of the write beat
  always_comb begin
    merged_data = corrected_data;
    covered = '0;
    for (int w = 0; w < 8; w++) begin
      if (merge && beat == w[2]) begin
        covered[w] = &wstrb[8*(w%4) +: 8];
        for (int b = 0; b < 8; b++) begin
          if (wstrb[8*(w%4) + b]) begin
            merged_data[64*w + 8*b +: 8] = wdata[64*(w%4) + 8*b +: 8];
          end
        end
      end
    end
  end

  slc_clock_gate u_line_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(line_clock)
  );

  // a bad word keeps its poison unless the write replaced all of it
  always_ff @(posedge line_clock) begin
    line_data <= merged_data;
    line_poison <= uncorrectable & ~covered;
  end

  // read port, zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      rd_err <= 1'b0;
    end
    else begin
      rd_valid <= read | read_late | refuse | refuse_late;
      rd_last <= read_late | refuse_late;
      rd_err <= refuse | refuse_late | (read_late ? |line_poison[7:4] : (read & |uncorrectable[3:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (read_late) begin
      rd_data <= line_data[511:256];
      rd_id <= id_late;
    end
    else if (read) begin
      rd_data <= corrected_data[255:0];
      rd_id <= id;
    end
    else if (refuse_late) begin
      rd_data <= '0;
      rd_id <= id_late;
    end
    else if (refuse) begin
      rd_data <= '0;
      rd_id <= id;
    end
    else begin
      rd_data <= '0;
      rd_id <= '0;
    end
  end

  // one report per row, uncorrectable first, a cycle after the correction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_error <= 1'b0;
      event_fatal <= 1'b0;
      err_valid <= 1'b0;
      err_fatal <= 1'b0;
    end
    else begin
      event_error <= access & |(corrected | uncorrectable);
      event_fatal <= access & |uncorrectable;
      err_valid <= event_error;
      err_fatal <= event_fatal;
    end
  end

  always_ff @(posedge clk) begin
    event_line <= {tag, set ^ tag[6:0]};
    err_line <= event_line;
  end

endmodule
