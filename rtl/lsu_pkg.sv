// Tourmalet-LSU shared constants

package lsu_pkg;

  // tile sizes
  // A store holds its slot for K + 7 stores at a commit distance of K, and the interface's
  // live-load bound (Controller rules, rule 7) allows K = 32 (specification, Store buffer depth).
  localparam int SB_DEPTH = 39;
  localparam int LH_DEPTH = 32;
  localparam int CREDITS = 8;

  // access fields
  localparam int ADDR_W = 11;
  localparam int DATA_W = 64;
  localparam int BE_W = 8;
  localparam int ITER_W = 8;
  localparam int STAMP_W = 6;

  // top organisation
  localparam int COLUMNS = 8;
  localparam int BANKS = 8;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 40;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00C;
  localparam logic [11:0] REG_BIST_STATUS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h544C_0001;

  // A tag is not younger than the reference when (reference - tag) mod 256 is below
  // 128. Commit and squash tags arrive late in the cycle, so the difference is split
  // in two halves. Both upper results are formed at once, and the borrow of the lower
  // half picks one.
  function automatic logic not_younger(input logic [ITER_W-1:0] tag, input logic [ITER_W-1:0] reference);
    logic [ITER_W/2-1:0] upper;
    logic [ITER_W/2-1:0] upper_borrow;
    logic lower_borrow;

    // subtract the halves
    lower_borrow = reference[ITER_W/2-1:0] < tag[ITER_W/2-1:0];
    upper = reference[ITER_W-1:ITER_W/2] - tag[ITER_W-1:ITER_W/2];
    upper_borrow = reference[ITER_W-1:ITER_W/2] - tag[ITER_W-1:ITER_W/2] - (ITER_W/2)'(1);

    // take the sign of the difference
    return lower_borrow ? ~upper_borrow[ITER_W/2-1] : ~upper[ITER_W/2-1];
  endfunction

endpackage
