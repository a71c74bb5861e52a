module chan_bw_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ch_bw_valid,
  input  logic        ch_bw_write,
  input  logic [4:0]  ch_bw_sectors,

  input  logic        move_valid,
  input  logic        move_write,
  input  logic [4:0]  move_length,

  input  logic        ceiling_write,
  input  logic        window_write,
  input  logic [23:0] write_value,

  output logic [23:0] read_total,
  output logic [23:0] write_total,
  output logic        over_ceiling
);

  logic        report_valid;
  logic        report_write;
  logic [4:0]  report_sectors;
  logic [23:0] ceiling;
  logic [15:0] window_length;
  logic [15:0] window_cycle;
  logic [23:0] read_count;
  logic [23:0] write_count;
  logic [5:0]  read_add;
  logic [5:0]  write_add;
  logic        window_end;
  logic [24:0] total;

  // traffic report pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      report_valid <= 1'b0;
    else
      report_valid <= ch_bw_valid;
  end

  always_ff @(posedge clk) begin
    report_write <= ch_bw_write;
    report_sectors <= ch_bw_sectors;
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ceiling <= 24'hffffff;
      window_length <= 16'd1024;
    end else begin
      if (ceiling_write)
        ceiling <= write_value;
      if (window_write)
        window_length <= write_value[15:0] < 16'd16 ? 16'd16 : write_value[15:0];
    end
  end

  // window counts
  assign read_add = (report_valid && !report_write ? {1'b0, report_sectors} : 6'd0)
                  + (move_valid && !move_write ? {1'b0, move_length} : 6'd0);
  assign write_add = (report_valid && report_write ? {1'b0, report_sectors} : 6'd0)
                   + (move_valid && move_write ? {1'b0, move_length} : 6'd0);
  assign window_end = window_cycle >= window_length - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_cycle <= 16'd0;
      read_count <= 24'd0;
      write_count <= 24'd0;
      read_total <= 24'd0;
      write_total <= 24'd0;
    end else if (window_end) begin
      window_cycle <= 16'd0;
      read_count <= 24'd0;
      write_count <= 24'd0;
      read_total <= read_count + 24'(read_add);
      write_total <= write_count + 24'(write_add);
    end else begin
      window_cycle <= window_cycle + 16'd1;
      read_count <= read_count + 24'(read_add);
      write_count <= write_count + 24'(write_add);
    end
  end

  // ceiling state for the next window
  assign total = {1'b0, read_total} + {1'b0, write_total};

  always_ff @(posedge clk) begin
    if (!rst_n)
      over_ceiling <= 1'b0;
    else
      over_ceiling <= total > {1'b0, ceiling};
  end

endmodule
