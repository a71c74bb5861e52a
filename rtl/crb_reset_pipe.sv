module crb_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
    rst_n_out <= rst_n_q;
  end

endmodule
