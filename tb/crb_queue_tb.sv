`timescale 1ns/1ps

module crb_queue_tb;
  import crb_model_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int INIT_CYCLES = 256;
  localparam int READY_LIMIT = 300;
  localparam int STALL_LIMIT = 3000;
  localparam int STREAM = 1024;

  // hit lines, one in each of the first sets
  localparam int HIT_SETS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.25;
  longint cycle = 0;
  string test_name = "alloc_chan0";
  int seed = 1;
  longint cycle_limit = 40000;
  crb_model model;
  int failures = 0;

  // targets, which plusargs can change
  int alloc_target = 1000;
  int hit_target = 1000;
  int parked_target = 13;
  int waiting_target = 2;

  // ports
  logic         host_req_valid = 1'b0;
  logic [63:0]  host_req_data = '0;
  logic         host_req_ready;
  logic         host_rsp_valid;
  logic [63:0]  host_rsp_data;
  logic         host_rsp_ready = 1'b0;
  logic         meta_req_valid;
  logic [127:0] meta_req_data;
  logic         meta_req_ready;
  logic         meta_rsp_valid;
  logic [127:0] meta_rsp_data;
  logic         meta_rsp_ready;
  logic         cmd_valid [4];
  logic         cmd_write [4];
  logic [23:0]  cmd_sector [4];
  logic [4:0]   cmd_len [4];
  logic         cmd_ready [4];
  logic         rd_valid [4];
  logic [255:0] rd_data [4];
  logic         rd_last [4];
  logic         rd_ready [4];
  logic         wr_valid [4];
  logic [255:0] wr_data [4];
  logic         wr_last [4];
  logic         wr_ready [4];
  logic         bw_valid [4];
  logic         bw_write [4];
  logic [4:0]   bw_sectors [4];
  logic [31:0]  scan_out;

  // neighbour settings
  int meta_ready_percent = 100;
  int meta_delay_min = 2;
  int meta_delay_max = 12;
  int meta_hold_cycles = 0;
  int cmd_ready_percent [4] = '{100, 100, 100, 100};
  int rd_valid_percent [4] = '{100, 100, 100, 100};
  int wr_ready_percent [4] = '{100, 100, 100, 100};
  int read_latency_min [4] = '{2, 2, 2, 2};
  int read_latency_max [4] = '{8, 8, 8, 8};

  crb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(32'h0),
    .scan_out(scan_out),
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
    .ch0_cmd_valid(cmd_valid[0]),
    .ch0_cmd_write(cmd_write[0]),
    .ch0_cmd_sector(cmd_sector[0]),
    .ch0_cmd_len(cmd_len[0]),
    .ch0_cmd_ready(cmd_ready[0]),
    .ch0_rd_valid(rd_valid[0]),
    .ch0_rd_data(rd_data[0]),
    .ch0_rd_last(rd_last[0]),
    .ch0_rd_ready(rd_ready[0]),
    .ch0_wr_valid(wr_valid[0]),
    .ch0_wr_data(wr_data[0]),
    .ch0_wr_last(wr_last[0]),
    .ch0_wr_ready(wr_ready[0]),
    .ch0_bw_valid(bw_valid[0]),
    .ch0_bw_write(bw_write[0]),
    .ch0_bw_sectors(bw_sectors[0]),
    .ch1_cmd_valid(cmd_valid[1]),
    .ch1_cmd_write(cmd_write[1]),
    .ch1_cmd_sector(cmd_sector[1]),
    .ch1_cmd_len(cmd_len[1]),
    .ch1_cmd_ready(cmd_ready[1]),
    .ch1_rd_valid(rd_valid[1]),
    .ch1_rd_data(rd_data[1]),
    .ch1_rd_last(rd_last[1]),
    .ch1_rd_ready(rd_ready[1]),
    .ch1_wr_valid(wr_valid[1]),
    .ch1_wr_data(wr_data[1]),
    .ch1_wr_last(wr_last[1]),
    .ch1_wr_ready(wr_ready[1]),
    .ch1_bw_valid(bw_valid[1]),
    .ch1_bw_write(bw_write[1]),
    .ch1_bw_sectors(bw_sectors[1]),
    .ch2_cmd_valid(cmd_valid[2]),
    .ch2_cmd_write(cmd_write[2]),
    .ch2_cmd_sector(cmd_sector[2]),
    .ch2_cmd_len(cmd_len[2]),
    .ch2_cmd_ready(cmd_ready[2]),
    .ch2_rd_valid(rd_valid[2]),
    .ch2_rd_data(rd_data[2]),
    .ch2_rd_last(rd_last[2]),
    .ch2_rd_ready(rd_ready[2]),
    .ch2_wr_valid(wr_valid[2]),
    .ch2_wr_data(wr_data[2]),
    .ch2_wr_last(wr_last[2]),
    .ch2_wr_ready(wr_ready[2]),
    .ch2_bw_valid(bw_valid[2]),
    .ch2_bw_write(bw_write[2]),
    .ch2_bw_sectors(bw_sectors[2]),
    .ch3_cmd_valid(cmd_valid[3]),
    .ch3_cmd_write(cmd_write[3]),
    .ch3_cmd_sector(cmd_sector[3]),
    .ch3_cmd_len(cmd_len[3]),
    .ch3_cmd_ready(cmd_ready[3]),
    .ch3_rd_valid(rd_valid[3]),
    .ch3_rd_data(rd_data[3]),
    .ch3_rd_last(rd_last[3]),
    .ch3_rd_ready(rd_ready[3]),
    .ch3_wr_valid(wr_valid[3]),
    .ch3_wr_data(wr_data[3]),
    .ch3_wr_last(wr_last[3]),
    .ch3_wr_ready(wr_ready[3]),
    .ch3_bw_valid(bw_valid[3]),
    .ch3_bw_write(bw_write[3]),
    .ch3_bw_sectors(bw_sectors[3])
  );

  crb_meta_engine u_meta (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(meta_req_valid),
    .req_data(meta_req_data),
    .req_ready(meta_req_ready),
    .rsp_valid(meta_rsp_valid),
    .rsp_data(meta_rsp_data),
    .rsp_ready(meta_rsp_ready),
    .ready_percent(meta_ready_percent),
    .delay_min(meta_delay_min),
    .delay_max(meta_delay_max),
    .hold_cycles(meta_hold_cycles)
  );

  crb_chan_ctrl u_ctrl0 (
    .clk(clk), .rst_n(rst_n), .channel(2'd0),
    .cmd_valid(cmd_valid[0]), .cmd_write(cmd_write[0]), .cmd_sector(cmd_sector[0]), .cmd_len(cmd_len[0]), .cmd_ready(cmd_ready[0]),
    .rd_valid(rd_valid[0]), .rd_data(rd_data[0]), .rd_last(rd_last[0]), .rd_ready(rd_ready[0]),
    .wr_valid(wr_valid[0]), .wr_data(wr_data[0]), .wr_last(wr_last[0]), .wr_ready(wr_ready[0]),
    .bw_valid(bw_valid[0]), .bw_write(bw_write[0]), .bw_sectors(bw_sectors[0]),
    .cmd_ready_percent(cmd_ready_percent[0]), .rd_valid_percent(rd_valid_percent[0]), .wr_ready_percent(wr_ready_percent[0]),
    .read_latency_min(read_latency_min[0]), .read_latency_max(read_latency_max[0]), .hold_last_cycles(0), .hold_first_cycles(0), .read_pause(0), .read_pace_check(1'b1),
    .traffic_on(1'b0), .traffic_percent(0), .traffic_constant(1'b0), .traffic_rate(0), .traffic_period(1), .traffic_write(1'b0)
  );

  crb_chan_ctrl u_ctrl1 (
    .clk(clk), .rst_n(rst_n), .channel(2'd1),
    .cmd_valid(cmd_valid[1]), .cmd_write(cmd_write[1]), .cmd_sector(cmd_sector[1]), .cmd_len(cmd_len[1]), .cmd_ready(cmd_ready[1]),
    .rd_valid(rd_valid[1]), .rd_data(rd_data[1]), .rd_last(rd_last[1]), .rd_ready(rd_ready[1]),
    .wr_valid(wr_valid[1]), .wr_data(wr_data[1]), .wr_last(wr_last[1]), .wr_ready(wr_ready[1]),
    .bw_valid(bw_valid[1]), .bw_write(bw_write[1]), .bw_sectors(bw_sectors[1]),
    .cmd_ready_percent(cmd_ready_percent[1]), .rd_valid_percent(rd_valid_percent[1]), .wr_ready_percent(wr_ready_percent[1]),
    .read_latency_min(read_latency_min[1]), .read_latency_max(read_latency_max[1]), .hold_last_cycles(0), .hold_first_cycles(0), .read_pause(0), .read_pace_check(1'b1),
    .traffic_on(1'b0), .traffic_percent(0), .traffic_constant(1'b0), .traffic_rate(0), .traffic_period(1), .traffic_write(1'b0)
  );

  crb_chan_ctrl u_ctrl2 (
    .clk(clk), .rst_n(rst_n), .channel(2'd2),
    .cmd_valid(cmd_valid[2]), .cmd_write(cmd_write[2]), .cmd_sector(cmd_sector[2]), .cmd_len(cmd_len[2]), .cmd_ready(cmd_ready[2]),
    .rd_valid(rd_valid[2]), .rd_data(rd_data[2]), .rd_last(rd_last[2]), .rd_ready(rd_ready[2]),
    .wr_valid(wr_valid[2]), .wr_data(wr_data[2]), .wr_last(wr_last[2]), .wr_ready(wr_ready[2]),
    .bw_valid(bw_valid[2]), .bw_write(bw_write[2]), .bw_sectors(bw_sectors[2]),
    .cmd_ready_percent(cmd_ready_percent[2]), .rd_valid_percent(rd_valid_percent[2]), .wr_ready_percent(wr_ready_percent[2]),
    .read_latency_min(read_latency_min[2]), .read_latency_max(read_latency_max[2]), .hold_last_cycles(0), .hold_first_cycles(0), .read_pause(0), .read_pace_check(1'b1),
    .traffic_on(1'b0), .traffic_percent(0), .traffic_constant(1'b0), .traffic_rate(0), .traffic_period(1), .traffic_write(1'b0)
  );

  crb_chan_ctrl u_ctrl3 (
    .clk(clk), .rst_n(rst_n), .channel(2'd3),
    .cmd_valid(cmd_valid[3]), .cmd_write(cmd_write[3]), .cmd_sector(cmd_sector[3]), .cmd_len(cmd_len[3]), .cmd_ready(cmd_ready[3]),
    .rd_valid(rd_valid[3]), .rd_data(rd_data[3]), .rd_last(rd_last[3]), .rd_ready(rd_ready[3]),
    .wr_valid(wr_valid[3]), .wr_data(wr_data[3]), .wr_last(wr_last[3]), .wr_ready(wr_ready[3]),
    .bw_valid(bw_valid[3]), .bw_write(bw_write[3]), .bw_sectors(bw_sectors[3]),
    .cmd_ready_percent(cmd_ready_percent[3]), .rd_valid_percent(rd_valid_percent[3]), .wr_ready_percent(wr_ready_percent[3]),
    .read_latency_min(read_latency_min[3]), .read_latency_max(read_latency_max[3]), .hold_last_cycles(0), .hold_first_cycles(0), .read_pause(0), .read_pace_check(1'b1),
    .traffic_on(1'b0), .traffic_percent(0), .traffic_constant(1'b0), .traffic_rate(0), .traffic_period(1), .traffic_write(1'b0)
  );

  // host state
  request send_queue [$];
  int send_words = 0;
  bit tag_busy [256];
  int next_tag = 0;
  int page_list [$];
  longint last_progress = 0;
  longint last_size_cycle = -8;
  longint ready_deadline = RESET_CYCLES + READY_LIMIT;
  bit ready_seen = 1'b0;

  // reset pin and the outputs that must stay low behind it
  longint reset_from = 0;
  longint reset_until = RESET_CYCLES;
  int reset_edges = 0;
  int resets_done = 0;
  longint reset_fall = 0;
  longint reset_rise = -1;
  longint quiet_until = 0;
  bit quiet = 1'b0;
  bit reset_watch = 1'b0;
  int quiet_edges = 0;
  int loud_edges = 0;
  int ready_cycles = 0;
  bit rsp_pending = 1'b0;
  logic [63:0] rsp_held;

  // port monitors
  int allocs_open = 0;
  int allocs_open_max = 0;
  request parked [$];
  bit parked_watch = 1'b0;
  int parked_min = 1 << 30;
  bit backpressure = 1'b0;
  int stall_left = 0;
  int open_left = 0;
  int meta_stall_cycles = 0;
  int writes_owed = 0;
  int writes_owed_max = 0;
  bit [31:0] entry_writes [int][$];
  request maps [$];

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // a figure that misses its target fails the run at its end, so every figure is still printed
  function automatic void bench_fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // requests
  function automatic request make(int opcode, bit [63:0] header, bit [63:0] second, int words, bit response);
    request r = new();
    r.opcode = opcode;
    r.words[0] = header;
    r.words[0][63:60] = 4'(opcode);
    r.words[1] = second;
    r.word_count = words;
    r.has_response = response;
    r.page = int'(header[24:0]);
    return r;
  endfunction

  function automatic request lookup(int page);
    return make(OP_LOOKUP, 64'(page), 64'h0, 1, 1'b1);
  endfunction

  function automatic request map(int page, bit [31:0] entry);
    return make(OP_MAP, 64'(page), 64'(entry), 2, 1'b1);
  endfunction

  function automatic request alloc(int size);
    request r = make(OP_ALLOC, 64'(size), 64'h0, 1, 1'b1);
    r.page = 0;
    return r;
  endfunction

  function automatic request reloc(int page);
    return make(OP_RELOC, 64'(page), 64'h0, 1, 1'b1);
  endfunction

  function automatic request config_write(int address, bit [31:0] data);
    bit [63:0] header = '0;
    request r;
    header[15:0] = 16'(address);
    header[48] = 1'b1;
    r = make(OP_CONFIG, header, 64'(data), 2, 1'b0);
    r.page = 0;
    return r;
  endfunction

  function automatic request size_report(int c, int extent, int live, int chunks);
    bit [63:0] header = '0;
    request r;
    header[15:0] = 16'(live);
    header[31:16] = 16'(chunks);
    header[41:32] = 10'(extent);
    header[49:48] = 2'(c);
    r = make(OP_SIZE, header, 64'h0, 1, 1'b0);
    r.page = 0;
    return r;
  endfunction

  function automatic request config_read(int address);
    request r = make(OP_CONFIG, 64'(16'(address)), 64'h0, 1, 1'b1);
    r.page = 0;
    return r;
  endfunction

  function automatic bit take_tag(output int tag);
    for (int i = 0; i < 256; i++) begin
      int candidate = (next_tag + i) & 255;
      if (!tag_busy[candidate]) begin
        tag_busy[candidate] = 1'b1;
        next_tag = (candidate + 1) & 255;
        tag = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic send(request r);
    if (r.has_response) begin
      int tag;
      while (!take_tag(tag))
        @(posedge clk);
      r.tag = tag;
      r.words[0][59:52] = 8'(tag);
    end
    send_queue.push_back(r);
  endtask

  function automatic bit busy();
    return send_queue.size() > 0 || model.outstanding.size() > 0 || model.active_read >= 0 || model.active_write >= 0;
  endfunction

  task automatic wait_idle(int extra = 8);
    longint limit = cycle + 20000;
    while (busy() && cycle < limit)
      @(posedge clk);
    if (busy())
      bench_fail($sformatf("bench did not reach idle: %0d queued, %0d outstanding", send_queue.size(), model.outstanding.size()));
    repeat (extra) @(posedge clk);
  endtask

  task automatic wait_answered(request list [$]);
    longint limit = cycle + 20000;
    bit done = 1'b0;
    while (!done && cycle < limit) begin
      done = 1'b1;
      foreach (list[i])
        if (!list[i].answered)
          done = 1'b0;
      if (!done)
        @(posedge clk);
    end
    if (!done)
      bench_fail("requests not answered within 20000 cycles");
  endtask

  task automatic wait_sent();
    longint limit = cycle + 20000;
    while (send_queue.size() > 0 && cycle < limit)
      @(posedge clk);
    if (send_queue.size() > 0)
      bench_fail($sformatf("%0d requests still queued at the host port", send_queue.size()));
  endtask

  // responses per 1000 cycles over the span from the first to the last response
  function automatic int answer_rate(request list [$], output longint first, output longint last);
    first = list[0].response_time;
    last = list[0].response_time;
    foreach (list[i]) begin
      if (list[i].response_time < first) first = list[i].response_time;
      if (list[i].response_time > last) last = list[i].response_time;
    end
    return int'(1000 * list.size() / (last - first + 1));
  endfunction

  function automatic int worst_latency(request list [$]);
    int worst = 0;
    foreach (list[i])
      if (int'(list[i].response_time - list[i].accept_time) > worst)
        worst = int'(list[i].response_time - list[i].accept_time);
    return worst;
  endfunction

  // page table
  function automatic void add_page(int page, bit [31:0] entry);
    page_list.push_back(page);
    u_meta.table_entry[page] = entry;
    model.set_page(page, entry);
  endfunction

  // Mapped runs lie above every window at base 0, so no MARK is owed for them and no source free
  // of a relocation lands in a window.
  int next_sector = 1 << 20;

  function automatic bit [31:0] outside_run(int c, int size);
    bit [31:0] entry = entry_of(c, next_sector, size);
    next_sector += 16;
    return entry;
  endfunction

  function automatic void add_line(int line, int c);
    for (int e = 0; e < 4; e++)
      add_page(line * 4 + e, outside_run(c < 0 ? pick(0, 3) : c, pick(1, 16)));
  endfunction

  function automatic int line_of(int tag, int set);
    return (tag << 8) | set;
  endfunction

  // the sequence after reset: bases, no live run inside a window, enables
  task automatic setup_windows(bit [3:0] enables);
    longint limit = cycle + READY_LIMIT + 64;
    while (!(rst_n && host_req_ready) && cycle < limit)
      @(posedge clk);
    for (int c = 0; c < 4; c++)
      send(config_write(REG_WINDOW_BASE + c, 32'd0));
    send(config_write(REG_CH_ENABLE, 32'(enables)));
    for (int c = 0; c < 4; c++)
      send(config_read(REG_FREE_COUNT + c));
    wait_idle(QUIET_CYCLES + 8);
  endtask

  task automatic warm(int pages [$]);
    foreach (pages[i])
      send(lookup(pages[i]));
    wait_idle(CLEAN_CYCLES);
  endtask

  // moved data against the source, through the controllers' own paths
  function automatic logic [255:0] channel_read(int c, int sector, int beat);
    case (c)
      0: return u_ctrl0.read_beat(sector, beat);
      1: return u_ctrl1.read_beat(sector, beat);
      2: return u_ctrl2.read_beat(sector, beat);
      default: return u_ctrl3.read_beat(sector, beat);
    endcase
  endfunction

  function automatic void check_moved_data(data_check_t item);
    for (int s = 0; s < item.size; s++)
      for (int b = 0; b < 8; b++)
        if (channel_read(item.dst_channel, item.dst_start + s, b) != channel_read(item.src_channel, item.src_start + s, b)) begin
          bench_fail($sformatf("moved data differs at ch%0d sector %0d beat %0d", item.dst_channel, item.dst_start + s, b));
          return;
        end
    model.counted("moved_chunk");
  endfunction

  // ports, every cycle
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.tick(cycle);

    // reset edges
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        reset_fall = cycle;
        loud_edges = 0;
      end
      if (reset_edges == 1 && resets_done > 0) begin
        model.reset(cycle);
        send_queue.delete();
        send_words = 0;
        for (int t = 0; t < 256; t++)
          tag_busy[t] = 1'b0;
        rsp_pending = 1'b0;
        allocs_open = 0;
        writes_owed = 0;
      end
      if (reset_edges == 3)
        quiet = 1'b1;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      reset_rise = cycle;
      quiet_until = cycle + INIT_CYCLES - 1;
      ready_deadline = cycle + READY_LIMIT - 1;
      ready_seen = 1'b0;
      if (resets_done > 0)
        foreach (page_list[i])
          model.set_page(page_list[i], u_meta.entry(page_list[i]));
      resets_done++;
      last_progress = cycle;
    end

    // Every ready and valid output is low from the third edge that samples rst_n low until the block can accept
    // again, so a transfer offered there must not happen.
    if (quiet && rst_n && (host_req_ready || cycle > quiet_until)) begin
      quiet = 1'b0;
      ready_cycles = int'(cycle - reset_rise);
    end
    if (quiet && reset_watch) begin
      automatic string active = "";
      if (host_req_ready) active = {active, " host_req_ready"};
      if (host_rsp_valid) active = {active, " host_rsp_valid"};
      if (meta_req_valid) active = {active, " meta_req_valid"};
      if (meta_rsp_ready) active = {active, " meta_rsp_ready"};
      for (int c = 0; c < 4; c++) begin
        if (cmd_valid[c]) active = {active, $sformatf(" ch%0d_cmd_valid", c)};
        if (rd_ready[c]) active = {active, $sformatf(" ch%0d_rd_ready", c)};
        if (wr_valid[c]) active = {active, $sformatf(" ch%0d_wr_valid", c)};
      end
      quiet_edges++;
      if (active != "") begin
        loud_edges++;
        if (loud_edges == 1 && !rst_n)
          bench_fail($sformatf("reset %0d: outputs high at edge %0d that samples rst_n low (from cycle %0d), while the block is in reset:%s", resets_done, reset_edges, reset_fall, active));
        else if (loud_edges == 1)
          bench_fail($sformatf("reset %0d: outputs high %0d cycles after rst_n rose, before host_req_ready, while the block is in reset:%s", resets_done, cycle - reset_rise, active));
      end
    end

    if (rst_n) begin
      if (host_req_ready)
        ready_seen = 1'b1;
      if (cycle == ready_deadline && !ready_seen)
        bench_fail($sformatf("host_req_ready still low %0d cycles after reset", READY_LIMIT));

      // channel moves
      for (int c = 0; c < 4; c++) begin
        if (cmd_valid[c] && cmd_ready[c])
          model.move_command(c, cmd_write[c], int'(cmd_sector[c]), int'(cmd_len[c]), cycle);
        if (rd_valid[c] && rd_ready[c])
          model.move_beat(c, 1'b0, rd_last[c], cycle);
        if (wr_valid[c] && wr_ready[c])
          model.move_beat(c, 1'b1, wr_last[c], cycle);
      end

      // metadata port
      if (meta_req_valid && meta_req_ready) begin
        model.meta_request(meta_req_data, cycle);
        if (meta_req_data[127]) begin
          entry_writes[int'(meta_req_data[88:64])].push_back(meta_req_data[31:0]);
          writes_owed--;
        end
      end
      if (meta_req_valid && !meta_req_ready)
        meta_stall_cycles++;
      if (meta_rsp_valid && meta_rsp_ready)
        model.meta_response(cycle);

      // host request
      if (host_req_valid && host_req_ready) begin
        automatic request r = send_queue[0];
        last_progress = cycle;
        send_words++;
        if (send_words == r.word_count) begin
          void'(send_queue.pop_front());
          send_words = 0;
          model.accept(r, cycle);
          if (r.opcode == OP_ALLOC)
            allocs_open++;
          if (r.opcode == OP_MAP)
            maps.push_back(r);
          if (r.opcode == OP_SIZE)
            last_size_cycle = cycle;
        end
      end

      // host response
      if (rsp_pending && (!host_rsp_valid || host_rsp_data != rsp_held))
        bench_fail($sformatf("host_rsp_valid dropped or host_rsp_data changed before its transfer (%016h)", rsp_held));
      rsp_pending = host_rsp_valid && !host_rsp_ready;
      rsp_held = host_rsp_data;
      if (host_rsp_valid && host_rsp_ready) begin
        automatic request r = model.respond(host_rsp_data, cycle);
        last_progress = cycle;
        if (r != null) begin
          tag_busy[r.tag] = 1'b0;
          if (r.opcode == OP_ALLOC)
            allocs_open--;
          if (r.opcode == OP_MAP && int'(r.response[51:48]) == ST_OK)
            writes_owed++;
        end
      end
    end

    if (allocs_open > allocs_open_max)
      allocs_open_max = allocs_open;
    if (writes_owed > writes_owed_max)
      writes_owed_max = writes_owed;
    if (parked_watch) begin
      automatic int waiting = 0;
      foreach (parked[i])
        if (!parked[i].answered)
          waiting++;
      if (waiting < parked_min)
        parked_min = waiting;
    end

    while (model.data_checks.size() > 0)
      check_moved_data(model.data_checks.pop_front());

    // watchdog
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    if ((send_queue.size() > 0 || model.outstanding.size() > 0) && cycle - last_progress > STALL_LIMIT) begin
      bench_fail($sformatf("watchdog: no host transfer for %0d cycles with %0d requests queued and %0d outstanding", STALL_LIMIT, send_queue.size(), model.outstanding.size()));
      $display("BENCH FAIL");
      $finish;
    end

    // metadata backpressure in stretches
    if (backpressure) begin
      if (stall_left > 0) begin
        stall_left--;
        meta_ready_percent = 0;
      end else if (open_left > 0) begin
        open_left--;
        meta_ready_percent = 100;
      end else begin
        stall_left = pick(1, 24);
        open_left = pick(1, 10);
      end
    end

    // reset pin
    rst_n <= !(cycle >= reset_from && cycle < reset_until);

    // host ports
    if (!rst_n) begin
      host_req_valid <= 1'b0;
      host_rsp_ready <= 1'b0;
    end else begin
      host_rsp_ready <= 1'b1;
      if (host_req_valid && !host_req_ready) begin
        host_req_valid <= 1'b1;
      end else if (send_queue.size() > 0 && !(send_words == 0 && send_queue[0].opcode == OP_SIZE && cycle + 1 - last_size_cycle < 2)) begin
        host_req_valid <= 1'b1;
        host_req_data <= send_queue[0].words[send_words];
      end else begin
        host_req_valid <= 1'b0;
      end
    end
  end

  // ALLOC stream to u_chan0 alone, which reaches the spine through u_chan1's relay
  task automatic test_alloc_chan0();
    request measured [$];
    longint first;
    longint last;
    int rate;
    int accepted;
    int shortest = 1 << 30;
    int wrong = 0;
    setup_windows(4'b0001);
    allocs_open_max = 0;
    for (int i = 0; i < STREAM; i++) begin
      request r = alloc(16);
      measured.push_back(r);
      send(r);
    end
    wait_idle();
    rate = answer_rate(measured, first, last);
    foreach (measured[i]) begin
      if (int'(measured[i].response_time - measured[i].accept_time) < shortest)
        shortest = int'(measured[i].response_time - measured[i].accept_time);
      if (int'(measured[i].response[51:48]) != ST_OK || entry_channel(measured[i].response[31:0]) != 0)
        wrong++;
    end
    accepted = int'(1000 * STREAM / (measured[STREAM - 1].accept_time - measured[0].accept_time + 1));
    $display("FIGURE alloc_per_kcycle %0d", rate);
    $display("FIGURE alloc_accepted_per_kcycle %0d", accepted);
    $display("FIGURE alloc_latency_cycles %0d to %0d", shortest, worst_latency(measured));
    $display("FIGURE alloc_outstanding_max %0d", allocs_open_max);
    if (wrong > 0)
      bench_fail($sformatf("%0d of %0d ALLOC 16 with channel 0 alone enabled were not answered OK on channel 0", wrong, STREAM));
    if (rate < alloc_target)
      bench_fail($sformatf("ALLOC stream to u_chan0 answered %0d per 1000 cycles (responses from cycle %0d to %0d), target %0d", rate, first, last, alloc_target));
    if (accepted < alloc_target)
      bench_fail($sformatf("ALLOC stream to u_chan0 accepted %0d per 1000 cycles, target %0d", accepted, alloc_target));
    model.counted("alloc_stream");
  endtask

  // hit stream while lookups wait on relocations in flight and on line reads
  task automatic test_parked_hits();
    int hit_pages [$];
    int moving [$];
    int missing [$];
    request relocations [$];
    request measured [$];
    longint first;
    longint last;
    longint limit;
    int rate;
    int worst;
    int held_count;
    int miss_count;
    void'($value$plusargs("parked=%d", parked_target));
    miss_count = parked_target < 5 ? parked_target : 5;
    held_count = parked_target - miss_count;

    // hit lines in sets 0 to 63, moving pages of channel 3 in sets 100 to 103, missing lines in sets 200 to 204
    for (int s = 0; s < HIT_SETS; s++) begin
      add_line(line_of(1, s), -1);
      hit_pages.push_back(line_of(1, s) * 4 + s % 4);
    end
    for (int k = 0; k < 4; k++) begin
      add_line(line_of(1, 100 + k), 3);
      moving.push_back(line_of(1, 100 + k) * 4 + 1);
    end
    for (int k = 0; k < miss_count; k++) begin
      add_line(line_of(1, 200 + k), -1);
      missing.push_back(line_of(1, 200 + k) * 4 + 2);
    end
    setup_windows(4'b0111);
    warm(hit_pages);
    warm(moving);

    // four relocations from channel 3, whose controller takes no command
    cmd_ready_percent[3] = 0;
    foreach (moving[i]) begin
      request r = reloc(moving[i]);
      relocations.push_back(r);
      send(r);
    end
    wait_sent();
    limit = cycle + 2000;
    while (!cmd_valid[3] && cycle < limit)
      @(posedge clk);
    if (!cmd_valid[3])
      bench_fail("the first relocation never offered its read command to channel 3");
    repeat (16) @(posedge clk);

    // held lookups and misses whose line reads are held
    meta_hold_cycles = 1000000;
    for (int i = 0; i < held_count; i++) begin
      request r = lookup(moving[i % moving.size()]);
      parked.push_back(r);
      send(r);
    end
    foreach (missing[i]) begin
      request r = lookup(missing[i]);
      parked.push_back(r);
      send(r);
    end
    wait_sent();
    repeat (CLEAN_CYCLES) @(posedge clk);
    foreach (parked[i])
      if (parked[i].answered)
        bench_fail($sformatf("LOOKUP %0h (tag %0d) was answered, so it was not parked", parked[i].page, parked[i].tag));

    // full-rate hits past them
    parked_min = 1 << 30;
    parked_watch = 1'b1;
    for (int i = 0; i < STREAM; i++) begin
      request r = lookup(hit_pages[i % hit_pages.size()]);
      measured.push_back(r);
      send(r);
    end
    wait_answered(measured);
    parked_watch = 1'b0;
    rate = answer_rate(measured, first, last);
    worst = worst_latency(measured);
    $display("FIGURE parked_lookups %0d (%0d held by relocations, %0d misses)", parked_min, held_count, miss_count);
    $display("FIGURE hit_lookups_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (parked_min < parked_target)
      bench_fail($sformatf("only %0d lookups stayed parked during the hit stream, target %0d", parked_min, parked_target));
    if (rate < hit_target)
      bench_fail($sformatf("hit stream with %0d lookups parked answered %0d per 1000 cycles (cycles %0d to %0d), target %0d", parked_min, rate, first, last, hit_target));
    if (worst > HIT_LIMIT)
      bench_fail($sformatf("hit stream with %0d lookups parked: worst hit answered %0d cycles after its transfer, limit %0d", parked_min, worst, HIT_LIMIT));

    // release the moves and the line reads
    cmd_ready_percent[3] = 100;
    meta_hold_cycles = 0;
    u_meta.answer_all(2);
    wait_idle();
    foreach (relocations[i])
      if (int'(relocations[i].response[51:48]) != ST_OK)
        bench_fail($sformatf("RELOC %0h answered status %0d", relocations[i].page, relocations[i].response[51:48]));
    model.counted("parked_stream");
  endtask

  // hits mixed with MAP and misses while the metadata engine stalls its request port
  task automatic test_meta_backpressure();
    int hit_pages [$];
    int map_pages [$];
    int miss_pages [$];
    int recent [$];
    request measured [$];
    request waiting [$];
    request stalled [$];
    longint first;
    longint last;
    longint stop;
    int rate;
    int worst;
    int waiting_seen;
    int hits_during;

    // hit lines in sets 0 to 63, MAP lines in sets 64 to 127, and six lines in each of sets 128 to 191
    for (int s = 0; s < HIT_SETS; s++) begin
      add_line(line_of(1, s), -1);
      hit_pages.push_back(line_of(1, s) * 4 + s % 4);
      add_line(line_of(1, HIT_SETS + s), -1);
      map_pages.push_back(line_of(1, HIT_SETS + s) * 4 + s % 4);
      for (int t = 1; t <= 6; t++) begin
        add_line(line_of(t, 2 * HIT_SETS + s), -1);
        miss_pages.push_back(line_of(t, 2 * HIT_SETS + s) * 4 + pick(0, 3));
      end
    end
    setup_windows(4'b0000);
    warm(hit_pages);
    warm(map_pages);

    // a stalled metadata port holding an entry write and a line read, and a full-rate hit stream past them
    void'($value$plusargs("meta_waiting=%d", waiting_target));
    meta_ready_percent = 0;
    repeat (4) @(posedge clk);
    writes_owed_max = writes_owed;
    for (int i = 0; i < waiting_target; i++) begin
      request r = i % 2 == 0 ? map(map_pages[i], outside_run(pick(0, 3), pick(1, 16))) : lookup(miss_pages[i]);
      waiting.push_back(r);
      send(r);
    end
    wait_sent();
    repeat (CLEAN_CYCLES) @(posedge clk);
    foreach (waiting[i])
      if (waiting[i].opcode == OP_MAP && !waiting[i].answered)
        bench_fail($sformatf("MAP %0h (tag %0d) not answered while its entry write waits", waiting[i].page, waiting[i].tag));
    waiting_seen = writes_owed;
    foreach (waiting[i])
      if (waiting[i].opcode == OP_LOOKUP && !waiting[i].answered)
        waiting_seen++;
    for (int i = 0; i < STREAM; i++) begin
      request r = lookup(hit_pages[i % hit_pages.size()]);
      measured.push_back(r);
      send(r);
    end
    wait_answered(measured);
    rate = answer_rate(measured, first, last);
    worst = worst_latency(measured);
    $display("FIGURE meta_requests_waiting %0d (entry writes and line reads held by the stalled metadata port)", waiting_seen);
    $display("FIGURE hit_lookups_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (waiting_seen < waiting_target)
      bench_fail($sformatf("%0d metadata requests waited during the hit stream, target %0d", waiting_seen, waiting_target));
    if (rate < hit_target)
      bench_fail($sformatf("hit stream with %0d metadata requests waiting answered %0d per 1000 cycles (cycles %0d to %0d), target %0d", waiting_seen, rate, first, last, hit_target));
    if (worst > HIT_LIMIT)
      bench_fail($sformatf("hit stream with %0d metadata requests waiting: worst hit answered %0d cycles after its transfer, limit %0d", waiting_seen, worst, HIT_LIMIT));
    meta_ready_percent = 100;
    wait_idle();

    // a long stall: MAP answers stop when every metadata credit is held
    meta_ready_percent = 0;
    repeat (4) @(posedge clk);
    writes_owed_max = writes_owed;
    stop = cycle + 400;
    for (int i = 0; i < 64; i++) begin
      request r = i % 2 == 1 ? map(map_pages[i], outside_run(pick(0, 3), pick(1, 16))) : lookup(hit_pages[i]);
      stalled.push_back(r);
      send(r);
    end
    while (cycle < stop)
      @(posedge clk);
    hits_during = 0;
    foreach (stalled[i])
      if (stalled[i].answered && stalled[i].opcode == OP_LOOKUP)
        hits_during++;
    $display("FIGURE stall_writes_owed %0d (MAP answered OK with the entry write not yet transferred, after 400 stalled cycles)", writes_owed_max);
    $display("FIGURE stall_hits_answered %0d of 32", hits_during);
    if (writes_owed_max == 0)
      bench_fail("no MAP answer while the metadata port stalled, so the stall exercised no entry write");
    meta_ready_percent = 100;
    wait_idle();

    // random mix under stretches of backpressure
    backpressure = 1'b1;
    stop = cycle + 6000;
    while (cycle < stop) begin
      int choice;
      @(posedge clk);
      if (send_queue.size() >= 4)
        continue;
      choice = pick(1, 100);
      if (choice <= 45) begin
        send(lookup(hit_pages[pick(0, hit_pages.size() - 1)]));
      end else if (choice <= 65) begin
        int page = pick(0, 1) == 1 ? map_pages[pick(0, map_pages.size() - 1)] : miss_pages[pick(0, miss_pages.size() - 1)];
        send(map(page, outside_run(pick(0, 3), pick(1, 16))));
        recent.push_back(page);
        if (recent.size() > 8)
          void'(recent.pop_front());
      end else if (choice <= 90 || recent.size() == 0) begin
        send(lookup(miss_pages[pick(0, miss_pages.size() - 1)]));
      end else begin
        send(lookup(recent[pick(0, recent.size() - 1)]));
      end
    end
    backpressure = 1'b0;
    meta_ready_percent = 100;
    wait_idle(32);
    $display("FIGURE meta_stall_cycles %0d", meta_stall_cycles);
    $display("FIGURE writes_owed_max %0d", writes_owed_max);

    // every OK MAP wrote its entry once, in the order of the MAPs of its page
    if (writes_owed != 0)
      bench_fail($sformatf("%0d entry writes of MAP answered OK never reached the metadata port", writes_owed));
    foreach (page_list[i]) begin
      int page = page_list[i];
      bit [31:0] expected [$];
      foreach (maps[k])
        if (maps[k].page == page && maps[k].answered && int'(maps[k].response[51:48]) == ST_OK)
          expected.push_back(maps[k].words[1][31:0]);
      if (!entry_writes.exists(page) && expected.size() > 0)
        bench_fail($sformatf("page %0h: %0d MAP answered OK, no entry write reached the metadata port", page, expected.size()));
      else if (entry_writes.exists(page) && entry_writes[page] != expected)
        bench_fail($sformatf("page %0h: entry writes %p, MAP answered OK in order %p", page, entry_writes[page], expected));
      else if (expected.size() > 1)
        model.counted("write_order");
      if (u_meta.entry(page) != model.current_value(page))
        bench_fail($sformatf("page %0h: metadata engine holds %s, the model %s", page, entry_text(u_meta.entry(page)), entry_text(model.current_value(page))));
    end
    model.counted("meta_stream");
  endtask

  // expected counts of u_chan0's extents, from the reports sent and the relocations answered OK
  int extent_live [int];
  int extent_chunks [int];
  int reports_sent = 0;

  task automatic report(int c, int extent);
    int live = pick(-300, 300);
    int chunks = pick(-3, 3);
    if (c == 0) begin
      if (!extent_live.exists(extent)) begin
        extent_live[extent] = 0;
        extent_chunks[extent] = 0;
      end
      extent_live[extent] += live;
      extent_chunks[extent] += chunks;
      reports_sent++;
    end
    send(size_report(c, extent, live, chunks));
  endtask

  // SIZE reports, relocation deltas and reads on rows of bank 1 of u_chan0's extent table (extent[9] set),
  // so that rows miss, dirty rows are written back and idle slots come and go
  task automatic test_extent_rows();
    int rows [$] = '{0, 1, 2, 7, 8, 63, 64, 100, 128, 200, 254, 255};
    int upper [$];
    int lower [$] = '{2, 15, 200, 511};
    int moving [$];
    bit [31:0] moving_entry [$];
    bit others [int];
    request relocations [$];
    request reads [$];
    request finals [$];
    longint stop;
    longint next_move;
    int checks_before;
    int checked;

    foreach (rows[i]) begin
      upper.push_back(512 + 2 * rows[i]);
      upper.push_back(512 + 2 * rows[i] + 1);
    end

    // pages on channel 0 whose runs lie in bank 1, moved to channel 1 or 2 while the reports run
    for (int k = 0; k < 4; k++) begin
      int line = line_of(1, 40 + k);
      moving_entry.push_back(entry_of(0, (upper[5 * k + 1] << 14) + 16 * k, pick(1, 16)));
      for (int e = 0; e < 4; e++)
        add_page(line * 4 + e, e == 1 ? moving_entry[k] : outside_run(pick(0, 3), pick(1, 16)));
      moving.push_back(line * 4 + 1);
    end
    setup_windows(4'b0110);
    warm(moving);
    checks_before = model.checks("extent");

    // Both halves of each row are reported in turn at the full SIZE rate. The second report of a row hits the
    // result register and the next row's first report misses right behind it, so the hit must still be written back.
    for (int round = 0; round < 2; round++) begin
      rows.shuffle();
      foreach (rows[i]) begin
        report(0, 512 + 2 * rows[i] + round);
        report(0, 512 + 2 * rows[i] + 1 - round);
      end
    end
    wait_sent();

    // sweeps at the full SIZE rate, each report to another row of bank 1
    for (int round = 0; round < 4; round++) begin
      upper.shuffle();
      foreach (upper[i])
        report(0, upper[i]);
    end
    wait_sent();

    // a mix with reads, relocations, the other bank and channels, and idle gaps
    stop = cycle + 2400;
    next_move = cycle + 100;
    while (cycle < stop) begin
      int choice;
      @(posedge clk);
      if (send_queue.size() >= 4)
        continue;
      if (relocations.size() < moving.size() && cycle >= next_move) begin
        request r = reloc(moving[relocations.size()]);
        relocations.push_back(r);
        send(r);
        next_move = cycle + 500;
        continue;
      end
      choice = pick(1, 100);
      if (choice <= 66) begin
        report(0, upper[pick(0, upper.size() - 1)]);
      end else if (choice <= 78) begin
        report(0, lower[pick(0, lower.size() - 1)]);
      end else if (choice <= 82) begin
        int extent = upper[pick(0, upper.size() - 1)];
        report(pick(1, 3), extent);
        others[extent] = 1'b1;
      end else if (choice <= 95) begin
        request r = config_read(REG_EXTENT + (pick(0, 4) == 0 ? lower[pick(0, lower.size() - 1)] : upper[pick(0, upper.size() - 1)]));
        reads.push_back(r);
        send(r);
      end else begin
        wait_sent();
        repeat (pick(1, 12)) @(posedge clk);
      end
    end
    wait_idle();

    // a relocation takes its chunk and its sectors from the source extent
    foreach (relocations[i]) begin
      int extent = entry_start(moving_entry[i]) >> 14;
      if (int'(relocations[i].response[51:48]) != ST_OK) begin
        bench_fail($sformatf("RELOC %0h answered status %0d", relocations[i].page, relocations[i].response[51:48]));
      end else begin
        extent_live[extent] -= entry_size(moving_entry[i]);
        extent_chunks[extent] -= 1;
      end
    end
    if (relocations.size() < moving.size())
      bench_fail($sformatf("only %0d of %0d relocations were sent", relocations.size(), moving.size()));

    // each extent reported and read back at once, then every extent read after idle slots
    upper.shuffle();
    foreach (upper[i]) begin
      request r = config_read(REG_EXTENT + upper[i]);
      report(0, upper[i]);
      reads.push_back(r);
      send(r);
    end
    wait_idle(64);
    foreach (upper[i])
      finals.push_back(config_read(REG_EXTENT + upper[i]));
    foreach (lower[i])
      finals.push_back(config_read(REG_EXTENT + lower[i]));
    foreach (others[extent])
      for (int c = 1; c < 4; c++)
        finals.push_back(config_read(REG_EXTENT + 'h400 * c + extent));
    for (int c = 1; c < 3; c++)
      for (int e = 0; e < 2; e++)
        finals.push_back(config_read(REG_EXTENT + 'h400 * c + e));
    foreach (finals[i])
      send(finals[i]);
    wait_idle();

    // final counts of u_chan0 against the sums, beside the model's check of every read
    foreach (finals[i]) begin
      int address = int'(finals[i].words[0][15:0]) - REG_EXTENT;
      bit [31:0] expected;
      if (address >= 'h400)
        continue;
      expected = {16'(extent_chunks[address]), 16'(extent_live[address])};
      if (!finals[i].answered || int'(finals[i].response[51:48]) != ST_OK)
        bench_fail($sformatf("CONFIG read of extent %0d of ch0 not answered OK", address));
      else if (finals[i].response[31:0] != expected)
        bench_fail($sformatf("extent %0d of ch0 reads chunks %0d live %0d at the end (bank %0d, row %0d), expected chunks %0d live %0d", address, finals[i].response[31:16], finals[i].response[15:0], address >> 9, (address >> 1) & 255, expected[31:16], expected[15:0]));
    end
    checked = model.checks("extent") - checks_before;
    $display("FIGURE extent_reports %0d SIZE to ch0, %0d relocations out of bank 1", reports_sent, relocations.size());
    $display("FIGURE extent_reads_checked %0d of %0d", checked, reads.size() + finals.size());
    if (checked != reads.size() + finals.size())
      bench_fail($sformatf("the model checked %0d of %0d extent reads", checked, reads.size() + finals.size()));
    model.counted("extent_rows");
  endtask

  // reset pin low for the stated length, from the next edge
  task automatic reset_block();
    int count_before = resets_done;
    reset_from = cycle + 1;
    reset_until = cycle + 1 + RESET_CYCLES;
    while (resets_done == count_before)
      @(posedge clk);
  endtask

  // Power-up from the start state (random with +verilator+rand+reset+2), then a reset of the idle block after an
  // answered LOOKUP. The monitor checks every ready and valid output from the third edge of each reset.
  task automatic test_reset();
    int page = line_of(1, 20) * 4 + 1;
    request first;
    request again;
    request after;
    add_line(line_of(1, 20), -1);
    setup_windows(4'b0001);
    $display("FIGURE reset_power_up_edges_high %0d", loud_edges);
    $display("FIGURE reset_power_up_ready_cycles %0d", ready_cycles);

    first = lookup(page);
    again = lookup(page);
    send(first);
    wait_idle(CLEAN_CYCLES);
    send(again);
    wait_idle(16);
    if (!again.answered || int'(again.response[51:48]) != ST_OK)
      bench_fail($sformatf("LOOKUP %0h before the reset not answered OK", page));

    // the request waits at the port from the first cycle after the pin rises
    reset_block();
    after = lookup(page);
    send(after);
    wait_idle(16);
    $display("FIGURE reset_idle_edges_high %0d", loud_edges);
    $display("FIGURE reset_idle_ready_cycles %0d", ready_cycles);
    $display("FIGURE reset_edges_checked %0d", quiet_edges);
    if (quiet_edges < 2 * (RESET_CYCLES - 2))
      bench_fail($sformatf("the reset monitor checked %0d edges, fewer than the two resets hold", quiet_edges));
    if (!after.answered || int'(after.response[51:48]) != ST_OK)
      bench_fail($sformatf("LOOKUP %0h offered from the first cycle after the reset not answered OK", page));
    model.counted("reset_check");
  endtask

  // A MAP of an uncached page with a RELOC of the page right behind it. The MAP transferred first and no
  // relocation of the page was in flight, so it is answered OK and writes its entry through, and the RELOC then
  // moves the run that the MAP installed. The LOOKUPs of other lines ahead of it can hold every miss entry.
  task automatic map_then_reloc(string what, int page, bit [31:0] entry, int others [$]);
    request m = map(page, entry);
    request r = reloc(page);
    bit [31:0] previous = model.current_value(page);
    bit [31:0] moved;
    int writes_before = entry_writes.exists(page) ? entry_writes[page].size() : 0;
    int read_move = -1;

    foreach (others[i])
      send(lookup(others[i]));
    send(m);
    send(r);
    wait_idle();
    $display("FIGURE %s_map_status %0d", what, m.response[51:48]);
    $display("FIGURE %s_reloc_after_map_cycles %0d", what, r.accept_time - m.accept_time);

    if (!m.answered || int'(m.response[51:48]) != ST_OK || m.response[31:0] != previous)
      bench_fail($sformatf("%s: MAP %0h transferred at cycle %0d, ahead of the RELOC of the page at cycle %0d, answered status %0d %s, expected OK with the previous entry %s", what, page, m.accept_time, r.accept_time, m.response[51:48], entry_text(m.response[31:0]), entry_text(previous)));
    if (!entry_writes.exists(page) || entry_writes[page].size() <= writes_before || entry_writes[page][writes_before] != entry)
      bench_fail($sformatf("%s: the first entry write of page %0h after the MAP is not the MAP's %s (%0d entry writes of the page in all)", what, page, entry_text(entry), entry_writes.exists(page) ? entry_writes[page].size() - writes_before : 0));

    moved = r.response[31:0];
    foreach (model.moves[i])
      if (!model.moves[i].write && model.moves[i].channel == entry_channel(entry) && model.moves[i].sector == entry_start(entry)
          && model.moves[i].len == entry_size(entry) && model.moves[i].issued > r.accept_time && model.moves[i].issued < r.response_time)
        read_move = i;
    if (!r.answered || int'(r.response[51:48]) != ST_OK || read_move < 0 || entry_size(moved) != entry_size(entry)
        || entry_channel(moved) == entry_channel(entry))
      bench_fail($sformatf("%s: RELOC %0h behind the MAP answered status %0d %s, expected OK with the MAP's run %s read from its channel and moved to another", what, page, r.response[51:48], entry_text(moved), entry_text(entry)));
    else if (u_meta.entry(page) != moved)
      bench_fail($sformatf("%s: the metadata engine holds %s for page %0h, the RELOC answered %s", what, entry_text(u_meta.entry(page)), page, entry_text(moved)));
  endtask

  task automatic test_map_reloc_order();
    int first_page = 'h19455;
    int second_page = line_of(3, 'h65) * 4 + 2;
    bit [31:0] second_entry = entry_of(3, 'h90, 16);
    int cached [$] = '{first_page, second_page};
    int others [$];
    int none [$];

    add_page(first_page, outside_run(1, 8));
    add_page(second_page, outside_run(2, 12));
    for (int k = 0; k < 4; k++) begin
      add_line(line_of(2, 60 + k), -1);
      others.push_back(line_of(2, 60 + k) * 4);
    end
    setup_windows(4'b1111);

    // the host owns both new runs on channel 3, and both lines were cached and then invalidated
    send(config_write(REG_MARK + 3, 32'h0010_0080));
    send(config_write(REG_MARK + 3, 32'h0010_0090));
    meta_delay_min = 20;
    meta_delay_max = 20;
    warm(cached);
    send(config_write(REG_INVALIDATE, 32'(first_page)));
    send(config_write(REG_INVALIDATE, 32'(second_page)));
    wait_idle(CLEAN_CYCLES);

    map_then_reloc("fill", first_page, 32'hE000_1010, none);
    map_then_reloc("miss_entry", second_page, second_entry, others);
    model.counted("map_reloc_order");
  endtask

  // MAPs of twelve other lines wait in replay slots 0 to 11 for line reads that the metadata engine holds, and a
  // RELOC of a cached page follows them. A RELOC waits at L0 only for an earlier MAP of its own page, so it must
  // move its chunk and be answered while the MAPs are still parked.
  task automatic test_reloc_past_map();
    int reloc_page = line_of(5, 90) * 4 + 1;
    int cached [$] = '{reloc_page};
    request parked_maps [$];
    request r;
    longint limit;
    int answered_maps = 0;

    for (int k = 0; k < 12; k++)
      add_line(line_of(5, 20 + k), -1);
    add_line(line_of(5, 90), 1);
    setup_windows(4'b1111);
    warm(cached);

    meta_hold_cycles = 1000000;
    for (int k = 0; k < 12; k++) begin
      request m = map(line_of(5, 20 + k) * 4 + 2, outside_run(pick(0, 3), pick(1, 16)));
      parked_maps.push_back(m);
      send(m);
    end
    wait_sent();
    repeat (CLEAN_CYCLES) @(posedge clk);
    foreach (parked_maps[i])
      if (parked_maps[i].answered)
        bench_fail($sformatf("MAP %0h (tag %0d) was answered with its line read held, so it was not parked", parked_maps[i].page, parked_maps[i].tag));

    r = reloc(reloc_page);
    send(r);
    limit = cycle + 1500;
    while (!r.answered && cycle < limit)
      @(posedge clk);
    foreach (parked_maps[i])
      answered_maps += int'(parked_maps[i].answered);
    $display("FIGURE reloc_past_map_cycles %0d", r.answered ? r.response_time - r.accept_time : -1);
    $display("FIGURE reloc_past_map_maps_answered %0d", answered_maps);
    if (!r.answered)
      bench_fail($sformatf("RELOC %0h of a cached page not answered within 1500 cycles while 12 MAPs of other pages wait for their line reads", reloc_page));
    else if (int'(r.response[51:48]) != ST_OK)
      bench_fail($sformatf("RELOC %0h past 12 parked MAPs of other pages answered status %0d", reloc_page, r.response[51:48]));
    if (answered_maps > 0)
      bench_fail($sformatf("%0d MAPs were answered before the line reads were released", answered_maps));

    meta_hold_cycles = 0;
    u_meta.answer_all(2);
    wait_idle();
    foreach (parked_maps[i])
      if (!parked_maps[i].answered || int'(parked_maps[i].response[51:48]) != ST_OK)
        bench_fail($sformatf("MAP %0h answered status %0d after its line read", parked_maps[i].page, parked_maps[i].response[51:48]));
    model.counted("reloc_past_map");
  endtask

  // gaps between answers of a stream, in the order of the answers
  function automatic void count_gaps(request list [$], output int gaps, output int gap_cycles);
    longint times [$];
    foreach (list[i])
      times.push_back(list[i].response_time);
    times.sort();
    gaps = 0;
    gap_cycles = 0;
    for (int i = 1; i < times.size(); i++)
      if (times[i] > times[i - 1] + 1) begin
        gaps++;
        gap_cycles += int'(times[i] - times[i - 1] - 1);
      end
  endfunction

  // ALLOCs of random sizes to a fresh window of u_chan0
  task automatic test_alloc_mixed();
    request measured [$];
    longint first;
    longint last;
    int rate;
    int gaps;
    int gap_cycles;
    int wrong = 0;
    setup_windows(4'b0000);
    send(config_write(REG_WINDOW_BASE, 32'd2));
    send(config_write(REG_CH_ENABLE, 32'd1));
    wait_sent();
    repeat (300) @(posedge clk);
    for (int i = 0; i < 400; i++) begin
      request r = alloc(pick(1, 16));
      measured.push_back(r);
      send(r);
    end
    wait_idle();
    rate = answer_rate(measured, first, last);
    count_gaps(measured, gaps, gap_cycles);
    foreach (measured[i])
      if (int'(measured[i].response[51:48]) != ST_OK || entry_channel(measured[i].response[31:0]) != 0)
        wrong++;
    $display("FIGURE alloc_mixed_per_kcycle %0d", rate);
    $display("FIGURE alloc_mixed_gaps %0d", gaps);
    $display("FIGURE alloc_mixed_gap_cycles %0d", gap_cycles);
    if (wrong > 0)
      bench_fail($sformatf("%0d of 400 ALLOC of mixed sizes were not answered OK on channel 0", wrong));
    if (rate < alloc_target)
      bench_fail($sformatf("mixed-size ALLOC stream to u_chan0 answered %0d per 1000 cycles with %0d gaps of %0d cycles in all (cycles %0d to %0d), target %0d", rate, gaps, gap_cycles, first, last, alloc_target));
    model.counted("alloc_mixed");
  endtask

  // groups that each stream over a fragmented window fills
  int fragmented_groups = 50;

  // A window of u_chan0 at a new base in which every group holds exactly k free runs of 16, spread over the group.
  // Only the groups that the stream fills, and two more, are marked, which keeps the run short.
  task automatic fragmented_stream(int k, int base, output int rate);
    int slots = model.group_sectors / 16;
    int groups = WINDOW_SECTORS / model.group_sectors;
    int filled = fragmented_groups < groups ? fragmented_groups : groups;
    int count = filled * k;
    int reached = filled + 2 < groups ? filled + 2 : groups;
    bit free_slot [];
    request measured [$];
    longint first;
    longint last;
    int gaps;
    int gap_cycles;
    int wrong = 0;

    free_slot = new[slots];
    for (int j = 0; j < k; j++)
      free_slot[j * slots / k] = 1'b1;
    send(config_write(REG_CH_ENABLE, 32'd0));
    send(config_write(REG_WINDOW_BASE, 32'(base)));
    for (int g = 0; g < reached; g++)
      for (int s = 0; s < slots; s++)
        if (!free_slot[s])
          send(config_write(REG_MARK, (32'd16 << 16) | 32'(g * model.group_sectors + s * 16)));
    send(config_write(REG_CH_ENABLE, 32'd1));
    wait_idle(QUIET_CYCLES + 8);

    for (int i = 0; i < count; i++) begin
      request r = alloc(16);
      measured.push_back(r);
      send(r);
    end
    wait_idle();
    rate = answer_rate(measured, first, last);
    count_gaps(measured, gaps, gap_cycles);
    foreach (measured[i])
      if (int'(measured[i].response[51:48]) != ST_OK || entry_channel(measured[i].response[31:0]) != 0)
        wrong++;
    $display("FIGURE fragmented_k%0d_per_kcycle %0d", k, rate);
    $display("FIGURE fragmented_k%0d_gaps %0d", k, gaps);
    if (wrong > 0)
      bench_fail($sformatf("fragmented window, k = %0d: %0d of %0d ALLOC 16 were not answered OK on channel 0", k, wrong, count));
  endtask

  // k = 1 leaves a gap after every group, which the specification allows, so it is printed and not judged
  task automatic test_alloc_fragmented();
    int rate;
    void'($value$plusargs("fragmented_groups=%d", fragmented_groups));
    setup_windows(4'b0000);
    for (int k = 4; k >= 1; k--) begin
      fragmented_stream(k, 8 - k, rate);
      if (k > 1 && rate < alloc_target)
        bench_fail($sformatf("fragmented window, k = %0d free runs of 16 in every group: ALLOC 16 stream to u_chan0 answered %0d per 1000 cycles, target %0d", k, rate, alloc_target));
    end
    model.counted("alloc_fragmented");
  endtask

  // every sector of the group outside keep is marked on u_chan0, in runs that stay inside 16-sector slots
  task automatic mark_group(int group, bit keep []);
    int width = model.group_sectors;
    for (int slot = 0; slot < width; slot += 16) begin
      int from = -1;
      for (int offset = slot; offset <= slot + 16; offset++) begin
        if (offset < slot + 16 && !keep[offset]) begin
          if (from < 0)
            from = offset;
        end else if (from >= 0) begin
          send(config_write(REG_MARK, (32'(offset - from) << 16) | 32'(group * width + from)));
          from = -1;
        end
      end
    end
  endtask

  function automatic request free_run(int c, int sector, int size);
    bit [63:0] header = '0;
    request r;
    header[23:0] = 24'(sector);
    header[25:24] = 2'(c);
    header[30:26] = 5'(size);
    r = make(OP_FREE, header, 64'h0, 1, 1'b0);
    r.page = 0;
    return r;
  endfunction

  // ALLOC 4 past groups that hold only single free sectors, after a first stream has searched every group once.
  // Every answer is held to the model's first-fit check.
  task automatic test_sparse_groups();
    int width = model.group_sectors;
    int groups = WINDOW_SECTORS / width;
    int base = 40;
    int count = 600;
    bit keep_odd [];
    bit keep_even [];
    request filling [$];
    request measured [$];
    longint first;
    longint last;
    int rate;
    int gaps;
    int gap_cycles;
    int wrong = 0;
    int checked;

    keep_odd = new[width];
    keep_even = new[width];
    for (int j = 0; j < 4; j++)
      for (int offset = 0; offset < 16; offset++)
        keep_odd[j * width / 4 + offset] = 1'b1;
    keep_even[5] = 1'b1;
    keep_even[width / 2 + 6] = 1'b1;
    setup_windows(4'b0000);
    send(config_write(REG_WINDOW_BASE, 32'(base)));
    for (int g = 0; g < groups; g++)
      mark_group(g, g % 2 == 1 ? keep_odd : keep_even);
    send(config_write(REG_CH_ENABLE, 32'd1));
    wait_idle(QUIET_CYCLES + 8);

    // first stream, then every run freed again
    checked = model.checks("first_fit");
    for (int i = 0; i < groups / 2 * 16; i++) begin
      request r = alloc(4);
      filling.push_back(r);
      send(r);
    end
    wait_idle();
    for (int g = 1; g < groups; g += 2)
      for (int j = 0; j < 4; j++)
        send(free_run(0, base * WINDOW_SECTORS + g * width + j * width / 4, 16));
    wait_idle(QUIET_CYCLES + 8);

    for (int i = 0; i < count; i++) begin
      request r = alloc(4);
      measured.push_back(r);
      send(r);
    end
    wait_idle();
    rate = answer_rate(measured, first, last);
    count_gaps(measured, gaps, gap_cycles);
    foreach (filling[i])
      if (int'(filling[i].response[51:48]) != ST_OK || entry_channel(filling[i].response[31:0]) != 0)
        wrong++;
    foreach (measured[i])
      if (int'(measured[i].response[51:48]) != ST_OK || entry_channel(measured[i].response[31:0]) != 0)
        wrong++;
    checked = model.checks("first_fit") - checked;
    $display("FIGURE sparse_groups_per_kcycle %0d", rate);
    $display("FIGURE sparse_groups_gaps %0d", gaps);
    $display("FIGURE sparse_groups_gap_cycles %0d", gap_cycles);
    $display("FIGURE sparse_groups_first_fit_checked %0d", checked);
    if (wrong > 0)
      bench_fail($sformatf("sparse groups: %0d of %0d ALLOC 4 were not answered OK on channel 0", wrong, filling.size() + count));
    if (checked != filling.size() + count)
      bench_fail($sformatf("sparse groups: %0d of %0d ALLOC answers held to the first-fit check", checked, filling.size() + count));
    if (rate < alloc_target)
      bench_fail($sformatf("ALLOC 4 past groups with single free sectors at search width %0d: stream to u_chan0 answered %0d per 1000 cycles with %0d gaps of %0d cycles in all (cycles %0d to %0d), target %0d", width, rate, gaps, gap_cycles, first, last, alloc_target));
    model.counted("sparse_groups");
  endtask

  // ALLOC 4 on u_chan0 over odd groups that keep the sectors of keep_odd, past even groups with free runs of 3
  // alone. A first stream takes runs of the odd groups, runs_per_group in each, and FREE returns every one of them.
  task automatic searched_stream(string name, string what, int base, bit keep_odd [], int runs_per_group, int count);
    int width = model.group_sectors;
    int groups = WINDOW_SECTORS / width;
    bit keep_even [];
    request filling [$];
    request measured [$];
    longint first;
    longint last;
    int rate;
    int gaps;
    int gap_cycles;
    int wrong = 0;
    int checked;

    keep_even = new[width];
    for (int offset = 0; offset < width; offset++)
      keep_even[offset] = offset % 4 != 3;
    setup_windows(4'b0000);
    send(config_write(REG_WINDOW_BASE, 32'(base)));
    wait_sent();
    repeat (300) @(posedge clk);
    for (int g = 0; g < groups; g++)
      mark_group(g, g % 2 == 1 ? keep_odd : keep_even);
    send(config_write(REG_CH_ENABLE, 32'd1));
    wait_idle(QUIET_CYCLES + 8);

    // first stream, then every run freed again
    checked = model.checks("first_fit");
    for (int i = 0; i < groups / 2 * runs_per_group; i++) begin
      request r = alloc(4);
      filling.push_back(r);
      send(r);
    end
    wait_idle();
    foreach (filling[i])
      if (int'(filling[i].response[51:48]) == ST_OK)
        send(free_run(0, entry_start(filling[i].response[31:0]), 4));
    wait_idle(QUIET_CYCLES + 8);

    for (int i = 0; i < count; i++) begin
      request r = alloc(4);
      measured.push_back(r);
      send(r);
    end
    wait_idle();
    rate = answer_rate(measured, first, last);
    count_gaps(measured, gaps, gap_cycles);
    foreach (filling[i])
      if (int'(filling[i].response[51:48]) != ST_OK || entry_channel(filling[i].response[31:0]) != 0)
        wrong++;
    foreach (measured[i])
      if (int'(measured[i].response[51:48]) != ST_OK || entry_channel(measured[i].response[31:0]) != 0)
        wrong++;
    checked = model.checks("first_fit") - checked;
    $display("FIGURE %s_per_kcycle %0d", name, rate);
    $display("FIGURE %s_gaps %0d", name, gaps);
    $display("FIGURE %s_gap_cycles %0d", name, gap_cycles);
    $display("FIGURE %s_cycles %0d", name, last - first + 1);
    $display("FIGURE %s_first_fit_checked %0d", name, checked);
    if (wrong > 0)
      bench_fail($sformatf("%s: %0d of %0d ALLOC 4 were not answered OK on channel 0", what, wrong, filling.size() + count));
    if (checked != filling.size() + count)
      bench_fail($sformatf("%s: %0d of %0d ALLOC answers held to the first-fit check", what, checked, filling.size() + count));
    if (rate < alloc_target)
      bench_fail($sformatf("%s at search width %0d: stream to u_chan0 answered %0d ALLOC in %0d cycles, %0d per 1000 cycles with %0d gaps of %0d cycles in all (cycles %0d to %0d), target %0d", what, width, count, last - first + 1, rate, gaps, gap_cycles, first, last, alloc_target));
  endtask

  // no group of the window holds a run of 16
  task automatic test_short_runs();
    bit keep_odd [];
    keep_odd = new[model.group_sectors];
    for (int offset = 0; offset < model.group_sectors; offset++)
      keep_odd[offset] = offset % 16 < 8;
    searched_stream("short_runs", "ALLOC 4 over groups with runs of 8 and no run of 16", 60, keep_odd, model.group_sectors / 8, 600);
    model.counted("short_runs");
  endtask

  // a run of 16 holds four runs of 4, so these are not the single-run groups that the specification allows two cycles
  task automatic test_single_run_groups();
    int groups = WINDOW_SECTORS / model.group_sectors;
    int count = groups / 2 * 4 - 8 < 600 ? groups / 2 * 4 - 8 : 600;
    bit keep_odd [];
    keep_odd = new[model.group_sectors];
    for (int offset = 0; offset < 16; offset++)
      keep_odd[offset] = 1'b1;
    searched_stream("single_run_groups", "ALLOC 4 over groups with one free run of 16", 61, keep_odd, 4, count);
    model.counted("single_run_groups");
  endtask

  // Every group holds one free run of 15 sectors, whose summary has its four low bits set, and a stream of
  // ALLOC 15 must take every group's run in turn. A summary bit stuck low makes the select pass over its group,
  // so the answer comes from a later group.
  task automatic test_runs_of_15();
    int width = model.group_sectors;
    int groups = WINDOW_SECTORS / width;
    int base = 69;
    bit keep [];
    request stream [$];
    int wrong = 0;
    int checked;

    keep = new[width];
    for (int offset = 0; offset < 15; offset++)
      keep[offset] = 1'b1;
    setup_windows(4'b0000);
    send(config_write(REG_WINDOW_BASE, 32'(base)));
    wait_sent();
    repeat (300) @(posedge clk);
    for (int g = 0; g < groups; g++)
      mark_group(g, keep);
    send(config_write(REG_CH_ENABLE, 32'd1));
    wait_idle(QUIET_CYCLES + 8);

    checked = model.checks("first_fit");
    for (int g = 0; g < groups; g++) begin
      request r = alloc(15);
      stream.push_back(r);
      send(r);
    end
    wait_idle();
    foreach (stream[g])
      if (int'(stream[g].response[51:48]) != ST_OK || entry_channel(stream[g].response[31:0]) != 0
          || entry_start(stream[g].response[31:0]) != base * WINDOW_SECTORS + g * width) begin
        if (wrong == 0)
          bench_fail($sformatf("runs of 15: ALLOC %0d answered %08h, not the run of group %0d at sector %0d",
                               g, stream[g].response[31:0], g, base * WINDOW_SECTORS + g * width));
        wrong++;
      end
    checked = model.checks("first_fit") - checked;
    $display("FIGURE runs_of_15_wrong %0d", wrong);
    $display("FIGURE runs_of_15_first_fit_checked %0d", checked);
    if (wrong > 0)
      bench_fail($sformatf("runs of 15 at search width %0d: %0d of %0d ALLOC 15 not answered from their group's run", width, wrong, groups));
    if (checked != groups)
      bench_fail($sformatf("runs of 15: %0d of %0d ALLOC answers held to the first-fit check", checked, groups));
    model.counted("runs_of_15");
  endtask

  // sizes that fill the two free groups of each block of four
  function automatic void mixed_sizes(ref int sizes [$], input int blocks);
    int width = model.group_sectors;
    sizes.delete();
    for (int b = 0; b < blocks; b++) begin
      repeat (width / 4) sizes.push_back(4);
      sizes.push_back(16);
      repeat ((width - 16) / 4) sizes.push_back(4);
    end
  endfunction

  // Blocks of four groups of u_chan0 hold runs of 3 alone, a free group, runs of 8 alone and a free group. ALLOC 4
  // fills the first free group and one ALLOC 16 then ALLOC 4 the second, so every request that enters a free group
  // has just passed a group of runs too short for it. The stream takes whole blocks until it has 600 answers.
  task automatic test_mixed_groups();
    int width = model.group_sectors;
    int groups = WINDOW_SECTORS / width;
    int per_block = width / 2 - 3;
    int blocks = (600 + per_block - 1) / per_block;
    int base = 70;
    string what = "ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8";
    int sizes [$];
    bit keep_threes [];
    bit keep_eights [];
    request filling [$];
    request measured [$];
    longint first;
    longint last;
    int rate;
    int gaps;
    int gap_cycles;
    int wrong = 0;
    int checked;

    keep_threes = new[width];
    keep_eights = new[width];
    for (int offset = 0; offset < width; offset++) begin
      keep_threes[offset] = offset % 4 != 3;
      keep_eights[offset] = offset % 16 < 8;
    end
    setup_windows(4'b0000);
    send(config_write(REG_WINDOW_BASE, 32'(base)));
    wait_sent();
    repeat (300) @(posedge clk);
    for (int g = 0; g < groups; g += 4) begin
      mark_group(g, keep_threes);
      mark_group(g + 2, keep_eights);
    end
    send(config_write(REG_CH_ENABLE, 32'd1));
    wait_idle(QUIET_CYCLES + 8);

    // first stream over the whole window, then every run freed again
    checked = model.checks("first_fit");
    mixed_sizes(sizes, groups / 4);
    foreach (sizes[i]) begin
      request r = alloc(sizes[i]);
      filling.push_back(r);
      send(r);
    end
    wait_idle();
    foreach (filling[i])
      if (int'(filling[i].response[51:48]) == ST_OK)
        send(free_run(0, entry_start(filling[i].response[31:0]), sizes[i]));
    wait_idle(QUIET_CYCLES + 8);

    mixed_sizes(sizes, blocks);
    foreach (sizes[i]) begin
      request r = alloc(sizes[i]);
      measured.push_back(r);
      send(r);
    end
    wait_idle();
    rate = answer_rate(measured, first, last);
    count_gaps(measured, gaps, gap_cycles);
    foreach (filling[i])
      if (int'(filling[i].response[51:48]) != ST_OK || entry_channel(filling[i].response[31:0]) != 0)
        wrong++;
    foreach (measured[i])
      if (int'(measured[i].response[51:48]) != ST_OK || entry_channel(measured[i].response[31:0]) != 0)
        wrong++;
    checked = model.checks("first_fit") - checked;
    $display("FIGURE mixed_groups_free_groups %0d", 2 * blocks);
    $display("FIGURE mixed_groups_answers %0d", measured.size());
    $display("FIGURE mixed_groups_per_kcycle %0d", rate);
    $display("FIGURE mixed_groups_gaps %0d", gaps);
    $display("FIGURE mixed_groups_gap_cycles %0d", gap_cycles);
    $display("FIGURE mixed_groups_cycles %0d", last - first + 1);
    $display("FIGURE mixed_groups_first_fit_checked %0d", checked);
    if (wrong > 0)
      bench_fail($sformatf("%s: %0d of %0d ALLOC were not answered OK on channel 0", what, wrong, filling.size() + measured.size()));
    if (checked != filling.size() + measured.size())
      bench_fail($sformatf("%s: %0d of %0d ALLOC answers held to the first-fit check", what, checked, filling.size() + measured.size()));
    if (rate < alloc_target)
      bench_fail($sformatf("%s at search width %0d: stream to u_chan0 answered %0d ALLOC over %0d free groups in %0d cycles, %0d per 1000 cycles with %0d gaps of %0d cycles in all (cycles %0d to %0d), target %0d", what, width, measured.size(), 2 * blocks, last - first + 1, rate, gaps, gap_cycles, first, last, alloc_target));
    model.counted("mixed_groups");
  endtask

  task automatic finish_run(string stream);
    wait_idle(16);
    model.drain_check();
    if (model.checks(stream) == 0)
      bench_fail($sformatf("run %s did not complete its stream", test_name));
    begin
      string summary = "";
      foreach (model.count[name])
        summary = {summary, $sformatf(" %s=%0d", name, model.count[name])};
      $display("checks:%s", summary);
    end
    $display("cycles %0d, metadata stall cycles %0d", cycle, meta_stall_cycles);
    if (model.failures == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("alloc_target=%d", alloc_target));
    void'($value$plusargs("hit_target=%d", hit_target));
    void'($urandom(seed));
    reset_watch = test_name == "reset";
    model = new();
    for (int i = 0; i < 256; i++)
      tag_busy[i] = 1'b0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    case (test_name)
      "alloc_chan0": begin
        test_alloc_chan0();
        finish_run("alloc_stream");
      end
      "parked_hits": begin
        test_parked_hits();
        finish_run("parked_stream");
      end
      "meta_backpressure": begin
        test_meta_backpressure();
        finish_run("meta_stream");
      end
      "extent_rows": begin
        test_extent_rows();
        finish_run("extent_rows");
      end
      "reset": begin
        test_reset();
        finish_run("reset_check");
      end
      "map_reloc_order": begin
        test_map_reloc_order();
        finish_run("map_reloc_order");
      end
      "reloc_past_map": begin
        test_reloc_past_map();
        finish_run("reloc_past_map");
      end
      "alloc_mixed": begin
        test_alloc_mixed();
        finish_run("alloc_mixed");
      end
      "alloc_fragmented": begin
        test_alloc_fragmented();
        finish_run("alloc_fragmented");
      end
      "sparse_groups": begin
        test_sparse_groups();
        finish_run("sparse_groups");
      end
      "short_runs": begin
        test_short_runs();
        finish_run("short_runs");
      end
      "single_run_groups": begin
        test_single_run_groups();
        finish_run("single_run_groups");
      end
      "runs_of_15": begin
        test_runs_of_15();
        finish_run("runs_of_15");
      end
      "mixed_groups": begin
        test_mixed_groups();
        finish_run("mixed_groups");
      end
      default: begin
        bench_fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
