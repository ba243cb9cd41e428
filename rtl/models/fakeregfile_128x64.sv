// Register file macro model

// The fault package shares the model's file, so the file name matches only the module.
/* verilator lint_off DECLFILENAME */
package fakeregfile_fault;

  // stuck-at-0 cell, off when fault_bit is negative
  int fault_bit = -1;
  int fault_row = 0;

endpackage
/* verilator lint_on DECLFILENAME */

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] read_word;

  // apply the stuck-at fault
  always_comb begin
    read_word = memory[raddr_in];
    if (fakeregfile_fault::fault_bit >= 0 && fakeregfile_fault::fault_bit < 64 && int'(raddr_in) == fakeregfile_fault::fault_row) begin
      read_word[fakeregfile_fault::fault_bit[5:0]] = 1'b0;
    end
  end

  // Reads and writes both update at the edge, so a read of the row written on the same
  // edge returns the old word, as the macro does.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
