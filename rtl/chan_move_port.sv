module chan_move_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         active,

  input  logic         read_request,
  input  logic         write_request,
  input  logic [23:0]  request_sector,
  input  logic [4:0]   request_length,
  output logic         read_idle,
  output logic         write_idle,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  output logic         up_valid,
  output logic [256:0] up_beat,
  input  logic         up_pop,

  output logic         write_done,
  output logic         move_valid,
  output logic         move_write,
  output logic [4:0]   move_length,

  output logic         ch_cmd_valid,
  output logic         ch_cmd_write,
  output logic [23:0]  ch_cmd_sector,
  output logic [4:0]   ch_cmd_len,
  input  logic         ch_cmd_ready,
  input  logic         ch_rd_valid,
  input  logic [255:0] ch_rd_data,
  input  logic         ch_rd_last,
  output logic         ch_rd_ready,
  output logic         ch_wr_valid,
  output logic [255:0] ch_wr_data,
  output logic         ch_wr_last,
  input  logic         ch_wr_ready
);

  typedef enum logic [1:0] {
    MOVE_IDLE,
    MOVE_PENDING,
    MOVE_ISSUED,
    MOVE_DATA
  } move_state_t;

  move_state_t read_state;
  move_state_t write_state;
  logic [23:0] read_sector;
  logic [4:0]  read_length;
  logic [23:0] write_sector;
  logic [4:0]  write_length;
  logic        write_last_loaded;

  assign read_idle = read_state == MOVE_IDLE;
  assign write_idle = write_state == MOVE_IDLE;

  // command register at the pins
  logic command_load;
  logic command_taken;
  logic load_read;
  logic load_write;

  assign command_load = !ch_cmd_valid || ch_cmd_ready;
  assign command_taken = ch_cmd_valid && ch_cmd_ready;
  assign load_read = command_load && read_state == MOVE_PENDING;
  assign load_write = command_load && !load_read && write_state == MOVE_PENDING;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ch_cmd_valid <= 1'b0;
    end else if (command_load) begin
      ch_cmd_valid <= load_read || load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ch_cmd_write <= 1'b0;
    else if (load_read || load_write)
      ch_cmd_write <= load_write;
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      ch_cmd_sector <= read_sector;
      ch_cmd_len <= read_length;
    end else if (load_write) begin
      ch_cmd_sector <= write_sector;
      ch_cmd_len <= write_length;
    end
  end

  // own moves for the bandwidth counters
  always_ff @(posedge clk) begin
    if (!rst_n)
      move_valid <= 1'b0;
    else
      move_valid <= command_taken;
  end

  always_ff @(posedge clk) begin
    move_write <= ch_cmd_write;
    move_length <= ch_cmd_len;
  end

  // read data pins
  logic         read_valid_q;
  logic [256:0] read_beat_q;
  logic         read_last_q;
  logic         read_hold;
  logic         read_held;
  logic         read_arrival;
  logic [1:0]   skid_count;
  logic         skid_full;
  logic [1:0]   skid_next;

  // the pin register is the third buffer place, so it holds while the skid is full
  assign read_hold = read_valid_q && skid_full;
  assign read_last_q = read_beat_q[256];
  assign read_arrival = read_valid_q && !read_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_held <= 1'b0;
    end else begin
      read_valid_q <= (ch_rd_valid && ch_rd_ready) || read_hold;
      read_held <= read_hold;
    end
  end

  crb_gated_register #(
    .WIDTH(257)
  ) u_read_pins (
    .clk(clk),
    .scan_en(scan_en),
    .enable(!read_hold),
    .d({ch_rd_last, ch_rd_data}),
    .q(read_beat_q)
  );

  // three beats cover the ready register and the pin register
  chan_fifo #(
    .WIDTH(257),
    .DEPTH(2)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(read_valid_q && !skid_full),
    .push_data(read_beat_q),
    .pop(up_pop),
    .valid(up_valid),
    .head(up_beat),
    .full(skid_full),
    .count(skid_count)
  );

  assign skid_next = skid_count + 2'(read_valid_q) - 2'(up_pop);

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      ch_rd_ready <= 1'b0;
    else
      ch_rd_ready <= active && read_state == MOVE_ISSUED && {1'b0, skid_next} + {2'b0, ch_rd_ready} < 3'd3;
  end

  // read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= MOVE_IDLE;
    end else begin
      case (read_state)
        MOVE_IDLE:
          if (read_request)
            read_state <= MOVE_PENDING;
        MOVE_PENDING:
          if (load_read)
            read_state <= MOVE_ISSUED;
        default:
          if (read_arrival && read_last_q)
            read_state <= MOVE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && read_idle) begin
      read_sector <= request_sector;
      read_length <= request_length;
    end
  end

  // write sequence, beats only after the command has transferred
  logic         beat_take;
  logic         output_free;
  logic         hold_valid;
  logic [256:0] hold_beat;
  logic         write_done_now;

  assign beat_ready = !hold_valid && write_state == MOVE_DATA && !write_last_loaded;
  assign beat_take = beat_ready && beat_valid;
  assign output_free = !ch_wr_valid || ch_wr_ready;
  assign write_done_now = ch_wr_valid && ch_wr_ready && ch_wr_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_done <= 1'b0;
    else
      write_done <= write_done_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= MOVE_IDLE;
      write_last_loaded <= 1'b0;
    end else begin
      case (write_state)
        MOVE_IDLE:
          if (write_request)
            write_state <= MOVE_PENDING;
        MOVE_PENDING:
          if (load_write)
            write_state <= MOVE_ISSUED;
        MOVE_ISSUED:
          if (command_taken && ch_cmd_write)
            write_state <= MOVE_DATA;
        default: begin
          if (beat_take && beat_last)
            write_last_loaded <= 1'b1;
          if (write_done_now) begin
            write_state <= MOVE_IDLE;
            write_last_loaded <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_request && write_idle) begin
      write_sector <= request_sector;
      write_length <= request_length;
    end
  end

  // write data pins with a holding register, so that ch_wr_ready stays at the pins
  logic output_load;
  logic hold_load;
  logic output_clk;
  logic hold_clk;

  assign output_load = output_free && (hold_valid || beat_take);
  assign hold_load = !output_free && beat_take;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      ch_wr_valid <= 1'b0;
    else if (output_free)
      ch_wr_valid <= hold_valid || beat_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (output_free)
      hold_valid <= hold_valid && beat_take;
    else if (beat_take)
      hold_valid <= 1'b1;
  end

  crb_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    ch_wr_data <= (hold_beat[255:0] & {256{hold_valid}}) | (beat_data & {256{beat_take}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ch_wr_last <= 1'b0;
    else if (output_load)
      ch_wr_last <= (hold_beat[256] && hold_valid) || (beat_last && beat_take);
  end

  crb_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load || (output_free && hold_valid && beat_take)),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= {beat_last, beat_data};
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  no_beat_while_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !read_hold || !(ch_rd_valid && ch_rd_ready));
  no_stray_beat: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !read_arrival || read_state == MOVE_ISSUED);
  write_done_in_data: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !write_done_now || write_state == MOVE_DATA);
`endif

endmodule
