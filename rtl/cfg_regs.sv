// Configuration and status registers, served to the ring node by request and acknowledge.
module cfg_regs #(
  parameter int          TAPS              = 11,
  parameter logic [7:0]  LOOP_GAIN_RESET   = 8'h58,
  parameter logic [7:0]  ADAPT_GAIN_RESET  = 8'h82
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic               request,            // clk_ring
  input  logic [7:0]         request_address,    // clk_ring hold registers
  input  logic [15:0]        request_data,
  input  logic               request_write,
  output logic               acknowledge,
  output logic [15:0]        response_data,      // hold register, no reset
  output logic               core_ready,
  input  logic               ring_ready,         // clk_ring

  output logic               run,
  output logic               format,
  output logic               lms_enable,
  output logic               ref_enable,
  output logic [3:0]         kp_shift,
  output logic [3:0]         ki_shift,
  output logic [3:0]         lms_shift,
  output logic [3:0]         ref_shift,

  input  logic               locked,
  input  logic               fifo_overflow,      // status sources, pulses or levels
  input  logic               fifo_restart,
  input  logic               tag_error,
  input  logic               sync_missed,
  input  logic [15:0]        nco_step,
  input  logic [15:0]        loop_freq,
  input  logic [15:0]        frame_count,

  output logic               tap_write_enable,
  output logic [3:0]         tap_write_index,
  output logic [15:0]        tap_write_data,
  input  logic [TAPS*16-1:0] tap_values,

  output logic               level_write_enable,
  output logic [3:0]         level_write_index,
  output logic [15:0]        level_write_data,
  input  logic [12*16-1:0]   level_values
);

  localparam logic [15:0] ID_VALUE      = 16'h5052;
  localparam logic [3:0]  CONTROL_RESET = 4'hD;
  localparam int          LEVELS        = 12;

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h02;
  localparam logic [7:0] ADDRESS_LOOP_GAIN   = 8'h03;
  localparam logic [7:0] ADDRESS_ADAPT_GAIN  = 8'h04;
  localparam logic [7:0] ADDRESS_NCO_STEP    = 8'h05;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_LOOP_FREQ   = 8'h07;

  // CROSSINGS
  // The request passes four flops and ring_ready two, so a fall of ring_ready is seen here
  // before the fall of the request that went with it. Neither synchronizer is reset by the core
  // reset: after release they already show the ring's real levels.
  logic request_middle;
  logic request_sync;
  logic request_seen;
  logic ring_ready_sync;

  sync_2ff u_sync_request_first (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .data_in   (request),
    .data_out  (request_middle)
  );

  sync_2ff u_sync_request_second (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .data_in   (request_middle),
    .data_out  (request_sync)
  );

  sync_2ff u_sync_ring_ready (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .data_in   (ring_ready),
    .data_out  (ring_ready_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // HANDSHAKE
  // After a core reset, core_ready rises only once ring_ready has been seen low, which the node
  // drives low in the same cycle that it drops every request taken before the reset, and then
  // the request is seen low. So nothing from before the reset is served after it.
  logic start;
  logic pending;
  logic perform;
  logic armed;

  assign start = request_sync && !request_seen && core_ready && ring_ready_sync && !pending && !acknowledge;
  assign perform = pending && ring_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      core_ready <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!ring_ready_sync) begin
        armed <= 1'b1;
      end
      if (armed && !request_sync) begin
        core_ready <= 1'b1;
      end
      pending <= start;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_sync || !ring_ready_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // COMMAND CAPTURE
  logic        command_clk;
  logic [7:0]  command_address;
  logic [15:0] command_data;
  logic        command_write;

  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_address <= request_address;
    command_data <= request_data;
    command_write <= request_write;
  end

  // DECODE
  // The ring node answers unmapped addresses itself, so none arrives here
  logic       tap_hit;
  logic       level_hit;
  logic [3:0] index;
  logic       write_now;

  assign index = command_address[3:0];
  assign tap_hit = command_address[7:4] == 4'h1;
  assign level_hit = command_address[7:4] == 4'h2;
  assign write_now = perform && command_write;

  // READ
  logic [15:0] tap_read;
  logic [15:0] level_read;
  logic [15:0] read_value;
  logic [15:0] control_value;
  logic [15:0] status_value;
  logic [7:0]  loop_gain;
  logic [7:0]  adapt_gain;
  logic [4:1]  sticky;

  always_comb begin
    tap_read = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (index == 4'(k)) begin
        tap_read = tap_values[16*k +: 16];
      end
    end
  end

  always_comb begin
    level_read = '0;
    for (int p = 0; p < LEVELS; p++) begin
      if (index == 4'(p)) begin
        level_read = level_values[16*p +: 16];
      end
    end
  end

  assign control_value = {12'd0, ref_enable, lms_enable, format, run};
  assign status_value = {11'd0, sticky, locked};

  always_comb begin
    read_value = '0;
    if (tap_hit) begin
      read_value = tap_read;
    end else if (level_hit) begin
      read_value = level_read;
    end else begin
      case (command_address)
        ADDRESS_ID:          read_value = ID_VALUE;
        ADDRESS_CONTROL:     read_value = control_value;
        ADDRESS_STATUS:      read_value = status_value;
        ADDRESS_LOOP_GAIN:   read_value = {8'd0, loop_gain};
        ADDRESS_ADAPT_GAIN:  read_value = {8'd0, adapt_gain};
        ADDRESS_NCO_STEP:    read_value = nco_step;
        ADDRESS_FRAME_COUNT: read_value = frame_count;
        ADDRESS_LOOP_FREQ:   read_value = loop_freq;
        default:             read_value = '0;
      endcase
    end
  end

  // Response stays stable while acknowledge is high
  logic response_clk;

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {ref_enable, lms_enable, format, run} <= CONTROL_RESET;
    end else if (write_now && command_address == ADDRESS_CONTROL) begin
      {ref_enable, lms_enable, format, run} <= command_data[3:0];
    end
  end

  // GAINS
  // Plain enables here: a gated flop would miss its reset value in a two-state simulation that
  // starts in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_gain <= LOOP_GAIN_RESET;
      adapt_gain <= ADAPT_GAIN_RESET;
    end else if (write_now) begin
      if (command_address == ADDRESS_LOOP_GAIN) begin
        loop_gain <= command_data[7:0];
      end
      if (command_address == ADDRESS_ADAPT_GAIN) begin
        adapt_gain <= command_data[7:0];
      end
    end
  end

  assign kp_shift = loop_gain[3:0];
  assign ki_shift = loop_gain[7:4];
  assign lms_shift = adapt_gain[3:0];
  assign ref_shift = adapt_gain[7:4];

  // STATUS
  // Every source sets its bit on a rising edge, because the overflow and tag error inputs stay
  // high once set and would otherwise defeat the write-one-to-clear. A hardware set wins over a
  // clear in the same cycle.
  logic [4:1] source;
  logic [4:1] source_seen;
  logic [4:1] sticky_set;
  logic [4:1] sticky_clear;

  assign source = {sync_missed, tag_error, fifo_restart, fifo_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_seen <= 4'd0;
    end else begin
      source_seen <= source;
    end
  end

  assign sticky_set = source & ~source_seen;
  assign sticky_clear = (write_now && command_address == ADDRESS_STATUS) ? command_data[4:1] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  // ACCUMULATOR WRITES
  // Index and data come straight from the command registers, which hold until the next access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write_enable <= 1'b0;
      level_write_enable <= 1'b0;
    end else begin
      tap_write_enable <= write_now && tap_hit && index < 4'(TAPS);
      level_write_enable <= write_now && level_hit;
    end
  end

  assign tap_write_index = index;
  assign tap_write_data = command_data;
  assign level_write_index = index;
  assign level_write_data = command_data;

endmodule
