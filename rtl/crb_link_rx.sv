module crb_link_rx
  import crb_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             credit
);

  localparam int SLOTS = LINK_PLACES - 1;

  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [2:0]       count;
  logic             full;
  logic             hold;
  logic             write;
  logic             pop;

  assign full = count == 3'(SLOTS);
  assign out_valid = count != 3'd0;
  assign pop = out_valid && out_ready;

  // the entry register is the last buffer place, so it holds while the slots are full
  assign hold = in_valid_q && full;
  assign write = in_valid_q && !full;

  // entry register
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid || hold;
  end

  crb_clock_gate u_entry_gate (
    .clk(clk),
    .enable(!hold),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    in_data_q <= in_data;
  end

  // slots, one clock gate each
  logic [WIDTH-1:0] slot_data [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] bits;

    crb_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_slot[i]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bits <= in_data_q;
    end

    assign slot_data[i] = bits;
  end

  // one-hot read select
  always_comb begin
    out_data = '0;
    for (int i = 0; i < SLOTS; i++)
      out_data = out_data | (slot_data[i] & {WIDTH{read_slot[i]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      count <= 3'd0;
    end else begin
      if (write)
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      if (pop)
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      count <= count + 3'(write) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      credit <= 1'b0;
    else
      credit <= pop;
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !hold || !in_valid);
  write_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    write_slot != '0 && (write_slot & (write_slot - 1'b1)) == '0);
  read_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    read_slot != '0 && (read_slot & (read_slot - 1'b1)) == '0);
`endif

endmodule
