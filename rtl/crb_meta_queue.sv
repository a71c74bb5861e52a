module crb_meta_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         credit_take,
  input  logic         credit_return,
  output logic         credit_available,

  input  logic         push_valid,
  input  logic         push_write,
  input  logic [24:0]  push_page,
  input  logic [31:0]  push_entry,
  input  logic [1:0]   push_index,

  input  logic         reread_valid,
  input  logic [24:0]  reread_page,
  input  logic [1:0]   reread_index,

  output logic         meta_req_valid,
  output logic [127:0] meta_req_data,
  input  logic         meta_req_ready,

  input  logic         meta_rsp_valid,
  input  logic [127:0] meta_rsp_data,
  output logic         meta_rsp_ready,

  output logic         fill_pending,
  output logic [1:0]   fill_index,
  input  logic         fill_pop,
  output logic [127:0] fill_line [4]
);

  localparam int CAPACITY = DEPTH + 1;
  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(CAPACITY + 1);
  localparam int WIDTH = 58;

  // word layout: write, page, entry
  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] reread_word;

  assign push_word = {push_write, push_page, push_entry};
  assign reread_word = {1'b0, reread_page, 32'd0};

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

  // order of line reads, one per miss entry, with captured lines at its head
  logic [1:0] order [4];
  logic [1:0] order_tail;
  logic [1:0] order_tail_next;
  logic [1:0] order_capture;
  logic [1:0] order_head;
  logic [2:0] order_count;
  logic [2:0] captured_count;
  logic       order_push0;
  logic       order_push1;
  logic [1:0] order_index0;
  logic       capture;

  assign pop = port_valid && meta_req_ready;
  assign port_open = !port_valid || pop;
  assign queue_empty = fill == '0;

  assign port_load = port_open && (!queue_empty || push_valid || reread_valid);

  always_comb begin
    if (!queue_empty)
      port_next = entries[read_index];
    else if (push_valid)
      port_next = push_word;
    else
      port_next = reread_word;
  end

  // every request is written into the queue, and a port register that loads the word being
  // written consumes its entry at once, which keeps meta_req_ready off the write enables
  assign write0 = push_valid || reread_valid;
  assign write1 = push_valid && reread_valid;
  assign write_index_next = write_index + INDEX'(1);

  // the two words of a cycle go to consecutive entries, so the word is chosen once per bank
  logic [WIDTH-1:0] bank_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_word[b] = push_valid && write_index[0] == 1'(b) ? push_word : reread_word;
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
                   + COUNT'(credit_return)
                   + COUNT'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
      free <= COUNT'(CAPACITY);
      credit_available <= 1'b0;
    end else begin
      write_index <= write_index + INDEX'(write0) + INDEX'(write1);
      read_index <= read_index + INDEX'(port_load);
      fill <= fill + COUNT'(write0) + COUNT'(write1) - COUNT'(port_load);
      free <= free_next;
      credit_available <= free_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      port_valid <= 1'b0;
    else if (port_open)
      port_valid <= port_load;
  end

  assign meta_req_valid = port_valid;
  assign meta_req_data = {port_word[57], 38'd0, port_word[56:32], 32'd0, port_word[31:0]};

  // read order
  assign order_push0 = (push_valid && !push_write) || reread_valid;
  assign order_push1 = push_valid && !push_write && reread_valid;
  assign order_index0 = push_valid && !push_write ? push_index : reread_index;
  assign order_tail_next = order_tail + 2'd1;
  assign capture = meta_rsp_valid && meta_rsp_ready;

  always_ff @(posedge clk) begin
    if (order_push0)
      order[order_tail] <= order_index0;
    if (order_push1)
      order[order_tail_next] <= reread_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= 2'd0;
      order_capture <= 2'd0;
      order_head <= 2'd0;
      order_count <= 3'd0;
      captured_count <= 3'd0;
    end else begin
      order_tail <= order_tail + 2'(order_push0) + 2'(order_push1);
      order_capture <= order_capture + 2'(capture);
      order_head <= order_head + 2'(fill_pop);
      order_count <= order_count + 3'(order_push0) + 3'(order_push1) - 3'(fill_pop);
      captured_count <= captured_count + 3'(capture) - 3'(fill_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      meta_rsp_ready <= 1'b0;
    else
      meta_rsp_ready <= enable;
  end

  assign fill_pending = captured_count != 3'd0;
  assign fill_index = order[order_head];

  for (genvar m = 0; m < 4; m++) begin : g_line
    crb_gated_register #(
      .WIDTH(128)
    ) u_line (
      .clk(clk),
      .scan_en(scan_en),
      .enable(capture && order[order_capture] == 2'(m)),
      .d(meta_rsp_data),
      .q(fill_line[m])
    );
  end

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  depth_is_power_of_two: assert property (@(posedge clk) (DEPTH & (DEPTH - 1)) == 0);
  credit_taken_only_when_available: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !credit_take || credit_available);
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    free <= COUNT'(CAPACITY));
  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (COUNT + 1)'(fill) + (COUNT + 1)'(write0) + (COUNT + 1)'(write1) <= (COUNT + 1)'(DEPTH) + (COUNT + 1)'(port_load));
  reads_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    order_count <= 3'd4);
  no_line_without_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !capture || (order_count > captured_count));
  pop_only_captured: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fill_pop || fill_pending);
`endif

endmodule
