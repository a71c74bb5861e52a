module chan_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int INDEX_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  valid,
  output logic [WIDTH-1:0]      head,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  assign valid = count != '0;
  assign full = count == COUNT_BITS'(DEPTH);
  assign head = entries[read_index];

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1))
      return '0;
    return index + 1'b1;
  endfunction

  // entries are clock gated
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] bits;
    logic             gated_clk;

    crb_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index == INDEX_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= push_data;
    end

    assign entries[i] = bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push)
        write_index <= next_index(write_index);
      if (pop)
        read_index <= next_index(read_index);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || !full || pop);
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop || valid);

endmodule
