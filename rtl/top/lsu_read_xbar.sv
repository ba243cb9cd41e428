// Read data crossbar

module lsu_read_xbar
  import lsu_pkg::*;
(
  input  logic                      clk,
  input  logic [COLUMNS*3-1:0]      ld_bank,
  input  logic [BANKS*DATA_W-1:0]   bank_data,
  output logic [COLUMNS*DATA_W-1:0] tile_data
);

  // bank request register, macro and bank output register
  localparam int BANK_STAGES = 3;

  logic [2:0] bank_delay [COLUMNS][BANK_STAGES];

  // delay each column's bank field
  always_ff @(posedge clk) begin
    for (int k = 0; k < COLUMNS; k++) begin
      bank_delay[k][0] <= ld_bank[k*3 +: 3];
      for (int stage = 1; stage < BANK_STAGES; stage++) begin
        bank_delay[k][stage] <= bank_delay[k][stage-1];
      end
    end
  end

  // register the selected bank at each tile
  always_ff @(posedge clk) begin
    for (int k = 0; k < COLUMNS; k++) begin
      tile_data[k*DATA_W +: DATA_W] <= bank_data[bank_delay[k][BANK_STAGES-1]*DATA_W +: DATA_W];
    end
  end

endmodule
