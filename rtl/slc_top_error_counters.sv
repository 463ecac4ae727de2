module slc_top_error_counters
  import slc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // reports of the tag partition and the four data partitions
  input  logic [PARTS:0]          err_valid,
  input  logic [PARTS:0]          err_fatal,
  input  logic [(PARTS+1)*LINE_W-1:0] err_line,

  // clears from the registers
  input  logic                    clear_corrected,
  input  logic                    clear_uncorrectable,

  output logic [15:0]             corrected_count,
  output logic [15:0]             uncorrectable_count,
  output logic [LINE_W-1:0]       last_line
);

  localparam int SOURCES = PARTS + 1;

  logic [SOURCES-1:0]        valid_q;
  logic [SOURCES-1:0]        fatal_q;
  logic [LINE_W-1:0]         line_q [SOURCES];
  logic [2:0]                corrected_events;
  logic [2:0]                uncorrectable_events;
  logic [16:0]               corrected_sum;
  logic [16:0]               uncorrectable_sum;
  logic                      any_event;
  logic [LINE_W-1:0]         event_line;

  // report registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end
    else begin
      valid_q <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    fatal_q <= err_fatal;
    for (int s = 0; s < SOURCES; s++) begin
      line_q[s] <= err_line[s*LINE_W +: LINE_W];
    end
  end

  // events of this cycle
  always_comb begin
    corrected_events = '0;
    uncorrectable_events = '0;
    any_event = 1'b0;
    event_line = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      corrected_events = corrected_events + 3'(valid_q[s] && !fatal_q[s]);
      uncorrectable_events = uncorrectable_events + 3'(valid_q[s] && fatal_q[s]);
      if (valid_q[s]) begin
        any_event = 1'b1;
        event_line = line_q[s];
      end
    end
  end

  // saturating counts, a clear takes effect before this cycle's events
  assign corrected_sum = (clear_corrected ? 17'd0 : {1'b0, corrected_count}) + 17'(corrected_events);
  assign uncorrectable_sum = (clear_uncorrectable ? 17'd0 : {1'b0, uncorrectable_count}) + 17'(uncorrectable_events);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      last_line <= '0;
    end
    else begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
      if (any_event) begin
        last_line <= event_line;
      end
    end
  end

endmodule
