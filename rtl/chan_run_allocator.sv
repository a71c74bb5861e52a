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
  localparam int PART_UNIT = SEARCH_WIDTH < 128 ? SEARCH_WIDTH : 128;
  localparam int CHANGE_WIDTH = SEARCH_WIDTH > 128 ? SEARCH_WIDTH : 128;
  localparam int CHANGE_BITS = $clog2(CHANGE_WIDTH + 1);
  localparam logic [4:0] UNUSABLE = 5'd31;

  typedef enum logic [1:0] {
    SPARE_EMPTY,
    SPARE_LOADING,
    SPARE_VALID,
    SPARE_WRITEBACK
  } spare_state_t;

  // operation queue
  logic        head_valid;
  logic [2:0]  head_kind;
  logic [4:0]  head_size;
  logic [7:0]  head_tag;
  logic [3:0]  head_tried;
  logic        head_compactor;
  logic [23:0] head_position;
  logic        head_pop;
  logic [1:0]  queue_count;

  chan_fifo #(
    .WIDTH(45),
    .DEPTH(2)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(op_push),
    .push_data({op_kind, op_size, op_tag, op_tried, op_compactor, op_position}),
    .pop(head_pop),
    .valid(head_valid),
    .head({head_kind, head_size, head_tag, head_tried, head_compactor, head_position}),
    .full(op_full),
    .count(queue_count)
  );

  // window registers and allocation state
  logic [SEARCH_WIDTH-1:0] window [2];
  logic [1:0][GROUP_BITS-1:0] window_group;
  logic                    current;
  spare_state_t            spare_state;
  logic                    spare_dirty;
  logic [4:0]              spare_threshold;
  logic [SEARCH_WIDTH-1:0] cursor_mask;
  logic                    tried_current;
  logic                    wrap;
  logic                    selecting;
  logic [4:0]              last_size;
  logic [8:0]              window_base;
  logic [GROUPS*5-1:0]     bounds;
  logic                    clear_wait;

  logic spare;
  assign spare = !current;

  // an exchange reads the next group first and writes the old one back in the next slot
  logic                  exchange;
  logic                  swap_exchange;
  logic                  write_owed;
  logic [GROUP_BITS-1:0] owed_group;

  // bitmap SRAMs
  logic         bitmap_clear_start;
  logic         bitmap_clearing;
  logic [1:0]   bitmap_ce;
  logic         bitmap_we;
  logic [7:0]   bitmap_row;
  logic [127:0] bitmap_wdata;
  logic [127:0] bitmap_rdata;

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

  assign clearing = bitmap_clearing || clear_wait;
  assign busy = head_valid || clearing;

  // FREE and MARK parts, each inside one group and one SRAM row
  logic        part_valid;
  logic        part_free;
  logic [14:0] part_offset;
  logic [5:0]  part_length;
  logic [5:0]  part_step;
  logic [GROUP_BITS-1:0] part_group;
  logic        part_in_current;
  logic        part_in_spare;
  logic        part_waits;
  logic        part_register;
  logic        part_rmw;

  // read-modify-write of a row outside the window registers
  logic        rmw_write;
  logic        rmw_free;
  logic [7:0]  rmw_row;
  logic [6:0]  rmw_offset;
  logic [5:0]  rmw_length;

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
  logic [SEARCH_WIDTH-1:0] search_bits;
  logic [SEARCH_WIDTH-1:0] search_start_mask;
  logic                    spare_usable;
  logic                    search_allowed;
  logic                    found;
  logic [OFFSET_BITS-1:0]  found_offset;
  logic [SEARCH_WIDTH-1:0] run_mask;
  logic [SEARCH_WIDTH-1:0] next_mask;
  logic                    search_more;
  logic                    current_spent;
  logic                    hit;
  logic                    answer_full;
  logic                    count_delta_valid;

  assign alloc_active = head_valid && head_kind == RUN_ALLOC && idle;
  assign size_ok = head_size != 5'd0 && head_size <= 5'd16;
  assign count_short = !count_delta_valid && free_count < {11'd0, head_size};

  // a group left with no run of the last size after the cursor goes straight to the spare for that size or more
  assign search_other = !wrap && (tried_current || !cursor_mask[SEARCH_WIDTH-1]
                                  || (current_spent && head_size >= last_size));
  assign search_index = current ^ search_other;
  assign search_bits = window[search_index];
  assign search_start_mask = (search_other || wrap) ? '1 : cursor_mask;
  assign spare_usable = spare_state == SPARE_VALID && spare_threshold <= head_size;
  assign search_allowed = !search_other || spare_usable;

  chan_run_search #(
    .WIDTH(SEARCH_WIDTH)
  ) u_search (
    .allocated(search_bits),
    .start_mask(search_start_mask),
    .size(head_size),
    .found(found),
    .start(found_offset),
    .run_mask(run_mask),
    .next_mask(next_mask),
    .more(search_more)
  );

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
  logic                  bound_write;
  logic                  bound_raise;
  logic [GROUP_BITS-1:0] bound_index;
  logic [4:0]            bound_value;
  logic                  bounds_reset;

  assign prefetch_threshold = selecting ? head_size : last_size;
  assign spare_ahead = spare_state == SPARE_VALID && spare_threshold <= prefetch_threshold;
  assign select_base = spare_ahead ? window_group[spare] : window_group[current];

  chan_group_select #(
    .GROUPS(GROUPS)
  ) u_select (
    .clk(clk),
    .rst_n(rst_n),
    .bounds(bounds),
    .bounds_changed(bound_raise || bounds_reset),
    .base_group(select_base),
    .current_group(window_group[current]),
    .threshold(prefetch_threshold),
    .fresh(select_fresh),
    .found(select_found),
    .group(select_group)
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
  assign part_in_current = part_group == window_group[current];
  assign part_in_spare = part_group == window_group[spare];
  assign part_waits = part_valid && (write_owed || (!part_in_current && part_in_spare
                   && (spare_state == SPARE_LOADING || spare_state == SPARE_WRITEBACK)));

  always_comb begin
    logic [7:0] room;
    room = 8'(PART_UNIT) - {1'b0, 7'(part_offset % PART_UNIT)};
    part_step = room < {2'b0, part_length} ? room[5:0] : part_length;
  end

  assign part_register = part_valid && !part_waits && !rmw_write
                      && (part_in_current || (spare_state == SPARE_VALID && part_in_spare));
  assign part_rmw = part_valid && !part_waits && !rmw_write && !part_register;

  // mask of a part inside a window register
  logic [OFFSET_BITS-1:0]  part_group_offset;
  logic [SEARCH_WIDTH-1:0] part_mask;
  logic                    part_index;
  logic [SEARCH_WIDTH-1:0] part_bits;
  logic [OFFSET_BITS:0]    part_end;

  assign part_group_offset = part_offset[OFFSET_BITS-1:0];
  assign part_index = part_in_current ? current : spare;
  assign part_bits = window[part_index];

  assign part_end = {1'b0, part_group_offset} + (OFFSET_BITS + 1)'(part_step);
  assign part_mask = ({SEARCH_WIDTH{1'b1}} << part_group_offset) & ~({SEARCH_WIDTH{1'b1}} << part_end);

  // mask of a part inside an SRAM row
  logic [127:0] rmw_mask;
  logic [7:0]   rmw_end;

  assign rmw_end = {1'b0, rmw_offset} + {2'b0, rmw_length};
  assign rmw_mask = ({128{1'b1}} << rmw_offset) & ~({128{1'b1}} << rmw_end);

  // changed bits for the free count
  logic [CHANGE_WIDTH-1:0] changed_bits;
  logic [CHANGE_BITS-1:0]  changed_count;
  logic                    count_delta_free;
  logic [CHANGE_BITS-1:0]  count_delta;

  always_comb begin
    changed_bits = '0;
    if (rmw_write)
      changed_bits[127:0] = rmw_mask & (rmw_free ? bitmap_rdata : ~bitmap_rdata);
    else
      changed_bits[SEARCH_WIDTH-1:0] = part_mask & (part_free ? part_bits : ~part_bits);
  end

  chan_popcount #(
    .WIDTH(CHANGE_WIDTH)
  ) u_popcount (
    .bits(changed_bits),
    .count(changed_count)
  );

  // SRAM port: read-modify-write first, then spare transfers
  logic [7:0]   transfer_row;
  logic [1:0]   transfer_ce;
  logic [127:0] transfer_wdata;
  logic         transfer_request;
  logic         transfer_write;
  logic [GROUP_BITS-1:0] transfer_group;

  assign transfer_group = write_owed ? owed_group : (start_load || exchange || swap_exchange) ? select_group : window_group[spare];
  assign transfer_write = write_owed || (spare_state == SPARE_WRITEBACK && !exchange);
  assign transfer_request = !bitmap_clearing && !clear_wait
                         && (write_owed || swap_exchange || spare_state == SPARE_WRITEBACK || start_load
                             || (spare_state == SPARE_LOADING && !loading_issued));

  if (SEARCH_WIDTH == 64) begin : g_map64
    assign transfer_row = transfer_group[GROUP_BITS-1:1];
    assign transfer_ce = transfer_group[0] ? 2'b10 : 2'b01;
    assign transfer_wdata = {window[spare], window[spare]};
  end else if (SEARCH_WIDTH == 128) begin : g_map128
    assign transfer_row = transfer_group;
    assign transfer_ce = 2'b11;
    assign transfer_wdata = window[spare];
  end else begin : g_map_wide
    assign transfer_row = {transfer_group, transfer_beat};
    assign transfer_ce = 2'b11;
    assign transfer_wdata = window[spare][128*transfer_beat +: 128];
  end

  logic rmw_read;
  assign rmw_read = part_rmw && !rmw_write;
  // a write-back waits while a FREE raises a bound, so that the bound table takes one write a cycle
  logic part_raise;
  assign part_raise = part_valid && !part_waits && part_free && !rmw_write;
  assign transfer_grant = transfer_request && !rmw_read && !rmw_write && !(transfer_write && part_raise);

  always_comb begin
    bitmap_ce = 2'b00;
    bitmap_we = 1'b0;
    bitmap_row = transfer_row;
    bitmap_wdata = transfer_wdata;
    if (rmw_write) begin
      bitmap_ce = 2'b11;
      bitmap_we = 1'b1;
      bitmap_row = rmw_row;
      bitmap_wdata = rmw_free ? (bitmap_rdata & ~rmw_mask) : (bitmap_rdata | rmw_mask);
    end else if (rmw_read) begin
      bitmap_ce = 2'b11;
      bitmap_row = part_offset[14:7];
    end else if (transfer_grant) begin
      bitmap_ce = transfer_ce;
      bitmap_we = transfer_write;
    end
  end

  // captured SRAM data for the spare
  logic [SEARCH_WIDTH-1:0] capture_data;

  if (SEARCH_WIDTH == 64) begin : g_capture64
    assign capture_data = window_group[spare][0] ? bitmap_rdata[127:64] : bitmap_rdata[63:0];
  end else if (SEARCH_WIDTH == 128) begin : g_capture128
    assign capture_data = bitmap_rdata;
  end else begin : g_capture_wide
    always_comb begin
      capture_data = window[spare];
      capture_data[128*capture_beat +: 128] = bitmap_rdata;
    end
  end

  // window register updates
  logic                    swap;
  logic                    clear_now;
  logic [SEARCH_WIDTH-1:0] window_next [2];
  logic                    window_load [2];

  assign swap = hit && search_other;

  // a swap starts the exchange at once when the next group is already chosen, so a group with one or two runs still hands over in time
  assign swap_exchange = swap && BEATS == 1 && spare_ahead && select_fresh && select_found
                      && !bitmap_clearing && !clear_wait;
  assign clear_now = head_valid && head_kind == RUN_CLEAR && idle;

  for (genvar x = 0; x < 2; x++) begin : g_window
    logic gated_clk;

    always_comb begin
      window_load[x] = 1'b1;
      window_next[x] = window[x];
      if (clear_now || !rst_n)
        window_next[x] = '0;
      else if (searching && search_allowed && search_index == 1'(x))
        window_next[x] = search_bits | run_mask;
      else if (part_register && part_index == 1'(x))
        window_next[x] = part_free ? (part_bits & ~part_mask) : (part_bits | part_mask);
      else if (capture_valid && spare == 1'(x))
        window_next[x] = capture_data;
      else
        window_load[x] = 1'b0;
    end

    crb_clock_gate u_gate (
      .clk(clk),
      .enable(window_load[x]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [SEARCH_WIDTH-1:0] bits;

    always_ff @(posedge gated_clk) begin
      bits <= window_next[x];
    end

    assign window[x] = bits;
  end

  // allocation control
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      current <= 1'b0;
      window_group[0] <= '0;
      window_group[1] <= GROUP_BITS'(1);
      cursor_mask <= '1;
      tried_current <= 1'b0;
      wrap <= 1'b0;
      selecting <= 1'b0;
      last_size <= 5'd1;
    end else begin
      if (hit) begin
        cursor_mask <= next_mask;
        last_size <= head_size;
        if (swap)
          current <= spare;
      end
      if (hit || answer_full) begin
        tried_current <= 1'b0;
        wrap <= 1'b0;
        selecting <= 1'b0;
      end else if (searching) begin
        tried_current <= 1'b1;
        if (search_other || !spare_usable)
          selecting <= 1'b1;
      end else if (alloc_active && selecting) begin
        if (spare_usable)
          selecting <= 1'b0;
        else if (select_fresh && !select_found) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now)
      current_spent <= 1'b0;
    else if (hit)
      current_spent <= !search_more;
    else if (part_register && part_free && part_index == current)
      current_spent <= 1'b0;
  end

  // spare register state
  logic spare_loaded;
  assign spare_loaded = capture_valid && capture_beat == BEAT_BITS'(BEATS - 1);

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
      capture_valid <= 1'b0;
      if (transfer_grant) begin
        transfer_beat <= transfer_beat + 1'b1;
        if (!transfer_write) begin
          capture_valid <= 1'b1;
          capture_beat <= transfer_beat;
        end
        if (transfer_beat == BEAT_BITS'(BEATS - 1)) begin
          transfer_beat <= '0;
          if (!transfer_write)
            loading_issued <= 1'b1;
        end
      end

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

  // write-back owed by an exchange
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now)
      write_owed <= 1'b0;
    else if (exchange || swap_exchange)
      write_owed <= 1'b1;
    else if (transfer_grant)
      write_owed <= 1'b0;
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
  logic [SEARCH_WIDTH-1:0] row_bits;

  if (SEARCH_WIDTH == 64) begin : g_row64
    assign row_exact = rmw_write;
    assign row_group = {rmw_row, rmw_offset[6]};
    assign row_bits = rmw_offset[6] ? bitmap_wdata[127:64] : bitmap_wdata[63:0];
  end else if (SEARCH_WIDTH == 128) begin : g_row128
    assign row_exact = rmw_write;
    assign row_group = rmw_row;
    assign row_bits = bitmap_wdata;
  end else begin : g_row_wide
    // a row is only part of a group, so a read-modify-write keeps the bound as an upper bound
    assign row_exact = 1'b0;
    assign row_group = '0;
    assign row_bits = '0;
  end

  logic       measure_writeback;
  logic       measure_failure;
  logic [4:0] measured_bound;

  assign measure_writeback = transfer_grant && transfer_write && transfer_beat == BEAT_BITS'(BEATS - 1);
  assign measure_failure = searching && !hit && search_other && spare_usable;
  assign measured_bound = longest_free(row_exact ? row_bits : window[spare]);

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
    if (!rst_n || clear_now)
      bound_write <= 1'b0;
    else
      bound_write <= bound_request;
  end

  always_ff @(posedge clk) begin
    bound_index <= bound_request_index;
    bound_value <= bound_request_value;
  end

  assign bounds_reset = !rst_n || clear_now;

  // only a raise can hide a group from a selection already made, and a measured bound never raises
  assign bound_raise = bound_write && bound_value == 5'd16;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (bounds_reset)
        bounds[5*g +: 5] <= 5'd16;
      else if (bound_write && bound_index == GROUP_BITS'(g))
        bounds[5*g +: 5] <= bound_value;
    end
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
      end else if (part_register || (part_rmw && !rmw_write)) begin
        part_offset <= part_offset + 15'(part_step);
        part_length <= part_length - part_step;
        if (part_length == part_step)
          part_valid <= 1'b0;
      end
      if (part_rmw && !rmw_write) begin
        rmw_write <= 1'b1;
        rmw_free <= part_free;
        rmw_row <= part_offset[14:7];
        rmw_offset <= part_offset[6:0];
        rmw_length <= part_step;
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

  // invariants
  run_was_free: assert property (@(posedge clk) disable iff (!rst_n) !hit || (run_mask & search_bits) == '0);
  spare_differs: assert property (@(posedge clk) disable iff (!rst_n)
    spare_state == SPARE_EMPTY || window_group[0] != window_group[1]);
  count_in_range: assert property (@(posedge clk) disable iff (!rst_n) free_count <= 16'd32768);
  queue_bounded: assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 2'd2);
  one_bound_write: assert property (@(posedge clk) disable iff (!rst_n)
    32'(row_exact) + 32'(measure_writeback) + 32'(measure_failure) + 32'(part_raise) <= 1);
  owed_write_taken: assert property (@(posedge clk) disable iff (!rst_n) !write_owed || transfer_grant);
  one_access: assert property (@(posedge clk) disable iff (!rst_n) !(rmw_write && transfer_grant));

endmodule
