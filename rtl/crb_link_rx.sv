module crb_link_rx #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             credit
);

  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;
  logic [WIDTH-1:0] entries [8];
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [3:0]       count;
  logic             pop;

  assign out_valid = count != 4'd0;
  assign out_data = entries[read_index];
  assign pop = out_valid && out_ready;

  // entry register
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // buffer
  always_ff @(posedge clk) begin
    if (in_valid_q)
      entries[write_index] <= in_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      credit <= 1'b0;
    end else begin
      write_index <= write_index + 3'(in_valid_q);
      read_index <= read_index + 3'(pop);
      count <= count + 4'(in_valid_q) - 4'(pop);
      credit <= pop;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !in_valid_q || count != 4'd8 || pop);

endmodule
