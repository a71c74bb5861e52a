module crb_host_port
  import crb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        host_req_valid,
  input  logic [63:0] host_req_data,
  output logic        host_req_ready,

  output logic        op_valid,
  output logic        op_lookup,
  output logic        op_map,
  output logic        op_reloc,
  output logic        op_invalidate,
  output logic        op_error,
  output logic [7:0]  op_tag,
  output logic [3:0]  op_opcode,
  output logic [24:0] op_page,
  output logic [31:0] op_entry,
  output logic        op_busy,
  input  logic        op_take,

  // relocation of the page of an L0 word
  input  logic        relocating,
  input  logic        release_valid,
  input  logic [24:0] release_page,

  output logic        side_req_valid,
  input  logic        side_req_ready,
  output logic [3:0]  side_req_opcode,
  output logic [7:0]  side_req_tag,
  output logic [51:0] side_req_operand,
  output logic [31:0] side_req_data
);

  // L0 request register and its skid word
  logic        head_valid;
  logic        head_complete;
  logic [63:0] head_word;
  logic [31:0] head_second;
  logic        head_side;
  logic        head_lookup;
  logic        head_map;
  logic        head_reloc;
  logic        head_invalidate;
  logic        head_error;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        head_busy;
  logic        head_from_skid;
  logic        skid_busy;
  logic        skid_released;

  logic        transfer;
  logic        pop;
  logic        word_valid;
  logic [63:0] word;
  logic        slot_empty;
  logic        slot_second;
  logic        load_header;
  logic        load_second;
  logic        load_skid;

  // header decode
  logic [3:0]  word_opcode;
  logic        word_config_write;
  logic        word_alloc_bad;
  logic        word_free_bad;
  logic        word_lookup;
  logic        word_map;
  logic        word_reloc;
  logic        word_invalidate;
  logic        word_error;
  logic        word_side;
  logic        word_two_words;

  assign transfer = host_req_valid && host_req_ready;

  // the skid word is older than any word on the port, and the port is closed while it is held
  assign word_valid = skid_valid || transfer;
  assign word = skid_valid ? skid_word : host_req_data;

  assign word_opcode = word[63:60];
  assign word_config_write = word_opcode == OP_CONFIG && word[48];
  assign word_alloc_bad = word[4:0] == 5'd0 || word[4:0] > 5'd16;
  assign word_free_bad = word[30:26] == 5'd0 || word[30:26] > 5'd16;
  assign word_lookup = word_opcode == OP_LOOKUP;
  assign word_map = word_opcode == OP_MAP;
  assign word_reloc = word_opcode == OP_RELOC;
  assign word_invalidate = word_config_write && word[15:0] == 16'h0001;
  assign word_error = word_opcode > OP_CONFIG
                   || (word_opcode == OP_ALLOC && word_alloc_bad)
                   || (word_opcode == OP_FREE && word_free_bad);
  assign word_side = (word_opcode == OP_ALLOC && !word_alloc_bad)
                  || (word_opcode == OP_FREE && !word_free_bad)
                  || word_opcode == OP_SIZE
                  || (word_opcode == OP_CONFIG && !word_invalidate);
  assign word_two_words = word_map || word_config_write;

  // routing
  assign op_valid = head_valid && head_complete && !head_side && !(head_from_skid && head_reloc);
  assign op_lookup = head_lookup;
  assign op_map = head_map;
  assign op_reloc = head_reloc;
  assign op_invalidate = head_invalidate;
  assign op_error = head_error;
  assign op_tag = head_word[59:52];
  assign op_opcode = head_word[63:60];
  assign op_page = head_word[24:0];
  assign op_entry = head_second;

  assign side_req_valid = head_valid && head_complete && head_side;
  assign side_req_opcode = head_word[63:60];
  assign side_req_tag = head_word[59:52];
  assign side_req_operand = head_word[51:0];
  assign side_req_data = head_second;

  assign pop = (op_valid && op_take) || (side_req_valid && side_req_ready);

  // word placement
  assign slot_empty = !head_valid || pop;
  assign slot_second = head_valid && !head_complete;
  assign load_header = word_valid && slot_empty;
  assign load_second = word_valid && slot_second;
  assign load_skid = word_valid && !slot_empty && !slot_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_complete <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_header)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;

      if (load_header)
        head_complete <= !word_two_words;
      else if (load_second)
        head_complete <= 1'b1;

      skid_valid <= load_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      host_req_ready <= 1'b0;
    else
      host_req_ready <= enable && !load_skid;
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      head_side <= word_side;
      head_lookup <= word_lookup;
      head_map <= word_map;
      head_reloc <= word_reloc;
      head_invalidate <= word_invalidate;
      head_error <= word_error;
    end
  end

  // an invalidate names its page in the second word, so that word replaces the header operand
  logic        header_clk;
  logic        page_clk;
  logic        second_clk;
  logic        skid_clk;
  logic [38:0] head_upper;
  logic [24:0] head_page;

  crb_clock_gate u_header_gate (
    .clk(clk),
    .enable(load_header),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    head_upper <= word[63:25];
  end

  crb_clock_gate u_page_gate (
    .clk(clk),
    .enable(load_header || (load_second && head_invalidate)),
    .test_enable(scan_en),
    .gated_clk(page_clk)
  );

  always_ff @(posedge page_clk) begin
    head_page <= word[24:0];
  end

  crb_clock_gate u_second_gate (
    .clk(clk),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  assign head_word = {head_upper, head_page};

  always_ff @(posedge second_clk) begin
    head_second <= word[31:0];
  end

  crb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= word;
  end

  // a MAP or RELOC that meets its page's relocation in L0 is answered busy, even when the
  // relocation ends before the word leaves L0, because the word was accepted during it.
  // A RELOC taken from the skid word waits one cycle for the compare of its page, which
  // the release of that cycle would otherwise slip past.
  assign skid_released = skid_valid && skid_word[63:60] == OP_RELOC && release_valid && release_page == skid_word[24:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy <= 1'b0;
      head_from_skid <= 1'b0;
      skid_busy <= 1'b0;
    end else begin
      head_from_skid <= load_header && skid_valid;
      if (load_header)
        head_busy <= skid_valid && (skid_busy || skid_released);
      else if (head_valid && head_complete && (head_map || head_reloc) && relocating)
        head_busy <= 1'b1;
      skid_busy <= load_skid && skid_valid && (skid_busy || skid_released);
    end
  end

  assign op_busy = head_busy;

  logic [5:0] head_route;

  assign head_route = {head_side, head_lookup, head_map, head_reloc, head_invalidate, head_error};

`ifndef SYNTHESIS
  // checks start when the first reset ends, because the state before it is unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  skid_only_behind_complete: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !skid_valid || (head_valid && head_complete));
  no_transfer_while_skid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !skid_valid || !host_req_ready);
  one_route: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !head_valid || (head_route != '0 && (head_route & (head_route - 1'b1)) == '0));
`endif

endmodule
