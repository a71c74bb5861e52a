module crb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // host port
  input  logic         host_req_valid,
  input  logic [63:0]  host_req_data,
  output logic         host_req_ready,
  output logic         host_rsp_valid,
  output logic [63:0]  host_rsp_data,
  input  logic         host_rsp_ready,

  // metadata port
  output logic         meta_req_valid,
  output logic [127:0] meta_req_data,
  input  logic         meta_req_ready,
  input  logic         meta_rsp_valid,
  input  logic [127:0] meta_rsp_data,
  output logic         meta_rsp_ready,

  // channel 0
  output logic         ch0_cmd_valid,
  output logic         ch0_cmd_write,
  output logic [23:0]  ch0_cmd_sector,
  output logic [4:0]   ch0_cmd_len,
  input  logic         ch0_cmd_ready,
  input  logic         ch0_rd_valid,
  input  logic [255:0] ch0_rd_data,
  input  logic         ch0_rd_last,
  output logic         ch0_rd_ready,
  output logic         ch0_wr_valid,
  output logic [255:0] ch0_wr_data,
  output logic         ch0_wr_last,
  input  logic         ch0_wr_ready,
  input  logic         ch0_bw_valid,
  input  logic         ch0_bw_write,
  input  logic [4:0]   ch0_bw_sectors,

  // channel 1
  output logic         ch1_cmd_valid,
  output logic         ch1_cmd_write,
  output logic [23:0]  ch1_cmd_sector,
  output logic [4:0]   ch1_cmd_len,
  input  logic         ch1_cmd_ready,
  input  logic         ch1_rd_valid,
  input  logic [255:0] ch1_rd_data,
  input  logic         ch1_rd_last,
  output logic         ch1_rd_ready,
  output logic         ch1_wr_valid,
  output logic [255:0] ch1_wr_data,
  output logic         ch1_wr_last,
  input  logic         ch1_wr_ready,
  input  logic         ch1_bw_valid,
  input  logic         ch1_bw_write,
  input  logic [4:0]   ch1_bw_sectors,

  // channel 2
  output logic         ch2_cmd_valid,
  output logic         ch2_cmd_write,
  output logic [23:0]  ch2_cmd_sector,
  output logic [4:0]   ch2_cmd_len,
  input  logic         ch2_cmd_ready,
  input  logic         ch2_rd_valid,
  input  logic [255:0] ch2_rd_data,
  input  logic         ch2_rd_last,
  output logic         ch2_rd_ready,
  output logic         ch2_wr_valid,
  output logic [255:0] ch2_wr_data,
  output logic         ch2_wr_last,
  input  logic         ch2_wr_ready,
  input  logic         ch2_bw_valid,
  input  logic         ch2_bw_write,
  input  logic [4:0]   ch2_bw_sectors,

  // channel 3
  output logic         ch3_cmd_valid,
  output logic         ch3_cmd_write,
  output logic [23:0]  ch3_cmd_sector,
  output logic [4:0]   ch3_cmd_len,
  input  logic         ch3_cmd_ready,
  input  logic         ch3_rd_valid,
  input  logic [255:0] ch3_rd_data,
  input  logic         ch3_rd_last,
  output logic         ch3_rd_ready,
  output logic         ch3_wr_valid,
  output logic [255:0] ch3_wr_data,
  output logic         ch3_wr_last,
  input  logic         ch3_wr_ready,
  input  logic         ch3_bw_valid,
  input  logic         ch3_bw_write,
  input  logic [4:0]   ch3_bw_sectors
);

  logic core_rst_n;
  logic port_rst_n;

  crb_reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n),
    .port_rst_n(port_rst_n)
  );

  // u_chan0 link
  logic         chan0_up_msg_valid;
  logic [63:0]  chan0_up_msg_data;
  logic         chan0_up_msg_credit;
  logic         chan0_up_dat_valid;
  logic [255:0] chan0_up_dat_data;
  logic         chan0_up_dat_last;
  logic         chan0_up_dat_credit;
  logic         chan0_dn_msg_valid;
  logic [63:0]  chan0_dn_msg_data;
  logic         chan0_dn_msg_credit;
  logic         chan0_dn_dat_valid;
  logic [255:0] chan0_dn_dat_data;
  logic         chan0_dn_dat_last;
  logic         chan0_dn_dat_credit;

  // u_chan1 link
  logic         chan1_up_msg_valid;
  logic [63:0]  chan1_up_msg_data;
  logic         chan1_up_msg_credit;
  logic         chan1_up_dat_valid;
  logic [255:0] chan1_up_dat_data;
  logic         chan1_up_dat_last;
  logic         chan1_up_dat_credit;
  logic         chan1_dn_msg_valid;
  logic [63:0]  chan1_dn_msg_data;
  logic         chan1_dn_msg_credit;
  logic         chan1_dn_dat_valid;
  logic [255:0] chan1_dn_dat_data;
  logic         chan1_dn_dat_last;
  logic         chan1_dn_dat_credit;

  // u_chan2 link
  logic         chan2_up_msg_valid;
  logic [63:0]  chan2_up_msg_data;
  logic         chan2_up_msg_credit;
  logic         chan2_up_dat_valid;
  logic [255:0] chan2_up_dat_data;
  logic         chan2_up_dat_last;
  logic         chan2_up_dat_credit;
  logic         chan2_dn_msg_valid;
  logic [63:0]  chan2_dn_msg_data;
  logic         chan2_dn_msg_credit;
  logic         chan2_dn_dat_valid;
  logic [255:0] chan2_dn_dat_data;
  logic         chan2_dn_dat_last;
  logic         chan2_dn_dat_credit;

  // u_chan3 link
  logic         chan3_up_msg_valid;
  logic [63:0]  chan3_up_msg_data;
  logic         chan3_up_msg_credit;
  logic         chan3_up_dat_valid;
  logic [255:0] chan3_up_dat_data;
  logic         chan3_up_dat_last;
  logic         chan3_up_dat_credit;
  logic         chan3_dn_msg_valid;
  logic [63:0]  chan3_dn_msg_data;
  logic         chan3_dn_msg_credit;
  logic         chan3_dn_dat_valid;
  logic [255:0] chan3_dn_dat_data;
  logic         chan3_dn_dat_last;
  logic         chan3_dn_dat_credit;

  // lookup and spine
  logic         lookup_init_done;
  logic         spine_init_done;
  logic         side_req_valid;
  logic         side_req_ready;
  logic [3:0]   side_req_opcode;
  logic [7:0]   side_req_tag;
  logic [51:0]  side_req_operand;
  logic [31:0]  side_req_data;
  logic         side_rsp_reserve;
  logic         side_rsp_can_reserve;
  logic         side_rsp_valid;
  logic [63:0]  side_rsp_data;
  logic         reloc_job_valid;
  logic         reloc_job_ready;
  logic [3:0]   reloc_job_index;
  logic [24:0]  reloc_job_page;
  logic         comp_lookup_valid;
  logic         comp_lookup_ready;
  logic [24:0]  comp_lookup_page;
  logic         comp_result_valid;
  logic         comp_result_hit;
  logic [31:0]  comp_result_entry;
  logic         comp_fill_done;
  logic         commit_valid;
  logic         commit_ready;
  logic [3:0]   commit_index;
  logic [31:0]  commit_entry;
  logic [31:0]  commit_source;
  logic         release_valid;
  logic         release_ready;
  logic [3:0]   release_index;
  logic [3:0]   release_status;
  logic         reloc_sent_valid;
  logic [31:0]  reloc_sent_source;

  crb_lookup u_lookup (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .host_req_valid(host_req_valid),
    .host_req_data(host_req_data),
    .host_req_ready(host_req_ready),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_data(host_rsp_data),
    .host_rsp_ready(host_rsp_ready),
    .meta_req_valid(meta_req_valid),
    .meta_req_data(meta_req_data),
    .meta_req_ready(meta_req_ready),
    .meta_rsp_valid(meta_rsp_valid),
    .meta_rsp_data(meta_rsp_data),
    .meta_rsp_ready(meta_rsp_ready),
    .side_req_valid(side_req_valid),
    .side_req_ready(side_req_ready),
    .side_req_opcode(side_req_opcode),
    .side_req_tag(side_req_tag),
    .side_req_operand(side_req_operand),
    .side_req_data(side_req_data),
    .side_rsp_reserve(side_rsp_reserve),
    .side_rsp_can_reserve(side_rsp_can_reserve),
    .side_rsp_valid(side_rsp_valid),
    .side_rsp_data(side_rsp_data),
    .reloc_job_valid(reloc_job_valid),
    .reloc_job_ready(reloc_job_ready),
    .reloc_job_index(reloc_job_index),
    .reloc_job_page(reloc_job_page),
    .comp_lookup_valid(comp_lookup_valid),
    .comp_lookup_ready(comp_lookup_ready),
    .comp_lookup_page(comp_lookup_page),
    .comp_result_valid(comp_result_valid),
    .comp_result_hit(comp_result_hit),
    .comp_result_entry(comp_result_entry),
    .comp_fill_done(comp_fill_done),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_index(commit_index),
    .commit_entry(commit_entry),
    .commit_source(commit_source),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_index(release_index),
    .release_status(release_status),
    .reloc_sent_valid(reloc_sent_valid),
    .reloc_sent_source(reloc_sent_source),
    .lookup_init_done(lookup_init_done),
    .spine_init_done(spine_init_done)
  );

  // spine units
  logic [3:0]   ch_enable;
  logic         fresh_pick_valid;
  logic [1:0]   fresh_pick_channel;
  logic [3:0]   retry_exclude;
  logic         retry_pick_valid;
  logic [1:0]   retry_pick_channel;
  logic [3:0]   comp_exclude;
  logic         comp_pick_valid;
  logic [1:0]   comp_pick_channel;
  logic [15:0]  config_address;
  logic         config_write;
  logic [31:0]  config_write_data;
  logic [7:0]   config_tag;
  logic         config_update;
  logic         config_forward;
  logic         config_remote_read;
  logic [63:0]  config_message;
  logic [31:0]  config_read_data;
  logic         side_msg_valid;
  logic [63:0]  side_msg_data;
  logic         side_msg_ready;
  logic         comp_msg_valid;
  logic [63:0]  comp_msg_data;
  logic         comp_msg_ready;
  logic         west_report_valid;
  logic [63:0]  west_report_data;
  logic         east_report_valid;
  logic [63:0]  east_report_data;
  logic         side_up_valid;
  logic [63:0]  side_up_data;
  logic         comp_alloc_valid;
  logic [63:0]  comp_alloc_data;
  logic         write_done;
  logic         fill_link;
  logic         fill_valid;
  logic [255:0] fill_data;
  logic         fill_last;
  logic         fill_ready;
  logic         fill_write;
  logic [6:0]   fill_beat;
  logic         read_valid;
  logic [6:0]   read_beat;
  logic         read_last;
  logic         read_ready;
  logic         drain_link;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         drain_ready;

  crb_config_regs u_config_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .address(config_address),
    .write(config_write),
    .write_data(config_write_data),
    .tag(config_tag),
    .update(config_update),
    .ch_enable(ch_enable),
    .forward(config_forward),
    .remote_read(config_remote_read),
    .message(config_message),
    .read_data(config_read_data)
  );

  crb_balance_policy u_balance_policy (
    .clk(clk),
    .rst_n(core_rst_n),
    .ch_enable(ch_enable),
    .west_report_valid(west_report_valid),
    .west_report_data(west_report_data),
    .east_report_valid(east_report_valid),
    .east_report_data(east_report_data),
    .fresh_pick_valid(fresh_pick_valid),
    .fresh_pick_channel(fresh_pick_channel),
    .retry_exclude(retry_exclude),
    .retry_pick_valid(retry_pick_valid),
    .retry_pick_channel(retry_pick_channel),
    .comp_exclude(comp_exclude),
    .comp_pick_valid(comp_pick_valid),
    .comp_pick_channel(comp_pick_channel)
  );

  crb_side_ops u_side_ops (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(spine_init_done),
    .side_req_valid(side_req_valid),
    .side_req_ready(side_req_ready),
    .side_req_opcode(side_req_opcode),
    .side_req_tag(side_req_tag),
    .side_req_operand(side_req_operand),
    .side_req_data(side_req_data),
    .side_rsp_reserve(side_rsp_reserve),
    .side_rsp_can_reserve(side_rsp_can_reserve),
    .side_rsp_valid(side_rsp_valid),
    .side_rsp_data(side_rsp_data),
    .fresh_pick_valid(fresh_pick_valid),
    .fresh_pick_channel(fresh_pick_channel),
    .retry_exclude(retry_exclude),
    .retry_pick_valid(retry_pick_valid),
    .retry_pick_channel(retry_pick_channel),
    .config_address(config_address),
    .config_write(config_write),
    .config_write_data(config_write_data),
    .config_tag(config_tag),
    .config_update(config_update),
    .config_forward(config_forward),
    .config_remote_read(config_remote_read),
    .config_message(config_message),
    .config_read_data(config_read_data),
    .up_valid(side_up_valid),
    .up_data(side_up_data),
    .msg_valid(side_msg_valid),
    .msg_data(side_msg_data),
    .msg_ready(side_msg_ready)
  );

  crb_compactor u_compactor (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(spine_init_done),
    .reloc_job_valid(reloc_job_valid),
    .reloc_job_ready(reloc_job_ready),
    .reloc_job_index(reloc_job_index),
    .reloc_job_page(reloc_job_page),
    .comp_lookup_valid(comp_lookup_valid),
    .comp_lookup_ready(comp_lookup_ready),
    .comp_lookup_page(comp_lookup_page),
    .comp_result_valid(comp_result_valid),
    .comp_result_hit(comp_result_hit),
    .comp_result_entry(comp_result_entry),
    .comp_fill_done(comp_fill_done),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_index(commit_index),
    .commit_entry(commit_entry),
    .commit_source(commit_source),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_index(release_index),
    .release_status(release_status),
    .reloc_sent_valid(reloc_sent_valid),
    .reloc_sent_source(reloc_sent_source),
    .pick_exclude(comp_exclude),
    .pick_valid(comp_pick_valid),
    .pick_channel(comp_pick_channel),
    .msg_valid(comp_msg_valid),
    .msg_data(comp_msg_data),
    .msg_ready(comp_msg_ready),
    .alloc_done_valid(comp_alloc_valid),
    .alloc_done_data(comp_alloc_data),
    .write_done(write_done),
    .fill_link(fill_link),
    .fill_valid(fill_valid),
    .fill_last(fill_last),
    .fill_ready(fill_ready),
    .fill_write(fill_write),
    .fill_beat(fill_beat),
    .read_valid(read_valid),
    .read_beat(read_beat),
    .read_last(read_last),
    .read_ready(read_ready),
    .drain_link(drain_link),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_last(drain_last)
  );

  crb_move_buffer u_move_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_write),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .read_valid(read_valid),
    .read_beat(read_beat),
    .read_last(read_last),
    .read_ready(read_ready),
    .out_valid(drain_valid),
    .out_data(drain_data),
    .out_last(drain_last),
    .out_ready(drain_ready)
  );

  crb_spine_link u_spine_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .init_done(spine_init_done),
    .west_up_msg_valid(chan1_up_msg_valid),
    .west_up_msg_data(chan1_up_msg_data),
    .west_up_msg_credit(chan1_up_msg_credit),
    .west_up_dat_valid(chan1_up_dat_valid),
    .west_up_dat_data(chan1_up_dat_data),
    .west_up_dat_last(chan1_up_dat_last),
    .west_up_dat_credit(chan1_up_dat_credit),
    .west_dn_msg_valid(chan1_dn_msg_valid),
    .west_dn_msg_data(chan1_dn_msg_data),
    .west_dn_msg_credit(chan1_dn_msg_credit),
    .west_dn_dat_valid(chan1_dn_dat_valid),
    .west_dn_dat_data(chan1_dn_dat_data),
    .west_dn_dat_last(chan1_dn_dat_last),
    .west_dn_dat_credit(chan1_dn_dat_credit),
    .east_up_msg_valid(chan2_up_msg_valid),
    .east_up_msg_data(chan2_up_msg_data),
    .east_up_msg_credit(chan2_up_msg_credit),
    .east_up_dat_valid(chan2_up_dat_valid),
    .east_up_dat_data(chan2_up_dat_data),
    .east_up_dat_last(chan2_up_dat_last),
    .east_up_dat_credit(chan2_up_dat_credit),
    .east_dn_msg_valid(chan2_dn_msg_valid),
    .east_dn_msg_data(chan2_dn_msg_data),
    .east_dn_msg_credit(chan2_dn_msg_credit),
    .east_dn_dat_valid(chan2_dn_dat_valid),
    .east_dn_dat_data(chan2_dn_dat_data),
    .east_dn_dat_last(chan2_dn_dat_last),
    .east_dn_dat_credit(chan2_dn_dat_credit),
    .side_msg_valid(side_msg_valid),
    .side_msg_data(side_msg_data),
    .side_msg_ready(side_msg_ready),
    .comp_msg_valid(comp_msg_valid),
    .comp_msg_data(comp_msg_data),
    .comp_msg_ready(comp_msg_ready),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_link(drain_link),
    .drain_ready(drain_ready),
    .west_report_valid(west_report_valid),
    .west_report_data(west_report_data),
    .east_report_valid(east_report_valid),
    .east_report_data(east_report_data),
    .side_up_valid(side_up_valid),
    .side_up_data(side_up_data),
    .comp_alloc_valid(comp_alloc_valid),
    .comp_alloc_data(comp_alloc_data),
    .write_done(write_done),
    .fill_link(fill_link),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .fill_ready(fill_ready)
  );


  // channel partitions
  crb_chan u_chan0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[13:8]),
    .scan_out(scan_out[13:8]),
    .part_id(2'd0),
    .ch_cmd_valid(ch0_cmd_valid),
    .ch_cmd_write(ch0_cmd_write),
    .ch_cmd_sector(ch0_cmd_sector),
    .ch_cmd_len(ch0_cmd_len),
    .ch_cmd_ready(ch0_cmd_ready),
    .ch_rd_valid(ch0_rd_valid),
    .ch_rd_data(ch0_rd_data),
    .ch_rd_last(ch0_rd_last),
    .ch_rd_ready(ch0_rd_ready),
    .ch_wr_valid(ch0_wr_valid),
    .ch_wr_data(ch0_wr_data),
    .ch_wr_last(ch0_wr_last),
    .ch_wr_ready(ch0_wr_ready),
    .ch_bw_valid(ch0_bw_valid),
    .ch_bw_write(ch0_bw_write),
    .ch_bw_sectors(ch0_bw_sectors),
    .up_msg_valid(chan0_up_msg_valid),
    .up_msg_data(chan0_up_msg_data),
    .up_msg_credit(chan0_up_msg_credit),
    .up_dat_valid(chan0_up_dat_valid),
    .up_dat_data(chan0_up_dat_data),
    .up_dat_last(chan0_up_dat_last),
    .up_dat_credit(chan0_up_dat_credit),
    .dn_msg_valid(chan0_dn_msg_valid),
    .dn_msg_data(chan0_dn_msg_data),
    .dn_msg_credit(chan0_dn_msg_credit),
    .dn_dat_valid(chan0_dn_dat_valid),
    .dn_dat_data(chan0_dn_dat_data),
    .dn_dat_last(chan0_dn_dat_last),
    .dn_dat_credit(chan0_dn_dat_credit),
    .nbr_up_msg_valid(1'b0),
    .nbr_up_msg_data(64'd0),
    .nbr_up_msg_credit(),
    .nbr_up_dat_valid(1'b0),
    .nbr_up_dat_data(256'd0),
    .nbr_up_dat_last(1'b0),
    .nbr_up_dat_credit(),
    .nbr_dn_msg_valid(),
    .nbr_dn_msg_data(),
    .nbr_dn_msg_credit(1'b0),
    .nbr_dn_dat_valid(),
    .nbr_dn_dat_data(),
    .nbr_dn_dat_last(),
    .nbr_dn_dat_credit(1'b0)
  );

  crb_chan u_chan1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:14]),
    .scan_out(scan_out[19:14]),
    .part_id(2'd1),
    .ch_cmd_valid(ch1_cmd_valid),
    .ch_cmd_write(ch1_cmd_write),
    .ch_cmd_sector(ch1_cmd_sector),
    .ch_cmd_len(ch1_cmd_len),
    .ch_cmd_ready(ch1_cmd_ready),
    .ch_rd_valid(ch1_rd_valid),
    .ch_rd_data(ch1_rd_data),
    .ch_rd_last(ch1_rd_last),
    .ch_rd_ready(ch1_rd_ready),
    .ch_wr_valid(ch1_wr_valid),
    .ch_wr_data(ch1_wr_data),
    .ch_wr_last(ch1_wr_last),
    .ch_wr_ready(ch1_wr_ready),
    .ch_bw_valid(ch1_bw_valid),
    .ch_bw_write(ch1_bw_write),
    .ch_bw_sectors(ch1_bw_sectors),
    .up_msg_valid(chan1_up_msg_valid),
    .up_msg_data(chan1_up_msg_data),
    .up_msg_credit(chan1_up_msg_credit),
    .up_dat_valid(chan1_up_dat_valid),
    .up_dat_data(chan1_up_dat_data),
    .up_dat_last(chan1_up_dat_last),
    .up_dat_credit(chan1_up_dat_credit),
    .dn_msg_valid(chan1_dn_msg_valid),
    .dn_msg_data(chan1_dn_msg_data),
    .dn_msg_credit(chan1_dn_msg_credit),
    .dn_dat_valid(chan1_dn_dat_valid),
    .dn_dat_data(chan1_dn_dat_data),
    .dn_dat_last(chan1_dn_dat_last),
    .dn_dat_credit(chan1_dn_dat_credit),
    .nbr_up_msg_valid(chan0_up_msg_valid),
    .nbr_up_msg_data(chan0_up_msg_data),
    .nbr_up_msg_credit(chan0_up_msg_credit),
    .nbr_up_dat_valid(chan0_up_dat_valid),
    .nbr_up_dat_data(chan0_up_dat_data),
    .nbr_up_dat_last(chan0_up_dat_last),
    .nbr_up_dat_credit(chan0_up_dat_credit),
    .nbr_dn_msg_valid(chan0_dn_msg_valid),
    .nbr_dn_msg_data(chan0_dn_msg_data),
    .nbr_dn_msg_credit(chan0_dn_msg_credit),
    .nbr_dn_dat_valid(chan0_dn_dat_valid),
    .nbr_dn_dat_data(chan0_dn_dat_data),
    .nbr_dn_dat_last(chan0_dn_dat_last),
    .nbr_dn_dat_credit(chan0_dn_dat_credit)
  );

  crb_chan u_chan2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[25:20]),
    .scan_out(scan_out[25:20]),
    .part_id(2'd2),
    .ch_cmd_valid(ch2_cmd_valid),
    .ch_cmd_write(ch2_cmd_write),
    .ch_cmd_sector(ch2_cmd_sector),
    .ch_cmd_len(ch2_cmd_len),
    .ch_cmd_ready(ch2_cmd_ready),
    .ch_rd_valid(ch2_rd_valid),
    .ch_rd_data(ch2_rd_data),
    .ch_rd_last(ch2_rd_last),
    .ch_rd_ready(ch2_rd_ready),
    .ch_wr_valid(ch2_wr_valid),
    .ch_wr_data(ch2_wr_data),
    .ch_wr_last(ch2_wr_last),
    .ch_wr_ready(ch2_wr_ready),
    .ch_bw_valid(ch2_bw_valid),
    .ch_bw_write(ch2_bw_write),
    .ch_bw_sectors(ch2_bw_sectors),
    .up_msg_valid(chan2_up_msg_valid),
    .up_msg_data(chan2_up_msg_data),
    .up_msg_credit(chan2_up_msg_credit),
    .up_dat_valid(chan2_up_dat_valid),
    .up_dat_data(chan2_up_dat_data),
    .up_dat_last(chan2_up_dat_last),
    .up_dat_credit(chan2_up_dat_credit),
    .dn_msg_valid(chan2_dn_msg_valid),
    .dn_msg_data(chan2_dn_msg_data),
    .dn_msg_credit(chan2_dn_msg_credit),
    .dn_dat_valid(chan2_dn_dat_valid),
    .dn_dat_data(chan2_dn_dat_data),
    .dn_dat_last(chan2_dn_dat_last),
    .dn_dat_credit(chan2_dn_dat_credit),
    .nbr_up_msg_valid(chan3_up_msg_valid),
    .nbr_up_msg_data(chan3_up_msg_data),
    .nbr_up_msg_credit(chan3_up_msg_credit),
    .nbr_up_dat_valid(chan3_up_dat_valid),
    .nbr_up_dat_data(chan3_up_dat_data),
    .nbr_up_dat_last(chan3_up_dat_last),
    .nbr_up_dat_credit(chan3_up_dat_credit),
    .nbr_dn_msg_valid(chan3_dn_msg_valid),
    .nbr_dn_msg_data(chan3_dn_msg_data),
    .nbr_dn_msg_credit(chan3_dn_msg_credit),
    .nbr_dn_dat_valid(chan3_dn_dat_valid),
    .nbr_dn_dat_data(chan3_dn_dat_data),
    .nbr_dn_dat_last(chan3_dn_dat_last),
    .nbr_dn_dat_credit(chan3_dn_dat_credit)
  );

  crb_chan u_chan3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:26]),
    .scan_out(scan_out[31:26]),
    .part_id(2'd3),
    .ch_cmd_valid(ch3_cmd_valid),
    .ch_cmd_write(ch3_cmd_write),
    .ch_cmd_sector(ch3_cmd_sector),
    .ch_cmd_len(ch3_cmd_len),
    .ch_cmd_ready(ch3_cmd_ready),
    .ch_rd_valid(ch3_rd_valid),
    .ch_rd_data(ch3_rd_data),
    .ch_rd_last(ch3_rd_last),
    .ch_rd_ready(ch3_rd_ready),
    .ch_wr_valid(ch3_wr_valid),
    .ch_wr_data(ch3_wr_data),
    .ch_wr_last(ch3_wr_last),
    .ch_wr_ready(ch3_wr_ready),
    .ch_bw_valid(ch3_bw_valid),
    .ch_bw_write(ch3_bw_write),
    .ch_bw_sectors(ch3_bw_sectors),
    .up_msg_valid(chan3_up_msg_valid),
    .up_msg_data(chan3_up_msg_data),
    .up_msg_credit(chan3_up_msg_credit),
    .up_dat_valid(chan3_up_dat_valid),
    .up_dat_data(chan3_up_dat_data),
    .up_dat_last(chan3_up_dat_last),
    .up_dat_credit(chan3_up_dat_credit),
    .dn_msg_valid(chan3_dn_msg_valid),
    .dn_msg_data(chan3_dn_msg_data),
    .dn_msg_credit(chan3_dn_msg_credit),
    .dn_dat_valid(chan3_dn_dat_valid),
    .dn_dat_data(chan3_dn_dat_data),
    .dn_dat_last(chan3_dn_dat_last),
    .dn_dat_credit(chan3_dn_dat_credit),
    .nbr_up_msg_valid(1'b0),
    .nbr_up_msg_data(64'd0),
    .nbr_up_msg_credit(),
    .nbr_up_dat_valid(1'b0),
    .nbr_up_dat_data(256'd0),
    .nbr_up_dat_last(1'b0),
    .nbr_up_dat_credit(),
    .nbr_dn_msg_valid(),
    .nbr_dn_msg_data(),
    .nbr_dn_msg_credit(1'b0),
    .nbr_dn_dat_valid(),
    .nbr_dn_dat_data(),
    .nbr_dn_dat_last(),
    .nbr_dn_dat_credit(1'b0)
  );

  // the flow stitches the top's own chains
  assign scan_out[7:0] = 8'd0;

endmodule
