module crb_config_regs
  import crb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [7:0]  tag,
  input  logic        update,

  output logic [3:0]  ch_enable,
  output logic        forward,
  output logic        remote_read,
  output logic [63:0] message,
  output logic [31:0] read_data
);

  logic [8:0]  window_base [4];
  logic [23:0] bw_ceiling [4];
  logic [15:0] bw_window [4];

  // address decode
  logic [1:0]  channel;
  logic [2:0]  group;
  logic        per_channel;
  logic        is_enable;
  logic        is_window_base;
  logic        is_mark;
  logic        is_bw_ceiling;
  logic        is_bw_window;
  logic        is_free_count;
  logic        is_bw_read;
  logic        is_bw_write;
  logic        is_extent;

  assign per_channel = address[15:7] == 9'd0 && address[3:2] == 2'd0;
  assign group = address[6:4];
  assign is_enable = address == 16'h0000;
  assign is_window_base = per_channel && group == 3'd1;
  assign is_mark = per_channel && group == 3'd2;
  assign is_bw_ceiling = per_channel && group == 3'd3;
  assign is_bw_window = per_channel && group == 3'd4;
  assign is_free_count = per_channel && group == 3'd5;
  assign is_bw_read = per_channel && group == 3'd6;
  assign is_bw_write = per_channel && group == 3'd7;
  assign is_extent = address[15:12] == 4'h1;
  assign channel = is_extent ? address[11:10] : address[1:0];

  assign remote_read = !write && (is_free_count || is_bw_read || is_bw_write || is_extent);
  assign forward = write ? (is_window_base || is_mark || is_bw_ceiling || is_bw_window) : remote_read;

  // down message
  logic [3:0]  read_register;
  logic [3:0]  write_register;
  logic [23:0] write_value;

  always_comb begin
    read_register = RREG_EXTENT;
    if (is_free_count)
      read_register = RREG_FREE_COUNT;
    else if (is_bw_read)
      read_register = RREG_BW_READ;
    else if (is_bw_write)
      read_register = RREG_BW_WRITE;

    write_register = WREG_WINDOW_BASE;
    write_value = {15'd0, write_data[8:0]};
    if (is_bw_ceiling) begin
      write_register = WREG_BW_CEILING;
      write_value = write_data[23:0];
    end else if (is_bw_window) begin
      write_register = WREG_BW_WINDOW;
      write_value = {8'd0, write_data[15:0]};
    end

    if (!write)
      message = {channel, DN_READ_REG, 36'd0, tag, read_register, is_extent ? address[9:0] : 10'd0};
    else if (is_mark)
      message = {channel, DN_MARK, 37'd0, write_data[20:16], 1'b0, write_data[14:0]};
    else
      message = {channel, DN_WRITE_REG, 30'd0, write_value, write_register};
  end

  // local reads
  always_comb begin
    read_data = 32'd0;
    if (!write) begin
      if (is_enable)
        read_data = {28'd0, ch_enable};
      else if (is_window_base)
        read_data = {23'd0, window_base[channel]};
      else if (is_bw_ceiling)
        read_data = {8'd0, bw_ceiling[channel]};
      else if (is_bw_window)
        read_data = {16'd0, bw_window[channel]};
    end
  end

  // registers and shadow copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_enable <= 4'd0;
      for (int c = 0; c < 4; c++) begin
        window_base[c] <= 9'd0;
        bw_ceiling[c] <= 24'hFFFFFF;
        bw_window[c] <= 16'd1024;
      end
    end else if (update && write) begin
      if (is_enable)
        ch_enable <= write_data[3:0];
      if (is_window_base)
        window_base[channel] <= write_data[8:0];
      if (is_bw_ceiling)
        bw_ceiling[channel] <= write_data[23:0];
      if (is_bw_window)
        bw_window[channel] <= write_data[15:0];
    end
  end

endmodule
