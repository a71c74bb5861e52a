`timescale 1ns/1ps

module crb_chan_tb;

  localparam int RESET_CYCLES = 8;
  localparam int INIT_CYCLES = 256;
  // typed in from the interface specification (Partition link) rather than read from crb_pkg, so that a
  // partition built with another count fails here
  localparam int CREDITS = 6;

  // the partition's search width, 128 unless the build defines CHAN_SEARCH_WIDTH
`ifdef CHAN_SEARCH_WIDTH
  localparam int SEARCH_WIDTH = `CHAN_SEARCH_WIDTH;
`else
  localparam int SEARCH_WIDTH = 128;
`endif

  // the bench stands in for the spine on the inner side and for channel 0 on the outer side
  localparam logic [1:0] PART = 2'd1;
  localparam logic [1:0] NEIGHBOUR = 2'd0;

  localparam logic [3:0] DN_ALLOC = 4'd0;
  localparam logic [3:0] DN_MARK = 4'd2;
  localparam logic [3:0] DN_WRITE_REG = 4'd4;
  localparam logic [3:0] DN_READ_REG = 4'd5;
  localparam logic [3:0] DN_MOVE_READ = 4'd6;
  localparam logic [3:0] DN_MOVE_WRITE = 4'd7;
  localparam logic [3:0] UP_ALLOC_DONE = 4'd0;
  localparam logic [3:0] UP_READ_DATA = 4'd1;
  localparam logic [3:0] UP_WRITE_DONE = 4'd2;
  localparam logic [3:0] UP_STATUS = 4'd3;
  localparam logic [3:0] READ_FREE_COUNT = 4'd1;
  localparam int WINDOW_SECTORS = 32768;

  typedef logic [256:0] beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.25;
  longint cycle = 0;
  int seed = 1;
  string test_name = "link";
  int failures = 0;
  longint reset_rise = -1;
  longint cycle_limit = 20000;

  // reset pin and the outputs that must stay low behind it
  int reset_edges = 0;
  int resets_seen = 0;
  int quiet_edges = 0;
  int loud_edges = 0;
  longint alloc_done_cycles [$];

  // ports
  logic         ch_cmd_valid;
  logic         ch_cmd_write;
  logic [23:0]  ch_cmd_sector;
  logic [4:0]   ch_cmd_len;
  logic         ch_cmd_ready;
  logic         ch_rd_valid;
  logic [255:0] ch_rd_data;
  logic         ch_rd_last;
  logic         ch_rd_ready;
  logic         ch_wr_valid;
  logic [255:0] ch_wr_data;
  logic         ch_wr_last;
  logic         ch_wr_ready;
  logic         ch_bw_valid;
  logic         ch_bw_write;
  logic [4:0]   ch_bw_sectors;
  logic         up_msg_valid;
  logic [63:0]  up_msg_data;
  logic         up_msg_credit = 1'b0;
  logic         up_dat_valid;
  logic [255:0] up_dat_data;
  logic         up_dat_last;
  logic         up_dat_credit = 1'b0;
  logic         dn_msg_valid = 1'b0;
  logic [63:0]  dn_msg_data = '0;
  logic         dn_msg_credit;
  logic         dn_dat_valid = 1'b0;
  logic [255:0] dn_dat_data = '0;
  logic         dn_dat_last = 1'b0;
  logic         dn_dat_credit;
  logic         nbr_up_msg_valid = 1'b0;
  logic [63:0]  nbr_up_msg_data = '0;
  logic         nbr_up_msg_credit;
  logic         nbr_up_dat_valid = 1'b0;
  logic [255:0] nbr_up_dat_data = '0;
  logic         nbr_up_dat_last = 1'b0;
  logic         nbr_up_dat_credit;
  logic         nbr_dn_msg_valid;
  logic [63:0]  nbr_dn_msg_data;
  logic         nbr_dn_msg_credit = 1'b0;
  logic         nbr_dn_dat_valid;
  logic [255:0] nbr_dn_dat_data;
  logic         nbr_dn_dat_last;
  logic         nbr_dn_dat_credit = 1'b0;
  logic [5:0]   scan_out;

`ifdef CHAN_SEARCH_WIDTH
  crb_chan #(
    .SEARCH_WIDTH(SEARCH_WIDTH)
  ) dut (
`else
  crb_chan dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out),
    .part_id(PART),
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
    .ch_wr_ready(ch_wr_ready),
    .ch_bw_valid(ch_bw_valid),
    .ch_bw_write(ch_bw_write),
    .ch_bw_sectors(ch_bw_sectors),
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

  crb_chan_ctrl u_ctrl (
    .clk(clk), .rst_n(rst_n), .channel(PART),
    .cmd_valid(ch_cmd_valid), .cmd_write(ch_cmd_write), .cmd_sector(ch_cmd_sector), .cmd_len(ch_cmd_len), .cmd_ready(ch_cmd_ready),
    .rd_valid(ch_rd_valid), .rd_data(ch_rd_data), .rd_last(ch_rd_last), .rd_ready(ch_rd_ready),
    .wr_valid(ch_wr_valid), .wr_data(ch_wr_data), .wr_last(ch_wr_last), .wr_ready(ch_wr_ready),
    .bw_valid(ch_bw_valid), .bw_write(ch_bw_write), .bw_sectors(ch_bw_sectors),
    .cmd_ready_percent(80), .rd_valid_percent(85), .wr_ready_percent(85),
    .read_latency_min(3), .read_latency_max(16), .hold_last_cycles(0), .hold_first_cycles(0), .read_pause(0), .read_pace_check(1'b0),
    .traffic_on(1'b0), .traffic_percent(0), .traffic_constant(1'b0),
    .traffic_rate(0), .traffic_period(1), .traffic_write(1'b0)
  );

  // lanes on both sides
  logic [63:0] down_messages [$];
  beat_t       down_beats [$];
  int          message_credits = 0;
  int          beat_credits = 0;
  logic [63:0] neighbour_messages [$];
  beat_t       neighbour_beats [$];
  int          neighbour_message_credits = 0;
  int          neighbour_beat_credits = 0;
  logic [63:0] up_messages [$];
  beat_t       up_beats [$];
  logic [63:0] relayed_messages [$];
  beat_t       relayed_beats [$];

  // entries that each receiver of the bench holds until it returns their credits
  int held [4];
  bit withhold [4] = '{default: 1'b0};

  // steady lanes send a down message in every cycle that has a credit and return every credit at once
  bit steady = 1'b0;

  localparam int UP_MSG = 0;
  localparam int UP_DAT = 1;
  localparam int NBR_MSG = 2;
  localparam int NBR_DAT = 3;
  localparam string LANE_NAMES [4] = '{"up_msg", "up_dat", "nbr_dn_msg", "nbr_dn_dat"};

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $error("%s", text);
  endfunction

  // a port figure that misses its bound fails the run at its end, so that every figure is still printed
  function automatic void miss(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [63:0] move_message(logic [1:0] channel, logic [3:0] kind, int sector, int length);
    logic [63:0] word = '0;
    word[63:62] = channel;
    word[61:58] = kind;
    word[23:0] = 24'(sector);
    word[28:24] = 5'(length);
    return word;
  endfunction

  function automatic beat_t random_beat(bit last);
    beat_t beat;
    for (int word = 0; word < 8; word++)
      beat[32 * word +: 32] = $urandom;
    beat[256] = last;
    return beat;
  endfunction

  // a receiver takes every entry and returns its credits slowly, so that a sender runs out of them
  function automatic void receive(int lane, bit valid);
    if (!valid)
      return;
    held[lane]++;
    if (held[lane] > CREDITS)
      fail($sformatf("%s sent entry %0d with its %0d credits spent", LANE_NAMES[lane], held[lane], CREDITS));
  endfunction

  function automatic bit give_credit(int lane);
    if (held[lane] == 0 || withhold[lane] || (!steady && pick(0, 3) > 0))
      return 1'b0;
    held[lane]--;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end

    // every valid, ready and credit output is low from the third edge that samples rst_n low
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        resets_seen++;
        loud_edges = 0;
      end
      if (reset_edges >= 3) begin
        automatic string active = "";
        if (ch_cmd_valid) active = {active, " ch_cmd_valid"};
        if (ch_rd_ready) active = {active, " ch_rd_ready"};
        if (ch_wr_valid) active = {active, " ch_wr_valid"};
        if (up_msg_valid) active = {active, " up_msg_valid"};
        if (up_dat_valid) active = {active, " up_dat_valid"};
        if (nbr_dn_msg_valid) active = {active, " nbr_dn_msg_valid"};
        if (nbr_dn_dat_valid) active = {active, " nbr_dn_dat_valid"};
        if (dn_msg_credit) active = {active, " dn_msg_credit"};
        if (dn_dat_credit) active = {active, " dn_dat_credit"};
        if (nbr_up_msg_credit) active = {active, " nbr_up_msg_credit"};
        if (nbr_up_dat_credit) active = {active, " nbr_up_dat_credit"};
        quiet_edges++;
        if (active != "") begin
          loud_edges++;
          if (loud_edges == 1)
            miss($sformatf("reset %0d: outputs high at edge %0d that samples rst_n low, while the partition is in reset:%s", resets_seen, reset_edges, active));
        end
      end
    end else if (reset_edges > 0) begin
      $display("reset %0d: rst_n sampled low at %0d edges up to cycle %0d", resets_seen, reset_edges, cycle - 1);
      reset_edges = 0;
    end

    if (!rst_n) begin
      message_credits = CREDITS;
      beat_credits = CREDITS;
      down_messages.delete();
      down_beats.delete();
      neighbour_message_credits = CREDITS;
      neighbour_beat_credits = CREDITS;
      neighbour_messages.delete();
      neighbour_beats.delete();
      nbr_up_msg_valid <= 1'b0;
      nbr_up_dat_valid <= 1'b0;
      for (int lane = 0; lane < 4; lane++)
        held[lane] = 0;
      dn_msg_valid <= 1'b0;
      dn_dat_valid <= 1'b0;
      up_msg_credit <= 1'b0;
      up_dat_credit <= 1'b0;
      nbr_dn_msg_credit <= 1'b0;
      nbr_dn_dat_credit <= 1'b0;
    end else begin

      // outputs of the partition
      receive(UP_MSG, up_msg_valid);
      receive(UP_DAT, up_dat_valid);
      receive(NBR_MSG, nbr_dn_msg_valid);
      receive(NBR_DAT, nbr_dn_dat_valid);
      if (up_msg_valid)
        up_messages.push_back(up_msg_data);
      if (up_msg_valid && up_msg_data[61:58] == UP_ALLOC_DONE)
        alloc_done_cycles.push_back(cycle);
      if (up_dat_valid)
        up_beats.push_back({up_dat_last, up_dat_data});
      if (nbr_dn_msg_valid)
        relayed_messages.push_back(nbr_dn_msg_data);
      if (nbr_dn_dat_valid)
        relayed_beats.push_back({nbr_dn_dat_last, nbr_dn_dat_data});
      up_msg_credit <= give_credit(UP_MSG);
      up_dat_credit <= give_credit(UP_DAT);
      nbr_dn_msg_credit <= give_credit(NBR_MSG);
      nbr_dn_dat_credit <= give_credit(NBR_DAT);

      // inputs, one entry per credit
      message_credits += int'(dn_msg_credit);
      beat_credits += int'(dn_dat_credit);
      if (message_credits > CREDITS)
        fail($sformatf("dn_msg returned credit %0d with only %0d places", message_credits, CREDITS));
      if (beat_credits > CREDITS)
        fail($sformatf("dn_dat returned credit %0d with only %0d places", beat_credits, CREDITS));
      if (message_credits > 0 && down_messages.size() > 0 && (steady || pick(0, 3) > 0)) begin
        dn_msg_valid <= 1'b1;
        dn_msg_data <= down_messages.pop_front();
        message_credits--;
      end else begin
        dn_msg_valid <= 1'b0;
      end
      if (beat_credits > 0 && down_beats.size() > 0 && pick(0, 3) > 0) begin
        automatic beat_t beat = down_beats.pop_front();
        dn_dat_valid <= 1'b1;
        dn_dat_data <= beat[255:0];
        dn_dat_last <= beat[256];
        beat_credits--;
      end else begin
        dn_dat_valid <= 1'b0;
      end

      // up traffic of the outer neighbour, one entry per credit
      neighbour_message_credits += int'(nbr_up_msg_credit);
      neighbour_beat_credits += int'(nbr_up_dat_credit);
      if (neighbour_message_credits > CREDITS)
        fail($sformatf("nbr_up_msg returned credit %0d with only %0d places", neighbour_message_credits, CREDITS));
      if (neighbour_beat_credits > CREDITS)
        fail($sformatf("nbr_up_dat returned credit %0d with only %0d places", neighbour_beat_credits, CREDITS));
      if (neighbour_message_credits > 0 && neighbour_messages.size() > 0 && pick(0, 3) > 0) begin
        nbr_up_msg_valid <= 1'b1;
        nbr_up_msg_data <= neighbour_messages.pop_front();
        neighbour_message_credits--;
      end else begin
        nbr_up_msg_valid <= 1'b0;
      end
      if (neighbour_beat_credits > 0 && neighbour_beats.size() > 0 && pick(0, 3) > 0) begin
        automatic beat_t beat = neighbour_beats.pop_front();
        nbr_up_dat_valid <= 1'b1;
        nbr_up_dat_data <= beat[255:0];
        nbr_up_dat_last <= beat[256];
        neighbour_beat_credits--;
      end else begin
        nbr_up_dat_valid <= 1'b0;
      end

      // nothing leaves the partition or is taken from its links until its initialization has ended
      if (reset_rise >= 0 && cycle < reset_rise + INIT_CYCLES
          && (ch_cmd_valid || ch_rd_ready || ch_wr_valid || up_msg_valid || up_dat_valid || nbr_dn_msg_valid
              || nbr_dn_dat_valid || dn_msg_credit || dn_dat_credit || nbr_up_msg_credit || nbr_up_dat_credit))
        fail($sformatf("partition active %0d cycles after its reset ended, before its initialization of %0d cycles", cycle - reset_rise, INIT_CYCLES));
    end
  end

  task automatic reset_partition();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    reset_rise = cycle;
    up_messages.delete();
    up_beats.delete();
    relayed_messages.delete();
    relayed_beats.delete();
  endtask

  task automatic wait_for(string what, ref logic [63:0] queue [$], input int count, input int limit = 4000);
    longint stop = cycle + limit;
    while (queue.size() < count && cycle < stop)
      @(posedge clk);
    if (queue.size() < count)
      fail($sformatf("%s: %0d of %0d messages after %0d cycles", what, queue.size(), count, limit));
  endtask

  task automatic wait_beats(string what, ref beat_t queue [$], input int count, input int limit = 4000);
    longint stop = cycle + limit;
    while (queue.size() < count && cycle < stop)
      @(posedge clk);
    if (queue.size() < count)
      fail($sformatf("%s: %0d of %0d beats after %0d cycles", what, queue.size(), count, limit));
  endtask

  // with the lane's credits kept back, the partition must send exactly its first credits and then stop
  task automatic spend_credits(int lane, string what, int limit);
    longint stop = cycle + limit;
    while (held[lane] < CREDITS && cycle < stop)
      @(posedge clk);
    repeat (16) @(posedge clk);
    if (held[lane] != CREDITS)
      fail($sformatf("%s: %s sent %0d entries on its first credits, expected %0d", what, LANE_NAMES[lane], held[lane], CREDITS));
  endtask

  // every credit of the bench's senders is back once the partition has taken all it was sent
  function automatic void expect_credits_back(string what);
    if (message_credits != CREDITS || beat_credits != CREDITS || neighbour_message_credits != CREDITS
        || neighbour_beat_credits != CREDITS)
      fail($sformatf("%s: dn_msg returned %0d, dn_dat %0d, nbr_up_msg %0d and nbr_up_dat %0d of %0d credits", what,
                     message_credits, beat_credits, neighbour_message_credits, neighbour_beat_credits, CREDITS));
  endfunction

  function automatic void expect_write_done(logic [63:0] word, string what);
    if (word[63:62] != PART || word[61:58] != UP_WRITE_DONE || word[57:0] != '0)
      fail($sformatf("%s: up message %016h, expected WRITE_DONE of channel %0d", what, word, PART));
  endfunction

  function automatic void expect_written(beat_t burst [$], int sector, string what);
    foreach (burst[i]) begin
      if (u_ctrl.written_at(sector + i / 8, i % 8) < 0)
        fail($sformatf("%s: sector %0d beat %0d never written", what, sector + i / 8, i % 8));
      else if (u_ctrl.read_beat(sector + i / 8, i % 8) != burst[i][255:0])
        fail($sformatf("%s: sector %0d beat %0d holds other data", what, sector + i / 8, i % 8));
    end
  endfunction

  // a MOVE_READ sent in the first cycle after reset waits for the initialization, then reads its chunk
  task automatic test_initialization();
    int sector = pick(0, 100000);
    withhold[UP_DAT] = 1'b1;
    reset_partition();
    down_messages.push_back(move_message(PART, DN_MOVE_READ, sector, 2));
    spend_credits(UP_DAT, "MOVE_READ after reset", INIT_CYCLES + 1000);
    withhold[UP_DAT] = 1'b0;
    wait_beats("MOVE_READ after reset", up_beats, 16, INIT_CYCLES + 1000);
    foreach (up_beats[i]) begin
      if (up_beats[i] != {i == 15, u_ctrl.read_beat(sector + i / 8, i % 8)})
        fail($sformatf("MOVE_READ after reset: beat %0d differs from the channel's data", i));
    end
    repeat (40) @(posedge clk);
    if (up_messages.size() != 0 || relayed_messages.size() != 0 || relayed_beats.size() != 0 || up_beats.size() != 16)
      fail("MOVE_READ after reset: more traffic than its 16 beats");
    expect_credits_back("MOVE_READ after reset");
  endtask

  // four MOVE_WRITE messages for the neighbour, one of the partition's own behind them, then all five bursts:
  // the beats follow their messages in order, whatever the number of messages waiting for their beats
  task automatic test_owners();
    logic [63:0] sent [$];
    beat_t beats [$];
    beat_t own_burst [$];
    int own_sector = pick(0, 100000);
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    for (int m = 0; m < 5; m++) begin
      logic [1:0] channel = m < 4 ? NEIGHBOUR : PART;
      int sector = m < 4 ? pick(0, 100000) : own_sector;
      sent.push_back(move_message(channel, DN_MOVE_WRITE, sector, 1));
      down_messages.push_back(sent[m]);
    end
    for (int i = 0; i < 40; i++) begin
      beats.push_back(random_beat(i % 8 == 7));
      down_beats.push_back(beats[i]);
      if (i >= 32)
        own_burst.push_back(beats[i]);
    end

    // relay held up: the neighbour's lane and the partition's data receiver both fill
    withhold[NBR_DAT] = 1'b1;
    spend_credits(NBR_DAT, "bursts of the neighbour", 1000);
    for (int wait_cycles = 0; wait_cycles < 200 && beat_credits > 0; wait_cycles++)
      @(posedge clk);
    repeat (16) @(posedge clk);
    if (beat_credits != 0)
      fail($sformatf("bursts of the neighbour: dn_dat returned %0d credits with its relay stopped", beat_credits));
    withhold[NBR_DAT] = 1'b0;

    wait_for("MOVE_WRITE of the partition's own", up_messages, 1);
    wait_beats("bursts of the neighbour", relayed_beats, 32);
    repeat (40) @(posedge clk);
    if (relayed_messages.size() != 4)
      fail($sformatf("%0d messages passed to the neighbour, expected 4", relayed_messages.size()));
    foreach (relayed_messages[i])
      if (i < 4 && relayed_messages[i] != sent[i])
        fail($sformatf("message %0d passed to the neighbour as %016h, sent %016h", i, relayed_messages[i], sent[i]));
    if (relayed_beats.size() != 32)
      fail($sformatf("%0d beats passed to the neighbour, expected 32", relayed_beats.size()));
    foreach (relayed_beats[i])
      if (i < 32 && relayed_beats[i] != beats[i])
        fail($sformatf("beat %0d passed to the neighbour differs from beat %0d of burst %0d", i, i % 8, i / 8));
    if (up_messages.size() > 0)
      expect_write_done(up_messages[0], "MOVE_WRITE of the partition's own");
    expect_written(own_burst, own_sector, "MOVE_WRITE of the partition's own");
    expect_credits_back("MOVE_WRITE of the neighbour and of the partition's own");
  endtask

  // two MOVE_WRITE messages of the partition's own, back to back: the second waits for the first write
  task automatic test_two_writes();
    beat_t first [$];
    beat_t second [$];
    int sectors [2] = '{pick(0, 100000), pick(200000, 300000)};
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    down_messages.push_back(move_message(PART, DN_MOVE_WRITE, sectors[0], 2));
    down_messages.push_back(move_message(PART, DN_MOVE_WRITE, sectors[1], 1));
    for (int b = 0; b < 16; b++) begin
      first.push_back(random_beat(b == 15));
      down_beats.push_back(first[b]);
    end
    for (int b = 0; b < 8; b++) begin
      second.push_back(random_beat(b == 7));
      down_beats.push_back(second[b]);
    end
    wait_for("two MOVE_WRITE messages", up_messages, 2);
    repeat (40) @(posedge clk);
    if (up_messages.size() != 2)
      fail($sformatf("two MOVE_WRITE messages answered by %0d up messages", up_messages.size()));
    foreach (up_messages[i])
      expect_write_done(up_messages[i], "two MOVE_WRITE messages");
    expect_written(first, sectors[0], "first MOVE_WRITE");
    expect_written(second, sectors[1], "second MOVE_WRITE");
    if (relayed_messages.size() != 0 || relayed_beats.size() != 0)
      fail("two MOVE_WRITE messages of the partition's own were passed to the neighbour");
    expect_credits_back("two MOVE_WRITE messages");
  endtask

  // up traffic of the neighbour with the up link's credits kept back: both up lanes stop at their credits and
  // the neighbour's receivers fill, then every message and beat goes up unchanged and in order
  task automatic test_neighbour_up();
    logic [63:0] sent [$];
    beat_t beats [$];
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    for (int m = 0; m < 16; m++) begin
      logic [63:0] word = {$urandom, $urandom};
      word[63:62] = NEIGHBOUR;
      sent.push_back(word);
      neighbour_messages.push_back(word);
    end
    for (int i = 0; i < 24; i++) begin
      beats.push_back(random_beat(i % 8 == 7));
      neighbour_beats.push_back(beats[i]);
    end

    withhold[UP_MSG] = 1'b1;
    withhold[UP_DAT] = 1'b1;
    spend_credits(UP_MSG, "messages of the neighbour", 1000);
    spend_credits(UP_DAT, "bursts of the neighbour going up", 1000);
    for (int wait_cycles = 0; wait_cycles < 200 && neighbour_message_credits + neighbour_beat_credits > 0; wait_cycles++)
      @(posedge clk);
    repeat (16) @(posedge clk);
    if (neighbour_message_credits != 0 || neighbour_beat_credits != 0)
      fail($sformatf("up link stopped: nbr_up_msg returned %0d and nbr_up_dat %0d credits for entries it still holds",
                     neighbour_message_credits, neighbour_beat_credits));
    withhold[UP_MSG] = 1'b0;
    withhold[UP_DAT] = 1'b0;

    wait_for("messages of the neighbour", up_messages, 16);
    wait_beats("bursts of the neighbour going up", up_beats, 24);
    repeat (40) @(posedge clk);
    if (up_messages.size() != 16)
      fail($sformatf("%0d up messages for the neighbour's 16", up_messages.size()));
    foreach (up_messages[i])
      if (i < 16 && up_messages[i] != sent[i])
        fail($sformatf("up message %0d is %016h, the neighbour sent %016h", i, up_messages[i], sent[i]));
    if (up_beats.size() != 24)
      fail($sformatf("%0d up beats for the neighbour's 24", up_beats.size()));
    foreach (up_beats[i])
      if (i < 24 && up_beats[i] != beats[i])
        fail($sformatf("up beat %0d differs from beat %0d of the neighbour's burst %0d", i, i % 8, i / 8));
    if (relayed_messages.size() != 0 || relayed_beats.size() != 0)
      fail("up traffic of the neighbour came back down to it");
    expect_credits_back("up traffic of the neighbour");
  endtask

  // window bitmap as the answers and MARK messages leave it
  bit window_taken [WINDOW_SECTORS];
  int window_free;
  int alloc_tag;
  int window_base = 0;
  int window_cursor = 0;

  function automatic logic [63:0] alloc_message(int size, int tag);
    logic [63:0] word = '0;
    word[63:62] = PART;
    word[61:58] = DN_ALLOC;
    word[4:0] = 5'(size);
    word[12:5] = 8'(tag);
    return word;
  endfunction

  function automatic logic [63:0] mark_message(int offset, int size);
    logic [63:0] word = '0;
    word[63:62] = PART;
    word[61:58] = DN_MARK;
    word[14:0] = 15'(offset);
    word[20:16] = 5'(size);
    return word;
  endfunction

  function automatic void mark_model(int offset, int size);
    for (int sector = offset; sector < offset + size && sector < WINDOW_SECTORS; sector++) begin
      if (!window_taken[sector])
        window_free--;
      window_taken[sector] = 1'b1;
    end
  endfunction

  function automatic void send_alloc(int size);
    down_messages.push_back(alloc_message(size, alloc_tag % 256));
    alloc_tag++;
  endfunction

  // up messages other than STATUS, which may come at any time
  function automatic int answers_waiting();
    int count = 0;
    foreach (up_messages[i])
      if (up_messages[i][61:58] != UP_STATUS)
        count++;
    return count;
  endfunction

  function automatic logic [63:0] next_answer();
    logic [63:0] word;
    do
      word = up_messages.pop_front();
    while (word[61:58] == UP_STATUS);
    return word;
  endfunction

  task automatic wait_answers(string what, int count);
    longint stop = cycle + 2000;
    while (answers_waiting() < count && cycle < stop)
      @(posedge clk);
    if (answers_waiting() < count)
      fail($sformatf("%s: %0d of %0d answers after 2000 cycles", what, answers_waiting(), count));
  endtask

  // each answer must be a run of free window sectors, which it then takes
  task automatic check_allocs(string what, int sizes [$], int first_tag);
    wait_answers(what, sizes.size());
    foreach (sizes[i]) begin
      logic [63:0] word;
      int start;
      if (answers_waiting() == 0)
        return;
      word = next_answer();
      start = int'(word[23:0]) - window_base * WINDOW_SECTORS;
      if (word[63:62] != PART || word[61:58] != UP_ALLOC_DONE || word[57:43] != '0 || word[42] || word[41:37] != '0
          || word[36:29] != 8'(first_tag + i) || word[28:24] != 5'(sizes[i])) begin
        fail($sformatf("%s: ALLOC %0d of size %0d answered %016h", what, first_tag + i, sizes[i], word));
        continue;
      end
      if (start < 0 || start + sizes[i] > WINDOW_SECTORS) begin
        fail($sformatf("%s: ALLOC %0d answered sector %0d, outside the window at base %0d", what, first_tag + i, word[23:0], window_base));
        continue;
      end
      for (int sector = start; sector < start + sizes[i]; sector++)
        if (window_taken[sector]) begin
          fail($sformatf("%s: ALLOC %0d answered window sectors %0d to %0d, and sector %0d is not free", what, first_tag + i,
                         start, start + sizes[i] - 1, sector));
          break;
        end
      mark_model(start, sizes[i]);
    end
  endtask

  // a MARK right behind the ALLOC that leaves a group arrives while the next group is read into the spare
  // register and the old group's write-back is still owed. The MARK covers the start of that next group (at
  // the 128-sector search width), so the ALLOC that later moves into it must skip the marked sectors.
  task automatic test_mark_at_exchange(int mark_sector);
    int first_group [$] = '{16, 16, 16, 16, 16, 16, 16};
    int leave_group [$] = '{15, 15};
    int second_group [$] = '{16, 16, 16, 16, 16, 16, 16, 16, 16, 16};
    logic [63:0] word;
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    window_taken = '{default: 1'b0};
    window_free = WINDOW_SECTORS;
    alloc_tag = 0;

    // seven runs of 16 in the first group
    foreach (first_group[i])
      send_alloc(first_group[i]);
    check_allocs("first group", first_group, 0);
    while (message_credits < CREDITS)
      @(posedge clk);
    repeat (8) @(posedge clk);

    // two ALLOCs of one new size back to back, then the MARK, so that the allocator takes them in three cycles
    foreach (leave_group[i])
      send_alloc(leave_group[i]);
    down_messages.push_back(mark_message(mark_sector, 16));
    check_allocs("ALLOC that leaves the group", leave_group, 7);
    mark_model(mark_sector, 16);

    // the next ALLOCs leave the second group for the one holding the MARK
    foreach (second_group[i])
      send_alloc(second_group[i]);
    check_allocs("ALLOC after the MARK", second_group, 9);

    down_messages.push_back({PART, DN_READ_REG, 36'd0, 8'd200, READ_FREE_COUNT, 10'd0});
    wait_answers("FREE_COUNT after the MARK", 1);
    if (answers_waiting() > 0) begin
      word = next_answer();
      if (word != {PART, UP_READ_DATA, 18'd0, 8'd200, 32'(window_free)})
        fail($sformatf("FREE_COUNT after the MARK: answered %016h, %0d sectors are free", word, window_free));
    end
    repeat (40) @(posedge clk);
    if (answers_waiting() != 0)
      fail($sformatf("MARK at the exchange: %0d answers more than requested", answers_waiting()));
    steady = 1'b0;
  endtask

  function automatic logic [63:0] window_base_message(int base);
    logic [63:0] word = '0;
    word[63:62] = PART;
    word[61:58] = DN_WRITE_REG;
    word[27:4] = 24'(base);
    return word;
  endfunction

  // a new window base, which clears the bitmap before the partition takes the next message
  task automatic new_window(int base);
    down_messages.push_back(window_base_message(base));
    window_base = base;
    window_taken = '{default: 1'b0};
    window_free = WINDOW_SECTORS;
    window_cursor = 0;
  endtask

  task automatic wait_down_sent(int extra);
    longint stop = cycle + 20000;
    while ((down_messages.size() > 0 || message_credits < CREDITS) && cycle < stop)
      @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  // answers per 1000 cycles from the first ALLOC_DONE to the last, and the gaps between them
  function automatic int alloc_rate(output int gaps, output longint first, output longint last);
    gaps = 0;
    first = alloc_done_cycles[0];
    last = alloc_done_cycles[alloc_done_cycles.size() - 1];
    for (int i = 1; i < alloc_done_cycles.size(); i++)
      if (alloc_done_cycles[i] > alloc_done_cycles[i - 1] + 1)
        gaps++;
    return int'(1000 * alloc_done_cycles.size() / (last - first + 1));
  endfunction

  // Power-up from the start state (random with +verilator+rand+reset+2), a reset in the middle of an ALLOC stream
  // and a MOVE_READ, and a reset of the idle partition after an answered ALLOC. Each is checked from its third edge.
  task automatic test_reset();
    int one [$] = '{16};

    // The first edge of the run reaches the task but not the always blocks, so one more edge keeps the pin low
    // for the stated length.
    @(posedge clk);
    reset_partition();
    $display("FIGURE reset_power_up_edges_high %0d", loud_edges);
    repeat (INIT_CYCLES + 8) @(posedge clk);

    // mid-traffic: the down lane takes a message in every cycle and the up data lane carries a chunk
    steady = 1'b1;
    alloc_tag = 0;
    down_messages.push_back(move_message(PART, DN_MOVE_READ, pick(0, 100000), 4));
    for (int i = 0; i < 100; i++)
      send_alloc(16);
    while (!up_dat_valid && cycle < reset_rise + INIT_CYCLES + 2000)
      @(posedge clk);
    repeat (4) @(posedge clk);
    reset_partition();
    $display("FIGURE reset_traffic_edges_high %0d", loud_edges);
    repeat (INIT_CYCLES + 8) @(posedge clk);

    // idle after an answered ALLOC, then an ALLOC in the first cycle after the reset
    window_base = 0;
    window_taken = '{default: 1'b0};
    window_free = WINDOW_SECTORS;
    alloc_tag = 0;
    send_alloc(16);
    check_allocs("ALLOC before the idle reset", one, 0);
    repeat (40) @(posedge clk);
    reset_partition();
    $display("FIGURE reset_idle_edges_high %0d", loud_edges);
    window_taken = '{default: 1'b0};
    window_free = WINDOW_SECTORS;
    alloc_tag = 0;
    send_alloc(16);
    check_allocs("ALLOC in the first cycle after the reset", one, 0);
    steady = 1'b0;
    $display("FIGURE reset_edges_checked %0d", quiet_edges);
    if (quiet_edges < 3 * (RESET_CYCLES - 2))
      fail($sformatf("the reset monitor checked %0d edges, fewer than the three resets hold", quiet_edges));
  endtask

  // ALLOCs of random sizes to a fresh window
  task automatic test_alloc_mixed();
    int sizes [$];
    int rate;
    int gaps;
    longint first;
    longint last;
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    new_window(2);
    wait_down_sent(300);
    alloc_done_cycles.delete();
    for (int i = 0; i < 400; i++) begin
      sizes.push_back(pick(1, 16));
      send_alloc(sizes[i]);
    end
    check_allocs("mixed-size ALLOC stream", sizes, 0);
    rate = alloc_rate(gaps, first, last);
    $display("FIGURE alloc_mixed_per_kcycle %0d", rate);
    $display("FIGURE alloc_mixed_gaps %0d", gaps);
    if (rate < 1000)
      miss($sformatf("mixed-size ALLOC stream at search width %0d answered %0d per 1000 cycles with %0d gaps (cycles %0d to %0d), target 1000", SEARCH_WIDTH, rate, gaps, first, last));
    steady = 1'b0;
  endtask

  int fragmented_groups = 50;

  // every group of the window holds exactly k free runs of 16, spread over the group, and only the groups
  // that the stream fills, and two more, are marked
  task automatic fragmented_stream(int k, int base, output int rate);
    int slots = SEARCH_WIDTH / 16;
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int filled = fragmented_groups < groups ? fragmented_groups : groups;
    int reached = filled + 2 < groups ? filled + 2 : groups;
    int sizes [$];
    bit free_slot [];
    int gaps;
    longint first;
    longint last;

    free_slot = new[slots];
    for (int j = 0; j < k; j++)
      free_slot[j * slots / k] = 1'b1;
    new_window(base);
    for (int g = 0; g < reached; g++)
      for (int s = 0; s < slots; s++)
        if (!free_slot[s]) begin
          down_messages.push_back(mark_message(g * SEARCH_WIDTH + s * 16, 16));
          mark_model(g * SEARCH_WIDTH + s * 16, 16);
        end
    wait_down_sent(64);

    alloc_done_cycles.delete();
    for (int i = 0; i < filled * k; i++) begin
      sizes.push_back(16);
      send_alloc(16);
    end
    check_allocs($sformatf("fragmented window, k = %0d", k), sizes, alloc_tag - filled * k);
    rate = alloc_rate(gaps, first, last);
    $display("FIGURE fragmented_k%0d_per_kcycle %0d", k, rate);
    $display("FIGURE fragmented_k%0d_gaps %0d", k, gaps);
    $display("FIGURE fragmented_k%0d_target %0d", k, k > 1 ? 1000 : 0);
  endtask

  // k = 1 leaves a gap after every group, which the specification allows, so it is printed and not judged
  task automatic test_alloc_fragmented();
    int rate;
    void'($value$plusargs("fragmented_groups=%d", fragmented_groups));
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    for (int k = 4; k >= 1; k--) begin
      fragmented_stream(k, 8 - k, rate);
      if (k > 1 && rate < 1000)
        miss($sformatf("fragmented window at search width %0d, k = %0d free runs of 16 in every group: ALLOC 16 stream answered %0d per 1000 cycles, target 1000", SEARCH_WIDTH, k, rate));
    end
    steady = 1'b0;
  endtask

  // first-fit reference of the window, answer by answer
  typedef struct {
    bit          is_alloc;
    int          size;
    logic [63:0] word;
  } answer_t;

  typedef struct {
    int start;
    int size;
  } run_t;

  answer_t expected [$];
  run_t    owned [$];
  int      read_tag = 0;
  int      answers_checked = 0;

  function automatic logic [63:0] free_message(int sector, int size);
    logic [63:0] word = '0;
    word[63:62] = PART;
    word[61:58] = 4'd1;
    word[23:0] = 24'(sector);
    word[28:24] = 5'(size);
    return word;
  endfunction

  // first start in [from, to) of a run of size free sectors that ends inside the group
  function automatic int first_run(int group, int from, int to, int size);
    int length = 0;
    for (int sector = from; sector < (group + 1) * SEARCH_WIDTH; sector++) begin
      if (sector - size + 1 >= to)
        return -1;
      length = window_taken[sector] ? 0 : length + 1;
      if (length >= size)
        return sector - size + 1;
    end
    return -1;
  endfunction

  // the cursor's group from the cursor, every other group in ring order, then the cursor's group from its start
  function automatic int first_fit(int size);
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int home = window_cursor / SEARCH_WIDTH;
    int start = first_run(home, window_cursor, (home + 1) * SEARCH_WIDTH, size);
    for (int step = 1; step < groups && start < 0; step++) begin
      int group = (home + step) % groups;
      start = first_run(group, group * SEARCH_WIDTH, (group + 1) * SEARCH_WIDTH, size);
    end
    if (start < 0)
      start = first_run(home, home * SEARCH_WIDTH, window_cursor, size);
    return start;
  endfunction

  function automatic int request_alloc(int size);
    answer_t answer;
    int start = first_fit(size);
    answer.is_alloc = 1'b1;
    answer.size = size;
    answer.word = '0;
    answer.word[63:62] = PART;
    answer.word[61:58] = UP_ALLOC_DONE;
    answer.word[42] = start < 0;
    answer.word[36:29] = 8'(alloc_tag);
    answer.word[28:24] = 5'(size);
    if (start >= 0) begin
      answer.word[23:0] = 24'(window_base * WINDOW_SECTORS + start);
      mark_model(start, size);
      owned.push_back('{start, size});
      window_cursor = (start + size) % WINDOW_SECTORS;
    end
    expected.push_back(answer);
    send_alloc(size);
    return start;
  endfunction

  function automatic void request_free(int start, int size);
    for (int sector = start; sector < start + size; sector++) begin
      if (window_taken[sector])
        window_free++;
      window_taken[sector] = 1'b0;
    end
    down_messages.push_back(free_message(window_base * WINDOW_SECTORS + start, size));
  endfunction

  function automatic void request_mark(int offset, int size);
    mark_model(offset, size);
    down_messages.push_back(mark_message(offset, size));
  endfunction

  function automatic void request_free_count();
    answer_t answer;
    answer.is_alloc = 1'b0;
    answer.size = 0;
    answer.word = {PART, UP_READ_DATA, 18'd0, 8'(read_tag), 32'(window_free)};
    expected.push_back(answer);
    down_messages.push_back({PART, DN_READ_REG, 36'd0, 8'(read_tag), READ_FREE_COUNT, 10'd0});
    read_tag = (read_tag + 1) % 256;
  endfunction

  function automatic string answer_text(logic [63:0] word);
    if (word[61:58] == UP_READ_DATA)
      return $sformatf("FREE_COUNT %0d", word[31:0]);
    if (word[42])
      return $sformatf("ALLOC %0d tag %0d full", word[28:24], word[36:29]);
    return $sformatf("ALLOC %0d tag %0d at window sector %0d (group %0d)", word[28:24], word[36:29],
                     int'(word[23:0]) - window_base * WINDOW_SECTORS, (int'(word[23:0]) % WINDOW_SECTORS) / SEARCH_WIDTH);
  endfunction

  // every answer as the reference gives it, in the order of the requests
  task automatic check_expected(string what);
    int count = expected.size();
    int wrong = 0;
    longint stop = cycle + 2000 + 8 * count;
    while (answers_waiting() < count && cycle < stop)
      @(posedge clk);
    if (answers_waiting() < count)
      fail($sformatf("%s: %0d of %0d answers after %0d cycles", what, answers_waiting(), count, 2000 + 8 * count));
    while (expected.size() > 0 && answers_waiting() > 0) begin
      answer_t answer = expected.pop_front();
      logic [63:0] word = next_answer();
      answers_checked++;
      if (word != answer.word) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: answered %s, expected %s", what, answer_text(word), answer_text(answer.word)));
      end
    end
    if (wrong > 4)
      fail($sformatf("%s: %0d of %0d answers differ from the first-fit reference", what, wrong, count));
    expected.delete();
  endtask

  function automatic void alloc_until_full(int size);
    while (request_alloc(size) >= 0);
  endfunction

  function automatic void free_group(int group);
    for (int offset = 0; offset < SEARCH_WIDTH; offset += 16)
      request_free(group * SEARCH_WIDTH + offset, 16);
  endfunction

  // Full windows with a few groups freed again. The bound and spare choices of groups 41, 124 and 141 (at 128
  // sectors) can change an answer only when every other group is full.
  task automatic test_dense_groups();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int lone = 41 % groups;
    int last = 124 % groups;
    int between = 141 % groups;
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;

    // the window full but for two neighbouring groups, which are marked and later freed
    new_window(3);
    for (int offset = 0; offset < 2 * SEARCH_WIDTH; offset += 16)
      request_mark(last * SEARCH_WIDTH + offset, 16);
    alloc_until_full(16);
    check_expected("ALLOC 16 until the window is full");

    // a lone free run of 8, whose bound of 8 admits every size up to 8
    request_free(lone * SEARCH_WIDTH + 40, 8);
    void'(request_alloc(8));
    void'(request_alloc(1));
    check_expected("lone run of 8 in a full window");

    // The last two groups with a run of 16, the first of them current while the spare holds the second. Two runs
    // of 8 elsewhere keep the free count above 16, so that only the bitmap can refuse the last ALLOC 16.
    free_group(last);
    free_group(last + 1);
    request_free(10 * SEARCH_WIDTH, 8);
    request_free((groups - 8) * SEARCH_WIDTH + 8, 8);
    alloc_until_full(16);
    void'(request_alloc(8));
    void'(request_alloc(8));
    void'(request_alloc(8));
    check_expected("last two groups with a run of 16");

    // a run of 8 between the current group and a spare chosen for a run of 16
    request_free((between - 1) * SEARCH_WIDTH + 48, 16);
    request_free(between * SEARCH_WIDTH + 80, 8);
    free_group(between + 1);
    void'(request_alloc(16));
    wait_down_sent(16);
    for (int i = 0; i < 4; i++)
      void'(request_alloc(4));
    request_free_count();
    check_expected("run of 8 before the spare");
    $display("FIGURE dense_answers_checked %0d", answers_checked);
    steady = 1'b0;
  endtask

  // random ALLOC, FREE and MARK on a window kept nearly full, each answer against the reference
  task automatic test_alloc_random();
    int operations = 1500;
    void'($value$plusargs("operations=%d", operations));
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 60000;
    new_window(5);
    while (request_alloc(pick(1, 16)) >= 0);
    check_expected("random sizes until the window is full");

    for (int i = 0; i < operations; i++) begin
      int choice = pick(0, 99);
      if (choice < 45 && owned.size() > 0) begin
        int index = pick(0, owned.size() - 1);
        request_free(owned[index].start, owned[index].size);
        owned.delete(index);
      end else if (choice < 92) begin
        void'(request_alloc(pick(1, 16)));
      end else if (choice < 98) begin
        int size = pick(1, 16);
        int offset = pick(0, WINDOW_SECTORS - size);
        int free_sectors = 0;
        for (int sector = offset; sector < offset + size; sector++)
          free_sectors += int'(!window_taken[sector]);
        if (free_sectors == size) begin
          request_mark(offset, size);
          owned.push_back('{offset, size});
        end
      end else begin
        request_free_count();
      end
      if (expected.size() >= 64)
        check_expected("random ALLOC, FREE and MARK");
    end
    request_free_count();
    check_expected("random ALLOC, FREE and MARK");
    $display("FIGURE random_answers_checked %0d", answers_checked);
    $display("FIGURE random_free_sectors %0d", window_free);
    steady = 1'b0;
  endtask

  // One answer per cycle for ALLOC 16 past groups with short free runs, and for ALLOC 4 over groups without a run
  // of 16. Each stream starts in a full window whose groups were then freed in part.
  function automatic int promised_runs();
    return SEARCH_WIDTH > 128 ? 4 : 2;
  endfunction

  task automatic passed_stream(string what, int base, int size, bit alternate, int entered, output int rate);
    int slots = SEARCH_WIDTH / 16;
    int runs = promised_runs();
    int count = 0;
    int gaps;
    longint first;
    longint last;
    new_window(base);
    alloc_until_full(16);
    check_expected($sformatf("%s: ALLOC 16 until the window is full", what));
    for (int g = 0; g < entered; g++) begin
      int group = 100 + (alternate ? 2 * g : g);
      if (size == 16) begin
        for (int j = 0; j < runs; j++)
          request_free(group * SEARCH_WIDTH + (j * slots / runs) * 16, 16);
      end else begin
        for (int j = 0; j < 2 * runs; j++)
          request_free(group * SEARCH_WIDTH + j * (SEARCH_WIDTH / (2 * runs)), size);
      end
      if (alternate)
        request_free((group + 1) * SEARCH_WIDTH + 20, 4);
    end
    wait_down_sent(64);
    alloc_done_cycles.delete();
    for (int i = 0; i < entered * (size == 16 ? runs : 2 * runs); i++) begin
      void'(request_alloc(size));
      count++;
    end
    check_expected(what);
    rate = alloc_rate(gaps, first, last);
    $display("FIGURE %s_per_kcycle %0d", what, rate);
    $display("FIGURE %s_gaps %0d", what, gaps);
    if (rate < 1000)
      miss($sformatf("%s at search width %0d: %0d ALLOC %0d answered %0d per 1000 cycles with %0d gaps (cycles %0d to %0d), target 1000",
                     what, SEARCH_WIDTH, count, size, rate, gaps, first, last));
  endtask

  task automatic test_alloc_passed();
    int rate;
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    passed_stream("passed_short_runs", 6, 16, 1'b1, 12, rate);
    passed_stream("no_run_of_16", 7, 4, 1'b0, 12, rate);
    $display("FIGURE passed_answers_checked %0d", answers_checked);
    steady = 1'b0;
  endtask

  // A half-full window under a back-to-back mix of ALLOC, FREE and MARK, so that parts meet loads, write-backs
  // and exchanges of the spare. Every answer is held to the reference and the free count is read at the end.
  task automatic test_alloc_churn();
    int operations = 3000;
    void'($value$plusargs("operations=%d", operations));
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 80000;
    new_window(9);
    while (window_free > WINDOW_SECTORS / 2)
      void'(request_alloc(pick(1, 16)));
    check_expected("random sizes until half the window is taken");

    for (int i = 0; i < operations; i++) begin
      int choice = pick(0, 99);
      if (choice < 35 && owned.size() > 0) begin
        int index = pick(0, owned.size() - 1);
        request_free(owned[index].start, owned[index].size);
        owned.delete(index);
      end else if (choice < 90) begin
        void'(request_alloc(pick(1, 16)));
      end else begin
        int size = pick(1, 16);
        int offset = choice < 95 ? pick(0, WINDOW_SECTORS - size) : pick(1, WINDOW_SECTORS / SEARCH_WIDTH - 1) * SEARCH_WIDTH - size;
        int free_sectors = 0;
        for (int sector = offset; sector < offset + size; sector++)
          free_sectors += int'(!window_taken[sector]);
        if (free_sectors == size) begin
          request_mark(offset, size);
          owned.push_back('{offset, size});
        end
      end
      if (expected.size() >= 64)
        check_expected("ALLOC, FREE and MARK back to back");
    end
    request_free_count();
    check_expected("ALLOC, FREE and MARK back to back");

    // a lost write-back or a part applied to the wrong sectors shows when the window is filled
    while (request_alloc(16) >= 0);
    while (request_alloc(1) >= 0);
    request_free_count();
    check_expected("ALLOC until the window is full");
    $display("FIGURE churn_answers_checked %0d", answers_checked);
    $display("FIGURE churn_free_sectors %0d", window_free);
    steady = 1'b0;
  endtask

  // A MARK of the end of the group that the stream has just entered, sent between its two ALLOCs, so that at
  // 256 sectors it waits for the exchange that the first ALLOC started.
  task automatic test_marks_in_stream();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    bit keep [];
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 40000;
    keep = new[SEARCH_WIDTH];
    for (int offset = 0; offset < 16; offset++) begin
      keep[offset] = 1'b1;
      keep[SEARCH_WIDTH - 16 + offset] = 1'b1;
    end
    new_window(12);
    for (int g = 0; g < groups; g++)
      mark_group(g, keep);
    wait_down_sent(64);

    for (int g = 1; g < groups - 2; g++) begin
      void'(request_alloc(16));
      if (g % 2 == 1)
        request_mark(g * SEARCH_WIDTH + SEARCH_WIDTH - 8 + g % 8, 8 - g % 8);
      void'(request_alloc(16));
    end
    while (request_alloc(16) >= 0);
    while (request_alloc(1) >= 0);
    request_free_count();
    check_expected("MARK between ALLOC at group changes");
    $display("FIGURE marks_answers_checked %0d", answers_checked);
    steady = 1'b0;
  endtask

  // every sector of the group outside keep is marked, in runs that stay inside 16-sector slots
  function automatic void mark_group(int group, bit keep []);
    for (int slot = 0; slot < SEARCH_WIDTH; slot += 16) begin
      int from = -1;
      for (int offset = slot; offset <= slot + 16; offset++) begin
        if (offset < slot + 16 && !keep[offset]) begin
          if (from < 0)
            from = offset;
        end else if (from >= 0) begin
          request_mark(group * SEARCH_WIDTH + from, offset - from);
          from = -1;
        end
      end
    end
  endfunction

  // runs of 16 at a quarter of the group apart
  function automatic void keep_quarters(ref bit keep []);
    for (int j = 0; j < 4; j++)
      for (int offset = 0; offset < 16; offset++)
        keep[j * SEARCH_WIDTH / 4 + offset] = 1'b1;
  endfunction

  int stream_gaps;
  longint stream_first;
  longint stream_last;
  string stream_gap;

  // a back-to-back stream of ALLOC of one size, each answer against the reference, timed at the up port
  task automatic timed_stream(string what, int size, int count, output int rate);
    int sizes [$];
    repeat (count) sizes.push_back(size);
    timed_sizes(what, sizes, rate);
  endtask

  // the same for a stream of ALLOC whose sizes follow the list
  task automatic timed_sizes(string what, int sizes [$], output int rate);
    int count = sizes.size();
    int starts [$];
    int widest = 0;
    wait_down_sent(64);
    alloc_done_cycles.delete();
    foreach (sizes[i])
      starts.push_back(request_alloc(sizes[i]));
    foreach (starts[i])
      if (starts[i] < 0) begin
        fail($sformatf("%s: the window holds only %0d of the %0d runs that the stream asks, and no run of %0d for the next", what, i, count, sizes[i]));
        break;
      end
    check_expected(what);
    if (alloc_done_cycles.size() != count) begin
      fail($sformatf("%s: %0d ALLOC answers seen for %0d requests", what, alloc_done_cycles.size(), count));
      rate = 0;
      return;
    end
    rate = alloc_rate(stream_gaps, stream_first, stream_last);
    stream_gap = "no gap";
    for (int i = 1; i < count; i++) begin
      int step = int'(alloc_done_cycles[i] - alloc_done_cycles[i - 1]);
      if (step > 1 && step > widest) begin
        widest = step;
        stream_gap = $sformatf("widest step %0d cycles from the answer at sector 0x%06h to 0x%06h", step,
                               window_base * WINDOW_SECTORS + starts[i - 1], window_base * WINDOW_SECTORS + starts[i]);
      end
    end
  endtask

  // ALLOC 4 past groups that hold only single free sectors, after a first stream has searched every group once
  task automatic test_sparse_groups();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int count = 600;
    int rate;
    bit keep_odd [];
    bit keep_even [];
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 40000;

    keep_odd = new[SEARCH_WIDTH];
    keep_even = new[SEARCH_WIDTH];
    keep_quarters(keep_odd);
    keep_even[5] = 1'b1;
    keep_even[SEARCH_WIDTH / 2 + 6] = 1'b1;
    new_window(40);
    for (int g = 0; g < groups; g++)
      mark_group(g, g % 2 == 1 ? keep_odd : keep_even);
    wait_down_sent(64);

    // first stream, then every run freed again
    for (int i = 0; i < groups / 2 * 16; i++)
      void'(request_alloc(4));
    check_expected("sparse groups: ALLOC 4 over every run");
    for (int g = 1; g < groups; g += 2)
      for (int j = 0; j < 4; j++)
        request_free(g * SEARCH_WIDTH + j * SEARCH_WIDTH / 4, 16);

    timed_stream("sparse groups", 4, count, rate);
    $display("FIGURE sparse_groups_per_kcycle %0d", rate);
    $display("FIGURE sparse_groups_gaps %0d", stream_gaps);
    $display("FIGURE sparse_groups_cycles %0d", stream_last - stream_first + 1);
    if (rate < 1000)
      miss($sformatf("ALLOC 4 past groups with single free sectors at search width %0d: %0d answers in %0d cycles, %0d per 1000 cycles with %0d gaps, %s, target 1000",
                     SEARCH_WIDTH, count, stream_last - stream_first + 1, rate, stream_gaps, stream_gap));
    steady = 1'b0;
  endtask

  // a single run of 16 in every group is allowed two cycles a group
  function automatic int window_target(int k);
    return k > 1 ? 1000 : 500;
  endfunction

  // every group of the window marked but for k runs of 16, one at the start of each of k equal parts
  task automatic test_fragmented_window();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int slots = SEARCH_WIDTH / 16;
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 40000;
    for (int k = 4; k >= 1; k--) begin
      int count = groups * k - 4 < 600 ? groups * k - 4 : 600;
      int rate;
      bit keep [];
      keep = new[SEARCH_WIDTH];
      for (int j = 0; j < k; j++)
        for (int offset = 0; offset < 16; offset++)
          keep[(j * slots / k) * 16 + offset] = 1'b1;
      new_window(20 + k);
      for (int g = 0; g < groups; g++)
        mark_group(g, keep);
      timed_stream($sformatf("fragmented window, k = %0d", k), 16, count, rate);
      $display("FIGURE window_k%0d_per_kcycle %0d", k, rate);
      $display("FIGURE window_k%0d_gaps %0d", k, stream_gaps);
      $display("FIGURE window_k%0d_target %0d", k, window_target(k));
      if (rate < window_target(k))
        miss($sformatf("window fragmented in every group at search width %0d, k = %0d runs of 16 per group: %0d ALLOC 16 in %0d cycles, %0d per 1000 cycles with %0d gaps, %s, target %0d",
                       SEARCH_WIDTH, k, count, stream_last - stream_first + 1, rate, stream_gaps, stream_gap, window_target(k)));
    end
    steady = 1'b0;
  endtask

  // ALLOC 16 past whole groups in which a FREE has made a run of 4, stopping two odd groups short of the window's end
  task automatic test_freed_runs();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int count = groups / 2 * 4 - 8 < 600 ? groups / 2 * 4 - 8 : 600;
    int rate;
    bit keep_odd [];
    bit keep_even [];
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 40000;

    keep_odd = new[SEARCH_WIDTH];
    keep_even = new[SEARCH_WIDTH];
    keep_quarters(keep_odd);
    new_window(41);
    for (int g = 0; g < groups; g++)
      mark_group(g, g % 2 == 1 ? keep_odd : keep_even);
    for (int g = 0; g < groups; g += 2)
      request_free(g * SEARCH_WIDTH + 20, 4);

    timed_stream("freed short runs", 16, count, rate);
    $display("FIGURE freed_runs_per_kcycle %0d", rate);
    $display("FIGURE freed_runs_gaps %0d", stream_gaps);
    $display("FIGURE freed_runs_cycles %0d", stream_last - stream_first + 1);
    if (rate < 1000)
      miss($sformatf("ALLOC 16 past groups whose run of 4 was made by FREE, at search width %0d: %0d answers in %0d cycles, %0d per 1000 cycles with %0d gaps, %s, target 1000",
                     SEARCH_WIDTH, count, stream_last - stream_first + 1, rate, stream_gaps, stream_gap));
    steady = 1'b0;
  endtask

  // ALLOC 4 over odd groups that keep the sectors of keep_odd, past even groups with free runs of 3 alone. A first
  // stream takes runs of the odd groups, runs_per_group in each, and FREE returns every one of them.
  task automatic searched_stream(string name, string what, int base, bit keep_odd [], int runs_per_group, int count);
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int starts [$];
    int rate;
    bit keep_even [];
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 40000;

    keep_even = new[SEARCH_WIDTH];
    for (int offset = 0; offset < SEARCH_WIDTH; offset++)
      keep_even[offset] = offset % 4 != 3;
    new_window(base);
    for (int g = 0; g < groups; g++)
      mark_group(g, g % 2 == 1 ? keep_odd : keep_even);
    wait_down_sent(64);

    // first stream, then every run freed again
    for (int i = 0; i < groups / 2 * runs_per_group; i++)
      starts.push_back(request_alloc(4));
    check_expected($sformatf("%s: first ALLOC 4 stream", what));
    foreach (starts[i])
      if (starts[i] >= 0)
        request_free(starts[i], 4);

    timed_stream(what, 4, count, rate);
    $display("FIGURE %s_per_kcycle %0d", name, rate);
    $display("FIGURE %s_gaps %0d", name, stream_gaps);
    $display("FIGURE %s_cycles %0d", name, stream_last - stream_first + 1);
    if (rate < 1000)
      miss($sformatf("%s at search width %0d: %0d answers in %0d cycles, %0d per 1000 cycles with %0d gaps, %s, target 1000",
                     what, SEARCH_WIDTH, count, stream_last - stream_first + 1, rate, stream_gaps, stream_gap));
    steady = 1'b0;
  endtask

  // no group of the window holds a run of 16
  task automatic test_short_runs();
    bit keep_odd [];
    keep_odd = new[SEARCH_WIDTH];
    for (int offset = 0; offset < SEARCH_WIDTH; offset++)
      keep_odd[offset] = offset % 16 < 8;
    searched_stream("short_runs", "ALLOC 4 over groups with runs of 8 and no run of 16", 60, keep_odd, SEARCH_WIDTH / 8, 600);
  endtask

  // A run of 16 holds four runs of 4, so these groups are not the single-run groups that the specification allows
  // two cycles. The stream stops two odd groups short of the window's end.
  task automatic test_single_run_groups();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int count = groups / 2 * 4 - 8 < 600 ? groups / 2 * 4 - 8 : 600;
    bit keep_odd [];
    keep_odd = new[SEARCH_WIDTH];
    for (int offset = 0; offset < 16; offset++)
      keep_odd[offset] = 1'b1;
    searched_stream("single_run_groups", "ALLOC 4 over groups with one free run of 16", 61, keep_odd, 4, count);
  endtask

  function automatic bit touches_kept(bit keep [], int offset);
    return keep[offset] || (offset > 0 && keep[offset - 1]) || (offset + 1 < SEARCH_WIDTH && keep[offset + 1]);
  endfunction

  // every group keeps k runs of 16, one at the start of each of k equal parts, and the single free sectors of
  // the variant, which the stream of ALLOC 16 passes
  task automatic kept_stream(int k, string variant, int base);
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int count = groups * k - 4 < 600 ? groups * k - 4 : 600;
    int singles [$];
    int rate;
    bit keep [];
    string what;
    string layout = "";
    keep = new[SEARCH_WIDTH];
    for (int j = 0; j < k; j++)
      for (int offset = 0; offset < 16; offset++)
        keep[j * SEARCH_WIDTH / k + offset] = 1'b1;
    case (variant)
      "a": singles = '{SEARCH_WIDTH / 2 - 8};
      "b": singles = '{SEARCH_WIDTH / 2 - 8, SEARCH_WIDTH - 6};
      default: singles = '{20, SEARCH_WIDTH / 2 + 20};
    endcase

    // Below 256 sectors some of these offsets lie on or next to a run, where the stream would take them as part
    // of a longer run, so they move up until they stand alone.
    foreach (singles[i]) begin
      while (singles[i] < SEARCH_WIDTH && touches_kept(keep, singles[i]))
        singles[i]++;
      if (singles[i] >= SEARCH_WIDTH)
        fail($sformatf("kept sectors, k = %0d, variant %s: no place for a single free sector", k, variant));
      else
        keep[singles[i]] = 1'b1;
      layout = {layout, $sformatf(" %0d", singles[i])};
    end
    $display("kept sectors, k = %0d, variant %s: single free sectors at offsets%s", k, variant, layout);

    what = $sformatf("ALLOC 16 past single free sectors kept in every group, variant %s", variant);
    new_window(base);
    for (int g = 0; g < groups; g++)
      mark_group(g, keep);
    timed_stream($sformatf("%s, k = %0d", what, k), 16, count, rate);
    $display("FIGURE kept_sectors_k%0d_%s_per_kcycle %0d", k, variant, rate);
    $display("FIGURE kept_sectors_k%0d_%s_gaps %0d", k, variant, stream_gaps);
    $display("FIGURE kept_sectors_k%0d_%s_cycles %0d", k, variant, stream_last - stream_first + 1);
    if (rate < 1000)
      miss($sformatf("%s, at search width %0d, k = %0d runs of 16 per group: %0d answers in %0d cycles, %0d per 1000 cycles with %0d gaps, %s, target 1000",
                     what, SEARCH_WIDTH, k, count, stream_last - stream_first + 1, rate, stream_gaps, stream_gap));
  endtask

  // at 256 sectors variant a leaves a free sector in the first row of 128, b one near the end of each row and c one
  // near the start of each row
  task automatic test_kept_sectors();
    string variants [3] = '{"a", "b", "c"};
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 80000;
    for (int k = 2; k <= 3; k++)
      foreach (variants[v])
        kept_stream(k, variants[v], 62 + 3 * (k - 2) + v);
    steady = 1'b0;
  endtask

  // ALLOC 16 across the end of the window, past groups that a first stream left full, which the group select
  // must skip at once from the summaries that their write-backs measured
  task automatic test_wrapped_stream();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int room = WINDOW_SECTORS / 4 / 16 + groups / 4 * 2;
    int count = room - 4 < 600 ? room - 4 : 600;
    int rate;
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 40000;
    new_window(68);

    // the first three quarters full, then two runs of 16 freed in each group of the second quarter
    for (int i = 0; i < WINDOW_SECTORS / 4 * 3 / 16; i++)
      void'(request_alloc(16));
    check_expected("wrapped stream: first three quarters of the window");
    for (int g = groups / 4; g < groups / 2; g++) begin
      request_free(g * SEARCH_WIDTH, 16);
      request_free(g * SEARCH_WIDTH + SEARCH_WIDTH / 2, 16);
    end

    timed_stream("wrapped stream", 16, count, rate);
    $display("FIGURE wrapped_stream_per_kcycle %0d", rate);
    $display("FIGURE wrapped_stream_gaps %0d", stream_gaps);
    $display("FIGURE wrapped_stream_cycles %0d", stream_last - stream_first + 1);
    if (rate < 1000)
      miss($sformatf("ALLOC 16 across the end of the window past full groups, at search width %0d: %0d answers in %0d cycles, %0d per 1000 cycles with %0d gaps, %s, target 1000",
                     SEARCH_WIDTH, count, stream_last - stream_first + 1, rate, stream_gaps, stream_gap));
    steady = 1'b0;
  endtask

  // sizes that fill the two free groups of each block
  function automatic void mixed_sizes(ref int sizes [$], input int blocks);
    sizes.delete();
    for (int b = 0; b < blocks; b++) begin
      repeat (SEARCH_WIDTH / 4) sizes.push_back(4);
      sizes.push_back(16);
      repeat ((SEARCH_WIDTH - 16) / 4) sizes.push_back(4);
    end
  endfunction

  // Blocks of four groups hold runs of 3 alone, a free group, runs of 8 alone and a free group. ALLOC 4 fills the
  // first free group and one ALLOC 16 then ALLOC 4 the second, so every request that enters a free group has just
  // passed a group of runs too short for it. The stream takes whole blocks until it has at least 600 answers.
  task automatic test_mixed_groups();
    int groups = WINDOW_SECTORS / SEARCH_WIDTH;
    int per_block = SEARCH_WIDTH / 2 - 3;
    int blocks = (600 + per_block - 1) / per_block;
    string what = "ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8";
    int sizes [$];
    int starts [$];
    int rate;
    bit keep_threes [];
    bit keep_eights [];
    reset_partition();
    repeat (INIT_CYCLES + 8) @(posedge clk);
    steady = 1'b1;
    alloc_tag = 0;
    cycle_limit = 40000;

    keep_threes = new[SEARCH_WIDTH];
    keep_eights = new[SEARCH_WIDTH];
    for (int offset = 0; offset < SEARCH_WIDTH; offset++) begin
      keep_threes[offset] = offset % 4 != 3;
      keep_eights[offset] = offset % 16 < 8;
    end
    new_window(70);
    for (int g = 0; g < groups; g += 4) begin
      mark_group(g, keep_threes);
      mark_group(g + 2, keep_eights);
    end
    wait_down_sent(64);

    // first stream over the whole window, then every run freed again
    mixed_sizes(sizes, groups / 4);
    foreach (sizes[i])
      starts.push_back(request_alloc(sizes[i]));
    check_expected($sformatf("%s: first stream", what));
    foreach (starts[i])
      if (starts[i] >= 0)
        request_free(starts[i], sizes[i]);

    mixed_sizes(sizes, blocks);
    timed_sizes(what, sizes, rate);
    $display("FIGURE mixed_groups_free_groups %0d", 2 * blocks);
    $display("FIGURE mixed_groups_answers %0d", sizes.size());
    $display("FIGURE mixed_groups_per_kcycle %0d", rate);
    $display("FIGURE mixed_groups_gaps %0d", stream_gaps);
    $display("FIGURE mixed_groups_cycles %0d", stream_last - stream_first + 1);
    if (rate < 1000)
      miss($sformatf("%s at search width %0d: %0d answers over %0d free groups in %0d cycles, %0d per 1000 cycles with %0d gaps, %s, target 1000",
                     what, SEARCH_WIDTH, sizes.size(), 2 * blocks, stream_last - stream_first + 1, rate, stream_gaps, stream_gap));
    steady = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("partition bench, test %s, search width %0d, seed %0d, period %0.3f ns", test_name, SEARCH_WIDTH, seed, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    case (test_name)
      "link": begin
        test_initialization();
        test_owners();
        test_two_writes();
        test_neighbour_up();
        // the second MARK ends at the group's last sector
        test_mark_at_exchange(256);
        test_mark_at_exchange(368);
      end
      "reset": test_reset();
      "alloc_mixed": test_alloc_mixed();
      "alloc_fragmented": test_alloc_fragmented();
      "dense_groups": test_dense_groups();
      "alloc_random": test_alloc_random();
      "alloc_passed": test_alloc_passed();
      "alloc_churn": test_alloc_churn();
      "marks_in_stream": test_marks_in_stream();
      "sparse_groups": test_sparse_groups();
      "fragmented_window": test_fragmented_window();
      "freed_runs": test_freed_runs();
      "short_runs": test_short_runs();
      "single_run_groups": test_single_run_groups();
      "kept_sectors": test_kept_sectors();
      "wrapped_stream": test_wrapped_stream();
      "mixed_groups": test_mixed_groups();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
