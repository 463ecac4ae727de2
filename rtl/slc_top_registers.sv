module slc_top_registers
  import slc_pkg::*;
#(
  localparam int CONFIG_W = 35,
  localparam int STATUS_W = 81
) (
  input  logic                hclk,
  input  logic                hrst_n,

  // AHB-Lite
  input  logic                hsel,
  // byte lanes, the sequential bit of htrans and the upper data bits select or hold nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [31:0]         hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,

  // configuration to the core domain
  output logic                config_req,
  output logic [CONFIG_W-1:0] config_data,
  input  logic                config_ack_core,

  // status from the core domain
  input  logic                status_req_core,
  input  logic [STATUS_W-1:0] status_data_core,
  output logic                status_ack,

  // reset state of each domain
  output logic                host_resetting,
  input  logic                core_resetting_core,
  output logic                core_reset_seen
);

  logic        transfer;
  logic [1:0]  stall;
  logic        write_q;
  logic [9:0]  word_q;
  logic [1:0]  reset_delay;
  logic        config_ack;
  logic        status_req;

  logic [1:0]  ctrl;
  logic [15:0] decay_tick;
  logic        inject_data;
  logic        inject_double;
  logic        inject_persist;
  logic [2:0]  inject_word;
  logic [6:0]  inject_bit;
  logic        arm_write;
  logic        arm_value;
  logic        clear_corrected;
  logic        clear_uncorrectable;
  logic        pending;

  logic        write_ctrl;
  logic        write_tick;
  logic        write_count;
  logic        write_inject;
  logic        send;

  logic [15:0] ret_status;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [31:0] error_line;
  logic        inject_armed;

  // crossing synchronizers
  slc_sync #(.WIDTH(3)) u_sync (
    .clk(hclk),
    .d({config_ack_core, status_req_core, core_resetting_core}),
    .q({config_ack, status_req, core_reset_seen})
  );

  // address phase
  // it is taken in reset too, because the synchronized reset ends two or three cycles after the pin: a
  // transfer in those cycles gets two wait states and completes once the registers are out of reset
  assign transfer = hsel && hready && htrans[1];

  always_ff @(posedge hclk) begin
    if (hready) begin
      write_q <= transfer && hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      word_q <= haddr[11:2];
    end
    else if (!hrst_n && hready) begin
      word_q <= '0;
    end
  end

  always_ff @(posedge hclk) begin
    stall <= {stall[0], !hrst_n && transfer};
  end

  assign hreadyout = (stall == 2'b00);

  // data phase writes
  assign write_ctrl = write_q && hreadyout && (word_q == REG_CTRL[11:2]);
  assign write_tick = write_q && hreadyout && (word_q == REG_DECAY_TICK[11:2]);
  assign write_count = write_q && hreadyout && (word_q == REG_ECC_COUNT[11:2]);
  assign write_inject = write_q && hreadyout && (word_q == REG_ECC_INJECT[11:2]);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl <= '0;
      decay_tick <= 16'd1024;
      inject_data <= 1'b0;
      inject_double <= 1'b0;
      inject_persist <= 1'b0;
      inject_word <= '0;
      inject_bit <= '0;
    end
    else begin
      if (write_ctrl) begin
        ctrl <= hwdata[1:0];
      end
      if (write_tick) begin
        decay_tick <= (hwdata[15:0] == 16'd0) ? 16'd1 : hwdata[15:0];
      end
      if (write_inject) begin
        inject_data <= hwdata[1];
        inject_double <= hwdata[2];
        inject_persist <= hwdata[3];
        inject_word <= hwdata[6:4];
        inject_bit <= hwdata[14:8];
      end
    end
  end

  // the handshake is held idle for three cycles past the end of a reset of this domain,
  // so that the core domain sees the reset before it sees the request toggle move
  always_ff @(posedge hclk) begin
    reset_delay <= {reset_delay[0], !hrst_n};
    host_resetting <= !hrst_n || (reset_delay != 2'b00);
  end

  // sending to the core domain
  // arm and the count clears are events, sent once, in the first transfer after the write
  assign send = pending && (config_req == config_ack) && !host_resetting && !core_reset_seen;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      arm_write <= 1'b1;
      arm_value <= 1'b0;
      clear_corrected <= 1'b0;
      clear_uncorrectable <= 1'b0;
      pending <= 1'b1;
    end
    else begin
      if (write_inject) begin
        arm_write <= 1'b1;
        arm_value <= hwdata[0];
      end
      else if (send) begin
        arm_write <= 1'b0;
      end
      clear_corrected <= (clear_corrected && !send) || (write_count && hwdata[0]);
      clear_uncorrectable <= (clear_uncorrectable && !send) || (write_count && hwdata[16]);
      pending <= (pending && !send) || write_ctrl || write_tick || write_inject || write_count || core_reset_seen;
    end
  end

  always_ff @(posedge hclk) begin
    if (host_resetting || core_reset_seen) begin
      config_req <= 1'b0;
    end
    else if (send) begin
      config_req <= !config_req;
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      config_data <= {clear_uncorrectable, clear_corrected, arm_value, arm_write, inject_bit, inject_word,
                      inject_persist, inject_double, inject_data, decay_tick, ctrl};
    end
  end

  // status from the core domain, taken whenever it changes hands
  always_ff @(posedge hclk) begin
    if (host_resetting || core_reset_seen) begin
      status_ack <= 1'b0;
    end
    else if (status_req != status_ack) begin
      status_ack <= status_req;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ret_status <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      error_line <= '0;
      inject_armed <= 1'b0;
    end
    else if ((status_req != status_ack) && !host_resetting && !core_reset_seen) begin
      {inject_armed, error_line, uncorrectable_count, corrected_count, ret_status} <= status_data_core;
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    case (word_q)
      REG_ID[11:2]: hrdata = ID_VALUE;
      REG_CTRL[11:2]: hrdata = {30'd0, ctrl};
      REG_DECAY_TICK[11:2]: hrdata = {16'd0, decay_tick};
      REG_RET_STATUS[11:2]: hrdata = {16'd0, ret_status};
      REG_ECC_COUNT[11:2]: hrdata = {uncorrectable_count, corrected_count};
      REG_ECC_ADDR[11:2]: hrdata = error_line;
      REG_ECC_INJECT[11:2]: hrdata = {17'd0, inject_bit, 1'b0, inject_word, inject_persist, inject_double,
                                      inject_data, inject_armed};
      default: hrdata = '0;
    endcase
  end

endmodule
