module chan_popcount #(
  parameter int WIDTH = 128,
  localparam int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEAVES = 1 << $clog2(WIDTH);

  // pairwise adder tree, node 1 is the root
  function automatic logic [COUNT_BITS-1:0] tree_sum(input logic [WIDTH-1:0] vector);
    logic [COUNT_BITS-1:0] node [2*LEAVES];
    for (int i = 0; i < LEAVES; i++)
      node[LEAVES+i] = i < WIDTH ? COUNT_BITS'(vector[i]) : '0;
    for (int i = LEAVES - 1; i >= 1; i--)
      node[i] = node[2*i] + node[2*i+1];
    node[0] = '0;
    return node[1];
  endfunction

  assign count = tree_sum(bits);

endmodule
