module crb_rsp_queue
  import crb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        credit_take,
  input  logic        credit_return,
  output logic        credit_available,

  input  logic        pipe_valid,
  input  logic [7:0]  pipe_tag,
  input  logic [3:0]  pipe_opcode,
  input  logic [3:0]  pipe_status,
  input  logic [31:0] pipe_entry,
  input  logic [31:0] pipe_source,

  // sources of relocation responses not yet sent
  input  logic        source_take,
  output logic        source_available,

  input  logic        side_rsp_reserve,
  output logic        side_rsp_can_reserve,
  input  logic        side_rsp_valid,
  input  logic [63:0] side_rsp_data,

  output logic        host_rsp_valid,
  output logic [63:0] host_rsp_data,
  input  logic        host_rsp_ready,

  output logic        reloc_sent_valid,
  output logic [31:0] reloc_sent_source
);

  localparam int CAPACITY = DEPTH + 1;
  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(CAPACITY + 1);
  localparam int WIDTH = 48;
  localparam int SOURCES = 4;

  // word layout: tag, opcode, status, entry
  logic [WIDTH-1:0] pipe_word;
  logic [WIDTH-1:0] side_word;

  assign pipe_word = {pipe_tag, pipe_opcode, pipe_status, pipe_entry};
  assign side_word = {side_rsp_data[63:48], side_rsp_data[31:0]};

  // port register
  logic             port_valid;
  logic [WIDTH-1:0] port_word;
  logic [WIDTH-1:0] port_next;
  logic             pop;
  logic             port_open;
  logic             port_load;

  // queue behind it
  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] write_index_next;
  logic [INDEX-1:0] read_index;
  logic [COUNT-1:0] fill;
  logic             queue_empty;
  logic             write0;
  logic             write1;

  // credits
  logic [COUNT-1:0] free;
  logic [COUNT-1:0] free_next;

  // relocation sources, in the order of their responses
  logic [31:0] sources [SOURCES];
  logic [1:0]  source_write;
  logic [1:0]  source_read;
  logic [2:0]  sources_reserved;
  logic [2:0]  sources_reserved_next;
  logic        source_push;
  logic        source_sent;

  assign pop = port_valid && host_rsp_ready;
  assign port_open = !port_valid || pop;
  assign queue_empty = fill == '0;
  assign port_load = port_open && (!queue_empty || pipe_valid || side_rsp_valid);

  always_comb begin
    if (!queue_empty)
      port_next = entries[read_index];
    else if (pipe_valid)
      port_next = pipe_word;
    else
      port_next = side_word;
  end

  // every response is written into the queue, and a port register that loads the word being
  // written consumes its entry at once, which keeps host_rsp_ready off the write enables
  assign write0 = pipe_valid || side_rsp_valid;
  assign write1 = pipe_valid && side_rsp_valid;
  assign write_index_next = write_index + INDEX'(1);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic hit0;
    logic hit1;

    assign hit0 = write0 && write_index == INDEX'(i);
    assign hit1 = write1 && write_index_next == INDEX'(i);

    crb_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(hit0 || hit1),
      .d(hit0 && pipe_valid ? pipe_word : side_word),
      .q(entries[i])
    );
  end

  crb_gated_register #(
    .WIDTH(WIDTH)
  ) u_port_word (
    .clk(clk),
    .scan_en(scan_en),
    .enable(port_load),
    .d(port_next),
    .q(port_word)
  );

  assign free_next = free
                   - COUNT'(credit_take)
                   - COUNT'(side_rsp_reserve)
                   + COUNT'(pop)
                   + COUNT'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
      free <= COUNT'(CAPACITY);
      credit_available <= 1'b0;
      side_rsp_can_reserve <= 1'b0;
      reloc_sent_valid <= 1'b0;
    end else begin
      if (port_open)
        port_valid <= port_load;
      write_index <= write_index + INDEX'(write0) + INDEX'(write1);
      read_index <= read_index + INDEX'(port_load);
      fill <= fill + COUNT'(write0) + COUNT'(write1) - COUNT'(port_load);
      free <= free_next;
      credit_available <= free_next != '0;
      side_rsp_can_reserve <= free_next >= COUNT'(2);
      reloc_sent_valid <= source_sent;
    end
  end

  assign host_rsp_valid = port_valid;
  assign host_rsp_data = {port_word[47:32], 16'd0, port_word[31:0]};

  // relocation sources
  assign source_push = pipe_valid && pipe_opcode == OP_RELOC && pipe_status == STATUS_OK;
  assign source_sent = pop && port_word[39:36] == OP_RELOC && port_word[35:32] == STATUS_OK;
  assign sources_reserved_next = sources_reserved + 3'(source_take) - 3'(source_sent);

  always_ff @(posedge clk) begin
    if (source_push)
      sources[source_write] <= pipe_source;
    if (source_sent)
      reloc_sent_source <= sources[source_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_write <= 2'd0;
      source_read <= 2'd0;
      sources_reserved <= 3'd0;
      source_available <= 1'b0;
    end else begin
      source_write <= source_write + 2'(source_push);
      source_read <= source_read + 2'(source_sent);
      sources_reserved <= sources_reserved_next;
      source_available <= sources_reserved_next < 3'(SOURCES);
    end
  end

  depth_is_power_of_two: assert property (@(posedge clk) (DEPTH & (DEPTH - 1)) == 0);
  credit_taken_only_when_available: assert property (@(posedge clk) disable iff (!rst_n)
    !credit_take || credit_available);
  reserve_only_when_allowed: assert property (@(posedge clk) disable iff (!rst_n)
    !side_rsp_reserve || side_rsp_can_reserve);
  source_taken_only_when_available: assert property (@(posedge clk) disable iff (!rst_n)
    !source_take || source_available);
  source_reserved_before_push: assert property (@(posedge clk) disable iff (!rst_n)
    !source_push || sources_reserved != 3'd0);
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    free <= COUNT'(CAPACITY));
  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    (COUNT + 1)'(fill) + (COUNT + 1)'(write0) + (COUNT + 1)'(write1) <= (COUNT + 1)'(DEPTH) + (COUNT + 1)'(port_load));
  occupancy_within_credits: assert property (@(posedge clk) disable iff (!rst_n)
    (COUNT + 1)'(fill) + (COUNT + 1)'(port_valid) + (COUNT + 1)'(free) <= (COUNT + 1)'(CAPACITY));

endmodule
