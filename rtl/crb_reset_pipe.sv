module crb_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic port_rst_n
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
    rst_n_out <= rst_n_q;
  end

  // Port registers are cleared from the first stage, one cycle ahead of the logic behind them, and
  // released with it. Taking both stages, rather than a flop of their own, keeps the ports in reset
  // whenever the logic is, even from the state at power-up.
  assign port_rst_n = rst_n_q && rst_n_out;

endmodule
