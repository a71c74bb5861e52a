module chan_run_allocator
  import crb_pkg::*;
#(
  parameter int SEARCH_WIDTH = 128,
  localparam int GROUPS = 32768 / SEARCH_WIDTH,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int OFFSET_BITS = $clog2(SEARCH_WIDTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  part_id,

  input  logic        op_push,
  input  logic [2:0]  op_kind,
  input  logic [4:0]  op_size,
  input  logic [7:0]  op_tag,
  input  logic [3:0]  op_tried,
  input  logic        op_compactor,
  input  logic [23:0] op_position,
  output logic        op_full,

  output logic        rsp_valid,
  output logic [63:0] rsp_data,

  output logic        clearing,
  output logic        busy,
  output logic [15:0] free_count
);

  localparam int BEATS = SEARCH_WIDTH > 128 ? SEARCH_WIDTH / 128 : 1;
  localparam int BEAT_BITS = BEATS > 1 ? $clog2(BEATS) : 1;
  localparam bit PAIRED = BEATS > 1;
  localparam int PART_UNIT = SEARCH_WIDTH < 128 ? SEARCH_WIDTH : 128;
  localparam int UNIT_WIDTH = SEARCH_WIDTH > 128 ? SEARCH_WIDTH : 128;
  localparam int UNIT_BITS = $clog2(UNIT_WIDTH);
  localparam logic [4:0] UNUSABLE = 5'd31;

  typedef enum logic [1:0] {
    SPARE_EMPTY,
    SPARE_LOADING,
    SPARE_VALID,
    SPARE_WRITEBACK
  } spare_state_t;

  // operation queue, the head in its own register so that the search reads flops
  typedef struct packed {
    logic [2:0]  kind;
    logic [4:0]  size;
    logic [4:0]  size_class;
    logic [2:0]  size_offset;
    logic [2:0]  size_keep;
    logic [7:0]  tag;
    logic [3:0]  tried;
    logic        compactor;
    logic [23:0] position;
  } operation_t;

  operation_t  incoming;
  operation_t  head;
  operation_t  tail;
  logic        head_valid;
  logic        tail_valid;
  logic        head_load;
  logic        tail_load;
  logic [2:0]  head_kind;
  logic [4:0]  head_size;
  logic [7:0]  head_tag;
  logic [3:0]  head_tried;
  logic        head_compactor;
  logic [23:0] head_position;
  logic        head_pop;

  // size predecoded into the power-of-two class and the offset above it
  always_comb begin
    incoming.kind = op_kind;
    incoming.size = op_size;
    incoming.tag = op_tag;
    incoming.tried = op_tried;
    incoming.compactor = op_compactor;
    incoming.position = op_position;
    if (op_size[4]) begin
      incoming.size_class = 5'b10000;
      incoming.size_offset = 3'd0;
    end else if (op_size[3]) begin
      incoming.size_class = 5'b01000;
      incoming.size_offset = op_size[2:0];
    end else if (op_size[2]) begin
      incoming.size_class = 5'b00100;
      incoming.size_offset = {1'b0, op_size[1:0]};
    end else if (op_size[1]) begin
      incoming.size_class = 5'b00010;
      incoming.size_offset = {2'b0, op_size[0]};
    end else begin
      incoming.size_class = 5'b00001;
      incoming.size_offset = 3'd0;
    end
    incoming.size_keep = ~incoming.size_offset;
  end

  assign op_full = head_valid && tail_valid;
  assign head_load = (head_pop && tail_valid) || (op_push && (!head_valid || head_pop));
  assign tail_load = op_push && head_valid && (tail_valid || !head_pop);

  crb_gated_register #(
    .WIDTH($bits(operation_t))
  ) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .enable(head_load),
    .d(tail_valid ? tail : incoming),
    .q(head)
  );

  crb_gated_register #(
    .WIDTH($bits(operation_t))
  ) u_tail (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tail_load),
    .d(incoming),
    .q(tail)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_pop) begin
      head_valid <= tail_valid || op_push;
      tail_valid <= tail_valid && op_push;
    end else if (op_push) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  assign head_kind = head.kind;
  assign head_size = head.size;
  assign head_tag = head.tag;
  assign head_tried = head.tried;
  assign head_compactor = head.compactor;
  assign head_position = head.position;

  // an exchange reads each row of the next group and writes the same row of the old one in the next slot
  logic                  exchange;
  logic                  swap_exchange;
  logic                  write_owed;
  logic                  owing;
  logic [GROUP_BITS-1:0] owed_group;

  // window registers and allocation state
  logic [SEARCH_WIDTH-1:0] window [2];
  logic [4:0][SEARCH_WIDTH-1:0] window_runs [2];
  logic [1:0][GROUP_BITS-1:0] window_group;
  logic                    current;
  spare_state_t            spare_state;
  logic                    spare_dirty;
  logic [4:0]              spare_threshold;
  logic [OFFSET_BITS-1:0]  cursor_start;
  logic [OFFSET_BITS:0]    cursor;
  logic                    cursor_end;
  logic                    tried_current;
  logic                    wrap;
  logic                    selecting;
  logic [8:0]              window_base;
  logic [GROUPS*5-1:0]     bounds;
  logic                    clear_wait;

  // the spare index has its own flop so that the window selects map to AND-OR gates, not multiplexers
  logic       spare;
  logic [1:0] is_current;
  logic [1:0] is_spare;

  assign is_current = {current, spare};
  assign is_spare = {spare, current};

  // bitmap SRAMs
  logic         bitmap_clear_start;
  logic         bitmap_clearing;
  logic [1:0]   bitmap_ce;
  logic         bitmap_we;
  logic [7:0]   bitmap_row;
  logic [127:0] bitmap_wdata;
  logic [127:0] bitmap_rdata;
  logic [127:0] read_data;

  chan_bitmap u_bitmap (
    .clk(clk),
    .rst_n(rst_n),
    .clear_start(bitmap_clear_start),
    .clearing(bitmap_clearing),
    .ce(bitmap_ce),
    .we(bitmap_we),
    .row(bitmap_row),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata)
  );

  // rows left full by an exchange and not written since read as all ones
  if (PAIRED) begin : g_full_rows
    logic [255:0] full_rows;
    logic         read_full;

    always_ff @(posedge clk) begin
      if (!rst_n || clear_now) begin
        full_rows <= '0;
      end else begin
        if (owed_skip)
          full_rows[{owed_group, transfer_beat}] <= 1'b1;
        if (bitmap_we && bitmap_ce != 2'b00)
          full_rows[bitmap_row] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      read_full <= full_rows[bitmap_row];
    end

    assign read_data = bitmap_rdata | {128{read_full}};
  end else begin : g_rows
    assign read_data = bitmap_rdata;
  end

  assign clearing = bitmap_clearing || clear_wait;
  assign busy = head_valid || clearing;

  // FREE and MARK parts, each inside one group and one SRAM row
  logic        part_valid;
  logic        part_free;
  logic [14:0] part_offset;
  logic [5:0]  part_length;
  logic [5:0]  part_step;
  logic [UNIT_BITS:0] part_limit;
  logic [GROUP_BITS-1:0] part_group;
  logic        part_in_current;
  logic        part_in_spare;
  logic        part_waits;
  logic        part_register;
  logic        part_rmw;
  logic        part_index;
  logic [1:0]  part_match;
  logic [1:0]  part_side;

  // read-modify-write of a row outside the window registers
  logic        rmw_write;
  logic        rmw_free;
  logic [7:0]  rmw_row;
  logic [6:0]  rmw_offset;
  logic [7:0]  rmw_limit;

  // spare transfers
  logic                 transfer_grant;
  logic [BEAT_BITS-1:0] transfer_beat;
  logic                 capture_valid;
  logic [BEAT_BITS-1:0] capture_beat;
  logic                 loading_issued;

  logic idle;
  assign idle = !bitmap_clearing && !clear_wait && !part_valid && !rmw_write;

  // run search
  logic                    alloc_active;
  logic                    size_ok;
  logic                    count_short;
  logic                    search_other;
  logic                    search_index;
  logic [1:0]              search_select;
  logic [SEARCH_WIDTH-1:0] cursor_mask;
  logic                    spare_usable;
  logic                    spare_coming;
  logic                    search_allowed;
  logic                    found;
  logic [OFFSET_BITS-1:0]  found_offset;
  logic [1:0]              window_found;
  logic [OFFSET_BITS-1:0]  window_offset [2];
  logic                    current_found;
  logic                    hit;
  logic                    answer_full;
  logic                    count_delta_valid;

  assign alloc_active = head_valid && head_kind == RUN_ALLOC && idle;
  assign size_ok = head_size != 5'd0 && head_size <= 5'd16;
  assign count_short = !count_delta_valid && free_count < {11'd0, head_size};

  assign cursor_end = cursor[OFFSET_BITS];
  // a group left with no run of the last size after the cursor goes straight to the spare for that size or more
  // Both groups are searched at once and the choice between them follows the search. When the current
  // group has no run after its cursor, the spare serves in the same cycle.
  for (genvar x = 0; x < 2; x++) begin : g_search
    logic [SEARCH_WIDTH-1:0] start_mask;

    assign start_mask = is_current[x] && !wrap ? cursor_mask : '1;

    chan_run_search #(
      .WIDTH(SEARCH_WIDTH)
    ) u_search (
      .runs(window_runs[x]),
      .start_mask(start_mask),
      .size_class(head.size_class),
      .size_offset(head.size_offset),
      .size_keep(head.size_keep),
      .found(window_found[x]),
      .start(window_offset[x])
    );
  end

  assign current_found = |(window_found & is_current);
  assign search_other = !wrap && (tried_current || cursor_end || !current_found);
  assign search_index = current ^ search_other;
  assign search_select = search_other ? is_spare : is_current;
  assign found = |(window_found & search_select);
  assign found_offset = (window_offset[0] & {OFFSET_BITS{search_select[0]}})
                      | (window_offset[1] & {OFFSET_BITS{search_select[1]}});
  assign spare_usable = spare_state == SPARE_VALID && spare_threshold <= head_size;
  // a request waits for a spare that is loading for it rather than select a group of its own
  assign spare_coming = spare_state == SPARE_LOADING && spare_threshold <= head_size;
  // At 256 sectors a spare whose first row has landed serves a run inside that row while its second row arrives,
  // in the cycle that leaves out the last write-back of the old group, so that the next exchange can start.
  logic spare_partial;
  logic spare_early;

  assign spare_early = PAIRED && spare_partial && owed_done && spare_threshold <= head_size;
  assign search_allowed = !search_other || spare_usable || spare_early;

  logic searching;
  assign searching = alloc_active && size_ok && !count_short && (!selecting || spare_usable);
  assign hit = searching && found && search_allowed;
  assign answer_full = alloc_active && (!size_ok || count_short || (searching && !hit && wrap));

  // group selection for the spare register
  logic                  prefetch_active;
  logic [4:0]            prefetch_threshold;
  logic                  spare_ahead;
  logic [GROUP_BITS-1:0] select_base;
  logic                  select_fresh;
  logic                  select_found;
  logic [GROUP_BITS-1:0] select_group;
  logic [4:0]            select_passed_bound;
  logic                  bound_write;
  logic                  bound_notice;
  logic [GROUP_BITS-1:0] bound_index;
  logic [4:0]            bound_value;
  logic                  bounds_reset;

  // The spare is chosen for the size of the last request that had to select a group of its own, so that a
  // stream of one size keeps finding its spare. It serves that size and above until the group select reports,
  // a cycle after the choice, a bound on the longest run in the groups passed over. From then on it serves every
  // longer request, and every size when no group passed over has a free sector. A spare that is still loading
  // is already the base of the next choice.
  logic [4:0] choice_size;

  assign prefetch_threshold = selecting ? head_size : choice_size;
  assign spare_ahead = (spare_state == SPARE_VALID || spare_state == SPARE_LOADING)
                    && spare_threshold <= prefetch_threshold;
  assign select_base = spare_ahead ? window_group[spare] : window_group[current];

  chan_group_select #(
    .GROUPS(GROUPS)
  ) u_select (
    .clk(clk),
    .rst_n(rst_n),
    .bounds(bounds),
    .bounds_changed(bound_notice || bounds_reset),
    .base_group(select_base),
    .current_group(window_group[current]),
    .threshold(prefetch_threshold),
    .fresh(select_fresh),
    .found(select_found),
    .group(select_group),
    .passed_bound(select_passed_bound)
  );

  // the spare is left alone while it is searched or a part may touch it
  assign prefetch_active = !spare_ahead && select_fresh && select_found
                        && !bitmap_clearing && !clear_wait && !part_valid && !rmw_write
                        && !(alloc_active && spare_usable);

  logic start_load;
  logic start_writeback;
  logic drop_spare;
  logic retarget_spare;

  always_comb begin
    start_load = 1'b0;
    start_writeback = 1'b0;
    drop_spare = 1'b0;
    retarget_spare = 1'b0;
    exchange = 1'b0;
    if (prefetch_active) begin
      if (spare_state == SPARE_VALID && window_group[spare] == select_group)
        retarget_spare = 1'b1;
      else if (spare_state == SPARE_EMPTY)
        start_load = 1'b1;
      else if (spare_state == SPARE_VALID && spare_dirty)
        start_writeback = 1'b1;
      else if (spare_state == SPARE_VALID)
        drop_spare = 1'b1;
      else if (spare_state == SPARE_WRITEBACK && BEATS == 1 && window_group[spare] != select_group)
        exchange = 1'b1;
    end
  end

  // parts
  assign part_group = part_offset[14 -: GROUP_BITS];
  assign part_in_current = current ? part_match[1] : part_match[0];
  assign part_in_spare = current ? part_match[0] : part_match[1];
  assign part_waits = part_valid && (owing || (!part_in_current && part_in_spare
                   && (spare_state == SPARE_LOADING || spare_state == SPARE_WRITEBACK)));

  // each step ends at the part's end or at the next unit boundary, worked out a cycle ahead
  function automatic logic [5:0] step_of(input logic [14:0] offset, input logic [5:0] length);
    logic [7:0] room;
    room = 8'(PART_UNIT) - {1'b0, 7'(offset % PART_UNIT)};
    return room < {2'b0, length} ? room[5:0] : length;
  endfunction

  function automatic logic [UNIT_BITS:0] limit_of(input logic [OFFSET_BITS-1:0] first, input logic [5:0] step);
    return (UNIT_BITS + 1)'(first) + (UNIT_BITS + 1)'(step);
  endfunction

  assign part_index = part_in_current ? current : spare;
  assign part_register = part_valid && !part_waits && !rmw_write
                      && (part_in_current || (spare_state == SPARE_VALID && part_in_spare));
  assign part_rmw = part_valid && !part_waits && !rmw_write && !part_register;

  // one mask path for the allocated run, a part in a window register and a part in an SRAM row
  logic                     run_pending;
  logic [UNIT_BITS-1:0]     mask_first;
  logic [UNIT_BITS:0]       mask_limit;
  logic [UNIT_WIDTH-1:0]    from_limit;
  logic [UNIT_WIDTH-1:0]    mask;
  logic [UNIT_BITS-1:0]     part_first;
  logic [UNIT_BITS-1:0]     rmw_first;

  assign part_first = UNIT_BITS'(part_offset[OFFSET_BITS-1:0]);
  assign rmw_first = UNIT_BITS'(rmw_offset);

  // the search needs the cursor only while no part is under way
  always_comb begin
    mask_first = UNIT_BITS'(cursor_start);
    mask_limit = (UNIT_BITS + 1)'(cursor);
    if (rmw_write) begin
      mask_first = rmw_first;
      mask_limit = (UNIT_BITS + 1)'(rmw_limit);
    end else if (part_valid) begin
      mask_first = part_first;
      mask_limit = part_limit;
    end
  end

  // positions at or above a value, from a 16-way low decode and a block decode
  localparam int BLOCKS = UNIT_WIDTH / 16;

  function automatic logic [UNIT_WIDTH-1:0] at_or_above(input logic [UNIT_BITS:0] value);
    logic [15:0]       low_ge;
    logic [BLOCKS-1:0] block_gt;
    logic [BLOCKS-1:0] block_eq;
    logic [UNIT_WIDTH-1:0] result;
    for (int j = 0; j < 16; j++)
      low_ge[j] = 4'(j) >= value[3:0];
    for (int k = 0; k < BLOCKS; k++) begin
      block_gt[k] = (UNIT_BITS - 3)'(k) > value[UNIT_BITS:4];
      block_eq[k] = (UNIT_BITS - 3)'(k) == value[UNIT_BITS:4];
    end
    for (int k = 0; k < BLOCKS; k++)
      for (int j = 0; j < 16; j++)
        result[16*k+j] = block_gt[k] || (block_eq[k] && low_ge[j]);
    return result;
  endfunction

  assign from_limit = at_or_above(mask_limit);
  assign mask = at_or_above({1'b0, mask_first}) & ~from_limit;

  assign cursor_mask = from_limit[SEARCH_WIDTH-1:0];

  if (UNIT_WIDTH > SEARCH_WIDTH) begin : g_narrow
    logic unused_limit;
    assign unused_limit = ^from_limit[UNIT_WIDTH-1:SEARCH_WIDTH];
  end

  // update of the chosen bits
  logic                  update_set;
  logic [UNIT_WIDTH-1:0] update_source;
  logic [UNIT_WIDTH-1:0] updated;
  logic [UNIT_WIDTH-1:0] changed_unit;
  logic [127:0]          changed_bits;
  logic [7:0]            changed_count;
  logic                  count_delta_free;
  logic [7:0]            count_delta;
  logic [1:0]            run_select;
  logic [1:0]            source_select;
  logic [1:0]            update_select;

  // the source select leaves out the part's wait conditions, which only decide whether the result is used
  assign update_set = rmw_write ? !rmw_free : (run_pending || !part_free);
  assign source_select = rmw_write ? 2'b00 : (run_pending ? run_select : part_side);
  assign update_select = run_pending ? run_select : (part_register ? part_side : 2'b00);

  always_comb begin
    update_source = '0;
    update_source[127:0] = read_data & {128{rmw_write}};
    update_source[SEARCH_WIDTH-1:0] = update_source[SEARCH_WIDTH-1:0]
                                    | (window[0] & {SEARCH_WIDTH{source_select[0]}})
                                    | (window[1] & {SEARCH_WIDTH{source_select[1]}});
  end

  assign changed_unit = mask & (update_source ^ {UNIT_WIDTH{update_set}});
  assign updated = update_source ^ changed_unit;

  // a part never crosses a 128-sector unit, so the halves fold
  if (UNIT_WIDTH > 128) begin : g_fold
    assign changed_bits = changed_unit[255:128] | changed_unit[127:0];
  end else begin : g_flat
    assign changed_bits = changed_unit;
  end

  // a part spans at most 31 sectors, so its changes lie in two neighbouring 32-bit blocks
  logic [3:0]  low_block;
  logic [3:0]  high_block;
  logic [31:0] low_bits;
  logic [31:0] high_bits;
  logic [5:0]  low_count;
  logic [5:0]  high_count;

  always_comb begin
    for (int k = 0; k < 4; k++)
      low_block[k] = mask_first[6:5] == 2'(k);
    high_block = {low_block[2:0], low_block[3]};
    low_bits = '0;
    high_bits = '0;
    for (int k = 0; k < 4; k++) begin
      low_bits = low_bits | (changed_bits[32*k +: 32] & {32{low_block[k]}});
      high_bits = high_bits | (changed_bits[32*k +: 32] & {32{high_block[k]}});
    end
  end

  chan_popcount #(
    .WIDTH(32)
  ) u_low_count (
    .bits(low_bits),
    .count(low_count)
  );

  chan_popcount #(
    .WIDTH(32)
  ) u_high_count (
    .bits(high_bits),
    .count(high_count)
  );

  assign changed_count = {2'b0, low_count} + {2'b0, high_count};

  // SRAM port: read-modify-write first, then spare transfers
  logic [7:0]   transfer_row;
  logic [1:0]   transfer_ce;
  logic [127:0] transfer_wdata;
  logic         transfer_request;
  logic         transfer_write;
  logic [GROUP_BITS-1:0] transfer_group;

  // At 256 sectors an exchange leaves out the write-back of a row that is left full and marks the row instead,
  // so that the read of the next row takes its slot. A group that serves two allocations then hands over in time.
  logic                 owed_skip;
  logic                 owed_done;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 owed_write;

  if (PAIRED) begin : g_skip
    logic [127:0] owed_bits;

    always_comb begin
      owed_bits = '0;
      for (int k = 0; k < BEATS; k++)
        owed_bits = owed_bits
                  | (window[0][128*k +: 128] & {128{is_spare[0] && transfer_beat == BEAT_BITS'(k)}})
                  | (window[1][128*k +: 128] & {128{is_spare[1] && transfer_beat == BEAT_BITS'(k)}});
    end

    assign owed_skip = write_owed && &owed_bits;
  end else begin : g_no_skip
    assign owed_skip = 1'b0;
  end

  assign owed_done = owed_skip && transfer_beat == BEAT_BITS'(BEATS - 1);
  assign port_beat = owed_skip ? BEAT_BITS'(transfer_beat + 1'b1) : transfer_beat;
  assign owed_write = write_owed && !owed_skip;

  // a valid spare moves only through an exchange at a swap, so its row address need not wait for the search
  assign transfer_group = owed_write ? owed_group
                        : (start_load || exchange || (PAIRED && swap_exchange) || spare_state == SPARE_VALID)
                          ? select_group : window_group[spare];
  assign transfer_write = owed_write || (spare_state == SPARE_WRITEBACK && !exchange);
  assign transfer_request = !bitmap_clearing && !clear_wait
                         && ((write_owed && !owed_done) || swap_exchange || spare_state == SPARE_WRITEBACK || start_load
                             || (spare_state == SPARE_LOADING && !loading_issued));

  logic       rmw_read;
  logic [1:0] writeback_select;

  // a write-back waits while a FREE raises a bound, so that the bound table takes one write a cycle
  logic part_raise;

  // at 256 sectors a row is half a group, so the other half is read first and the written group is measured whole
  logic pair_read;
  logic pair_done;

  assign pair_read = PAIRED && part_rmw && !pair_done;
  assign rmw_read = part_rmw && (!PAIRED || pair_done);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now)
      pair_done <= 1'b0;
    else
      pair_done <= pair_read;
  end
  assign part_raise = part_valid && !part_waits && part_free && !rmw_write;
  assign transfer_grant = transfer_request && !part_rmw && !rmw_write && !(transfer_write && part_raise);
  // a read-modify-write takes the port ahead of a write-back, so the spare is left out of its data
  assign writeback_select = is_spare & {2{(write_owed || spare_state == SPARE_WRITEBACK) && !rmw_write}};

  // write data is zero unless a write-back is under way, which also keeps it zero while the bitmap clears
  if (SEARCH_WIDTH == 64) begin : g_map64
    assign transfer_row = transfer_group[GROUP_BITS-1:1];
    assign transfer_ce = transfer_group[0] ? 2'b10 : 2'b01;
    assign transfer_wdata = {2{(window[0] & {64{writeback_select[0]}}) | (window[1] & {64{writeback_select[1]}})}};
  end else if (SEARCH_WIDTH == 128) begin : g_map128
    assign transfer_row = transfer_group;
    assign transfer_ce = 2'b11;
    assign transfer_wdata = (window[0] & {128{writeback_select[0]}}) | (window[1] & {128{writeback_select[1]}});
  end else begin : g_map_wide
    assign transfer_row = {transfer_group, port_beat};
    assign transfer_ce = 2'b11;
    always_comb begin
      transfer_wdata = '0;
      for (int k = 0; k < BEATS; k++)
        transfer_wdata = transfer_wdata
                       | (window[0][128*k +: 128] & {128{writeback_select[0] && transfer_beat == BEAT_BITS'(k)}})
                       | (window[1][128*k +: 128] & {128{writeback_select[1] && transfer_beat == BEAT_BITS'(k)}});
    end
  end

  assign bitmap_wdata = transfer_wdata | (updated[127:0] & {128{rmw_write}});

  always_comb begin
    bitmap_ce = 2'b00;
    bitmap_we = 1'b0;
    bitmap_row = transfer_row;
    if (rmw_write) begin
      bitmap_ce = 2'b11;
      bitmap_we = 1'b1;
      bitmap_row = rmw_row;
    end else if (pair_read) begin
      bitmap_ce = 2'b11;
      bitmap_row = {part_offset[14:8], !part_offset[7]};
    end else if (rmw_read) begin
      bitmap_ce = 2'b11;
      bitmap_row = part_offset[14:7];
    end else if (transfer_grant) begin
      bitmap_ce = transfer_ce;
      bitmap_we = transfer_write;
    end
  end

  // window register updates, the allocated run a cycle after its search
  localparam int SLICE = SEARCH_WIDTH < 128 ? SEARCH_WIDTH : 128;

  logic swap;
  logic clear_now;
  logic window_clear;

  assign swap = hit && search_other;

  // A swap starts the exchange at once when the next group is already chosen, so a group that serves two
  // allocations (four when a group is two rows) still hands over in time.
  assign swap_exchange = swap && spare_ahead && select_fresh && select_found
                      && !(PAIRED && owed_write) && !bitmap_clearing && !clear_wait;
  assign clear_now = head_valid && head_kind == RUN_CLEAR && idle;
  assign window_clear = clear_now || !rst_n;

  // captured SRAM data lands in the spare, one slice per beat
  for (genvar x = 0; x < 2; x++) begin : g_window
    logic                             update_here;
    logic                             capture_here;
    logic [SEARCH_WIDTH-1:0]          bits;
    logic [SEARCH_WIDTH-1:0]          bits_next;
    logic [SEARCH_WIDTH/SLICE-1:0]    slice_load;

    assign update_here = update_select[x] && !window_clear;
    assign capture_here = capture_valid && is_spare[x] && !window_clear;

    for (genvar k = 0; k < SEARCH_WIDTH / SLICE; k++) begin : g_slice
      logic             gated_clk;
      logic             slice_capture;
      logic [SLICE-1:0] slice_next;

      if (SEARCH_WIDTH > 128) begin : g_beat
        assign slice_capture = capture_here && capture_beat == BEAT_BITS'(k);
        assign slice_next = (updated[SLICE*k +: SLICE] & {SLICE{update_here}})
                          | (read_data & {SLICE{slice_capture}});
      end else if (SEARCH_WIDTH == 64) begin : g_half
        // a 64-sector group takes the half of the row that its lowest group bit names
        logic low_half;
        logic high_half;

        assign low_half = capture_here && !window_group[x][0];
        assign high_half = capture_here && window_group[x][0];
        assign slice_capture = capture_here;
        assign slice_next = (updated[SLICE-1:0] & {SLICE{update_here}})
                          | (read_data[63:0] & {SLICE{low_half}})
                          | (read_data[127:64] & {SLICE{high_half}});
      end else begin : g_row
        assign slice_capture = capture_here;
        assign slice_next = (updated[SLICE-1:0] & {SLICE{update_here}})
                          | (read_data & {SLICE{slice_capture}});
      end

      assign slice_load[k] = window_clear || update_here || slice_capture;

      crb_clock_gate u_gate (
        .clk(clk),
        .enable(slice_load[k]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      logic [SLICE-1:0] slice_bits;

      always_ff @(posedge gated_clk) begin
        slice_bits <= slice_next;
      end

      assign bits[SLICE*k +: SLICE] = slice_bits;

      if (SEARCH_WIDTH > SLICE) begin : g_keep
        assign bits_next[SLICE*k +: SLICE] = slice_load[k] ? slice_next : slice_bits;
      end else begin : g_whole
        assign bits_next = slice_next;
      end
    end

    assign window[x] = bits;

    // The free runs of the group are registered beside its bits, from the same next value, so that the
    // search starts at flops and not behind the run-length gates.
    logic                         runs_clk;
    logic [4:0][SEARCH_WIDTH-1:0] runs_next;

    // the second half still holds the old group while only the first row of a load has landed
    logic [SEARCH_WIDTH-1:0] runs_source;

    if (PAIRED) begin : g_first_row
      assign runs_source = bits_next | {{(SEARCH_WIDTH - 128){capture_here && capture_beat == '0}}, 128'b0};
    end else begin : g_whole_group
      assign runs_source = bits_next;
    end

    chan_free_runs #(
      .WIDTH(SEARCH_WIDTH)
    ) u_runs (
      .allocated(runs_source),
      .runs(runs_next)
    );

    crb_clock_gate u_runs_gate (
      .clk(clk),
      .enable(|slice_load),
      .test_enable(scan_en),
      .gated_clk(runs_clk)
    );

    logic [4:0][SEARCH_WIDTH-1:0] runs;

    always_ff @(posedge runs_clk) begin
      runs <= runs_next;
    end

    assign window_runs[x] = runs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now)
      run_pending <= 1'b0;
    else
      run_pending <= hit;
  end

  always_ff @(posedge clk) begin
    if (hit)
      run_select <= search_select;
  end

  // allocation control
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      current <= 1'b0;
      spare <= 1'b1;
      window_group[0] <= '0;
      window_group[1] <= GROUP_BITS'(1);
      cursor_start <= '0;
      cursor <= '0;
      tried_current <= 1'b0;
      wrap <= 1'b0;
      selecting <= 1'b0;
      choice_size <= 5'd16;
    end else begin
      if (hit) begin
        cursor_start <= found_offset;
        cursor <= {1'b0, found_offset} + (OFFSET_BITS + 1)'(head_size);
        if (swap) begin
          current <= spare;
          spare <= current;
        end
      end
      if (hit || answer_full) begin
        tried_current <= 1'b0;
        wrap <= 1'b0;
        selecting <= 1'b0;
      end else if (searching) begin
        tried_current <= 1'b1;
        if (!spare_coming) begin
          selecting <= 1'b1;
          choice_size <= head_size;
        end
      end else if (alloc_active && selecting) begin
        // a choice made past a spare that is still loading says nothing of the spare itself
        if (spare_usable)
          selecting <= 1'b0;
        else if (select_fresh && !select_found && !spare_ahead) begin
          wrap <= 1'b1;
          selecting <= 1'b0;
        end
      end
      if (start_load || exchange)
        window_group[spare] <= select_group;
      if (swap_exchange)
        window_group[current] <= select_group;
    end
  end


  // spare register state
  logic spare_loaded;
  assign spare_loaded = capture_valid && capture_beat == BEAT_BITS'(BEATS - 1);

  // a new spare serves every size longer than the runs that the group select finds before it, a cycle after its choice
  logic spare_chosen;
  logic spare_check;

  assign spare_chosen = exchange || swap_exchange || start_load || retarget_spare;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now)
      spare_check <= 1'b0;
    else
      spare_check <= spare_chosen && !(part_rmw && !rmw_write && part_free);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      spare_state <= SPARE_VALID;
      spare_dirty <= 1'b0;
      spare_threshold <= 5'd1;
      transfer_beat <= '0;
      loading_issued <= 1'b0;
      capture_valid <= 1'b0;
      capture_beat <= '0;
    end else begin
      if (spare_check && select_passed_bound + 5'd1 < spare_threshold)
        spare_threshold <= select_passed_bound + 5'd1;

      capture_valid <= 1'b0;
      if (transfer_grant) begin
        // in an exchange a beat is read and then written back, and the beat advances after the write
        if (transfer_write || !(owing || exchange || swap_exchange))
          transfer_beat <= transfer_beat + 1'b1;
        if (!transfer_write) begin
          capture_valid <= 1'b1;
          capture_beat <= port_beat;
        end
        if (transfer_beat == BEAT_BITS'(BEATS - 1) && (transfer_write || !(owing || exchange || swap_exchange)))
          transfer_beat <= '0;
        if (!transfer_write && port_beat == BEAT_BITS'(BEATS - 1))
          loading_issued <= 1'b1;
      end
      if (owed_skip)
        transfer_beat <= port_beat;
      if (PAIRED && (exchange || swap_exchange || start_load))
        loading_issued <= 1'b0;

      if (exchange || swap_exchange) begin
        spare_state <= SPARE_LOADING;
        spare_dirty <= 1'b0;
        spare_threshold <= prefetch_threshold;
      end else if (swap) begin
        spare_state <= SPARE_WRITEBACK;
        spare_dirty <= 1'b1;
        spare_threshold <= UNUSABLE;
      end else if (searching && search_other && spare_usable) begin
        spare_threshold <= UNUSABLE;
      end else if (spare_state == SPARE_WRITEBACK) begin
        if (transfer_grant && transfer_beat == BEAT_BITS'(BEATS - 1)) begin
          spare_state <= SPARE_EMPTY;
          spare_dirty <= 1'b0;
        end
      end else if (spare_state == SPARE_LOADING) begin
        if (spare_loaded) begin
          spare_state <= SPARE_VALID;
          loading_issued <= 1'b0;
        end
      end else if (start_load) begin
        spare_state <= SPARE_LOADING;
        spare_threshold <= prefetch_threshold;
      end else if (start_writeback) begin
        spare_state <= SPARE_WRITEBACK;
      end else if (drop_spare) begin
        spare_state <= SPARE_EMPTY;
      end else if (retarget_spare) begin
        spare_threshold <= prefetch_threshold;
      end

      if (part_register && part_index == spare)
        spare_dirty <= 1'b1;
      if (part_rmw && !rmw_write && part_free)
        spare_threshold <= UNUSABLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now || !PAIRED)
      spare_partial <= 1'b0;
    else
      spare_partial <= spare_state == SPARE_LOADING && !exchange && !swap_exchange && !swap && !spare_loaded
                    && (spare_partial || (capture_valid && capture_beat == '0));
  end

  // write-back owed by an exchange, one beat after each read
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      write_owed <= 1'b0;
      owing <= 1'b0;
    end else if (exchange || swap_exchange) begin
      write_owed <= 1'b1;
      owing <= 1'b1;
    end else if (owed_done) begin
      write_owed <= 1'b0;
      owing <= 1'b0;
    end else if (transfer_grant) begin
      write_owed <= owing && !transfer_write;
      if (transfer_write && transfer_beat == BEAT_BITS'(BEATS - 1))
        owing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (exchange)
      owed_group <= window_group[spare];
    else if (swap_exchange)
      owed_group <= window_group[current];
  end

  // longest free run bounds, capped at 16
  function automatic logic [4:0] longest_free(input logic [SEARCH_WIDTH-1:0] allocated);
    logic [SEARCH_WIDTH-1:0] run [17];
    logic [4:0] length;
    run[1] = ~allocated;
    for (int k = 2; k <= 16; k++) begin
      int power;
      power = k > 8 ? 8 : k > 4 ? 4 : k > 2 ? 2 : 1;
      run[k] = run[power] & (run[power] >> (k - power));
    end
    length = 5'd0;
    for (int k = 1; k <= 16; k++) begin
      if (|run[k])
        length = 5'(k);
    end
    return length;
  endfunction

  // a row write measures the bound of the group it holds
  logic                    row_exact;
  logic [GROUP_BITS-1:0]   row_group;
  logic [SEARCH_WIDTH-1:0] measure_bits;

  if (SEARCH_WIDTH == 64) begin : g_row64
    logic low_row;
    logic high_row;

    assign low_row = rmw_write && !rmw_offset[6];
    assign high_row = rmw_write && rmw_offset[6];
    assign row_exact = rmw_write;
    assign row_group = {rmw_row, rmw_offset[6]};
    assign measure_bits = (bitmap_wdata[63:0] & {64{low_row}}) | (bitmap_wdata[127:64] & {64{high_row}})
                        | (window[0] & {64{is_spare[0] && !rmw_write}}) | (window[1] & {64{is_spare[1] && !rmw_write}});
  end else if (SEARCH_WIDTH == 128) begin : g_row128
    assign row_exact = rmw_write;
    assign row_group = rmw_row;
    assign measure_bits = (bitmap_wdata & {128{rmw_write}})
                        | (window[0] & {128{is_spare[0] && !rmw_write}}) | (window[1] & {128{is_spare[1] && !rmw_write}});
  end else begin : g_row_wide
    logic         pair_capture;
    logic [127:0] pair_bits;
    logic [255:0] written_group;

    always_ff @(posedge clk) begin
      pair_capture <= pair_read;
      if (pair_capture)
        pair_bits <= read_data;
    end

    assign written_group = rmw_row[0] ? {bitmap_wdata, pair_bits} : {pair_bits, bitmap_wdata};
    assign row_exact = rmw_write;
    assign row_group = rmw_row[7:1];
    assign measure_bits = (written_group & {256{rmw_write}})
                        | (window[0] & {256{is_spare[0] && !rmw_write}}) | (window[1] & {256{is_spare[1] && !rmw_write}});
  end

  logic       measure_writeback;
  logic       measure_failure;
  logic [4:0] measured_bound;

  // the first beat of a write-back is measured, because an exchange loads the spare one beat at a time
  assign measure_writeback = ((transfer_grant && transfer_write) || owed_skip) && transfer_beat == '0;
  assign measure_failure = searching && !hit && search_other && spare_usable;
  assign measured_bound = longest_free(measure_bits);

  logic bound_request;
  logic [GROUP_BITS-1:0] bound_request_index;
  logic [4:0] bound_request_value;

  always_comb begin
    bound_request = 1'b0;
    bound_request_index = window_group[spare];
    bound_request_value = measured_bound;
    if (row_exact) begin
      bound_request = 1'b1;
      bound_request_index = row_group;
    end else if (measure_writeback) begin
      bound_request = 1'b1;
      bound_request_index = write_owed ? owed_group : window_group[spare];
    end else if (measure_failure) begin
      bound_request = 1'b1;
    end else if (part_raise) begin
      bound_request = 1'b1;
      bound_request_index = part_group;
      bound_request_value = 5'd16;
    end
  end

  // bound writes land a cycle later, off the allocation loop
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      bound_write <= 1'b0;
      bound_notice <= 1'b0;
    end else begin
      bound_write <= bound_request;
      bound_notice <= part_raise || measure_failure;
    end
  end

  always_ff @(posedge clk) begin
    bound_index <= bound_request_index;
    bound_value <= bound_request_value;
  end

  assign bounds_reset = !rst_n || clear_now;

  // A raise by FREE can hide a group from a selection already made, and a spare that failed its search
  // must not be chosen again from its old bound, so both hold the selection back until they land. A
  // write-back only lowers a bound, so it does not.

  // one clock gate per group, all groups share the data
  localparam int LOW_BITS = GROUP_BITS / 2;
  localparam int HIGH_BITS = GROUP_BITS - LOW_BITS;

  logic [(1 << LOW_BITS)-1:0]  bound_low;
  logic [(1 << HIGH_BITS)-1:0] bound_high;
  logic [4:0]                  bound_data;

  always_comb begin
    for (int j = 0; j < (1 << LOW_BITS); j++)
      bound_low[j] = bounds_reset || bound_index[LOW_BITS-1:0] == LOW_BITS'(j);
    for (int k = 0; k < (1 << HIGH_BITS); k++)
      bound_high[k] = bounds_reset || (bound_write && bound_index[GROUP_BITS-1:LOW_BITS] == HIGH_BITS'(k));
  end

  assign bound_data = bounds_reset ? 5'd16 : bound_value;

  for (genvar g = 0; g < GROUPS; g++) begin : g_bound
    crb_gated_register #(
      .WIDTH(5)
    ) u_bound (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bound_high[g >> LOW_BITS] && bound_low[g % (1 << LOW_BITS)]),
      .d(bound_data),
      .q(bounds[5*g +: 5])
    );
  end

  // FREE and MARK split into parts
  logic        head_part;
  logic        head_in_window;
  logic [14:0] head_offset;
  logic [5:0]  head_length;
  logic [15:0] head_end;
  logic        head_beyond;

  assign head_offset = head_position[14:0];
  assign head_end = {1'b0, head_offset} + {11'd0, head_size};
  assign head_beyond = head_end > 16'd32768;
  assign head_in_window = head_kind == RUN_MARK
                       || (head_position[23:15] == window_base && !head_beyond && head_size <= 5'd16);
  assign head_length = head_beyond ? 6'(16'd32768 - {1'b0, head_offset}) : {1'b0, head_size};
  assign head_part = head_valid && (head_kind == RUN_FREE || head_kind == RUN_MARK) && idle;

  logic [5:0]  head_step;
  logic [14:0] next_offset;
  logic [5:0]  next_length;
  logic [5:0]  next_step;

  assign head_step = step_of(head_offset, head_length);
  assign next_offset = part_offset + 15'(part_step);
  assign next_length = part_length - part_step;
  assign next_step = step_of(next_offset, next_length);

  // the group compare of a part is registered with the part, against the groups that the window registers will hold
  logic [GROUP_BITS-1:0] match_group;
  logic [GROUP_BITS-1:0] group_after [2];

  assign match_group = head_part ? head_offset[14 -: GROUP_BITS] : next_offset[14 -: GROUP_BITS];

  logic [1:0] match_next;

  for (genvar x = 0; x < 2; x++) begin : g_match
    assign group_after[x] = (start_load || exchange) && spare == 1'(x) ? select_group : window_group[x];
    assign match_next[x] = match_group == group_after[x];
  end

  always_ff @(posedge clk) begin
    if (head_part || part_register || rmw_read) begin
      part_match <= match_next;
      part_side <= (current ? match_next[1] : match_next[0]) ? is_current : is_spare;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      part_valid <= 1'b0;
      rmw_write <= 1'b0;
    end else begin
      rmw_write <= 1'b0;
      if (head_part) begin
        part_valid <= head_in_window && head_size != 5'd0;
        part_free <= head_kind == RUN_FREE;
        part_offset <= head_offset;
        part_length <= head_length;
        part_step <= head_step;
        part_limit <= limit_of(head_offset[OFFSET_BITS-1:0], head_step);
      end else if (part_register || rmw_read) begin
        part_offset <= next_offset;
        part_length <= next_length;
        part_step <= next_step;
        part_limit <= limit_of(next_offset[OFFSET_BITS-1:0], next_step);
        if (part_length == part_step)
          part_valid <= 1'b0;
      end
      if (rmw_read) begin
        rmw_write <= 1'b1;
        rmw_free <= part_free;
        rmw_row <= part_offset[14:7];
        rmw_offset <= part_offset[6:0];
        rmw_limit <= {1'b0, part_offset[6:0]} + {2'b0, part_step};
      end
    end
  end

  // free count, with the allocation chosen last
  logic [15:0] count_adjusted;
  logic [15:0] count_allocated;

  assign count_adjusted = free_count
                        + (count_delta_valid && count_delta_free ? 16'(count_delta) : 16'd0)
                        - (count_delta_valid && !count_delta_free ? 16'(count_delta) : 16'd0);
  assign count_allocated = count_adjusted - {11'd0, head_size};

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      count_delta_valid <= 1'b0;
      free_count <= 16'd32768;
    end else begin
      count_delta_valid <= part_register || rmw_write;
      count_delta_free <= rmw_write ? rmw_free : part_free;
      count_delta <= changed_count;
      free_count <= hit ? count_allocated : count_adjusted;
    end
  end

  // window base and clearing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= 9'd0;
      clear_wait <= 1'b0;
    end else begin
      clear_wait <= 1'b0;
      if (clear_now) begin
        window_base <= head_position[8:0];
        clear_wait <= 1'b1;
      end
    end
  end

  assign bitmap_clear_start = clear_now;

  // responses
  logic count_read;
  assign count_read = head_valid && head_kind == RUN_COUNT && idle && !count_delta_valid;

  always_comb begin
    head_pop = hit || answer_full || head_part || count_read || clear_now;
    if (head_valid && head_kind > RUN_COUNT)
      head_pop = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= hit || answer_full || count_read;
  end

  always_ff @(posedge clk) begin
    if (count_read) begin
      rsp_data <= {part_id, UP_READ_DATA, 18'd0, head_tag, 16'd0, free_count};
    end else begin
      rsp_data <= {part_id, UP_ALLOC_DONE, 15'd0, answer_full, head_compactor, head_tried,
                   head_tag, head_size, hit ? window_base : 9'd0,
                   hit ? window_group[search_index] : GROUP_BITS'(0),
                   hit ? found_offset : OFFSET_BITS'(0)};
    end
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // invariants
  run_was_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !run_pending || (mask[SEARCH_WIDTH-1:0] & ((window[0] & {SEARCH_WIDTH{run_select[0]}}) | (window[1] & {SEARCH_WIDTH{run_select[1]}}))) == '0);
  spare_differs: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    spare_state == SPARE_EMPTY || window_group[0] != window_group[1]);
  count_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) free_count <= 16'd32768);
  queue_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !op_push || !op_full);
  queue_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !tail_valid || head_valid);
  match_current: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !part_valid || part_in_current == (part_group == window_group[current]));
  match_spare: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !part_valid || part_in_spare == (part_group == window_group[spare]));
  side_index: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !part_register || part_side == (part_index ? 2'b10 : 2'b01));
  part_span: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(part_register || rmw_write) || mask_limit - (UNIT_BITS + 1)'(mask_first) < 32);
  keep_complement: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !head_valid || head.size_keep == ~head.size_offset);
  one_bound_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    32'(row_exact) + 32'(measure_writeback) + 32'(measure_failure) + 32'(part_raise) <= 1);
  owed_write_taken: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !write_owed || transfer_grant || owed_done);
  rmw_data: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !rmw_write || bitmap_wdata == updated[127:0]);
  valid_spare_moves: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(transfer_grant && spare_state == SPARE_VALID && !write_owed) || swap_exchange);
  spare_index: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) spare == !current);
  skip_read_taken: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(owed_skip && !owed_done) || transfer_grant);
  one_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(rmw_write && transfer_grant));
`endif

endmodule
