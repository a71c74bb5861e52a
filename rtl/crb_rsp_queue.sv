module crb_rsp_queue
  import crb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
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
  localparam int WIDTH = 47;
  localparam int SOURCES = 4;

  // word layout: tag, opcode, status, entry
  // Every status code is below 8, so the word keeps three status bits.
  logic [WIDTH-1:0] pipe_word;
  logic [WIDTH-1:0] side_word;

  assign pipe_word = {pipe_tag, pipe_opcode, pipe_status[2:0], pipe_entry};
  assign side_word = {side_rsp_data[63:52], side_rsp_data[50:48], side_rsp_data[31:0]};

  // port register
  logic             port_valid;
  logic [WIDTH-1:0] port_word;
  logic [WIDTH-1:0] port_next;
  logic             pop;
  logic             port_open;
  logic             port_load;

  // queue behind it
  logic [WIDTH-1:0] entries [DEPTH];
  logic [WIDTH-1:0] head_word;
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] write_index_next;
  logic [DEPTH-1:0] read_slot;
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

  // one-hot read select
  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++)
      head_word = head_word | (entries[i] & {WIDTH{read_slot[i]}});
  end

  always_comb begin
    if (!queue_empty)
      port_next = head_word;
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

  // The two words of a cycle go to consecutive entries, so even and odd entries each take one of
  // them, and the word is chosen once per bank rather than once per entry.
  logic [WIDTH-1:0] bank_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_word[b] = pipe_valid && write_index[0] == 1'(b) ? pipe_word : side_word;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             hit0;
    logic             hit1;
    logic             entry_clk;
    logic [WIDTH-1:0] bits;

    assign hit0 = write0 && write_index == INDEX'(i);
    assign hit1 = write1 && write_index_next == INDEX'(i);

    crb_clock_gate u_gate (
      .clk(clk),
      .enable(hit0 || hit1),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bits <= bank_word[i % 2];
    end

    assign entries[i] = bits;
  end

  logic port_clk;

  crb_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= port_next;
  end

  assign free_next = free
                   - COUNT'(credit_take)
                   - COUNT'(side_rsp_reserve)
                   + COUNT'(pop)
                   + COUNT'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_slot <= DEPTH'(1);
      fill <= '0;
      free <= COUNT'(CAPACITY);
      credit_available <= 1'b0;
      side_rsp_can_reserve <= 1'b0;
      reloc_sent_valid <= 1'b0;
    end else begin
      write_index <= write_index + INDEX'(write0) + INDEX'(write1);
      if (port_load)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      fill <= fill + COUNT'(write0) + COUNT'(write1) - COUNT'(port_load);
      free <= free_next;
      credit_available <= free_next != '0;
      side_rsp_can_reserve <= free_next >= COUNT'(2);
      reloc_sent_valid <= source_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      port_valid <= 1'b0;
    else if (port_open)
      port_valid <= port_load;
  end

  assign host_rsp_valid = port_valid;
  assign host_rsp_data = {port_word[46:35], 1'b0, port_word[34:32], 16'd0, port_word[31:0]};

  // relocation sources
  assign source_push = pipe_valid && pipe_opcode == OP_RELOC && pipe_status == STATUS_OK;
  assign source_sent = pop && port_word[38:35] == OP_RELOC && port_word[34:32] == STATUS_OK[2:0];
  assign sources_reserved_next = sources_reserved + 3'(source_take) - 3'(source_sent);

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic        source_clk;
    logic [31:0] bits;

    crb_clock_gate u_gate (
      .clk(clk),
      .enable(source_push && source_write == 2'(s)),
      .test_enable(scan_en),
      .gated_clk(source_clk)
    );

    always_ff @(posedge source_clk) begin
      bits <= pipe_source;
    end

    assign sources[s] = bits;
  end

  logic sent_clk;

  crb_clock_gate u_sent_gate (
    .clk(clk),
    .enable(source_sent),
    .test_enable(scan_en),
    .gated_clk(sent_clk)
  );

  always_ff @(posedge sent_clk) begin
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

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  depth_is_power_of_two: assert property (@(posedge clk) (DEPTH & (DEPTH - 1)) == 0);
  status_fits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (!pipe_valid || !pipe_status[3]) && (!side_rsp_valid || !side_rsp_data[51]));
  read_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    read_slot != '0 && (read_slot & (read_slot - 1'b1)) == '0);
  credit_taken_only_when_available: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !credit_take || credit_available);
  reserve_only_when_allowed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !side_rsp_reserve || side_rsp_can_reserve);
  source_taken_only_when_available: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !source_take || source_available);
  source_reserved_before_push: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !source_push || sources_reserved != 3'd0);
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    free <= COUNT'(CAPACITY));
  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (COUNT + 1)'(fill) + (COUNT + 1)'(write0) + (COUNT + 1)'(write1) <= (COUNT + 1)'(DEPTH) + (COUNT + 1)'(port_load));
  occupancy_within_credits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (COUNT + 1)'(fill) + (COUNT + 1)'(port_valid) + (COUNT + 1)'(free) <= (COUNT + 1)'(CAPACITY));
`endif

endmodule
