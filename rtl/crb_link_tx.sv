module crb_link_tx #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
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
      credits <= 4'd8;
      out_valid <= 1'b0;
    end else begin
      credit_q <= credit;
      credits <= credits - 4'(send) + 4'(credit_q);
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      out_data <= in_data;
  end

  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'd8);

endmodule
