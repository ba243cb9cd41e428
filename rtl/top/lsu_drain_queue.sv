// Drain queue of one tile

module lsu_drain_queue
  import lsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // drain register of the tile
  input  logic               in_valid,
  input  logic [ADDR_W-1:0]  in_addr,
  input  logic [BE_W-1:0]    in_be,
  input  logic [DATA_W-1:0]  in_data,
  input  logic [STAMP_W-1:0] in_stamp,

  // head for the arbiters, registered
  output logic               head_valid,
  output logic [2:0]         head_bank,
  output logic [STAMP_W-1:0] head_stamp,

  // head word, read through the pointer
  output logic [7:0]         head_addr,
  output logic [BE_W-1:0]    head_be,
  output logic [DATA_W-1:0]  head_data,

  input  logic               pop
);

  localparam int DEPTH = CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ORDER_W = STAMP_W + 3;
  localparam int WORD_W = BE_W + DATA_W + 8;

  // input register
  logic input_valid_q;
  logic [ORDER_W-1:0] input_order_q;
  logic [WORD_W-1:0] input_word_q;

  // queue storage
  logic [ORDER_W-1:0] entry_order [DEPTH];
  logic [WORD_W-1:0] entry_word [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;

  // head candidates
  logic [WORD_W-1:0] read_word;
  logic [ORDER_W-1:0] second_order;
  logic [POINTER_W-1:0] second_pointer;
  logic after_pop_valid;
  logic [2:0] after_pop_bank;
  logic [STAMP_W-1:0] after_pop_stamp;
  logic keep_valid;
  logic [2:0] keep_bank;
  logic [STAMP_W-1:0] keep_stamp;

  // capture the tile's drain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_order_q <= {in_stamp, in_addr[2:0]};
    input_word_q <= {in_be, in_data, in_addr[ADDR_W-1:3]};
  end

  // gate each entry on its write
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = input_valid_q && write_pointer == POINTER_W'(e);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    lsu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [ORDER_W-1:0] order_q;
    logic [WORD_W-1:0] word_q;

    always_ff @(posedge entry_clk[e]) begin
      order_q <= input_order_q;
      word_q <= input_word_q;
    end

    assign entry_order[e] = order_q;
    assign entry_word[e] = word_q;
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(input_valid_q);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W+1)'(input_valid_q) - (POINTER_W+1)'(pop);
    end
  end

  // read the head and the entry behind it
  assign second_pointer = read_pointer + POINTER_W'(1);
  assign read_word = entry_word[read_pointer];
  assign second_order = entry_order[second_pointer];

  // The next head is chosen from candidates ready early in the cycle, so the grant
  // only drives one select and the arbitration loop closes in one cycle.
  always_comb begin
    if (count >= (POINTER_W+1)'(2)) begin
      after_pop_valid = 1'b1;
      after_pop_bank = second_order[2:0];
      after_pop_stamp = second_order[ORDER_W-1 -: STAMP_W];
    end else begin
      after_pop_valid = input_valid_q;
      after_pop_bank = input_order_q[2:0];
      after_pop_stamp = input_order_q[ORDER_W-1 -: STAMP_W];
    end
  end

  always_comb begin
    if (count != '0) begin
      keep_valid = head_valid;
      keep_bank = head_bank;
      keep_stamp = head_stamp;
    end else begin
      keep_valid = input_valid_q;
      keep_bank = input_order_q[2:0];
      keep_stamp = input_order_q[ORDER_W-1 -: STAMP_W];
    end
  end

  // register the next head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? after_pop_valid : keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_bank <= pop ? after_pop_bank : keep_bank;
    head_stamp <= pop ? after_pop_stamp : keep_stamp;
  end

  // split the head word
  assign head_addr = read_word[7:0];
  assign head_data = read_word[8 +: DATA_W];
  assign head_be = read_word[8 + DATA_W +: BE_W];

endmodule
