module chan_run_search #(
  parameter int WIDTH = 128,
  localparam int INDEX_BITS = $clog2(WIDTH),
  localparam int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      allocated,
  input  logic [WIDTH-1:0]      start_mask,
  input  logic [4:0]            size,
  output logic                  found,
  output logic [INDEX_BITS-1:0] start,
  output logic [WIDTH-1:0]      run_mask,
  output logic [WIDTH-1:0]      next_mask,
  output logic                  more
);

  logic [WIDTH-1:0] free1;
  logic [WIDTH-1:0] free2;
  logic [WIDTH-1:0] free4;
  logic [WIDTH-1:0] free8;
  logic [WIDTH-1:0] free16;
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] shifted;
  logic [WIDTH-1:0] candidate;
  logic [WIDTH-1:0] prefix [LEVELS+1];
  logic [WIDTH-1:0] first;
  logic [2:0]       offset;

  // free runs of 2, 4, 8 and 16 starting at each position
  assign free1 = ~allocated;
  assign free2 = free1 & (free1 >> 1);
  assign free4 = free2 & (free2 >> 2);
  assign free8 = free4 & (free4 >> 4);
  assign free16 = free8 & (free8 >> 8);

  // a run of n is two overlapping runs of the largest power of two not above n
  always_comb begin
    if (size[4]) begin
      base = free16;
      offset = 3'd0;
    end else if (size[3]) begin
      base = free8;
      offset = size[2:0];
    end else if (size[2]) begin
      base = free4;
      offset = {1'b0, size[1:0]};
    end else if (size[1]) begin
      base = free2;
      offset = {2'b0, size[0]};
    end else begin
      base = free1;
      offset = 3'd0;
    end
  end

  assign shifted = base >> offset;
  assign candidate = base & shifted & start_mask;

  // prefix or from the low end
  assign prefix[0] = candidate;
  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign found = prefix[LEVELS][WIDTH-1];
  assign first = candidate & ~(prefix[LEVELS] << 1);

  always_comb begin
    start = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (first[i])
        start = start | INDEX_BITS'(i);
    end
  end

  // marked run and the cursor after it
  assign next_mask = prefix[LEVELS] << size;
  assign run_mask = prefix[LEVELS] & ~next_mask;

  // another run of the same size after the marked one
  assign more = |(candidate & next_mask);

endmodule
