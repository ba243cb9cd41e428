// Load-store tile

module lsu_tile
  import lsu_pkg::*;
(
  // west edge
  input  logic              col_ld_valid,
  input  logic [ADDR_W-1:0] col_ld_addr,
  input  logic [BE_W-1:0]   col_ld_be,
  input  logic [ITER_W-1:0] col_ld_iter,
  input  logic              col_st_valid,
  input  logic [ADDR_W-1:0] col_st_addr,
  input  logic [BE_W-1:0]   col_st_be,
  input  logic [DATA_W-1:0] col_st_data,
  input  logic [ITER_W-1:0] col_st_iter,
  output logic              col_rd_valid,
  output logic [DATA_W-1:0] col_rd_data,
  input  logic              ctl_cmt_valid,
  input  logic [ITER_W-1:0] ctl_cmt_iter,
  input  logic              ctl_sq_valid,
  input  logic [ITER_W-1:0] ctl_sq_iter,
  output logic              ctl_mis_valid,
  output logic [ITER_W-1:0] ctl_mis_iter,

  // east edge
  output logic               xb_ld_valid,
  output logic [ADDR_W-1:0]  xb_ld_addr,
  output logic               xb_dr_valid,
  output logic [ADDR_W-1:0]  xb_dr_addr,
  output logic [BE_W-1:0]    xb_dr_be,
  output logic [DATA_W-1:0]  xb_dr_data,
  output logic [STAMP_W-1:0] xb_dr_stamp,
  input  logic               xb_dr_credit,
  input  logic               xb_dr_ack,
  input  logic [DATA_W-1:0]  xb_rd_data,
  input  logic               cfg_enable,
  input  logic               cfg_mis_enable,
  output logic               sts_sb_overflow,
  output logic               sts_lh_overflow,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // Scan chains are stitched after placement, so scan_in has no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // load input register
  logic ld_valid_q;
  logic [ADDR_W-1:0] ld_addr_q;
  logic [BE_W-1:0] ld_be_q;
  logic [ITER_W-1:0] ld_iter_q;

  // store input register
  logic st_valid_q;
  logic [ADDR_W-1:0] st_addr_q;
  logic [BE_W-1:0] st_be_q;
  logic [DATA_W-1:0] st_data_q;
  logic [ITER_W-1:0] st_iter_q;
  logic [STAMP_W-1:0] st_stamp_q;

  // arrival stamp
  logic [STAMP_W-1:0] stamp;

  // forwarded bytes from the select register
  logic [DATA_W-1:0] fwd_data;
  logic [BE_W-1:0] fwd_mask;

  // count cycles for the arrival stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + STAMP_W'(1);
    end
  end

  // capture the load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= col_ld_valid & cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    ld_addr_q <= col_ld_addr;
    ld_be_q <= col_ld_be;
    ld_iter_q <= col_ld_iter;
  end

  // capture the store with its stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid_q <= 1'b0;
    end else begin
      st_valid_q <= col_st_valid & cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    st_addr_q <= col_st_addr;
    st_be_q <= col_st_be;
    st_data_q <= col_st_data;
    st_iter_q <= col_st_iter;
    st_stamp_q <= stamp;
  end

  // Squashed loads still go to the bank and return data, so the request register
  // takes every load in the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_ld_valid <= 1'b0;
    end else begin
      xb_ld_valid <= ld_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    xb_ld_addr <= ld_addr_q;
  end

  // store buffer
  lsu_store_buffer u_store_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .st_valid  (st_valid_q),
    .st_addr   (st_addr_q),
    .st_be     (st_be_q),
    .st_data   (st_data_q),
    .st_iter   (st_iter_q),
    .st_stamp  (st_stamp_q),
    .ld_valid  (ld_valid_q),
    .ld_addr   (ld_addr_q),
    .ld_iter   (ld_iter_q),
    .cmt_valid (ctl_cmt_valid),
    .cmt_iter  (ctl_cmt_iter),
    .sq_valid  (ctl_sq_valid),
    .sq_iter   (ctl_sq_iter),
    .fwd_data  (fwd_data),
    .fwd_mask  (fwd_mask),
    .dr_valid  (xb_dr_valid),
    .dr_addr   (xb_dr_addr),
    .dr_be     (xb_dr_be),
    .dr_data   (xb_dr_data),
    .dr_stamp  (xb_dr_stamp),
    .dr_credit (xb_dr_credit),
    .dr_ack    (xb_dr_ack),
    .overflow  (sts_sb_overflow)
  );

  // load history
  lsu_load_history u_load_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ld_valid   (ld_valid_q),
    .ld_addr    (ld_addr_q),
    .ld_be      (ld_be_q),
    .ld_iter    (ld_iter_q),
    .st_valid   (st_valid_q),
    .st_addr    (st_addr_q),
    .st_be      (st_be_q),
    .st_iter    (st_iter_q),
    .cmt_valid  (ctl_cmt_valid),
    .cmt_iter   (ctl_cmt_iter),
    .sq_valid   (ctl_sq_valid),
    .sq_iter    (ctl_sq_iter),
    .mis_enable (cfg_mis_enable),
    .mis_valid  (ctl_mis_valid),
    .mis_iter   (ctl_mis_iter),
    .overflow   (sts_lh_overflow)
  );

  // return pipeline
  lsu_return_pipe u_return_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (xb_ld_valid),
    .fwd_data  (fwd_data),
    .fwd_mask  (fwd_mask),
    .bank_data (xb_rd_data),
    .rd_valid  (col_rd_valid),
    .rd_data   (col_rd_data)
  );

  // tie off scan outputs
  assign scan_out = '0;

endmodule
