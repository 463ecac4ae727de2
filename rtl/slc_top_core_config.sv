module slc_top_core_config
  import slc_pkg::*;
#(
  localparam int CONFIG_W = 35,
  localparam int STATUS_W = 81
) (
  input  logic                clk,
  input  logic                rst_n,

  // configuration from the register block
  input  logic                config_req_host,
  input  logic [CONFIG_W-1:0] config_data_host,
  output logic                config_ack,

  // status to the register block
  output logic                status_req,
  output logic [STATUS_W-1:0] status_data,
  input  logic                status_ack_host,

  // reset state of each domain
  input  logic                host_resetting_host,
  output logic                core_resetting,
  input  logic                core_reset_seen_host,

  // status sources
  input  logic [PARTS*GROUPS-1:0] ret_status,
  input  logic [15:0]         corrected_count,
  input  logic [15:0]         uncorrectable_count,
  input  logic [LINE_W-1:0]   error_line,

  // core copies
  output logic                cfg_decay_en,
  output logic                cfg_ret_en,
  output logic [15:0]         cfg_decay_tick,
  output logic                cfg_inject_arm,
  output logic                cfg_inject_data,
  output logic                cfg_inject_double,
  output logic                cfg_inject_persist,
  output logic [2:0]          cfg_inject_word,
  output logic [6:0]          cfg_inject_bit,
  input  logic                inject_done,
  output logic                clear_corrected,
  output logic                clear_uncorrectable
);

  logic        config_req;
  logic        status_ack;
  logic        host_resetting;
  logic        core_reset_seen;
  logic        accept;
  logic        quiet;

  logic [1:0]  sent_ctrl;
  logic [15:0] sent_decay_tick;
  logic        sent_inject_data;
  logic        sent_inject_double;
  logic        sent_inject_persist;
  logic [2:0]  sent_inject_word;
  logic [6:0]  sent_inject_bit;
  logic        sent_arm_write;
  logic        sent_arm_value;
  logic        rearm;
  logic        sent_clear_corrected;
  logic        sent_clear_uncorrectable;

  // crossing synchronizers
  slc_sync #(.WIDTH(4)) u_sync (
    .clk(clk),
    .d({config_req_host, status_ack_host, host_resetting_host, core_reset_seen_host}),
    .q({config_req, status_ack, host_resetting, core_reset_seen})
  );

  // a core reset is held until the register block has seen it, and the handshakes stay idle until that
  // acknowledgement is gone again, so no request from before the reset is taken after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_resetting <= 1'b1;
    end
    else if (core_reset_seen) begin
      core_resetting <= 1'b0;
    end
  end

  assign quiet = !core_resetting && !core_reset_seen && !host_resetting;

  // configuration from the register block
  assign accept = quiet && (config_req != config_ack);

  assign {sent_clear_uncorrectable, sent_clear_corrected, sent_arm_value, sent_arm_write, sent_inject_bit,
          sent_inject_word, sent_inject_persist, sent_inject_double, sent_inject_data, sent_decay_tick,
          sent_ctrl} = config_data_host;

  always_ff @(posedge clk) begin
    if (!rst_n || !quiet) begin
      config_ack <= 1'b0;
    end
    else if (accept) begin
      config_ack <= config_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_decay_en <= 1'b0;
      cfg_ret_en <= 1'b0;
      cfg_decay_tick <= 16'd1024;
      cfg_inject_data <= 1'b0;
      cfg_inject_double <= 1'b0;
      cfg_inject_persist <= 1'b0;
      cfg_inject_word <= '0;
      cfg_inject_bit <= '0;
      clear_corrected <= 1'b0;
      clear_uncorrectable <= 1'b0;
    end
    else begin
      if (accept) begin
        {cfg_ret_en, cfg_decay_en} <= sent_ctrl;
        cfg_decay_tick <= sent_decay_tick;
        cfg_inject_data <= sent_inject_data;
        cfg_inject_double <= sent_inject_double;
        cfg_inject_persist <= sent_inject_persist;
        cfg_inject_word <= sent_inject_word;
        cfg_inject_bit <= sent_inject_bit;
      end
      clear_corrected <= accept && sent_clear_corrected;
      clear_uncorrectable <= accept && sent_clear_uncorrectable;
    end
  end

  // the arm bit is cleared in the cycle after the injection was used, unless persistent.
  // a write drops it for one cycle before the new value, so the tag partition takes a rewrite as a new arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject_arm <= 1'b0;
      rearm <= 1'b0;
    end
    else if (accept && sent_arm_write) begin
      cfg_inject_arm <= 1'b0;
      rearm <= sent_arm_value;
    end
    else if (rearm) begin
      cfg_inject_arm <= 1'b1;
      rearm <= 1'b0;
    end
    else if (inject_done && !cfg_inject_persist) begin
      cfg_inject_arm <= 1'b0;
    end
  end

  // status to the register block, sent again as soon as the last one is taken
  always_ff @(posedge clk) begin
    if (!rst_n || !quiet) begin
      status_req <= 1'b0;
    end
    else if (status_req == status_ack) begin
      status_req <= !status_req;
    end
  end

  always_ff @(posedge clk) begin
    if (quiet && (status_req == status_ack)) begin
      status_data <= {cfg_inject_arm, error_line, uncorrectable_count, corrected_count, ret_status};
    end
  end

endmodule
