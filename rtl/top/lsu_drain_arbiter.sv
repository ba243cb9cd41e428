// Drain arbiters of all banks

module lsu_drain_arbiter
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hold,
  input  logic [COLUMNS-1:0]         head_valid,
  input  logic [COLUMNS*3-1:0]       head_bank,
  input  logic [COLUMNS*STAMP_W-1:0] head_stamp,
  output logic [COLUMNS-1:0]         bank_grant [BANKS],
  output logic [COLUMNS-1:0]         pop
);

  logic [STAMP_W-1:0] stamp_difference [COLUMNS][COLUMNS];
  logic [COLUMNS-1:0] older [COLUMNS];
  logic [COLUMNS-1:0] same_bank [COLUMNS];
  logic [COLUMNS-1:0] beaten;
  logic [COLUMNS-1:0] request [BANKS];
  logic [COLUMNS-1:0] oldest [BANKS];
  logic [COLUMNS-1:0] choice [BANKS];
  logic [COLUMNS-1:0] above_pointer [BANKS];
  logic [COLUMNS-1:0] choice_above [BANKS];
  logic [COLUMNS-1:0] round_robin_mask [BANKS];

  // compare every pair of heads once for all banks
  always_comb begin
    for (int i = 0; i < COLUMNS; i++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        stamp_difference[i][j] = head_stamp[j*STAMP_W +: STAMP_W] - head_stamp[i*STAMP_W +: STAMP_W];
        older[i][j] = stamp_difference[i][j] != '0 && !stamp_difference[i][j][STAMP_W-1];
        same_bank[i][j] = head_bank[i*3 +: 3] == head_bank[j*3 +: 3];
      end
    end
  end

  // drop every head that an older head to its bank beats
  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      beaten[k] = 1'b0;
      for (int j = 0; j < COLUMNS; j++) begin
        beaten[k] = beaten[k] | (head_valid[j] & same_bank[j][k] & older[j][k]);
      end
    end
  end

  // Stamps more than 31 apart can compare older in a ring, so a bank whose heads all
  // lose falls back to round robin over every head rather than granting none.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        request[b][k] = !hold && head_valid[k] && head_bank[k*3 +: 3] == 3'(b);
      end
      oldest[b] = request[b] & ~beaten;
      choice[b] = oldest[b] != '0 ? oldest[b] : request[b];
    end
  end

  // grant round robin among the remaining heads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      choice_above[b] = choice[b] & above_pointer[b];
      if (choice_above[b] != '0) begin
        bank_grant[b] = choice_above[b] & (~choice_above[b] + COLUMNS'(1));
      end else begin
        bank_grant[b] = choice[b] & (~choice[b] + COLUMNS'(1));
      end
      round_robin_mask[b] = ~((bank_grant[b] << 1) - COLUMNS'(1));
    end
  end

  // pop every granted head
  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop = pop | bank_grant[b];
    end
  end

  // move each pointer past its grant
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        above_pointer[b] <= '0;
      end else if (bank_grant[b] != '0) begin
        above_pointer[b] <= round_robin_mask[b];
      end
    end
  end

endmodule
