module crb_replay_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slots for host lookups between L1 and L3
  input  logic        admit,
  input  logic        leave,
  output logic        credit_available,

  // park at L3, a replayed operation back into its own slot
  input  logic        park_valid,
  input  logic        park_again,
  input  logic [3:0]  park_own_slot,
  input  logic        park_map,
  input  logic [24:0] park_page,
  input  logic [7:0]  park_tag,
  input  logic [31:0] park_entry,
  input  logic        park_wait_miss,
  input  logic        park_wait_any,
  input  logic        park_wait_release,
  input  logic [1:0]  park_miss_index,
  input  logic [3:0]  park_release_index,
  input  logic        done_valid,
  input  logic [3:0]  done_slot,

  // MAPs that have not yet taken effect, against the page at the head of L0
  input  logic [24:0] order_page,
  output logic        map_parked,
  output logic        map_match,

  // wake-up events of this cycle
  input  logic        fill_release_valid,
  input  logic [1:0]  fill_release_index,
  input  logic        tracker_release_valid,
  input  logic [3:0]  tracker_release_index,
  input  logic [15:0] tracker_valid,
  input  logic [3:0]  miss_valid,

  // oldest ready entry at L1
  output logic        issue_valid,
  output logic        issue_map,
  output logic [24:0] issue_page,
  output logic [7:0]  issue_tag,
  output logic [31:0] issue_entry,
  output logic [3:0]  issue_slot,
  input  logic        issue_take
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int WIDTH = 66;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] wait_miss;
  logic [DEPTH-1:0] wait_any;
  logic [DEPTH-1:0] wait_release;
  logic [DEPTH-1:0][1:0] miss_index;
  logic [DEPTH-1:0][3:0] release_index;
  logic [WIDTH-1:0] fields [DEPTH];

  // older[i][j] is set when entry j was admitted before entry i
  logic [DEPTH-1:0] older [DEPTH];

  // Of two valid entries exactly one is older, and only valid entries are compared, so the matrix
  // keeps one bit a pair (i below j, set when j is older) and the other half is its complement.
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  logic [PAIRS-1:0] age;

  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] taken;
  logic [INDEX-1:0] free_slot;
  logic [INDEX-1:0] park_slot;
  logic             park_new;
  logic [WIDTH-1:0] park_fields;
  logic [WIDTH-1:0] issue_fields;
  logic             park_satisfied;
  logic [COUNT-1:0] reserved;
  logic [COUNT-1:0] reserved_next;

  // oldest ready entry
  assign candidate = valid & ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_oldest
    assign oldest[i] = candidate[i] && (candidate & older[i]) == '0;
  end

  assign issue_valid = candidate != '0;
  assign taken = issue_take ? oldest : '0;

  always_comb begin
    issue_fields = '0;
    for (int i = 0; i < DEPTH; i++)
      issue_fields = issue_fields | (oldest[i] ? fields[i] : '0);
  end

  assign {issue_map, issue_page, issue_tag, issue_entry} = issue_fields;

  always_comb begin
    issue_slot = '0;
    for (int i = 0; i < DEPTH; i++)
      if (oldest[i])
        issue_slot = 4'(i);
  end

  // parked MAPs, including a replayed one in L1 to L3
  logic [DEPTH-1:0] map_valid;
  logic [DEPTH-1:0] map_page_match;

  for (genvar i = 0; i < DEPTH; i++) begin : g_map
    assign map_valid[i] = valid[i] && fields[i][WIDTH-1];
    assign map_page_match[i] = map_valid[i] && fields[i][WIDTH-2 -: 25] == order_page;
  end

  assign map_parked = map_valid != '0;
  assign map_match = map_page_match != '0;

  // an issued entry keeps its slot, and so its age, until it leaves the pipeline
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (!valid[i])
        free_slot = INDEX'(i);
  end

  assign park_new = park_valid && !park_again;
  assign park_slot = park_again ? INDEX'(park_own_slot) : free_slot;

  assign park_fields = {park_map, park_page, park_tag, park_entry};

  assign park_satisfied = (park_wait_miss && fill_release_valid && fill_release_index == park_miss_index)
                       || (park_wait_any && fill_release_valid)
                       || (park_wait_release && !tracker_valid[park_release_index])
                       || (park_wait_release && tracker_release_valid && tracker_release_index == park_release_index);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic park_here;
    logic new_here;
    logic done_here;
    logic woken;

    assign park_here = park_valid && park_slot == INDEX'(i);
    assign new_here = park_new && free_slot == INDEX'(i);
    assign done_here = done_valid && done_slot == 4'(i);
    assign woken = (wait_miss[i] && fill_release_valid && fill_release_index == miss_index[i])
                || (wait_any[i] && fill_release_valid)
                || (wait_release[i] && tracker_release_valid && tracker_release_index == release_index[i]);

    logic             fields_clk;
    logic [WIDTH-1:0] bits;

    crb_clock_gate u_gate (
      .clk(clk),
      .enable(new_here),
      .test_enable(scan_en),
      .gated_clk(fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      bits <= park_fields;
    end

    assign fields[i] = bits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        ready[i] <= 1'b0;
        wait_miss[i] <= 1'b0;
        wait_any[i] <= 1'b0;
        wait_release[i] <= 1'b0;
      end else if (park_here) begin
        valid[i] <= 1'b1;
        ready[i] <= park_satisfied || !(park_wait_miss || park_wait_any || park_wait_release);
        wait_miss[i] <= park_wait_miss && !park_satisfied;
        wait_any[i] <= park_wait_any && !park_satisfied;
        wait_release[i] <= park_wait_release && !park_satisfied;
      end else if (taken[i]) begin
        ready[i] <= 1'b0;
      end else if (done_here) begin
        valid[i] <= 1'b0;
      end else if (woken) begin
        ready[i] <= 1'b1;
        wait_miss[i] <= 1'b0;
        wait_any[i] <= 1'b0;
        wait_release[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (park_here) begin
        miss_index[i] <= park_miss_index;
        release_index[i] <= park_release_index;
      end
    end

    // every entry that holds a slot is older than a new host operation
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      localparam int PAIR = i * DEPTH - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (new_here)
          age[PAIR] <= valid[j];
        else if (park_new && free_slot == INDEX'(j))
          age[PAIR] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j)
          older[i][j] = age[i * DEPTH - i * (i + 1) / 2 + j - i - 1];
        else if (i > j)
          older[i][j] = !age[j * DEPTH - j * (j + 1) / 2 + i - j - 1];
        else
          older[i][j] = 1'b0;
      end
    end
  end

  // slots reserved by parked entries and by host lookups in flight
  assign reserved_next = reserved + COUNT'(admit) - COUNT'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      credit_available <= 1'b0;
    end else begin
      reserved <= reserved_next;
      credit_available <= reserved_next < COUNT'(DEPTH);
    end
  end

  logic [2:0]       park_waits;
  logic [COUNT-1:0] parked;

  assign park_waits = {park_wait_miss, park_wait_any, park_wait_release};

  always_comb begin
    parked = '0;
    for (int i = 0; i < DEPTH; i++)
      parked = parked + COUNT'(valid[i]);
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !park_new || (valid != '1));
  park_again_own_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(park_valid && park_again) || (valid[park_own_slot] && !ready[park_own_slot]
      && !wait_miss[park_own_slot] && !wait_any[park_own_slot] && !wait_release[park_own_slot]));
  done_own_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !done_valid || (valid[done_slot] && !ready[done_slot] && !(park_valid && park_again)));
  admit_only_with_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !admit || credit_available);
  parked_within_reserved: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    parked <= reserved);
  one_oldest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (oldest & (oldest - 1'b1)) == '0);
  for (genvar i = 0; i < DEPTH; i++) begin : g_check
    fill_still_to_come: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !wait_miss[i] || miss_valid[miss_index[i]]);
    release_of_miss_entry_to_come: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !wait_any[i] || (miss_valid == 4'hf));
    release_of_tracker_entry_to_come: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !wait_release[i] || tracker_valid[release_index[i]]);
  end

  waits_exclusive: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !park_valid || (park_waits & (park_waits - 1'b1)) == '0);
`endif

endmodule
