module crb_link_tx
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
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             credit
);

  logic       credit_q;
  logic [3:0] credits;
  logic       send;

  assign in_ready = credits != 4'd0;
  assign send = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= 4'(LINK_PLACES);
    end else begin
      credit_q <= credit;
      credits <= credits - 4'(send) + 4'(credit_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= send;
  end

  // payload
  logic             payload_clk;
  logic [WIDTH-2:0] payload;
  logic             top_bit;

  crb_clock_gate u_payload_gate (
    .clk(clk),
    .enable(send),
    .test_enable(test_enable),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= in_data[WIDTH-2:0];
  end

  // the top bit is the last flag of a data lane, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      top_bit <= 1'b0;
    else if (send)
      top_bit <= in_data[WIDTH-1];
  end

  assign out_data = {top_bit, payload};

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits <= 4'(LINK_PLACES));
`endif

endmodule
