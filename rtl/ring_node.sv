// Register ring node: forwards frames and serves this node's accesses through cfg_regs.
module ring_node #(
  parameter logic [7:0] NODE_ADDRESS = 8'h50
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        request,
  output logic [7:0]  request_address,           // hold registers, no reset
  output logic [15:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,               // clk_core
  input  logic [15:0] response_data,             // clk_core, stable while acknowledge is high
  input  logic        core_ready,                // clk_core
  output logic        ring_ready
);

  localparam logic [7:0] STATUS_DONE    = 8'h81;
  localparam logic [7:0] STATUS_RESET   = 8'h82;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h83;
  localparam logic [7:0] STATUS_ERROR   = 8'h84;

  // Answer code carried with byte 2: 0 pass, 1 unknown command or address, 2 core in reset,
  // 3 busy, 4 and 5 taken with transaction tag 0 and 1
  localparam logic [2:0] CODE_PASS    = 3'd0;
  localparam logic [2:0] CODE_ERROR   = 3'd1;
  localparam logic [2:0] CODE_RESET   = 3'd2;
  localparam logic [2:0] CODE_BUSY    = 3'd3;

  // CROSSINGS
  // These synchronizers follow the core's levels through a ring reset, so the node knows the
  // handshake state from its first cycle after release.
  logic core_ready_sync;
  logic acknowledge_sync;

  sync_2ff u_sync_core_ready (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .data_in   (core_ready),
    .data_out  (core_ready_sync)
  );

  sync_2ff u_sync_acknowledge (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .data_in   (acknowledge),
    .data_out  (acknowledge_sync)
  );

  // ring_ready also falls while the core is seen in reset, in the same cycle that every request
  // from before is dropped; cfg_regs waits for that before it becomes ready again
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      active <= 1'b1;
      ring_ready <= core_ready_sync;
    end
  end

  // INPUT STAGE
  // The forwarding path and the frame parser have no reset: frames keep passing while the node
  // is in reset, and a frame that starts in the first cycle after release is parsed whole.
  logic [7:0] in_data;
  logic       in_frame;
  logic [2:0] in_index;                          // byte number of in_data within its frame
  logic       frame_mine;
  logic       frame_command_ok;
  logic       frame_write;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
  end

  always_ff @(posedge clk) begin
    if (ring_in_frame && in_frame) begin
      if (in_index != 3'd7) begin
        in_index <= in_index + 3'd1;
      end
    end else begin
      in_index <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_frame && in_index == 3'd0) begin
      frame_mine <= in_data == NODE_ADDRESS;
    end
    if (in_frame && in_index == 3'd1) begin
      frame_command_ok <= in_data[7:1] == 7'd0;
      frame_write <= in_data[0];
    end
  end

  // ACCEPTANCE
  logic       current_tag;                       // tag of the newest accepted frame
  logic       accepted;                          // input frame was taken, bytes 3 and 4 follow
  logic       wanted;                            // request waits for the handshake to be idle
  logic [1:0] wait_count;
  logic       address_byte;
  logic       address_mapped;
  logic       accept;
  logic       raise;
  logic [2:0] in_code;

  assign address_byte = in_frame && in_index == 3'd2 && frame_mine && active;

  // Same map as cfg_regs, so an unmapped address is answered without a request
  always_comb begin
    case (in_data[7:4])
      4'h0:    address_mapped = in_data[3:0] <= 4'h7;
      4'h1:    address_mapped = in_data[3:0] != 4'hF;
      4'h2:    address_mapped = in_data[3:0] <= 4'hB;
      default: address_mapped = 1'b0;
    endcase
  end

  always_comb begin
    in_code = CODE_PASS;
    if (address_byte) begin
      if (!frame_command_ok || !address_mapped) begin
        in_code = CODE_ERROR;
      end else if (!core_ready_sync) begin
        in_code = CODE_RESET;
      end else if (request) begin
        in_code = CODE_BUSY;
      end else begin
        in_code = {2'b10, ~current_tag};
      end
    end
  end

  assign accept = in_code[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tag <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (accept) begin
        current_tag <= ~current_tag;
      end
      accepted <= accept || (accepted && in_frame && in_index != 3'd4 && core_ready_sync);
    end
  end

  // HOLD REGISTERS
  // Loaded only while the request is low, and an accepted frame keeps it low until byte 4 is in.
  logic load_address;
  logic load_data_high;
  logic load_data_low;
  logic address_clk;
  logic data_high_clk;
  logic data_low_clk;

  assign load_address = accept;
  assign load_data_high = accepted && frame_write && in_index == 3'd3 && in_frame;
  assign load_data_low = accepted && frame_write && in_index == 3'd4 && in_frame;

  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (load_address),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_gate_data_high (
    .clk         (clk),
    .enable      (load_data_high),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  clock_gate u_gate_data_low (
    .clk         (clk),
    .enable      (load_data_low),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= in_data;
    request_write <= frame_write;
  end

  logic [7:0] data_high;
  logic [7:0] data_low;

  always_ff @(posedge data_high_clk) begin
    data_high <= in_data;
  end

  always_ff @(posedge data_low_clk) begin
    data_low <= in_data;
  end

  assign request_data = {data_high, data_low};

  // HANDSHAKE
  // A read asks right after byte 2, a write after byte 4. A request may wait three cycles for
  // the previous handshake to finish. Later its answer could miss the frame, so it is dropped
  // and the frame leaves with 0x83. A new frame taken, or core_ready low at any time after the
  // frame was taken, also drops it.
  logic answer_taken;

  assign raise = wanted && !request && !acknowledge_sync && core_ready_sync && !accept;
  assign answer_taken = request && acknowledge_sync && core_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      wanted <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      if (request) begin
        if (!core_ready_sync || acknowledge_sync) begin
          request <= 1'b0;
        end
      end else if (raise) begin
        request <= 1'b1;
      end

      if (accept) begin
        wanted <= !frame_write;
        wait_count <= 2'd0;
      end else if (load_data_low) begin
        wanted <= core_ready_sync;
        wait_count <= 2'd0;
      end else if (raise || wait_count == 2'd2 || !core_ready_sync) begin
        wanted <= 1'b0;
      end else if (wanted) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  // ANSWERS
  // One entry per tag, so a late answer for one frame never overwrites the next one's.
  logic [1:0]  answer_valid;
  logic [1:0]  answer_load;
  logic [15:0] answer_data_0;
  logic [15:0] answer_data_1;
  logic        answer_clk_0;
  logic        answer_clk_1;

  assign answer_load[0] = answer_taken && !current_tag;
  assign answer_load[1] = answer_taken && current_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (accept && in_code[0] == 1'(entry)) begin
          answer_valid[entry] <= 1'b0;
        end else if (answer_load[entry]) begin
          answer_valid[entry] <= 1'b1;
        end
      end
    end
  end

  clock_gate u_gate_answer_0 (
    .clk         (clk),
    .enable      (answer_load[0]),
    .test_enable (scan_en),
    .gated_clk   (answer_clk_0)
  );

  clock_gate u_gate_answer_1 (
    .clk         (clk),
    .enable      (answer_load[1]),
    .test_enable (scan_en),
    .gated_clk   (answer_clk_1)
  );

  always_ff @(posedge answer_clk_0) begin
    answer_data_0 <= response_data;
  end

  always_ff @(posedge answer_clk_1) begin
    answer_data_1 <= response_data;
  end

  // FORWARDING PIPELINE
  // Stages 1 to 7 carry the byte, its frame bit and the answer code of byte 2. The output
  // register is stage 8, so every byte leaves eight cycles after it was sampled.
  localparam int LAST = 7;

  logic [7:0] pipe_data  [1:LAST];
  logic       pipe_frame [1:LAST];
  logic [2:0] pipe_code  [1:LAST];

  always_ff @(posedge clk) begin
    pipe_data[1] <= in_data;
    pipe_frame[1] <= in_frame;
    pipe_code[1] <= in_code;
    for (int stage = 2; stage <= LAST; stage++) begin
      pipe_data[stage] <= pipe_data[stage-1];
      pipe_frame[stage] <= pipe_frame[stage-1];
      pipe_code[stage] <= pipe_code[stage-1];
    end
  end

  // OUTPUT STAGE
  logic [2:0] out_index;                         // byte number at the last pipeline stage
  logic [2:0] out_code;                          // code of the frame's byte 2
  logic       out_read;
  logic       out_answered;                      // read answer seen when byte 3 left
  logic       out_tag;
  logic       out_byte3;
  logic       out_byte4;
  logic       out_byte5;
  logic       answer_ready;
  logic [7:0] status;
  logic [7:0] out_next;
  logic [15:0] answer_data;                      // entry of the frame at the output

  always_ff @(posedge clk) begin
    if (pipe_frame[LAST-1] && pipe_frame[LAST]) begin
      if (out_index != 3'd7) begin
        out_index <= out_index + 3'd1;
      end
    end else begin
      out_index <= 3'd0;
    end
  end

  assign out_tag = out_code[0];
  assign answer_data = out_tag ? answer_data_1 : answer_data_0;
  assign out_byte3 = pipe_frame[LAST] && out_index == 3'd3 && out_code != CODE_PASS;
  assign out_byte4 = pipe_frame[LAST] && out_index == 3'd4 && out_code != CODE_PASS;
  assign out_byte5 = pipe_frame[LAST] && out_index == 3'd5 && out_code != CODE_PASS;
  assign answer_ready = out_code[2] && answer_valid[out_tag];

  always_ff @(posedge clk) begin
    if (pipe_frame[LAST] && out_index == 3'd0) begin
      out_code <= CODE_PASS;
    end else if (pipe_frame[LAST] && out_index == 3'd2) begin
      out_code <= pipe_code[LAST];
    end
    if (pipe_frame[LAST] && out_index == 3'd1) begin
      out_read <= pipe_data[LAST] == 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_answered <= 1'b0;
    end else if (out_byte3) begin
      out_answered <= answer_ready;
    end
  end

  always_comb begin
    status = STATUS_TIMEOUT;
    case (out_code)
      CODE_ERROR:   status = STATUS_ERROR;
      CODE_RESET:   status = STATUS_RESET;
      CODE_BUSY:    status = STATUS_TIMEOUT;
      default: begin
        if (out_read ? out_answered : answer_ready) begin
          status = STATUS_DONE;
        end
      end
    endcase
  end

  always_comb begin
    out_next = pipe_data[LAST];
    if (out_byte3 && out_read) begin
      out_next = 8'h00;
      if (answer_ready) begin
        out_next = answer_data[15:8];
      end
    end
    if (out_byte4 && out_read) begin
      out_next = 8'h00;
      if (out_answered) begin
        out_next = answer_data[7:0];
      end
    end
    if (out_byte5) begin
      out_next = status;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_next;
    ring_out_frame <= pipe_frame[LAST];
  end

endmodule
