module crb_spine_link
  import crb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  output logic         init_done,

  // u_chan1
  input  logic         west_up_msg_valid,
  input  logic [63:0]  west_up_msg_data,
  output logic         west_up_msg_credit,
  input  logic         west_up_dat_valid,
  input  logic [255:0] west_up_dat_data,
  input  logic         west_up_dat_last,
  output logic         west_up_dat_credit,
  output logic         west_dn_msg_valid,
  output logic [63:0]  west_dn_msg_data,
  input  logic         west_dn_msg_credit,
  output logic         west_dn_dat_valid,
  output logic [255:0] west_dn_dat_data,
  output logic         west_dn_dat_last,
  input  logic         west_dn_dat_credit,

  // u_chan2
  input  logic         east_up_msg_valid,
  input  logic [63:0]  east_up_msg_data,
  output logic         east_up_msg_credit,
  input  logic         east_up_dat_valid,
  input  logic [255:0] east_up_dat_data,
  input  logic         east_up_dat_last,
  output logic         east_up_dat_credit,
  output logic         east_dn_msg_valid,
  output logic [63:0]  east_dn_msg_data,
  input  logic         east_dn_msg_credit,
  output logic         east_dn_dat_valid,
  output logic [255:0] east_dn_dat_data,
  output logic         east_dn_dat_last,
  input  logic         east_dn_dat_credit,

  // down messages
  input  logic         side_msg_valid,
  input  logic [63:0]  side_msg_data,
  output logic         side_msg_ready,
  input  logic         comp_msg_valid,
  input  logic [63:0]  comp_msg_data,
  output logic         comp_msg_ready,

  // down data
  input  logic         drain_valid,
  input  logic [255:0] drain_data,
  input  logic         drain_last,
  input  logic         drain_link,
  output logic         drain_ready,

  // up messages
  output logic         west_report_valid,
  output logic [63:0]  west_report_data,
  output logic         east_report_valid,
  output logic [63:0]  east_report_data,
  output logic         side_up_valid,
  output logic [63:0]  side_up_data,
  output logic         comp_alloc_valid,
  output logic [63:0]  comp_alloc_data,
  output logic         write_done,

  // up data
  input  logic         fill_link,
  output logic         fill_valid,
  output logic [255:0] fill_data,
  output logic         fill_last,
  input  logic         fill_ready
);

  // initialization count
  logic [8:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      init_done <= 1'b0;
    end else begin
      if (!init_count[8])
        init_count <= init_count + 9'd1;
      init_done <= init_count[8];
    end
  end

  // down message lanes
  logic        west_message_valid;
  logic [63:0] west_message_data;
  logic        west_message_ready;
  logic        east_message_valid;
  logic [63:0] east_message_data;
  logic        east_message_ready;
  logic        side_east;
  logic        comp_east;
  logic        west_comp_grant;
  logic        east_comp_grant;

  assign side_east = side_msg_data[63];
  assign comp_east = comp_msg_data[63];

  // the compactor sends a few messages per chunk, so it goes first
  assign west_comp_grant = comp_msg_valid && !comp_east;
  assign east_comp_grant = comp_msg_valid && comp_east;

  assign west_message_valid = west_comp_grant || (side_msg_valid && !side_east);
  assign west_message_data = west_comp_grant ? comp_msg_data : side_msg_data;
  assign east_message_valid = east_comp_grant || (side_msg_valid && side_east);
  assign east_message_data = east_comp_grant ? comp_msg_data : side_msg_data;

  assign comp_msg_ready = comp_east ? east_message_ready : west_message_ready;
  assign side_msg_ready = side_east ? east_message_ready && !east_comp_grant : west_message_ready && !west_comp_grant;

  crb_link_tx #(.WIDTH(MSG_WIDTH)) u_west_dn_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(west_message_valid),
    .in_data(west_message_data),
    .in_ready(west_message_ready),
    .out_valid(west_dn_msg_valid),
    .out_data(west_dn_msg_data),
    .credit(west_dn_msg_credit)
  );

  crb_link_tx #(.WIDTH(MSG_WIDTH)) u_east_dn_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(east_message_valid),
    .in_data(east_message_data),
    .in_ready(east_message_ready),
    .out_valid(east_dn_msg_valid),
    .out_data(east_dn_msg_data),
    .credit(east_dn_msg_credit)
  );

  // down data lanes
  logic west_beat_ready;
  logic east_beat_ready;

  assign drain_ready = drain_link ? east_beat_ready : west_beat_ready;

  crb_link_tx #(.WIDTH(DATA_WIDTH)) u_west_dn_dat (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(drain_valid && !drain_link),
    .in_data({drain_last, drain_data}),
    .in_ready(west_beat_ready),
    .out_valid(west_dn_dat_valid),
    .out_data({west_dn_dat_last, west_dn_dat_data}),
    .credit(west_dn_dat_credit)
  );

  crb_link_tx #(.WIDTH(DATA_WIDTH)) u_east_dn_dat (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(drain_valid && drain_link),
    .in_data({drain_last, drain_data}),
    .in_ready(east_beat_ready),
    .out_valid(east_dn_dat_valid),
    .out_data({east_dn_dat_last, east_dn_dat_data}),
    .credit(east_dn_dat_credit)
  );

  // up message lanes
  logic        west_head_valid;
  logic [63:0] west_head;
  logic        west_head_ready;
  logic        east_head_valid;
  logic [63:0] east_head;
  logic        east_head_ready;

  crb_link_rx #(.WIDTH(MSG_WIDTH)) u_west_up_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(west_up_msg_valid),
    .in_data(west_up_msg_data),
    .out_valid(west_head_valid),
    .out_data(west_head),
    .out_ready(west_head_ready),
    .credit(west_up_msg_credit)
  );

  crb_link_rx #(.WIDTH(MSG_WIDTH)) u_east_up_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(east_up_msg_valid),
    .in_data(east_up_msg_data),
    .out_valid(east_head_valid),
    .out_data(east_head),
    .out_ready(east_head_ready),
    .credit(east_up_msg_credit)
  );

  // up message dispatch
  logic west_for_side;
  logic east_for_side;
  logic west_for_comp;
  logic east_for_comp;
  logic west_side_grant;
  logic east_side_grant;
  logic east_side_last;

  assign west_for_side = west_head_valid && (west_head[61:58] == UP_READ_DATA || (west_head[61:58] == UP_ALLOC_DONE && !west_head[41]));
  assign east_for_side = east_head_valid && (east_head[61:58] == UP_READ_DATA || (east_head[61:58] == UP_ALLOC_DONE && !east_head[41]));
  assign west_for_comp = west_head_valid && west_head[61:58] == UP_ALLOC_DONE && west_head[41];
  assign east_for_comp = east_head_valid && east_head[61:58] == UP_ALLOC_DONE && east_head[41];

  // side ops take one message a cycle, alternating when both lanes have one
  assign west_side_grant = west_for_side && (!east_for_side || east_side_last);
  assign east_side_grant = east_for_side && !west_side_grant;

  assign west_head_ready = !west_for_side || west_side_grant;
  assign east_head_ready = !east_for_side || east_side_grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      east_side_last <= 1'b0;
    else if (west_side_grant || east_side_grant)
      east_side_last <= east_side_grant;
  end

  assign west_report_valid = west_head_valid && west_head_ready;
  assign west_report_data = west_head;
  assign east_report_valid = east_head_valid && east_head_ready;
  assign east_report_data = east_head;

  assign side_up_valid = west_side_grant || east_side_grant;
  assign side_up_data = west_side_grant ? west_head : east_head;

  assign comp_alloc_valid = west_for_comp || east_for_comp;
  assign comp_alloc_data = west_for_comp ? west_head : east_head;

  assign write_done = (west_head_valid && west_head[61:58] == UP_WRITE_DONE)
                   || (east_head_valid && east_head[61:58] == UP_WRITE_DONE);

  // up data lanes
  // One relocation moves at a time, and its MOVE_READ leaves only after every beat of the one before
  // has been taken, so the two lanes never hold beats together and share one buffer. Each lane keeps
  // its entry register at its own pins, and the buffer's last place is the entry register that holds.
  localparam int SLOTS = LINK_PLACES - 1;

  logic                  west_entry_valid;
  logic [DATA_WIDTH-1:0] west_entry;
  logic                  east_entry_valid;
  logic [DATA_WIDTH-1:0] east_entry;
  logic                  west_hold;
  logic                  east_hold;
  logic [SLOTS-1:0]      beat_write_slot;
  logic [SLOTS-1:0]      beat_read_slot;
  logic [2:0]            beat_count;
  logic                  beats_full;
  logic                  beat_write;
  logic                  beat_pop;
  logic [DATA_WIDTH-1:0] beat_in;
  logic [DATA_WIDTH-1:0] beat_out;

  assign beats_full = beat_count == 3'(SLOTS);
  assign west_hold = west_entry_valid && beats_full;
  assign east_hold = east_entry_valid && beats_full;
  assign beat_write = (west_entry_valid || east_entry_valid) && !beats_full;
  assign beat_in = (west_entry & {DATA_WIDTH{west_entry_valid}}) | (east_entry & {DATA_WIDTH{east_entry_valid}});

  assign fill_valid = beat_count != 3'd0;
  assign beat_pop = fill_valid && fill_ready;

  // entry registers
  logic west_entry_clk;
  logic east_entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_entry_valid <= 1'b0;
      east_entry_valid <= 1'b0;
    end else begin
      west_entry_valid <= west_up_dat_valid || west_hold;
      east_entry_valid <= east_up_dat_valid || east_hold;
    end
  end

  crb_clock_gate u_west_entry_gate (
    .clk(clk),
    .enable(!west_hold),
    .test_enable(scan_en),
    .gated_clk(west_entry_clk)
  );

  always_ff @(posedge west_entry_clk) begin
    west_entry <= {west_up_dat_last, west_up_dat_data};
  end

  crb_clock_gate u_east_entry_gate (
    .clk(clk),
    .enable(!east_hold),
    .test_enable(scan_en),
    .gated_clk(east_entry_clk)
  );

  always_ff @(posedge east_entry_clk) begin
    east_entry <= {east_up_dat_last, east_up_dat_data};
  end

  // shared slots, one clock gate each
  logic [DATA_WIDTH-1:0] beat_slots [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_beat_slot
    logic                  slot_clk;
    logic [DATA_WIDTH-1:0] bits;

    crb_clock_gate u_gate (
      .clk(clk),
      .enable(beat_write && beat_write_slot[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bits <= beat_in;
    end

    assign beat_slots[i] = bits;
  end

  always_comb begin
    beat_out = '0;
    for (int i = 0; i < SLOTS; i++)
      beat_out = beat_out | (beat_slots[i] & {DATA_WIDTH{beat_read_slot[i]}});
  end

  assign {fill_last, fill_data} = beat_out;

  // the buffered beats belong to the lane of the move's source, so its credit goes back there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_slot <= SLOTS'(1);
      beat_read_slot <= SLOTS'(1);
      beat_count <= 3'd0;
    end else begin
      if (beat_write)
        beat_write_slot <= {beat_write_slot[SLOTS-2:0], beat_write_slot[SLOTS-1]};
      if (beat_pop)
        beat_read_slot <= {beat_read_slot[SLOTS-2:0], beat_read_slot[SLOTS-1]};
      beat_count <= beat_count + 3'(beat_write) - 3'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      west_up_dat_credit <= 1'b0;
      east_up_dat_credit <= 1'b0;
    end else begin
      west_up_dat_credit <= beat_pop && !fill_link;
      east_up_dat_credit <= beat_pop && fill_link;
    end
  end

  // credit accounting as seen at the link pins
  logic [3:0] west_dn_msg_credits;
  logic [3:0] east_dn_msg_credits;
  logic [3:0] west_dn_dat_credits;
  logic [3:0] east_dn_dat_credits;
  logic [3:0] west_up_msg_credits;
  logic [3:0] east_up_msg_credits;
  logic [3:0] west_up_dat_credits;
  logic [3:0] east_up_dat_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_dn_msg_credits <= 4'(LINK_PLACES);
      east_dn_msg_credits <= 4'(LINK_PLACES);
      west_dn_dat_credits <= 4'(LINK_PLACES);
      east_dn_dat_credits <= 4'(LINK_PLACES);
      west_up_msg_credits <= 4'(LINK_PLACES);
      east_up_msg_credits <= 4'(LINK_PLACES);
      west_up_dat_credits <= 4'(LINK_PLACES);
      east_up_dat_credits <= 4'(LINK_PLACES);
    end else begin
      west_dn_msg_credits <= west_dn_msg_credits - 4'(west_dn_msg_valid) + 4'(west_dn_msg_credit);
      east_dn_msg_credits <= east_dn_msg_credits - 4'(east_dn_msg_valid) + 4'(east_dn_msg_credit);
      west_dn_dat_credits <= west_dn_dat_credits - 4'(west_dn_dat_valid) + 4'(west_dn_dat_credit);
      east_dn_dat_credits <= east_dn_dat_credits - 4'(east_dn_dat_valid) + 4'(east_dn_dat_credit);
      west_up_msg_credits <= west_up_msg_credits - 4'(west_up_msg_valid) + 4'(west_up_msg_credit);
      east_up_msg_credits <= east_up_msg_credits - 4'(east_up_msg_valid) + 4'(east_up_msg_credit);
      west_up_dat_credits <= west_up_dat_credits - 4'(west_up_dat_valid) + 4'(west_up_dat_credit);
      east_up_dat_credits <= east_up_dat_credits - 4'(east_up_dat_valid) + 4'(east_up_dat_credit);
    end
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  west_dn_msg_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !west_dn_msg_valid || west_dn_msg_credits != 4'd0 && west_dn_msg_credits <= 4'(LINK_PLACES));
  east_dn_msg_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !east_dn_msg_valid || east_dn_msg_credits != 4'd0 && east_dn_msg_credits <= 4'(LINK_PLACES));
  west_dn_dat_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !west_dn_dat_valid || west_dn_dat_credits != 4'd0 && west_dn_dat_credits <= 4'(LINK_PLACES));
  east_dn_dat_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !east_dn_dat_valid || east_dn_dat_credits != 4'd0 && east_dn_dat_credits <= 4'(LINK_PLACES));
  west_up_msg_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !west_up_msg_valid || west_up_msg_credits != 4'd0 && west_up_msg_credits <= 4'(LINK_PLACES));
  east_up_msg_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !east_up_msg_valid || east_up_msg_credits != 4'd0 && east_up_msg_credits <= 4'(LINK_PLACES));
  west_up_dat_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !west_up_dat_valid || west_up_dat_credits != 4'd0 && west_up_dat_credits <= 4'(LINK_PLACES));
  east_up_dat_credit_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !east_up_dat_valid || east_up_dat_credits != 4'd0 && east_up_dat_credits <= 4'(LINK_PLACES));
`endif

  // lane of the buffered beats
  logic beat_lane;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_lane <= 1'b0;
    else if (beat_write)
      beat_lane <= east_entry_valid;
  end

  // one burst at a time
  logic west_burst;
  logic east_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_burst <= 1'b0;
      east_burst <= 1'b0;
    end else begin
      if (west_dn_dat_valid)
        west_burst <= !west_dn_dat_last;
      if (east_dn_dat_valid)
        east_burst <= !east_dn_dat_last;
    end
  end

`ifndef SYNTHESIS
  down_bursts_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(west_dn_dat_valid && (east_burst || east_dn_dat_valid)) && !(east_dn_dat_valid && west_burst));
  up_lanes_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(west_entry_valid && east_entry_valid));
  up_beats_on_source_lane: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(west_entry_valid && fill_link) && !(east_entry_valid && !fill_link) && (!fill_valid || beat_lane == fill_link));
  up_entry_never_lost: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(west_hold && west_up_dat_valid) && !(east_hold && east_up_dat_valid));
  one_compactor_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(west_for_comp && east_for_comp));
  no_messages_before_init: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    init_done || !west_dn_msg_valid && !east_dn_msg_valid && !west_dn_dat_valid && !east_dn_dat_valid);
`endif

endmodule
