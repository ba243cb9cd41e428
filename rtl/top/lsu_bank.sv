// Memory bank

module lsu_bank
  import lsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // read request from the request crossbar, word address within the bank
  input  logic              rd_valid,
  input  logic [7:0]        rd_addr,
  output logic [DATA_W-1:0] rd_data,

  // granted drain from the drain switch
  input  logic              wr_valid,
  input  logic [7:0]        wr_addr,
  input  logic [BE_W-1:0]   wr_be,
  input  logic [DATA_W-1:0] wr_data,

  // BIST access to both macros
  input  logic              bist_active,
  input  logic              bist_ren,
  input  logic [6:0]        bist_raddr,
  input  logic              bist_wen,
  input  logic [6:0]        bist_waddr,
  input  logic [DATA_W-1:0] bist_wdata,
  input  logic [DATA_W-1:0] bist_wmask,
  output logic [2*DATA_W-1:0] bist_rdata
);

  // read address register
  logic rd_valid_q;
  logic [7:0] rd_addr_q;

  // upper macro select, one cycle behind the read address
  logic rd_upper_q;

  // write register
  logic wr_valid_q;
  logic [7:0] wr_addr_q;
  logic [BE_W-1:0] wr_be_q;
  logic [DATA_W-1:0] wr_data_q;
  logic [DATA_W-1:0] wr_mask;

  // macro pins, index 0 lower and 1 upper
  logic [1:0] macro_ren;
  logic [6:0] macro_raddr;
  logic [1:0] macro_wen;
  logic [6:0] macro_waddr;
  logic [DATA_W-1:0] macro_wdata;
  logic [DATA_W-1:0] macro_wmask;
  logic [DATA_W-1:0] macro_rdata [2];

  // capture the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
  end

  // delay the macro select
  always_ff @(posedge clk) begin
    rd_upper_q <= rd_addr_q[7];
  end

  // register the selected macro's word
  always_ff @(posedge clk) begin
    rd_data <= rd_upper_q ? macro_rdata[1] : macro_rdata[0];
  end

  // capture the granted drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= wr_addr;
    wr_be_q <= wr_be;
    wr_data_q <= wr_data;
  end

  // expand byte enables to the bit mask
  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      wr_mask[b*8 +: 8] = {8{wr_be_q[b]}};
    end
  end

  // select BIST or functional pins
  always_comb begin
    if (bist_active) begin
      macro_ren = {2{bist_ren}};
      macro_raddr = bist_raddr;
      macro_wen = {2{bist_wen}};
      macro_waddr = bist_waddr;
      macro_wdata = bist_wdata;
      macro_wmask = bist_wmask;
    end else begin
      macro_ren = {rd_valid_q & rd_addr_q[7], rd_valid_q & ~rd_addr_q[7]};
      macro_raddr = rd_addr_q[6:0];
      macro_wen = {wr_valid_q & wr_addr_q[7], wr_valid_q & ~wr_addr_q[7]};
      macro_waddr = wr_addr_q[6:0];
      macro_wdata = wr_data_q;
      macro_wmask = wr_mask;
    end
  end

  // lower and upper macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    lsu_sram_128x64 u_sram (
      .clk          (clk),
      .read_enable  (macro_ren[m]),
      .read_addr    (macro_raddr),
      .read_data    (macro_rdata[m]),
      .write_enable (macro_wen[m]),
      .write_addr   (macro_waddr),
      .write_data   (macro_wdata),
      .write_mask   (macro_wmask)
    );
  end

  // raw words for the BIST compare
  assign bist_rdata = {macro_rdata[1], macro_rdata[0]};

endmodule
