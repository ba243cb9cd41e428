// Configuration and status registers

module lsu_regfile
  import lsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hs_rst_n,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               reg_error,
  output logic [COLUMNS-1:0] tile_enable,
  output logic               mis_enable,
  output logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic [15:0]        bist_fail_macro,
  input  logic [COLUMNS-1:0] sb_overflow,
  input  logic [COLUMNS-1:0] lh_overflow,
  input  logic [BANKS-1:0]   bank_conflict
);

  // request in clk
  logic request_seen;
  logic access;

  // decode
  logic mapped;
  logic write_ctrl;
  logic write_status;
  logic write_bist_ctrl;
  logic [31:0] read_data;

  // sticky status
  logic [23:0] status;
  logic [23:0] status_set;
  logic [23:0] status_clear;

  // write bits that no register holds
  logic [7:0] unused_wdata;

  assign unused_wdata = reg_wdata[31:24];

  // synchronise the request
  lsu_sync u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request_seen)
  );

  // Serve each request once, in the first cycle it is seen. The address and data
  // from pclk have been stable for at least two clk edges by then.
  assign access = hs_rst_n & request_seen & ~reg_ack;

  // acknowledge follows the request
  always_ff @(posedge clk) begin
    if (!hs_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request_seen;
    end
  end

  // read the addressed register
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (reg_addr)
      REG_ID: begin
        read_data = ID_VALUE;
      end
      REG_CTRL: begin
        read_data[7:0] = tile_enable;
        read_data[8] = mis_enable;
      end
      REG_STATUS: begin
        read_data[23:0] = status;
      end
      REG_BIST_CTRL: begin
        read_data[0] = bist_busy;
      end
      REG_BIST_STATUS: begin
        read_data[0] = bist_done;
        read_data[1] = bist_fail;
        read_data[31:16] = bist_fail_macro;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Hold the answer until the next access. It has no reset, so that a handshake
  // reset never changes it while the pclk side may be sampling it.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_data;
      reg_error <= ~mapped;
    end
  end

  // decode the writes
  assign write_ctrl = access & reg_write & (reg_addr == REG_CTRL);
  assign write_status = access & reg_write & (reg_addr == REG_STATUS);
  assign write_bist_ctrl = access & reg_write & (reg_addr == REG_BIST_CTRL);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= '1;
      mis_enable <= 1'b1;
    end else if (write_ctrl) begin
      tile_enable <= reg_wdata[7:0];
      mis_enable <= reg_wdata[8];
    end
  end

  // A flag set in the cycle of a clearing write stays set, so no event is lost.
  assign status_set = {bank_conflict, lh_overflow, sb_overflow};
  assign status_clear = write_status ? reg_wdata[23:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // start the self-test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_bist_ctrl & reg_wdata[0] & ~bist_busy;
    end
  end

endmodule
