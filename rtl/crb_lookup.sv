module crb_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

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

  // side path
  output logic         side_req_valid,
  input  logic         side_req_ready,
  output logic [3:0]   side_req_opcode,
  output logic [7:0]   side_req_tag,
  output logic [51:0]  side_req_operand,
  output logic [31:0]  side_req_data,
  input  logic         side_rsp_reserve,
  output logic         side_rsp_can_reserve,
  input  logic         side_rsp_valid,
  input  logic [63:0]  side_rsp_data,

  // relocation
  output logic         reloc_job_valid,
  input  logic         reloc_job_ready,
  output logic [3:0]   reloc_job_index,
  output logic [24:0]  reloc_job_page,
  input  logic         comp_lookup_valid,
  output logic         comp_lookup_ready,
  input  logic [24:0]  comp_lookup_page,
  output logic         comp_result_valid,
  output logic         comp_result_hit,
  output logic [31:0]  comp_result_entry,
  output logic         comp_fill_done,
  input  logic         commit_valid,
  output logic         commit_ready,
  input  logic [3:0]   commit_index,
  input  logic [31:0]  commit_entry,
  input  logic [31:0]  commit_source,
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [3:0]   release_index,
  input  logic [3:0]   release_status,
  output logic         reloc_sent_valid,
  output logic [31:0]  reloc_sent_source,

  output logic         lookup_init_done,
  input  logic         spine_init_done
);

  // host port to pipeline
  logic        host_valid;
  logic        host_lookup;
  logic        host_map;
  logic        host_reloc;
  logic        host_invalidate;
  logic        host_error;
  logic [7:0]  host_tag;
  logic [3:0]  host_opcode;
  logic [24:0] host_page;
  logic [31:0] host_entry;
  logic        host_busy;
  logic        host_take;

  // replay queue
  logic        replay_valid;
  logic        replay_map;
  logic [24:0] replay_page;
  logic [7:0]  replay_tag;
  logic [31:0] replay_entry;
  logic [3:0]  replay_slot;
  logic        park_again;
  logic [3:0]  park_own_slot;
  logic        done_valid;
  logic [3:0]  done_slot;
  logic        replay_take;
  logic        replay_credit;
  logic        replay_admit;
  logic        replay_leave;
  logic        park_valid;
  logic        park_map;
  logic [24:0] park_page;
  logic [7:0]  park_tag;
  logic [31:0] park_entry;
  logic        park_wait_miss;
  logic        park_wait_any;
  logic        park_wait_release;
  logic [1:0]  park_miss_index;
  logic [3:0]  park_release_index;
  logic        fill_release_valid;
  logic [1:0]  fill_release_index;
  logic        replay_map_parked;
  logic        replay_map_match;

  // hazard tracker
  logic [24:0] tracker_probe_page;
  logic        tracker_match;
  logic [3:0]  tracker_match_index;
  logic        tracker_free;
  logic        tracker_host_match;
  logic [24:0] tracker_read_page;
  logic        tracker_allocate;
  logic [7:0]  tracker_allocate_tag;
  logic        tracker_release_valid;
  logic [3:0]  tracker_release_index;
  logic [7:0]  tracker_read_tag;
  logic [3:0]  commit_page_index;
  logic [24:0] tracker_page;
  logic [15:0] tracker_valid;

  // miss table
  logic [22:0] miss_probe_line;
  logic        miss_found;
  logic [1:0]  miss_found_index;
  logic        miss_free;
  logic [1:0]  miss_free_index;
  logic        miss_allocate;
  logic        miss_mark_stale;
  logic [22:0] miss_fill_line;
  logic        miss_fill_stale;
  logic        miss_reread;
  logic [3:0]  miss_valid;

  // metadata queue
  logic         meta_credit;
  logic         meta_take;
  logic         meta_return;
  logic         meta_push_valid;
  logic         meta_push_write;
  logic [24:0]  meta_push_page;
  logic [31:0]  meta_push_entry;
  logic [1:0]   meta_push_index;
  logic         reread_valid;
  logic [24:0]  reread_page;
  logic [1:0]   reread_index;
  logic         fill_pending;
  logic [1:0]   fill_index;
  logic         fill_pop;
  logic [127:0] fill_line [4];

  // response queue
  logic        rsp_credit;
  logic        rsp_take;
  logic        source_credit;
  logic        source_take;
  logic        rsp_return;
  logic        rsp_push_valid;
  logic [7:0]  rsp_push_tag;
  logic [3:0]  rsp_push_opcode;
  logic [3:0]  rsp_push_status;
  logic [31:0] rsp_push_entry;
  logic [31:0] rsp_push_source;

  logic running;

  assign running = lookup_init_done && spine_init_done;

  crb_host_port u_host_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .enable(running),
    .host_req_valid(host_req_valid),
    .host_req_data(host_req_data),
    .host_req_ready(host_req_ready),
    .op_valid(host_valid),
    .op_lookup(host_lookup),
    .op_map(host_map),
    .op_reloc(host_reloc),
    .op_invalidate(host_invalidate),
    .op_error(host_error),
    .op_tag(host_tag),
    .op_opcode(host_opcode),
    .op_page(host_page),
    .op_entry(host_entry),
    .op_busy(host_busy),
    .op_take(host_take),
    .relocating(tracker_host_match),
    .release_valid(tracker_release_valid),
    .release_page(tracker_read_page),
    .side_req_valid(side_req_valid),
    .side_req_ready(side_req_ready),
    .side_req_opcode(side_req_opcode),
    .side_req_tag(side_req_tag),
    .side_req_operand(side_req_operand),
    .side_req_data(side_req_data)
  );

  crb_lookup_pipe u_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_init_done(lookup_init_done),
    .host_valid(host_valid),
    .host_lookup(host_lookup),
    .host_map(host_map),
    .host_reloc(host_reloc),
    .host_invalidate(host_invalidate),
    .host_error(host_error),
    .host_tag(host_tag),
    .host_opcode(host_opcode),
    .host_page(host_page),
    .host_entry(host_entry),
    .host_busy(host_busy),
    .host_take(host_take),
    .replay_valid(replay_valid),
    .replay_map(replay_map),
    .replay_page(replay_page),
    .replay_tag(replay_tag),
    .replay_entry(replay_entry),
    .replay_slot(replay_slot),
    .replay_take(replay_take),
    .replay_credit(replay_credit),
    .replay_admit(replay_admit),
    .replay_leave(replay_leave),
    .replay_map_parked(replay_map_parked),
    .replay_map_match(replay_map_match),
    .park_valid(park_valid),
    .park_again(park_again),
    .park_own_slot(park_own_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .park_map(park_map),
    .park_page(park_page),
    .park_tag(park_tag),
    .park_entry(park_entry),
    .park_wait_miss(park_wait_miss),
    .park_wait_any(park_wait_any),
    .park_wait_release(park_wait_release),
    .park_miss_index(park_miss_index),
    .park_release_index(park_release_index),
    .fill_release_valid(fill_release_valid),
    .fill_release_index(fill_release_index),
    .tracker_probe_page(tracker_probe_page),
    .tracker_match(tracker_match),
    .tracker_match_index(tracker_match_index),
    .tracker_free(tracker_free),
    .tracker_allocate(tracker_allocate),
    .tracker_allocate_tag(tracker_allocate_tag),
    .tracker_release_valid(tracker_release_valid),
    .tracker_release_index(tracker_release_index),
    .tracker_read_tag(tracker_read_tag),
    .tracker_page(tracker_page),
    .miss_probe_line(miss_probe_line),
    .miss_found(miss_found),
    .miss_found_index(miss_found_index),
    .miss_free(miss_free),
    .miss_free_index(miss_free_index),
    .miss_allocate(miss_allocate),
    .miss_mark_stale(miss_mark_stale),
    .miss_fill_line(miss_fill_line),
    .miss_fill_stale(miss_fill_stale),
    .miss_reread(miss_reread),
    .meta_credit(meta_credit),
    .meta_take(meta_take),
    .meta_return(meta_return),
    .meta_push_valid(meta_push_valid),
    .meta_push_write(meta_push_write),
    .meta_push_page(meta_push_page),
    .meta_push_entry(meta_push_entry),
    .meta_push_index(meta_push_index),
    .reread_valid(reread_valid),
    .reread_page(reread_page),
    .reread_index(reread_index),
    .fill_pending(fill_pending),
    .fill_index(fill_index),
    .fill_pop(fill_pop),
    .fill_line(fill_line),
    .rsp_credit(rsp_credit),
    .rsp_take(rsp_take),
    .source_credit(source_credit),
    .source_take(source_take),
    .rsp_return(rsp_return),
    .rsp_push_valid(rsp_push_valid),
    .rsp_push_tag(rsp_push_tag),
    .rsp_push_opcode(rsp_push_opcode),
    .rsp_push_status(rsp_push_status),
    .rsp_push_entry(rsp_push_entry),
    .rsp_push_source(rsp_push_source),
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
    .commit_page_index(commit_page_index),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_index(release_index),
    .release_status(release_status)
  );

  crb_replay_queue u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .admit(replay_admit),
    .leave(replay_leave),
    .credit_available(replay_credit),
    .park_valid(park_valid),
    .park_again(park_again),
    .park_own_slot(park_own_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .order_page(host_page),
    .map_parked(replay_map_parked),
    .map_match(replay_map_match),
    .park_map(park_map),
    .park_page(park_page),
    .park_tag(park_tag),
    .park_entry(park_entry),
    .park_wait_miss(park_wait_miss),
    .park_wait_any(park_wait_any),
    .park_wait_release(park_wait_release),
    .park_miss_index(park_miss_index),
    .park_release_index(park_release_index),
    .fill_release_valid(fill_release_valid),
    .fill_release_index(fill_release_index),
    .tracker_release_valid(tracker_release_valid),
    .tracker_release_index(tracker_release_index),
    .tracker_valid(tracker_valid),
    .miss_valid(miss_valid),
    .issue_valid(replay_valid),
    .issue_map(replay_map),
    .issue_page(replay_page),
    .issue_tag(replay_tag),
    .issue_entry(replay_entry),
    .issue_slot(replay_slot),
    .issue_take(replay_take)
  );

  crb_hazard_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .probe_page(tracker_probe_page),
    .probe_match(tracker_match),
    .probe_index(tracker_match_index),
    .free_available(tracker_free),
    .host_page(host_page),
    .host_match(tracker_host_match),
    .allocate(tracker_allocate),
    .allocate_tag(tracker_allocate_tag),
    .release_valid(tracker_release_valid),
    .release_index(tracker_release_index),
    .read_index(tracker_release_index),
    .read_tag(tracker_read_tag),
    .read_page(tracker_read_page),
    .page_index(commit_page_index),
    .page(tracker_page),
    .valid(tracker_valid),
    .reloc_job_valid(reloc_job_valid),
    .reloc_job_ready(reloc_job_ready),
    .reloc_job_index(reloc_job_index),
    .reloc_job_page(reloc_job_page)
  );

  crb_miss_table u_miss (
    .clk(clk),
    .rst_n(rst_n),
    .probe_line(miss_probe_line),
    .probe_found(miss_found),
    .probe_index(miss_found_index),
    .free_available(miss_free),
    .free_index(miss_free_index),
    .allocate(miss_allocate),
    .mark_stale(miss_mark_stale),
    .fill_index(fill_index),
    .fill_line(miss_fill_line),
    .fill_stale(miss_fill_stale),
    .reread(miss_reread),
    .release_valid(fill_release_valid),
    .release_index(fill_release_index),
    .valid(miss_valid)
  );

  crb_meta_queue u_meta (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .enable(running),
    .credit_take(meta_take),
    .credit_return(meta_return),
    .credit_available(meta_credit),
    .push_valid(meta_push_valid),
    .push_write(meta_push_write),
    .push_page(meta_push_page),
    .push_entry(meta_push_entry),
    .push_index(meta_push_index),
    .reread_valid(reread_valid),
    .reread_page(reread_page),
    .reread_index(reread_index),
    .meta_req_valid(meta_req_valid),
    .meta_req_data(meta_req_data),
    .meta_req_ready(meta_req_ready),
    .meta_rsp_valid(meta_rsp_valid),
    .meta_rsp_data(meta_rsp_data),
    .meta_rsp_ready(meta_rsp_ready),
    .fill_pending(fill_pending),
    .fill_index(fill_index),
    .fill_pop(fill_pop),
    .fill_line(fill_line)
  );

  crb_rsp_queue u_rsp (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .credit_take(rsp_take),
    .credit_return(rsp_return),
    .credit_available(rsp_credit),
    .pipe_valid(rsp_push_valid),
    .pipe_tag(rsp_push_tag),
    .pipe_opcode(rsp_push_opcode),
    .pipe_status(rsp_push_status),
    .pipe_entry(rsp_push_entry),
    .pipe_source(rsp_push_source),
    .source_take(source_take),
    .source_available(source_credit),
    .side_rsp_reserve(side_rsp_reserve),
    .side_rsp_can_reserve(side_rsp_can_reserve),
    .side_rsp_valid(side_rsp_valid),
    .side_rsp_data(side_rsp_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_data(host_rsp_data),
    .host_rsp_ready(host_rsp_ready),
    .reloc_sent_valid(reloc_sent_valid),
    .reloc_sent_source(reloc_sent_source)
  );

endmodule
