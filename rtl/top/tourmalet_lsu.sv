// Tourmalet load-store unit

module tourmalet_lsu
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,

  // memory columns
  input  logic [COLUMNS-1:0]        col_ld_valid,
  input  logic [COLUMNS*ADDR_W-1:0] col_ld_addr,
  input  logic [COLUMNS*BE_W-1:0]   col_ld_be,
  input  logic [COLUMNS*ITER_W-1:0] col_ld_iter,
  input  logic [COLUMNS-1:0]        col_st_valid,
  input  logic [COLUMNS*ADDR_W-1:0] col_st_addr,
  input  logic [COLUMNS*BE_W-1:0]   col_st_be,
  input  logic [COLUMNS*DATA_W-1:0] col_st_data,
  input  logic [COLUMNS*ITER_W-1:0] col_st_iter,
  output logic [COLUMNS-1:0]        col_rd_valid,
  output logic [COLUMNS*DATA_W-1:0] col_rd_data,

  // array controller
  input  logic                      ctl_cmt_valid,
  input  logic [ITER_W-1:0]         ctl_cmt_iter,
  input  logic                      ctl_sq_valid,
  input  logic [ITER_W-1:0]         ctl_sq_iter,
  output logic [COLUMNS-1:0]        ctl_mis_valid,
  output logic [COLUMNS*ITER_W-1:0] ctl_mis_iter,

  // configuration
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chains are stitched at synthesis, so their inputs have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_SCAN_W = COLUMNS * TILE_SCAN_CHAINS;

  // resets
  logic core_rst_n;
  logic [COLUMNS-1:0] tile_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;
  logic core_hs_rst_n;
  logic apb_hs_rst_n;

  // register access between the clocks
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;

  // configuration and status
  logic [COLUMNS-1:0] tile_enable;
  logic mis_enable;
  logic [COLUMNS-1:0] cfg_enable_q;
  logic cfg_mis_enable_q;
  logic [COLUMNS-1:0] sb_overflow;
  logic [COLUMNS-1:0] lh_overflow;
  logic [BANKS-1:0] bank_conflict;

  // BIST
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;
  logic [2*BANKS-1:0] bist_fail_macro;
  logic bist_active;
  logic bist_ren;
  logic [6:0] bist_raddr;
  logic bist_wen;
  logic [6:0] bist_waddr;
  logic [DATA_W-1:0] bist_wdata;
  logic [DATA_W-1:0] bist_wmask;
  logic [2*BANKS*DATA_W-1:0] bist_rdata;

  // controller command registers, one copy per tile
  logic [COLUMNS-1:0] cmt_valid_q;
  logic [COLUMNS*ITER_W-1:0] cmt_iter_q;
  logic [COLUMNS-1:0] sq_valid_q;
  logic [COLUMNS*ITER_W-1:0] sq_iter_q;

  // tile east edges
  logic [COLUMNS-1:0] xb_ld_valid;
  logic [COLUMNS*ADDR_W-1:0] xb_ld_addr;
  logic [COLUMNS*3-1:0] xb_ld_bank;
  logic [COLUMNS-1:0] xb_dr_valid;
  logic [COLUMNS*ADDR_W-1:0] xb_dr_addr;
  logic [COLUMNS*BE_W-1:0] xb_dr_be;
  logic [COLUMNS*DATA_W-1:0] xb_dr_data;
  logic [COLUMNS*STAMP_W-1:0] xb_dr_stamp;
  logic [COLUMNS-1:0] xb_dr_credit;
  logic [COLUMNS-1:0] xb_dr_ack;
  logic [COLUMNS*DATA_W-1:0] xb_rd_data;

  // banks
  logic [BANKS-1:0] bank_rd_valid;
  logic [BANKS*8-1:0] bank_rd_addr;
  logic [BANKS*DATA_W-1:0] bank_rd_data;
  logic [BANKS-1:0] bank_wr_valid;
  logic [BANKS*8-1:0] bank_wr_addr;
  logic [BANKS*BE_W-1:0] bank_wr_be;
  logic [BANKS*DATA_W-1:0] bank_wr_data;

  // synchronise the resets
  lsu_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .tile_rst_n     (tile_rst_n),
    .apb_rst_n      (apb_rst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .core_hs_rst_n  (core_hs_rst_n),
    .apb_hs_rst_n   (apb_hs_rst_n)
  );

  // APB half of the register access
  lsu_apb_slave u_apb_slave (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .apb_hs_rst_n   (apb_hs_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // control and status registers
  lsu_regfile u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hs_rst_n        (core_hs_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .tile_enable     (tile_enable),
    .mis_enable      (mis_enable),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .sb_overflow     (sb_overflow),
    .lh_overflow     (lh_overflow),
    .bank_conflict   (bank_conflict)
  );

  // memory test engine
  lsu_bist u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .fail_macro  (bist_fail_macro),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_rdata  (bist_rdata)
  );

  // register the controller commands beside each tile
  // One register at mid-height for all eight tiles put about 340 um of wire after it,
  // and the squash missed setup into tiles 0 to 2. Each tile now has its own copy, and
  // the wire runs from the pins to the copies, in the cycle before.
  for (genvar k = 0; k < COLUMNS; k++) begin : g_ctl_q
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cmt_valid_q[k] <= 1'b0;
        sq_valid_q[k] <= 1'b0;
      end else begin
        cmt_valid_q[k] <= ctl_cmt_valid;
        sq_valid_q[k] <= ctl_sq_valid;
      end
    end

    always_ff @(posedge clk) begin
      cmt_iter_q[k*ITER_W +: ITER_W] <= ctl_cmt_iter;
      sq_iter_q[k*ITER_W +: ITER_W] <= ctl_sq_iter;
    end
  end

  // disable the tiles while BIST runs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable_q <= '0;
      cfg_mis_enable_q <= 1'b0;
    end else begin
      cfg_enable_q <= tile_enable & ~{COLUMNS{bist_busy}};
      cfg_mis_enable_q <= mis_enable;
    end
  end

  // tiles
  for (genvar k = 0; k < COLUMNS; k++) begin : g_col
    lsu_tile u_tile (
      .col_ld_valid    (col_ld_valid[k]),
      .col_ld_addr     (col_ld_addr[k*ADDR_W +: ADDR_W]),
      .col_ld_be       (col_ld_be[k*BE_W +: BE_W]),
      .col_ld_iter     (col_ld_iter[k*ITER_W +: ITER_W]),
      .col_st_valid    (col_st_valid[k]),
      .col_st_addr     (col_st_addr[k*ADDR_W +: ADDR_W]),
      .col_st_be       (col_st_be[k*BE_W +: BE_W]),
      .col_st_data     (col_st_data[k*DATA_W +: DATA_W]),
      .col_st_iter     (col_st_iter[k*ITER_W +: ITER_W]),
      .col_rd_valid    (col_rd_valid[k]),
      .col_rd_data     (col_rd_data[k*DATA_W +: DATA_W]),
      .ctl_cmt_valid   (cmt_valid_q[k]),
      .ctl_cmt_iter    (cmt_iter_q[k*ITER_W +: ITER_W]),
      .ctl_sq_valid    (sq_valid_q[k]),
      .ctl_sq_iter     (sq_iter_q[k*ITER_W +: ITER_W]),
      .ctl_mis_valid   (ctl_mis_valid[k]),
      .ctl_mis_iter    (ctl_mis_iter[k*ITER_W +: ITER_W]),
      .xb_ld_valid     (xb_ld_valid[k]),
      .xb_ld_addr      (xb_ld_addr[k*ADDR_W +: ADDR_W]),
      .xb_dr_valid     (xb_dr_valid[k]),
      .xb_dr_addr      (xb_dr_addr[k*ADDR_W +: ADDR_W]),
      .xb_dr_be        (xb_dr_be[k*BE_W +: BE_W]),
      .xb_dr_data      (xb_dr_data[k*DATA_W +: DATA_W]),
      .xb_dr_stamp     (xb_dr_stamp[k*STAMP_W +: STAMP_W]),
      .xb_dr_credit    (xb_dr_credit[k]),
      .xb_dr_ack       (xb_dr_ack[k]),
      .xb_rd_data      (xb_rd_data[k*DATA_W +: DATA_W]),
      .cfg_enable      (cfg_enable_q[k]),
      .cfg_mis_enable  (cfg_mis_enable_q),
      .sts_sb_overflow (sb_overflow[k]),
      .sts_lh_overflow (lh_overflow[k]),
      .clk             (clk),
      .rst_n           (tile_rst_n[k]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out        (scan_out[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );

    assign xb_ld_bank[k*3 +: 3] = xb_ld_addr[k*ADDR_W +: 3];
  end

  // tie the top chains until scan insertion
  assign scan_out[SCAN_CHAINS-1:TILE_SCAN_W] = '0;

  // route loads to the banks
  lsu_req_xbar u_req_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ld_valid      (xb_ld_valid),
    .ld_addr       (xb_ld_addr),
    .bank_valid    (bank_rd_valid),
    .bank_addr     (bank_rd_addr),
    .bank_conflict (bank_conflict)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lsu_bank u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .rd_valid    (bank_rd_valid[b]),
      .rd_addr     (bank_rd_addr[b*8 +: 8]),
      .rd_data     (bank_rd_data[b*DATA_W +: DATA_W]),
      .wr_valid    (bank_wr_valid[b]),
      .wr_addr     (bank_wr_addr[b*8 +: 8]),
      .wr_be       (bank_wr_be[b*BE_W +: BE_W]),
      .wr_data     (bank_wr_data[b*DATA_W +: DATA_W]),
      .bist_active (bist_active),
      .bist_ren    (bist_ren),
      .bist_raddr  (bist_raddr),
      .bist_wen    (bist_wen),
      .bist_waddr  (bist_waddr),
      .bist_wdata  (bist_wdata),
      .bist_wmask  (bist_wmask),
      .bist_rdata  (bist_rdata[b*2*DATA_W +: 2*DATA_W])
    );
  end

  // return bank data to the tiles
  lsu_read_xbar u_read_xbar (
    .clk       (clk),
    .ld_bank   (xb_ld_bank),
    .bank_data (bank_rd_data),
    .tile_data (xb_rd_data)
  );

  // drain the stores
  lsu_drain_switch u_drain_switch (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .hold      (bist_busy),
    .dr_valid  (xb_dr_valid),
    .dr_addr   (xb_dr_addr),
    .dr_be     (xb_dr_be),
    .dr_data   (xb_dr_data),
    .dr_stamp  (xb_dr_stamp),
    .dr_credit (xb_dr_credit),
    .dr_ack    (xb_dr_ack),
    .wr_valid  (bank_wr_valid),
    .wr_addr   (bank_wr_addr),
    .wr_be     (bank_wr_be),
    .wr_data   (bank_wr_data)
  );

endmodule
