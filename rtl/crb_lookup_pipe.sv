module crb_lookup_pipe
  import crb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         lookup_init_done,

  // host request at L0
  input  logic         host_valid,
  input  logic         host_lookup,
  input  logic         host_map,
  input  logic         host_reloc,
  input  logic         host_invalidate,
  input  logic         host_error,
  input  logic [7:0]   host_tag,
  input  logic [3:0]   host_opcode,
  input  logic [24:0]  host_page,
  input  logic [31:0]  host_entry,
  input  logic         host_busy,
  output logic         host_take,

  // replay queue
  input  logic         replay_valid,
  input  logic         replay_map,
  input  logic [24:0]  replay_page,
  input  logic [7:0]   replay_tag,
  input  logic [31:0]  replay_entry,
  input  logic [3:0]   replay_slot,
  output logic         replay_take,
  input  logic         replay_credit,
  output logic         replay_admit,
  output logic         replay_leave,
  input  logic         replay_map_parked,
  input  logic         replay_map_match,
  output logic         park_valid,
  output logic         park_again,
  output logic [3:0]   park_own_slot,
  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic         park_map,
  output logic [24:0]  park_page,
  output logic [7:0]   park_tag,
  output logic [31:0]  park_entry,
  output logic         park_wait_miss,
  output logic         park_wait_any,
  output logic         park_wait_release,
  output logic [1:0]   park_miss_index,
  output logic [3:0]   park_release_index,
  output logic         fill_release_valid,
  output logic [1:0]   fill_release_index,

  // hazard tracker
  output logic [24:0]  tracker_probe_page,
  input  logic         tracker_match,
  input  logic [3:0]   tracker_match_index,
  input  logic         tracker_free,
  output logic         tracker_allocate,
  output logic [7:0]   tracker_allocate_tag,
  output logic         tracker_release_valid,
  output logic [3:0]   tracker_release_index,
  input  logic [7:0]   tracker_read_tag,
  input  logic [24:0]  tracker_page,

  // miss table
  output logic [22:0]  miss_probe_line,
  input  logic         miss_found,
  input  logic [1:0]   miss_found_index,
  input  logic         miss_free,
  input  logic [1:0]   miss_free_index,
  output logic         miss_allocate,
  output logic         miss_mark_stale,
  input  logic [22:0]  miss_fill_line,
  input  logic         miss_fill_stale,
  output logic         miss_reread,

  // metadata queue
  input  logic         meta_credit,
  output logic         meta_take,
  output logic         meta_return,
  output logic         meta_push_valid,
  output logic         meta_push_write,
  output logic [24:0]  meta_push_page,
  output logic [31:0]  meta_push_entry,
  output logic [1:0]   meta_push_index,
  output logic         reread_valid,
  output logic [24:0]  reread_page,
  output logic [1:0]   reread_index,
  input  logic         fill_pending,
  input  logic [1:0]   fill_index,
  output logic         fill_pop,
  input  logic [127:0] fill_line [4],

  // response queue
  input  logic         rsp_credit,
  output logic         rsp_take,
  input  logic         source_credit,
  output logic         source_take,
  output logic         rsp_return,
  output logic         rsp_push_valid,
  output logic [7:0]   rsp_push_tag,
  output logic [3:0]   rsp_push_opcode,
  output logic [3:0]   rsp_push_status,
  output logic [31:0]  rsp_push_entry,
  output logic [31:0]  rsp_push_source,

  // compactor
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
  output logic [3:0]   commit_page_index,
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [3:0]   release_index,
  input  logic [3:0]   release_status
);

  // operation kinds, one bit each
  localparam int K_LOOKUP = 0;
  localparam int K_MAP = 1;
  localparam int K_COMP = 2;
  localparam int K_FILL = 3;
  localparam int K_COMMIT = 4;
  localparam int K_RELEASE = 5;
  localparam int K_RELOC = 6;
  localparam int K_INVALIDATE = 7;
  localparam int K_ERROR = 8;
  localparam int KINDS = 9;

  // initialization
  logic       init_active;
  logic [7:0] init_set;

  // compactor requests
  logic        comp_busy;
  logic        comp_pending;
  logic [24:0] comp_page;
  logic        commit_busy;
  logic        commit_pending;
  logic [3:0]  commit_index_q;
  logic [31:0] commit_entry_q;
  logic [31:0] commit_source_q;
  logic [24:0] commit_page;
  logic        release_busy;
  logic        release_pending;
  logic [3:0]  release_index_q;
  logic [3:0]  release_status_q;

  // line write register
  logic         write_valid;
  logic [7:0]   write_set;
  logic         write_tags_enable;
  logic [63:0]  write_tags;
  logic         write_data_enable;
  logic [1:0]   write_way;
  logic [127:0] write_data;
  logic         write_fill;
  logic [1:0]   write_miss;

  // L2 registers
  logic             l2_valid;
  logic [KINDS-1:0] l2_kind;
  logic [24:0]      l2_page;
  logic [7:0]       l2_tag;
  logic [3:0]       l2_opcode;
  logic [31:0]      l2_entry;
  logic [1:0]       l2_miss;
  logic             l2_again;
  logic             l2_forced_busy;
  logic [3:0]       l2_slot;

  // L3 registers
  logic             l3_valid;
  logic [KINDS-1:0] l3_kind;
  logic [24:0]      l3_page;
  logic [7:0]       l3_tag;
  logic [3:0]       l3_opcode;
  logic [31:0]      l3_entry;
  logic [1:0]       l3_miss;
  logic             l3_again;
  logic             l3_forced_busy;
  logic [3:0]       l3_slot;
  logic             l3_killed;
  logic             l3_held;
  logic [3:0]       l3_held_index;
  logic             l3_busy;
  logic [63:0]      l3_tags;
  logic [3:0]       l3_way_hit;
  logic [127:0]     l3_rows [4];

  // SRAM ports
  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic [3:0]   data_ce;
  logic [7:0]   data_addr;
  logic [127:0] data_rdata [4];

  // set held by a line change between its read and its write
  function automatic logic held_by(
    input logic             valid,
    input logic [KINDS-1:0] kind,
    input logic             map_busy,
    input logic [7:0]       op_set,
    input logic [7:0]       set
  );
    logic changes;
    changes = kind[K_FILL] || kind[K_COMMIT] || kind[K_INVALIDATE] || (kind[K_MAP] && !map_busy);
    return valid && changes && op_set == set;
  endfunction

  // an L2 MAP counts as a change until L3 knows whether it is answered busy
  function automatic logic set_held(input logic [7:0] set);
    return held_by(l2_valid, l2_kind, l2_forced_busy, l2_page[9:2], set)
        || held_by(l3_valid, l3_kind, l3_held, l3_page[9:2], set);
  endfunction

  // L1 candidates
  logic             fill_ok;
  logic             commit_ok;
  logic             release_ok;
  logic             comp_ok;
  logic             replay_ok;
  logic             reloc_in_order;
  logic             host_ok;
  logic             sel_write;
  logic             sel_fill;
  logic             sel_reread;
  logic             sel_commit;
  logic             sel_release;
  logic             sel_comp;
  logic             sel_replay;
  logic             sel_host;
  logic             issue;
  logic [KINDS-1:0] issue_kind;
  logic [KINDS-1:0] host_kind;
  logic [24:0]      issue_page;
  logic [7:0]       issue_tag;
  logic [3:0]       issue_opcode;
  logic [31:0]      issue_entry;
  logic             issue_reads_tags;
  logic             issue_reads_data;
  logic [24:0]      fill_page;

  assign fill_page = {miss_fill_line, 2'b00};

  assign fill_ok = fill_pending && !set_held(fill_page[9:2]) && (!miss_fill_stale || meta_credit);
  assign commit_ok = commit_pending && !set_held(commit_page[9:2]) && meta_credit && rsp_credit && source_credit;
  assign release_ok = release_pending && rsp_credit;
  assign comp_ok = comp_pending && meta_credit;
  assign replay_ok = meta_credit && rsp_credit && (!replay_map || !set_held(replay_page[9:2]));

  always_comb begin
    host_ok = 1'b0;
    if (host_lookup)
      host_ok = replay_credit && meta_credit && rsp_credit;
    // a MAP that met its page's relocation at L0 is answered busy and needs no replay slot
    if (host_map && !host_busy)
      host_ok = replay_credit && meta_credit && rsp_credit && !set_held(host_page[9:2]);
    if (host_map && host_busy)
      host_ok = rsp_credit;
    if (host_reloc)
      host_ok = rsp_credit && reloc_in_order;
    if (host_error)
      host_ok = rsp_credit;
    if (host_invalidate)
      host_ok = !set_held(host_page[9:2]);
  end

  // A RELOC waits at L0 while an earlier MAP of its page is still in L2, L3 or the replay queue, because
  // its tracker entry would turn that MAP busy. The wait is registered. It ends when no MAP at all can
  // take effect in the next cycle, or when the RELOC has held the head for a cycle with no MAP of its
  // page left, since no MAP can enter the pipeline while a RELOC holds the head.
  logic l2_map_open;
  logic l3_map_open;
  logic map_open;
  logic map_of_host_page;

  assign l2_map_open = l2_valid && l2_kind[K_MAP] && !l2_forced_busy;
  assign l3_map_open = l3_valid && l3_kind[K_MAP] && !l3_forced_busy;
  assign map_open = replay_map_parked || l2_map_open || l3_map_open || (sel_host && host_map && !host_busy);
  assign map_of_host_page = replay_map_match
                         || (l2_map_open && l2_page == host_page)
                         || (l3_map_open && l3_page == host_page);

  always_ff @(posedge clk) begin
    if (!rst_n)
      reloc_in_order <= 1'b0;
    else
      reloc_in_order <= !map_open || (host_valid && host_reloc && !sel_host && !map_of_host_page);
  end

  // priority: line write, fill, commit, release, compactor lookup, replay, host
  always_comb begin
    sel_write = 1'b0;
    sel_fill = 1'b0;
    sel_reread = 1'b0;
    sel_commit = 1'b0;
    sel_release = 1'b0;
    sel_comp = 1'b0;
    sel_replay = 1'b0;
    sel_host = 1'b0;
    if (write_valid) begin
      sel_write = 1'b1;
    end else if (fill_ok) begin
      sel_fill = !miss_fill_stale;
      sel_reread = miss_fill_stale;
    end else if (commit_ok) begin
      sel_commit = 1'b1;
    end else if (release_ok) begin
      sel_release = 1'b1;
    end else if (comp_ok) begin
      sel_comp = 1'b1;
    end else if (replay_valid) begin
      // the oldest ready entry goes first, and while it waits for its set nothing else does
      sel_replay = replay_ok;
    end else if (host_valid) begin
      sel_host = host_ok;
    end
    if (init_active) begin
      sel_write = 1'b0;
      sel_fill = 1'b0;
      sel_reread = 1'b0;
      sel_commit = 1'b0;
      sel_release = 1'b0;
      sel_comp = 1'b0;
      sel_replay = 1'b0;
      sel_host = 1'b0;
    end
  end

  assign host_kind = KINDS'({host_error, host_invalidate, host_reloc, 1'b0, 1'b0, 1'b0, 1'b0, host_map, host_lookup});

  always_comb begin
    issue_kind = '0;
    issue_page = host_page;
    issue_tag = host_tag;
    issue_opcode = host_opcode;
    issue_entry = host_entry;
    if (sel_fill) begin
      issue_kind[K_FILL] = 1'b1;
      issue_page = fill_page;
    end
    if (sel_commit) begin
      issue_kind[K_COMMIT] = 1'b1;
      issue_page = commit_page;
      issue_entry = commit_entry_q;
    end
    if (sel_release)
      issue_kind[K_RELEASE] = 1'b1;
    if (sel_comp) begin
      issue_kind[K_COMP] = 1'b1;
      issue_page = comp_page;
    end
    if (sel_replay) begin
      issue_kind[K_MAP] = replay_map;
      issue_kind[K_LOOKUP] = !replay_map;
      issue_page = replay_page;
      issue_tag = replay_tag;
      issue_opcode = replay_map ? OP_MAP : OP_LOOKUP;
      issue_entry = replay_entry;
    end
    if (sel_host)
      issue_kind = host_kind;
  end

  assign issue = sel_fill || sel_commit || sel_release || sel_comp || sel_replay || sel_host;
  assign issue_reads_data = issue_kind[K_LOOKUP] || issue_kind[K_MAP] || issue_kind[K_COMP] || issue_kind[K_COMMIT];
  assign issue_reads_tags = issue_reads_data || issue_kind[K_FILL] || issue_kind[K_INVALIDATE];

  assign host_take = sel_host;
  assign replay_take = sel_replay;
  assign replay_admit = sel_host && (host_lookup || (host_map && !host_busy));
  assign fill_pop = sel_fill || sel_reread;
  assign miss_reread = sel_reread;
  assign reread_valid = sel_reread;
  assign reread_page = fill_page;
  assign reread_index = fill_index;

  assign meta_take = sel_reread || sel_commit || sel_comp || sel_replay || replay_admit;
  assign source_take = sel_commit;
  assign rsp_take = sel_commit || sel_release || sel_replay || (sel_host && !host_invalidate);

  // SRAM access
  assign tag_ce = init_active || (sel_write && write_tags_enable) || issue_reads_tags;
  assign tag_we = init_active || sel_write;
  assign tag_wdata = init_active ? 64'd0 : write_tags;

  always_comb begin
    if (init_active)
      tag_addr = init_set;
    else if (sel_write)
      tag_addr = write_set;
    else
      tag_addr = issue_page[9:2];
  end

  assign data_addr = sel_write ? write_set : issue_page[9:2];

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign data_ce[w] = (sel_write && write_data_enable && write_way == 2'(w)) || issue_reads_data;

    crb_sram_256x128 u_data (
      .clk(clk),
      .ce(data_ce[w]),
      .we(sel_write),
      .addr(data_addr),
      .wdata(write_data),
      .rdata(data_rdata[w])
    );
  end

  crb_sram_256x64 u_tags (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  // initialization clears every tag row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set <= 8'd0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hff)
        init_active <= 1'b0;
    end
  end

  assign lookup_init_done = !init_active;

  // L2
  logic       l2_reads_tags;
  logic       l2_reads_data;
  logic       l2_lookup_like;
  logic       l2_busy;
  logic [3:0] l2_way_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_reads_tags <= 1'b0;
      l2_reads_data <= 1'b0;
    end else begin
      l2_valid <= issue;
      l2_reads_tags <= issue_reads_tags;
      l2_reads_data <= issue_reads_data;
    end
  end

  always_ff @(posedge clk) begin
    l2_kind <= issue_kind;
    l2_page <= issue_page;
    l2_tag <= issue_tag;
    l2_opcode <= issue_opcode;
    l2_entry <= issue_entry;
    l2_miss <= fill_index;
    l2_again <= sel_replay;
    l2_forced_busy <= sel_host && host_busy;
    l2_slot <= replay_slot;
  end

  // the tags are compared as they leave the SRAM, so that L3 starts from the hit vector
  for (genvar w = 0; w < 4; w++) begin : g_tag_compare
    assign l2_way_hit[w] = tag_rdata[16*w+15] && tag_rdata[16*w+14 -: 15] == l2_page[24:10];
  end

  // hazard compare and relocation entry at L2
  assign tracker_probe_page = l2_page;
  assign l2_busy = tracker_match || !tracker_free;
  assign tracker_allocate = l2_valid && l2_kind[K_RELOC] && !l2_busy && !l2_forced_busy;
  assign tracker_allocate_tag = l2_tag;
  assign l2_lookup_like = l2_kind[K_LOOKUP] || l2_kind[K_MAP] || l2_kind[K_COMP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_kind <= l2_kind;
    l3_page <= l2_page;
    l3_tag <= l2_tag;
    l3_opcode <= l2_opcode;
    l3_entry <= l2_entry;
    l3_miss <= l2_miss;
    l3_again <= l2_again;
    l3_forced_busy <= l2_forced_busy;
    l3_slot <= l2_slot;
    l3_killed <= sel_write && l2_lookup_like && write_set == l2_page[9:2];
    l3_held <= ((l2_kind[K_LOOKUP] || l2_kind[K_MAP]) && tracker_match) || (l2_kind[K_MAP] && l2_forced_busy);
    l3_held_index <= tracker_match_index;
    l3_busy <= l2_busy || l2_forced_busy;
    l3_way_hit <= l2_way_hit;
  end

  crb_gated_register #(
    .WIDTH(64)
  ) u_l3_tags (
    .clk(clk),
    .scan_en(scan_en),
    .enable(l2_valid && l2_reads_tags),
    .d(tag_rdata),
    .q(l3_tags)
  );

  for (genvar w = 0; w < 4; w++) begin : g_row
    crb_gated_register #(
      .WIDTH(128)
    ) u_l3_row (
      .clk(clk),
      .scan_en(scan_en),
      .enable(l2_valid && l2_reads_data),
      .d(data_rdata[w]),
      .q(l3_rows[w])
    );
  end

  // L3 way and entry select
  logic [3:0]   way_hit;
  logic         hit;
  logic [1:0]   hit_way;
  logic [31:0]  way_entry [4];
  logic [31:0]  hit_entry;
  logic [127:0] hit_line;
  logic [127:0] merged_line;
  logic [3:0]   way_invalid;
  logic [1:0]   free_way;
  logic [1:0]   victim;
  logic [1:0]   fill_way;
  logic         fill_uses_victim;
  logic [63:0]  fill_tags;
  logic [63:0]  invalidated_tags;

  assign way_hit = l3_way_hit;

  for (genvar w = 0; w < 4; w++) begin : g_way_fields
    assign way_invalid[w] = !l3_tags[16*w+15];
    assign way_entry[w] = l3_rows[w][32*l3_page[1:0] +: 32];
  end

  assign hit = way_hit != 4'd0;

  always_comb begin
    hit_way = 2'd0;
    hit_entry = '0;
    hit_line = '0;
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w])
        hit_way = 2'(w);
      hit_entry = hit_entry | (way_hit[w] ? way_entry[w] : '0);
      hit_line = hit_line | (way_hit[w] ? l3_rows[w] : '0);
    end
  end

  // The entry and tag writes below loop over constant slices. Yosys writes a variable part-select with a
  // signed base, which Verilator reads as base 0, so simulations of the RTL as Yosys reads it lost them.
  always_comb begin
    merged_line = hit_line;
    for (int e = 0; e < 4; e++)
      if (l3_page[1:0] == 2'(e))
        merged_line[32*e +: 32] = l3_entry;
  end

  // a fill reuses the way of its line, else the first invalid way, else the victim
  always_comb begin
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--)
      if (way_invalid[w])
        free_way = 2'(w);
  end

  assign fill_uses_victim = !hit && way_invalid == 4'd0;

  always_comb begin
    if (hit)
      fill_way = hit_way;
    else if (!fill_uses_victim)
      fill_way = free_way;
    else
      fill_way = victim;
  end

  always_comb begin
    fill_tags = l3_tags;
    for (int w = 0; w < 4; w++)
      if (fill_way == 2'(w))
        fill_tags[16*w +: 16] = {1'b1, l3_page[24:10]};
    invalidated_tags = l3_tags;
    invalidated_tags[16*hit_way+15] = 1'b0;
  end

  // L3 decision
  logic is_lookup;
  logic is_map;
  logic is_comp;
  logic lookup_like;
  logic killed;
  logic active;
  logic take_miss;
  logic miss_new;
  logic fill_write_now;
  logic comp_retry;
  logic map_write;
  logic commit_write;
  logic line_change;

  assign is_lookup = l3_valid && l3_kind[K_LOOKUP];
  assign is_map = l3_valid && l3_kind[K_MAP];
  assign is_comp = l3_valid && l3_kind[K_COMP];
  assign lookup_like = is_lookup || is_map || is_comp;

  // a line write of this set at L1 sends the L3 lookup back, as the L2 one was marked,
  // except a busy MAP, whose answer does not depend on the line
  assign killed = lookup_like && !(is_map && l3_held) && (l3_killed || (sel_write && write_set == l3_page[9:2]));
  assign active = lookup_like && !killed && !((is_lookup || is_map) && l3_held);
  assign take_miss = active && !hit;
  assign miss_new = take_miss && !miss_found && miss_free;
  assign fill_write_now = sel_write && write_fill;
  assign comp_retry = is_comp && (killed || (take_miss && fill_write_now));
  assign map_write = active && is_map && hit;
  assign commit_write = l3_valid && l3_kind[K_COMMIT];

  assign miss_probe_line = l3_page[24:2];
  assign miss_allocate = miss_new;
  assign miss_mark_stale = map_write || commit_write || (l3_valid && l3_kind[K_INVALIDATE]);

  // park
  assign park_valid = (is_lookup || is_map) && (killed || (is_lookup && l3_held) || take_miss);
  assign park_again = l3_again;
  assign park_own_slot = l3_slot;
  assign park_map = is_map;
  assign park_page = l3_page;
  assign park_tag = l3_tag;
  assign park_entry = l3_entry;
  assign park_wait_release = !killed && l3_held;
  assign park_wait_miss = !killed && !l3_held && (miss_found || miss_free);
  assign park_wait_any = !killed && !l3_held && !miss_found && !miss_free;
  assign park_miss_index = miss_found ? miss_found_index : miss_free_index;
  assign park_release_index = l3_held_index;
  assign replay_leave = (is_lookup || is_map) && !park_valid && !l3_forced_busy;
  assign done_valid = replay_leave && l3_again;
  assign done_slot = l3_slot;

  // metadata requests
  assign meta_push_valid = miss_new || map_write || commit_write;
  assign meta_push_write = !miss_new;
  assign meta_push_page = miss_new ? {l3_page[24:2], 2'b00} : l3_page;
  assign meta_push_entry = miss_new ? 32'd0 : l3_entry;
  assign meta_push_index = miss_free_index;
  assign meta_return = lookup_like && !meta_push_valid && !l3_forced_busy;

  // responses
  always_comb begin
    rsp_push_valid = 1'b0;
    rsp_push_tag = l3_tag;
    rsp_push_opcode = l3_opcode;
    rsp_push_status = STATUS_OK;
    rsp_push_entry = 32'd0;
    rsp_return = 1'b0;
    if (is_lookup) begin
      rsp_push_valid = active && hit;
      rsp_push_status = hit_entry[31] ? STATUS_OK : STATUS_UNMAPPED;
      rsp_push_entry = hit_entry[31] ? hit_entry : 32'd0;
    end
    if (is_map) begin
      rsp_push_valid = !killed && (l3_held || hit);
      rsp_push_status = l3_held ? STATUS_BUSY : STATUS_OK;
      rsp_push_entry = l3_held ? 32'd0 : hit_entry;
    end
    if (l3_valid && l3_kind[K_RELOC]) begin
      rsp_push_valid = l3_busy;
      rsp_push_status = STATUS_BUSY;
    end
    if (l3_valid && l3_kind[K_ERROR]) begin
      rsp_push_valid = 1'b1;
      rsp_push_status = STATUS_ERROR;
    end
    if (commit_write) begin
      rsp_push_valid = 1'b1;
      rsp_push_tag = tracker_read_tag;
      rsp_push_opcode = OP_RELOC;
      rsp_push_entry = l3_entry;
    end
    if (l3_valid && l3_kind[K_RELEASE]) begin
      rsp_push_valid = 1'b1;
      rsp_push_tag = tracker_read_tag;
      rsp_push_opcode = OP_RELOC;
      rsp_push_status = release_status_q;
    end
    if (is_lookup || is_map || (l3_valid && l3_kind[K_RELOC]))
      rsp_return = !rsp_push_valid;
  end

  assign rsp_push_source = commit_source_q;

  // relocation ends
  assign tracker_release_valid = l3_valid && (l3_kind[K_COMMIT] || l3_kind[K_RELEASE]);
  assign tracker_release_index = l3_kind[K_COMMIT] ? commit_index_q : release_index_q;

  // line write register
  assign line_change = (l3_valid && l3_kind[K_FILL])
                    || map_write
                    || (commit_write && hit)
                    || (l3_valid && l3_kind[K_INVALIDATE] && hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      victim <= 2'd0;
    end else begin
      write_valid <= line_change;
      if (l3_valid && l3_kind[K_FILL] && fill_uses_victim)
        victim <= victim + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_change) begin
      write_set <= l3_page[9:2];
      write_tags_enable <= l3_kind[K_FILL] || l3_kind[K_INVALIDATE];
      write_data_enable <= !l3_kind[K_INVALIDATE];
      write_way <= l3_kind[K_FILL] ? fill_way : hit_way;
      write_fill <= l3_kind[K_FILL];
      write_miss <= l3_miss;
    end
  end

  crb_gated_register #(
    .WIDTH(64)
  ) u_write_tags (
    .clk(clk),
    .scan_en(scan_en),
    .enable(line_change),
    .d(l3_kind[K_FILL] ? fill_tags : invalidated_tags),
    .q(write_tags)
  );

  crb_gated_register #(
    .WIDTH(128)
  ) u_write_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(line_change),
    .d(l3_kind[K_FILL] ? fill_line[l3_miss] : merged_line),
    .q(write_data)
  );

  assign fill_release_valid = fill_write_now;
  assign fill_release_index = write_miss;

  // compactor requests
  assign comp_lookup_ready = lookup_init_done && !comp_busy;
  assign commit_ready = lookup_init_done && !commit_busy;
  assign release_ready = lookup_init_done && !release_busy;
  assign commit_page_index = commit_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_busy <= 1'b0;
      comp_pending <= 1'b0;
      commit_busy <= 1'b0;
      commit_pending <= 1'b0;
      release_busy <= 1'b0;
      release_pending <= 1'b0;
      comp_result_valid <= 1'b0;
      comp_fill_done <= 1'b0;
    end else begin
      if (comp_lookup_valid && comp_lookup_ready) begin
        comp_busy <= 1'b1;
        comp_pending <= 1'b1;
      end else if (sel_comp) begin
        comp_pending <= 1'b0;
      end else if (comp_retry) begin
        comp_pending <= 1'b1;
      end else if (is_comp) begin
        comp_busy <= 1'b0;
      end

      if (commit_valid && commit_ready) begin
        commit_busy <= 1'b1;
        commit_pending <= 1'b1;
      end else if (sel_commit) begin
        commit_pending <= 1'b0;
      end else if (commit_write) begin
        commit_busy <= 1'b0;
      end

      if (release_valid && release_ready) begin
        release_busy <= 1'b1;
        release_pending <= 1'b1;
      end else if (sel_release) begin
        release_pending <= 1'b0;
      end else if (l3_valid && l3_kind[K_RELEASE]) begin
        release_busy <= 1'b0;
      end

      comp_result_valid <= is_comp && !comp_retry;
      comp_fill_done <= fill_write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (comp_lookup_valid && comp_lookup_ready)
      comp_page <= comp_lookup_page;
    if (commit_valid && commit_ready) begin
      commit_index_q <= commit_index;
      commit_entry_q <= commit_entry;
      commit_source_q <= commit_source;
      commit_page <= tracker_page;
    end
    if (release_valid && release_ready) begin
      release_index_q <= release_index;
      release_status_q <= release_status;
    end
    comp_result_hit <= hit;
    comp_result_entry <= hit_entry;
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // invariants
  no_line_in_two_ways: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(l3_valid && (lookup_like || l3_kind[K_FILL] || l3_kind[K_COMMIT] || l3_kind[K_INVALIDATE])) || (way_hit & (way_hit - 1'b1)) == '0);
  one_result_per_compactor_lookup: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !is_comp || (comp_busy && !comp_pending));
  no_compactor_lookup_overlap: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(comp_lookup_valid && comp_lookup_ready) || !comp_busy);
  line_change_not_overlapped: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !line_change || !(l2_valid && l2_page[9:2] == l3_page[9:2] && (l2_kind[K_FILL] || l2_kind[K_COMMIT] || l2_kind[K_INVALIDATE] || (l2_kind[K_MAP] && !l2_forced_busy))));
  busy_at_port_never_parks: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(l3_valid && l3_forced_busy) || (!park_valid && rsp_push_valid && rsp_push_status == STATUS_BUSY));
  reloc_behind_earlier_maps: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(sel_host && host_reloc) || !map_of_host_page);
  line_write_takes_first_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(write_valid && !init_active) || sel_write);
`endif

endmodule
