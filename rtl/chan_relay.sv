module chan_relay
  import crb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic [1:0]   part_id,

  output logic         own_msg_valid,
  output logic [63:0]  own_msg_data,
  input  logic         own_msg_ready,

  output logic         own_beat_valid,
  output logic [255:0] own_beat_data,
  output logic         own_beat_last,
  input  logic         own_beat_ready,

  input  logic         own_up_valid,
  input  logic [63:0]  own_up_data,
  output logic         own_up_ready,

  input  logic         status_valid,
  input  logic [63:0]  status_data,
  output logic         status_taken,

  input  logic         own_read_valid,
  input  logic [256:0] own_read_beat,
  output logic         own_read_pop,

  output logic         up_msg_valid,
  output logic [63:0]  up_msg_data,
  input  logic         up_msg_credit,
  output logic         up_dat_valid,
  output logic [255:0] up_dat_data,
  output logic         up_dat_last,
  input  logic         up_dat_credit,
  input  logic         dn_msg_valid,
  input  logic [63:0]  dn_msg_data,
  output logic         dn_msg_credit,
  input  logic         dn_dat_valid,
  input  logic [255:0] dn_dat_data,
  input  logic         dn_dat_last,
  output logic         dn_dat_credit,
  input  logic         nbr_up_msg_valid,
  input  logic [63:0]  nbr_up_msg_data,
  output logic         nbr_up_msg_credit,
  input  logic         nbr_up_dat_valid,
  input  logic [255:0] nbr_up_dat_data,
  input  logic         nbr_up_dat_last,
  output logic         nbr_up_dat_credit,
  output logic         nbr_dn_msg_valid,
  output logic [63:0]  nbr_dn_msg_data,
  input  logic         nbr_dn_msg_credit,
  output logic         nbr_dn_dat_valid,
  output logic [255:0] nbr_dn_dat_data,
  output logic         nbr_dn_dat_last,
  input  logic         nbr_dn_dat_credit
);

  // link endpoints
  logic         down_msg_valid;
  logic [63:0]  down_msg;
  logic         down_msg_pop;
  logic         down_beat_valid;
  logic [256:0] down_beat;
  logic         down_beat_pop;
  logic         neighbour_msg_valid;
  logic [63:0]  neighbour_msg;
  logic         neighbour_msg_pop;
  logic         neighbour_beat_valid;
  logic [256:0] neighbour_beat;
  logic         neighbour_beat_pop;
  logic         up_msg_send;
  logic [63:0]  up_msg_next;
  logic         up_msg_ready;
  logic         up_beat_send;
  logic [256:0] up_beat_next;
  logic         up_beat_ready;
  logic         relay_msg_send;
  logic         relay_msg_ready;
  logic         relay_beat_send;
  logic         relay_beat_ready;

  crb_link_rx #(.WIDTH(MSG_WIDTH)) u_dn_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(dn_msg_valid),
    .in_data(dn_msg_data),
    .out_valid(down_msg_valid),
    .out_data(down_msg),
    .out_ready(down_msg_pop),
    .credit(dn_msg_credit)
  );

  crb_link_rx #(.WIDTH(DATA_WIDTH)) u_dn_dat (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(dn_dat_valid),
    .in_data({dn_dat_last, dn_dat_data}),
    .out_valid(down_beat_valid),
    .out_data(down_beat),
    .out_ready(down_beat_pop),
    .credit(dn_dat_credit)
  );

  crb_link_rx #(.WIDTH(MSG_WIDTH)) u_nbr_up_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(nbr_up_msg_valid),
    .in_data(nbr_up_msg_data),
    .out_valid(neighbour_msg_valid),
    .out_data(neighbour_msg),
    .out_ready(neighbour_msg_pop),
    .credit(nbr_up_msg_credit)
  );

  crb_link_rx #(.WIDTH(DATA_WIDTH)) u_nbr_up_dat (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(nbr_up_dat_valid),
    .in_data({nbr_up_dat_last, nbr_up_dat_data}),
    .out_valid(neighbour_beat_valid),
    .out_data(neighbour_beat),
    .out_ready(neighbour_beat_pop),
    .credit(nbr_up_dat_credit)
  );

  crb_link_tx #(.WIDTH(MSG_WIDTH)) u_up_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(up_msg_send),
    .in_data(up_msg_next),
    .in_ready(up_msg_ready),
    .out_valid(up_msg_valid),
    .out_data(up_msg_data),
    .credit(up_msg_credit)
  );

  crb_link_tx #(.WIDTH(DATA_WIDTH)) u_up_dat (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(up_beat_send),
    .in_data(up_beat_next),
    .in_ready(up_beat_ready),
    .out_valid(up_dat_valid),
    .out_data({up_dat_last, up_dat_data}),
    .credit(up_dat_credit)
  );

  crb_link_tx #(.WIDTH(MSG_WIDTH)) u_nbr_dn_msg (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(relay_msg_send),
    .in_data(down_msg),
    .in_ready(relay_msg_ready),
    .out_valid(nbr_dn_msg_valid),
    .out_data(nbr_dn_msg_data),
    .credit(nbr_dn_msg_credit)
  );

  crb_link_tx #(.WIDTH(DATA_WIDTH)) u_nbr_dn_dat (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(scan_en),
    .in_valid(relay_beat_send),
    .in_data(down_beat),
    .in_ready(relay_beat_ready),
    .out_valid(nbr_dn_dat_valid),
    .out_data({nbr_dn_dat_last, nbr_dn_dat_data}),
    .credit(nbr_dn_dat_credit)
  );

  // down messages by channel, with the owner of every MOVE_WRITE in order
  logic down_own;
  logic down_move_write;
  logic down_blocked;
  logic owner_push;
  logic owner_valid;
  logic owner_own;
  logic owner_full;
  logic owner_pop;
  logic [2:0] owner_count;

  assign down_own = down_msg[63:62] == part_id;
  assign down_move_write = down_msg[61:58] == DN_MOVE_WRITE;
  assign down_blocked = !active || !down_msg_valid || (down_move_write && owner_full);

  assign own_msg_valid = !down_blocked && down_own;
  assign own_msg_data = down_msg;
  assign relay_msg_send = !down_blocked && !down_own;
  assign down_msg_pop = (own_msg_valid && own_msg_ready) || (relay_msg_send && relay_msg_ready);
  assign owner_push = down_msg_pop && down_move_write;

  // owners wait in a short shift register, the oldest in bit 0
  logic [3:0] owners;

  assign owner_valid = owner_count != 3'd0;
  assign owner_full = owner_count == 3'd4;
  assign owner_own = owners[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_count <= 3'd0;
    end else begin
      owner_count <= owner_count + 3'(owner_push) - 3'(owner_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (owner_pop) begin
        if (owner_push && 3'(i) == owner_count - 3'd1)
          owners[i] <= down_own;
        else if (i < 3)
          owners[i] <= owners[i+1];
      end else if (owner_push && 3'(i) == owner_count) begin
        owners[i] <= down_own;
      end
    end
  end

  // down data beats follow their MOVE_WRITE
  logic down_beat_ok;

  assign down_beat_ok = active && down_beat_valid && owner_valid;
  assign own_beat_valid = down_beat_ok && owner_own;
  assign own_beat_data = down_beat[255:0];
  assign own_beat_last = down_beat[256];
  assign relay_beat_send = down_beat_ok && !owner_own;
  assign down_beat_pop = (own_beat_valid && own_beat_ready) || (relay_beat_send && relay_beat_ready);
  assign owner_pop = down_beat_pop && down_beat[256];

  // up messages, own and relayed in turn, STATUS when nothing else waits
  logic own_turn;
  logic pick_own;
  logic pick_neighbour;
  logic pick_status;

  always_comb begin
    pick_own = 1'b0;
    pick_neighbour = 1'b0;
    pick_status = 1'b0;
    if (own_up_valid && neighbour_msg_valid) begin
      pick_own = own_turn;
      pick_neighbour = !own_turn;
    end else if (own_up_valid) begin
      pick_own = 1'b1;
    end else if (neighbour_msg_valid) begin
      pick_neighbour = 1'b1;
    end else begin
      pick_status = status_valid;
    end
  end

  assign up_msg_send = active && (pick_own || pick_neighbour || pick_status);
  assign up_msg_next = (own_up_data & {64{pick_own}})
                     | (neighbour_msg & {64{pick_neighbour}})
                     | (status_data & {64{pick_status}});
  assign own_up_ready = active && up_msg_ready && pick_own;
  assign neighbour_msg_pop = active && up_msg_ready && pick_neighbour;
  assign status_taken = active && up_msg_ready && pick_status;

  always_ff @(posedge clk) begin
    if (!rst_n)
      own_turn <= 1'b1;
    else if (own_up_ready)
      own_turn <= 1'b0;
    else if (neighbour_msg_pop)
      own_turn <= 1'b1;
  end

  // up data, whole bursts
  typedef enum logic [1:0] {
    BURST_NONE,
    BURST_OWN,
    BURST_NEIGHBOUR
  } burst_t;

  burst_t burst;
  logic   beat_own;
  logic   beat_neighbour;

  always_comb begin
    beat_own = 1'b0;
    beat_neighbour = 1'b0;
    case (burst)
      BURST_OWN:
        beat_own = own_read_valid;
      BURST_NEIGHBOUR:
        beat_neighbour = neighbour_beat_valid;
      default:
        if (own_read_valid)
          beat_own = 1'b1;
        else
          beat_neighbour = neighbour_beat_valid;
    endcase
  end

  assign up_beat_send = active && (beat_own || beat_neighbour);
  assign up_beat_next = (own_read_beat & {257{beat_own}}) | (neighbour_beat & {257{beat_neighbour}});
  assign own_read_pop = active && up_beat_ready && beat_own;
  assign neighbour_beat_pop = active && up_beat_ready && beat_neighbour;

  always_ff @(posedge clk) begin
    if (!rst_n)
      burst <= BURST_NONE;
    else if (own_read_pop)
      burst <= own_read_beat[256] ? BURST_NONE : BURST_OWN;
    else if (neighbour_beat_pop)
      burst <= neighbour_beat[256] ? BURST_NONE : BURST_NEIGHBOUR;
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  owner_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) owner_count <= 3'd4);
  beat_has_owner: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !down_beat_pop || owner_valid);
`endif

endmodule
