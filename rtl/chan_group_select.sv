module chan_group_select #(
  parameter int GROUPS = 256,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [GROUPS*5-1:0]   bounds,
  input  logic                  bounds_changed,
  input  logic [GROUP_BITS-1:0] base_group,
  input  logic [GROUP_BITS-1:0] current_group,
  input  logic [4:0]            threshold,
  output logic                  fresh,
  output logic                  found,
  output logic [GROUP_BITS-1:0] group,
  output logic [4:0]            passed_bound
);

  localparam int LOW_BITS = GROUP_BITS / 2;
  localparam int HIGH_BITS = GROUP_BITS - LOW_BITS;

  logic [GROUPS-1:0]     base_one;
  logic [GROUPS-1:0]     current_one;
  logic [GROUPS-1:0]     after_base;
  logic [GROUPS-1:0]     eligible;
  logic                  found_above;
  logic [GROUP_BITS-1:0] first_above;
  logic                  found_any;
  logic [GROUP_BITS-1:0] first_any;
  logic [GROUP_BITS-1:0] base_group_q;
  logic [GROUP_BITS-1:0] current_group_q;
  logic [4:0]            threshold_q;
  logic                  changed_q;

  function automatic logic [GROUP_BITS:0] find_first(input logic [GROUPS-1:0] vector);
    logic [GROUP_BITS:0] node [2*GROUPS];
    for (int i = 0; i < GROUPS; i++)
      node[GROUPS+i] = {vector[i], GROUP_BITS'(i)};
    for (int i = GROUPS - 1; i >= 1; i--)
      node[i] = node[2*i][GROUP_BITS] ? node[2*i] : node[2*i+1];
    node[0] = '0;
    return node[1];
  endfunction

  // one-hot and greater-than decodes, each from two predecoded halves
  function automatic logic [GROUPS-1:0] one_hot(input logic [GROUP_BITS-1:0] value);
    logic [(1 << LOW_BITS)-1:0]  low_eq;
    logic [(1 << HIGH_BITS)-1:0] high_eq;
    logic [GROUPS-1:0]           result;
    for (int j = 0; j < (1 << LOW_BITS); j++)
      low_eq[j] = LOW_BITS'(j) == value[LOW_BITS-1:0];
    for (int k = 0; k < (1 << HIGH_BITS); k++)
      high_eq[k] = HIGH_BITS'(k) == value[GROUP_BITS-1:LOW_BITS];
    for (int i = 0; i < GROUPS; i++)
      result[i] = high_eq[i >> LOW_BITS] && low_eq[i % (1 << LOW_BITS)];
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] above(input logic [GROUP_BITS-1:0] value);
    logic [(1 << LOW_BITS)-1:0]  low_gt;
    logic [(1 << HIGH_BITS)-1:0] high_gt;
    logic [(1 << HIGH_BITS)-1:0] high_eq;
    logic [GROUPS-1:0]           result;
    for (int j = 0; j < (1 << LOW_BITS); j++)
      low_gt[j] = LOW_BITS'(j) > value[LOW_BITS-1:0];
    for (int k = 0; k < (1 << HIGH_BITS); k++) begin
      high_gt[k] = HIGH_BITS'(k) > value[GROUP_BITS-1:LOW_BITS];
      high_eq[k] = HIGH_BITS'(k) == value[GROUP_BITS-1:LOW_BITS];
    end
    for (int i = 0; i < GROUPS; i++)
      result[i] = high_gt[i >> LOW_BITS] || (high_eq[i >> LOW_BITS] && low_gt[i % (1 << LOW_BITS)]);
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] below(input logic [GROUP_BITS-1:0] value);
    logic [(1 << LOW_BITS)-1:0]  low_lt;
    logic [(1 << HIGH_BITS)-1:0] high_lt;
    logic [(1 << HIGH_BITS)-1:0] high_eq;
    logic [GROUPS-1:0]           result;
    for (int j = 0; j < (1 << LOW_BITS); j++)
      low_lt[j] = LOW_BITS'(j) < value[LOW_BITS-1:0];
    for (int k = 0; k < (1 << HIGH_BITS); k++) begin
      high_lt[k] = HIGH_BITS'(k) < value[GROUP_BITS-1:LOW_BITS];
      high_eq[k] = HIGH_BITS'(k) == value[GROUP_BITS-1:LOW_BITS];
    end
    for (int i = 0; i < GROUPS; i++)
      result[i] = high_lt[i >> LOW_BITS] || (high_eq[i >> LOW_BITS] && low_lt[i % (1 << LOW_BITS)]);
    return result;
  endfunction

  // groups that may serve, in ring order after the base group
  assign base_one = one_hot(base_group);
  assign current_one = one_hot(current_group);
  assign after_base = above(base_group);

  always_comb begin
    for (int i = 0; i < GROUPS; i++)
      eligible[i] = bounds[5*i +: 5] >= threshold && !base_one[i] && !current_one[i];
  end

  assign {found_above, first_above} = find_first(eligible & after_base);
  assign {found_any, first_any} = find_first(eligible);

  always_ff @(posedge clk) begin
    found <= found_any;
    group <= found_above ? first_above : first_any;
    base_group_q <= base_group;
    current_group_q <= current_group;
    threshold_q <= threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      changed_q <= 1'b1;
    else
      changed_q <= bounds_changed;
  end

  // The bitwise OR of the run bounds of the groups between the base and the chosen one, in ring order, a
  // cycle after the choice. It is zero when none of them has a free sector, and otherwise at least their longest
  // bound and exactly that when they share one. The groups are decoded from the registered base, which equals
  // the live one whenever the choice is used, because the live base comes late through the spare's state.
  logic [GROUPS-1:0] after_base_q;
  logic [GROUPS-1:0] before_chosen;
  logic [GROUPS-1:0] between;
  logic [4:0]        between_bits;
  logic [4:0]        passed_bits;

  assign after_base_q = above(base_group_q);
  assign before_chosen = below(group);
  assign between = group > base_group_q ? after_base_q & before_chosen : after_base_q | before_chosen;

  always_comb begin
    between_bits = '0;
    for (int i = 0; i < GROUPS; i++)
      between_bits = between_bits | (bounds[5*i +: 5] & {5{between[i]}});
  end

  always_ff @(posedge clk) begin
    passed_bits <= between_bits;
  end

  // a bound of 16 is the cap, so any value with that bit counts as 16
  assign passed_bound = passed_bits[4] ? 5'd16 : passed_bits;

  // a swap makes the old base current, and that group was already left out
  assign fresh = !changed_q
              && base_group_q == base_group
              && (current_group_q == current_group || current_group == base_group_q)
              && threshold_q == threshold;

endmodule
