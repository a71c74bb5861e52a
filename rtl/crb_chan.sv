module crb_chan #(
  parameter int SEARCH_WIDTH = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic [1:0]   part_id,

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
  input  logic         ch_wr_ready,
  input  logic         ch_bw_valid,
  input  logic         ch_bw_write,
  input  logic [4:0]   ch_bw_sectors,

  output logic         up_msg_valid,
  output logic [63:0]  up_msg_data,
  input  logic         up_msg_credit,
  output logic         up_dat_valid,
  output logic [255:0] up_dat_data,
  output logic         up_dat_last,
  input  logic         up_dat_credit,
  input  logic         dn_msg_valid,
  input  logic [63:0]  dn_msg_data,
  output logic         dn_msg_credit,
  input  logic         dn_dat_valid,
  input  logic [255:0] dn_dat_data,
  input  logic         dn_dat_last,
  output logic         dn_dat_credit,

  input  logic         nbr_up_msg_valid,
  input  logic [63:0]  nbr_up_msg_data,
  output logic         nbr_up_msg_credit,
  input  logic         nbr_up_dat_valid,
  input  logic [255:0] nbr_up_dat_data,
  input  logic         nbr_up_dat_last,
  output logic         nbr_up_dat_credit,
  output logic         nbr_dn_msg_valid,
  output logic [63:0]  nbr_dn_msg_data,
  input  logic         nbr_dn_msg_credit,
  output logic         nbr_dn_dat_valid,
  output logic [255:0] nbr_dn_dat_data,
  output logic         nbr_dn_dat_last,
  input  logic         nbr_dn_dat_credit
);

  // scan chains are stitched in the layout
  assign scan_out = 6'd0;

  // reset and initialization
  logic       rst_n_int;
  logic       port_rst_n;
  logic [1:0] channel;
  logic       active;
  logic       runs_clearing;
  logic       extents_clearing;

  crb_reset_pipe u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(rst_n_int),
    .port_rst_n(port_rst_n)
  );

  always_ff @(posedge clk) begin
    channel <= part_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_int)
      active <= 1'b0;
    else if (!runs_clearing && !extents_clearing)
      active <= 1'b1;
  end

  // links
  logic         own_msg_valid;
  logic [63:0]  own_msg_data;
  logic         own_msg_ready;
  logic         own_beat_valid;
  logic [255:0] own_beat_data;
  logic         own_beat_last;
  logic         own_beat_ready;
  logic         own_up_valid;
  logic [63:0]  own_up_data;
  logic         own_up_ready;
  logic         status_valid;
  logic [63:0]  status_data;
  logic         status_taken;
  logic         own_read_valid;
  logic [256:0] own_read_beat;
  logic         own_read_pop;

  chan_relay u_relay (
    .clk(clk),
    .rst_n(rst_n_int),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .active(active),
    .part_id(channel),
    .own_msg_valid(own_msg_valid),
    .own_msg_data(own_msg_data),
    .own_msg_ready(own_msg_ready),
    .own_beat_valid(own_beat_valid),
    .own_beat_data(own_beat_data),
    .own_beat_last(own_beat_last),
    .own_beat_ready(own_beat_ready),
    .own_up_valid(own_up_valid),
    .own_up_data(own_up_data),
    .own_up_ready(own_up_ready),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_taken(status_taken),
    .own_read_valid(own_read_valid),
    .own_read_beat(own_read_beat),
    .own_read_pop(own_read_pop),
    .up_msg_valid(up_msg_valid),
    .up_msg_data(up_msg_data),
    .up_msg_credit(up_msg_credit),
    .up_dat_valid(up_dat_valid),
    .up_dat_data(up_dat_data),
    .up_dat_last(up_dat_last),
    .up_dat_credit(up_dat_credit),
    .dn_msg_valid(dn_msg_valid),
    .dn_msg_data(dn_msg_data),
    .dn_msg_credit(dn_msg_credit),
    .dn_dat_valid(dn_dat_valid),
    .dn_dat_data(dn_dat_data),
    .dn_dat_last(dn_dat_last),
    .dn_dat_credit(dn_dat_credit),
    .nbr_up_msg_valid(nbr_up_msg_valid),
    .nbr_up_msg_data(nbr_up_msg_data),
    .nbr_up_msg_credit(nbr_up_msg_credit),
    .nbr_up_dat_valid(nbr_up_dat_valid),
    .nbr_up_dat_data(nbr_up_dat_data),
    .nbr_up_dat_last(nbr_up_dat_last),
    .nbr_up_dat_credit(nbr_up_dat_credit),
    .nbr_dn_msg_valid(nbr_dn_msg_valid),
    .nbr_dn_msg_data(nbr_dn_msg_data),
    .nbr_dn_msg_credit(nbr_dn_msg_credit),
    .nbr_dn_dat_valid(nbr_dn_dat_valid),
    .nbr_dn_dat_data(nbr_dn_dat_data),
    .nbr_dn_dat_last(nbr_dn_dat_last),
    .nbr_dn_dat_credit(nbr_dn_dat_credit)
  );

  // message decoder
  logic        run_push;
  logic [2:0]  run_kind;
  logic [4:0]  run_size;
  logic [7:0]  run_tag;
  logic [3:0]  run_tried;
  logic        run_compactor;
  logic [23:0] run_position;
  logic        run_full;
  logic        run_busy;
  logic        run_rsp_valid;
  logic [63:0] run_rsp_data;
  logic [15:0] free_count;
  logic        extent_push;
  logic        extent_read;
  logic [9:0]  extent_index;
  logic [15:0] extent_live;
  logic [15:0] extent_chunk;
  logic [7:0]  extent_tag;
  logic        extent_full;
  logic        extent_rsp_valid;
  logic [63:0] extent_rsp_data;
  logic        ceiling_write;
  logic        window_write;
  logic [23:0] write_value;
  logic [23:0] read_total;
  logic [23:0] write_total;
  logic        over_ceiling;
  logic        move_read;
  logic        move_write;
  logic [23:0] move_sector;
  logic [4:0]  move_length;
  logic        read_idle;
  logic        write_idle;
  logic        write_done;

  chan_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n_int),
    .scan_en(scan_en),
    .active(active),
    .part_id(channel),
    .msg_valid(own_msg_valid),
    .msg_data(own_msg_data),
    .msg_ready(own_msg_ready),
    .run_push(run_push),
    .run_kind(run_kind),
    .run_size(run_size),
    .run_tag(run_tag),
    .run_tried(run_tried),
    .run_compactor(run_compactor),
    .run_position(run_position),
    .run_full(run_full),
    .run_busy(run_busy),
    .run_rsp_valid(run_rsp_valid),
    .run_rsp_data(run_rsp_data),
    .free_count(free_count),
    .extent_push(extent_push),
    .extent_read(extent_read),
    .extent_index(extent_index),
    .extent_live(extent_live),
    .extent_chunk(extent_chunk),
    .extent_tag(extent_tag),
    .extent_full(extent_full),
    .extent_rsp_valid(extent_rsp_valid),
    .extent_rsp_data(extent_rsp_data),
    .ceiling_write(ceiling_write),
    .window_write(window_write),
    .write_value(write_value),
    .read_total(read_total),
    .write_total(write_total),
    .over_ceiling(over_ceiling),
    .move_read(move_read),
    .move_write(move_write),
    .move_sector(move_sector),
    .move_length(move_length),
    .read_idle(read_idle),
    .write_idle(write_idle),
    .write_done(write_done),
    .up_valid(own_up_valid),
    .up_data(own_up_data),
    .up_ready(own_up_ready),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_taken(status_taken)
  );

  // free-sector bitmap and run allocator
  chan_run_allocator #(
    .SEARCH_WIDTH(SEARCH_WIDTH)
  ) u_runs (
    .clk(clk),
    .rst_n(rst_n_int),
    .scan_en(scan_en),
    .part_id(channel),
    .op_push(run_push),
    .op_kind(run_kind),
    .op_size(run_size),
    .op_tag(run_tag),
    .op_tried(run_tried),
    .op_compactor(run_compactor),
    .op_position(run_position),
    .op_full(run_full),
    .rsp_valid(run_rsp_valid),
    .rsp_data(run_rsp_data),
    .clearing(runs_clearing),
    .busy(run_busy),
    .free_count(free_count)
  );

  // extent occupancy table
  chan_extent_table u_extents (
    .clk(clk),
    .rst_n(rst_n_int),
    .scan_en(scan_en),
    .part_id(channel),
    .push(extent_push),
    .push_read(extent_read),
    .push_extent(extent_index),
    .push_live(extent_live),
    .push_chunk(extent_chunk),
    .push_tag(extent_tag),
    .full(extent_full),
    .rsp_valid(extent_rsp_valid),
    .rsp_data(extent_rsp_data),
    .clearing(extents_clearing)
  );

  // bandwidth counters
  logic       own_move_valid;
  logic       own_move_write;
  logic [4:0] own_move_length;

  chan_bw_counters u_bandwidth (
    .clk(clk),
    .rst_n(rst_n_int),
    .ch_bw_valid(ch_bw_valid),
    .ch_bw_write(ch_bw_write),
    .ch_bw_sectors(ch_bw_sectors),
    .move_valid(own_move_valid),
    .move_write(own_move_write),
    .move_length(own_move_length),
    .ceiling_write(ceiling_write),
    .window_write(window_write),
    .write_value(write_value),
    .read_total(read_total),
    .write_total(write_total),
    .over_ceiling(over_ceiling)
  );

  // channel ports and move sequencer
  chan_move_port u_move (
    .clk(clk),
    .rst_n(rst_n_int),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .active(active),
    .read_request(move_read),
    .write_request(move_write),
    .request_sector(move_sector),
    .request_length(move_length),
    .read_idle(read_idle),
    .write_idle(write_idle),
    .beat_valid(own_beat_valid),
    .beat_data(own_beat_data),
    .beat_last(own_beat_last),
    .beat_ready(own_beat_ready),
    .up_valid(own_read_valid),
    .up_beat(own_read_beat),
    .up_pop(own_read_pop),
    .write_done(write_done),
    .move_valid(own_move_valid),
    .move_write(own_move_write),
    .move_length(own_move_length),
    .ch_cmd_valid(ch_cmd_valid),
    .ch_cmd_write(ch_cmd_write),
    .ch_cmd_sector(ch_cmd_sector),
    .ch_cmd_len(ch_cmd_len),
    .ch_cmd_ready(ch_cmd_ready),
    .ch_rd_valid(ch_rd_valid),
    .ch_rd_data(ch_rd_data),
    .ch_rd_last(ch_rd_last),
    .ch_rd_ready(ch_rd_ready),
    .ch_wr_valid(ch_wr_valid),
    .ch_wr_data(ch_wr_data),
    .ch_wr_last(ch_wr_last),
    .ch_wr_ready(ch_wr_ready)
  );

endmodule
