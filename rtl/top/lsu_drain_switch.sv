// Drain switch

module lsu_drain_switch
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       hold,

  // drain registers of the tiles
  input  logic [COLUMNS-1:0]         dr_valid,
  input  logic [COLUMNS*ADDR_W-1:0]  dr_addr,
  input  logic [COLUMNS*BE_W-1:0]    dr_be,
  input  logic [COLUMNS*DATA_W-1:0]  dr_data,
  input  logic [COLUMNS*STAMP_W-1:0] dr_stamp,
  output logic [COLUMNS-1:0]         dr_credit,
  output logic [COLUMNS-1:0]         dr_ack,

  // granted drain per bank, into the bank write registers
  output logic [BANKS-1:0]           wr_valid,
  output logic [BANKS*8-1:0]         wr_addr,
  output logic [BANKS*BE_W-1:0]      wr_be,
  output logic [BANKS*DATA_W-1:0]    wr_data
);

  logic [COLUMNS-1:0] head_valid;
  logic [COLUMNS*3-1:0] head_bank;
  logic [COLUMNS*STAMP_W-1:0] head_stamp;
  logic [7:0] head_addr [COLUMNS];
  logic [BE_W-1:0] head_be [COLUMNS];
  logic [DATA_W-1:0] head_data [COLUMNS];
  logic [COLUMNS-1:0] bank_grant [BANKS];
  logic [COLUMNS-1:0] pop;

  // one queue per tile
  for (genvar k = 0; k < COLUMNS; k++) begin : g_queue
    lsu_drain_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (dr_valid[k]),
      .in_addr    (dr_addr[k*ADDR_W +: ADDR_W]),
      .in_be      (dr_be[k*BE_W +: BE_W]),
      .in_data    (dr_data[k*DATA_W +: DATA_W]),
      .in_stamp   (dr_stamp[k*STAMP_W +: STAMP_W]),
      .head_valid (head_valid[k]),
      .head_bank  (head_bank[k*3 +: 3]),
      .head_stamp (head_stamp[k*STAMP_W +: STAMP_W]),
      .head_addr  (head_addr[k]),
      .head_be    (head_be[k]),
      .head_data  (head_data[k]),
      .pop        (pop[k])
    );
  end

  // arbitrate every bank
  lsu_drain_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_stamp (head_stamp),
    .bank_grant (bank_grant),
    .pop        (pop)
  );

  // steer each granted head to its bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wr_valid[b] = bank_grant[b] != '0;
      wr_addr[b*8 +: 8] = '0;
      wr_be[b*BE_W +: BE_W] = '0;
      wr_data[b*DATA_W +: DATA_W] = '0;
      for (int k = 0; k < COLUMNS; k++) begin
        wr_addr[b*8 +: 8] = wr_addr[b*8 +: 8] | ({8{bank_grant[b][k]}} & head_addr[k]);
        wr_be[b*BE_W +: BE_W] = wr_be[b*BE_W +: BE_W] | ({BE_W{bank_grant[b][k]}} & head_be[k]);
        wr_data[b*DATA_W +: DATA_W] = wr_data[b*DATA_W +: DATA_W] | ({DATA_W{bank_grant[b][k]}} & head_data[k]);
      end
    end
  end

  // The credit pulses in the grant cycle and the acknowledgment one cycle later,
  // when the bank has written the store.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_credit <= '0;
      dr_ack <= '0;
    end else begin
      dr_credit <= pop;
      dr_ack <= dr_credit;
    end
  end

endmodule
