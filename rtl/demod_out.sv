// Channel-bit words for the demodulator, packed from each sync mark.
module demod_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [1:0]  dec_bits,        // final NRZ bits, [0] older
  input  logic        format,          // 0 DVD, 1 CD
  output logic [15:0] demod_data,      // oldest bit in 15
  output logic        demod_valid,
  output logic        demod_sync,
  output logic [15:0] frame_count,
  output logic        sync_missed
);

  localparam int DVD_FRAME = 1488;
  localparam int CD_FRAME = 588;
  localparam int WINDOW = 8;           // largest accepted distance of a mark from its due bit
  localparam int MISSES = 3;           // flywheel restarts in a row that reopen the search
  localparam int DEPTH = 24 + WINDOW;

  logic             clk_pair;
  logic             clk_frame;
  logic             clk_data;
  logic             last_bit;
  logic [DEPTH-1:0] channel;           // NRZI bits, oldest at the top
  logic [WINDOW-1:0] scheduled;        // accepted marks, bit i beside channel[24+i]
  logic             acquired;          // a mark accepted since reset
  logic [1:0]       missed;            // flywheel restarts since the last accepted mark
  logic             aligned;           // a restart has reached the packing bits
  logic             active_format;
  logic [10:0]      position;          // bits since the last restart, at channel[23]
  logic [15:0]      word;
  logic [4:0]       fill;
  logic             word_sync;

  logic        mark0;
  logic        mark1;
  logic [10:0] frame_length;
  logic        inside0;
  logic        inside1;
  logic        searching0;
  logic        searching1;
  logic        accept0;
  logic        accept1;
  logic        due0;                   // channel[23] lies WINDOW bits past the due bit
  logic        due1;
  logic        flywheel0;
  logic        flywheel1;
  logic        found;
  logic        restart0;
  logic        restart1;
  logic [15:0] next_word;
  logic [4:0]  next_fill;
  logic        next_word_sync;
  logic [10:0] next_position;
  logic        emit;
  logic [15:0] emit_data;
  logic        emit_sync;

  // Window c(k) .. c(k+22), c(k) in bit 22: DVD 14T run, CD two 11T runs
  function automatic logic is_mark(input logic [22:0] window, input logic cd);
    if (cd)
      is_mark = (window == 23'b1_0000000000_1_0000000000_1);
    else
      is_mark = (window[22:8] == 15'b1_0000000000000_1);
  endfunction

  // MARK DETECTION
  // Marks are found WINDOW bits ahead of the packing bits, so that the flywheel can wait for
  // a late mark and still restart at the due bit.
  assign mark0 = is_mark(channel[23:1], active_format);
  assign mark1 = is_mark(channel[22:0], active_format);

  // SYNC PROTECTION
  // Once a mark is accepted, the next one is accepted only within WINDOW bits of its due
  // bit. The search opens again after MISSES flywheel restarts in a row.
  assign frame_length = active_format ? 11'(CD_FRAME) : 11'(DVD_FRAME);
  assign inside0 = (position >= frame_length - 11'(WINDOW)) && (position <= frame_length + 11'(WINDOW));
  assign inside1 = (position >= frame_length - 11'(WINDOW + 1)) && (position <= frame_length + 11'(WINDOW - 1));
  assign searching0 = !acquired || (missed == 2'(MISSES));
  assign accept0 = mark0 && (searching0 || inside0);
  assign flywheel0 = due0 && !mark0;
  assign searching1 = (searching0 && !accept0) || (flywheel0 && (missed == 2'(MISSES - 1)));
  assign accept1 = mark1 && (searching1 || (inside1 && !accept0 && !flywheel0));
  assign flywheel1 = due1 && !mark0 && !mark1;
  assign found = accept0 || accept1 || flywheel0 || flywheel1;

  always_comb begin
    next_position = position + 11'd2;
    if (accept0)
      next_position = 11'd2;
    if (flywheel0)
      next_position = 11'(WINDOW + 2);
    if (accept1)
      next_position = 11'd1;
    if (flywheel1)
      next_position = 11'(WINDOW + 1);
  end

  // FLYWHEEL
  // A flywheel restart is decided when the detection bit is WINDOW bits past the due bit,
  // which is the bit being packed at that moment.
  assign restart0 = scheduled[WINDOW-1] || flywheel0;
  assign restart1 = scheduled[WINDOW-2] || flywheel1;

  // PACKING
  // A restart sends the part-filled word with zeros below its bits and starts a flagged
  // word with the restart bit in bit 15.
  always_comb begin
    next_word = word;
    next_fill = fill;
    next_word_sync = word_sync;
    emit = 1'b0;
    emit_data = '0;
    emit_sync = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if ((j == 0) ? restart0 : restart1) begin
        if (next_fill != 5'd0) begin
          emit = aligned;
          emit_data = next_word;
          emit_sync = next_word_sync;
        end
        next_word = '0;
        next_fill = '0;
        next_word_sync = 1'b1;
      end
      next_word[4'd15 - next_fill[3:0]] = channel[DEPTH-1-j];
      next_fill = next_fill + 5'd1;
      if (next_fill == 5'd16) begin
        emit = aligned;
        emit_data = next_word;
        emit_sync = next_word_sync;
        next_word = '0;
        next_fill = '0;
        next_word_sync = 1'b0;
      end
    end
  end

  // PAIR REGISTERS
  // The gate is open during reset, so that a reset held from power-up still clears the group.
  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (dec_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      last_bit <= 1'b0;
      channel <= '0;
      scheduled <= '0;
      acquired <= 1'b0;
      missed <= '0;
      aligned <= 1'b0;
      active_format <= 1'b0;
      position <= '0;
      word <= '0;
      fill <= '0;
      word_sync <= 1'b0;
      due0 <= 1'b0;
      due1 <= 1'b0;
    end else begin
      last_bit <= dec_bits[1];
      channel <= {channel[DEPTH-3:0], dec_bits[0] ^ last_bit, dec_bits[1] ^ dec_bits[0]};
      scheduled <= {scheduled[WINDOW-3:0], accept0, accept1};
      acquired <= acquired || accept0 || accept1;
      if (accept0 || accept1)
        missed <= '0;
      else if ((flywheel0 || flywheel1) && (missed != 2'(MISSES)))
        missed <= missed + 2'd1;
      aligned <= aligned || restart0 || restart1;
      if (!acquired || found)
        active_format <= format;
      position <= next_position;
      word <= next_word;
      fill <= next_fill;
      word_sync <= next_word_sync;
      due0 <= acquired && !found && (position == frame_length + 11'(WINDOW - 2));
      due1 <= acquired && !found && (position == frame_length + 11'(WINDOW - 3));
    end
  end

  // FRAME COUNT
  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      ((dec_valid & (accept0 | accept1)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n)
      frame_count <= '0;
    else
      frame_count <= frame_count + 16'd1;
  end

  // OUTPUT REGISTERS
  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (dec_valid & emit),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_data) begin
    demod_data <= emit_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_valid <= 1'b0;
      demod_sync <= 1'b0;
      sync_missed <= 1'b0;
    end else begin
      demod_valid <= dec_valid && emit;
      demod_sync <= dec_valid && emit && emit_sync;
      sync_missed <= dec_valid && (flywheel0 || flywheel1);
    end
  end

endmodule
