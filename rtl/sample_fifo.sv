// Gray-pointer FIFO carrying ADC sample pairs from clk_adc into clk_core.
module sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,        // adc and core resets combined, released in clk_adc
  input  logic [15:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        test_mode,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [15:0] rd_data,
  output logic        restart,
  output logic        overflow_sync
);

  logic [15:0] storage [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [2:0]  idle_count;
  logic        writer_ready;
  logic        reader_ready_sync;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        write_accept;
  logic        overflow;
  logic        pointer_clear;
  logic        ready_set;
  logic        reader_ready;
  logic        reader_active;
  logic        writer_ready_sync;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic        read_accept;

  // WRITE SIDE
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_accept = writer_ready & ~full;
  assign write_binary_next = write_binary + 4'd1;

  // The pointer moves to zero only after writer_ready has been low for four cycles, so the
  // reader has already stopped looking at it when several Gray bits change at once.
  assign pointer_clear = ~writer_ready & (idle_count == 3'd4);
  assign ready_set = ~writer_ready & (idle_count == 3'd5) & reader_ready_sync;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      idle_count <= 3'd0;
    end else if (~writer_ready & (idle_count != 3'd5)) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      writer_ready <= 1'b0;
    end else if (ready_set) begin
      writer_ready <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (pointer_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      storage[write_binary[2:0]] <= wr_data;
    end
  end

  // Every clk_adc cycle brings a pair, so a full FIFO drops one.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow <= 1'b0;
    end else if (writer_ready & full) begin
      overflow <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(1)) u_sync_reader_ready (
    .clk       (wr_clk),
    .rst_n     (wr_rst_n),
    .test_mode (test_mode),
    .data_in   (reader_ready),
    .data_out  (reader_ready_sync)
  );

  sync_2ff #(.WIDTH(4)) u_sync_read_gray (
    .clk       (wr_clk),
    .rst_n     (wr_rst_n),
    .test_mode (test_mode),
    .data_in   (read_gray),
    .data_out  (read_gray_sync)
  );

  // READ SIDE

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reader_ready <= 1'b0;
    end else begin
      reader_ready <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(1)) u_sync_writer_ready (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .test_mode (test_mode),
    .data_in   (writer_ready),
    .data_out  (writer_ready_sync)
  );

  sync_2ff #(.WIDTH(4)) u_sync_write_gray (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .test_mode (test_mode),
    .data_in   (write_gray),
    .data_out  (write_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_overflow (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .test_mode (test_mode),
    .data_in   (overflow),
    .data_out  (overflow_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reader_active <= 1'b0;
    end else begin
      reader_active <= writer_ready_sync;
    end
  end

  // Restart comes one cycle before the first pair can be valid.
  assign restart = writer_ready_sync & ~reader_active;
  assign rd_valid = writer_ready_sync & reader_active & (read_gray != write_gray_sync);
  assign read_accept = rd_pop & rd_valid;
  assign read_binary_next = read_binary + 4'd1;
  assign rd_data = storage[read_binary[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (~reader_active) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // ASSERTIONS
  logic write_checks_off;
  logic read_checks_off;

  assign write_checks_off = ~wr_rst_n;
  assign read_checks_off = ~rd_rst_n;

  // Implications are written as disjunctions, which Icarus can also read
  write_gray_one_bit: assert property (@(posedge wr_clk) disable iff (write_checks_off)
    !(writer_ready & $past(writer_ready)) || $onehot0(write_gray ^ $past(write_gray)));
  write_only_when_ready: assert property (@(posedge wr_clk) disable iff (write_checks_off)
    !write_accept || writer_ready);
  write_starts_at_zero: assert property (@(posedge wr_clk) disable iff (write_checks_off)
    !$rose(writer_ready) || (write_binary == 4'd0));
  read_gray_one_bit: assert property (@(posedge rd_clk) disable iff (read_checks_off)
    !(reader_active & $past(reader_active)) || $onehot0(read_gray ^ $past(read_gray)));
  read_empty_while_writer_down: assert property (@(posedge rd_clk) disable iff (read_checks_off)
    writer_ready_sync || ~rd_valid);
  read_starts_at_zero: assert property (@(posedge rd_clk) disable iff (read_checks_off)
    !$rose(reader_active) || (read_binary == 4'd0));
  pop_only_when_valid: assert property (@(posedge rd_clk) disable iff (read_checks_off)
    !rd_pop || rd_valid);

endmodule
