// Oldest misspeculated load

module lsu_lh_oldest
  import lsu_pkg::*;
#(
  parameter int CANDIDATES = LH_DEPTH + 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CANDIDATES-1:0] hit,
  input  logic [ITER_W-2:0]     distance [CANDIDATES],
  input  logic [ITER_W-1:0]     base_iter,
  output logic                  mis_valid,
  output logic [ITER_W-1:0]     mis_iter
);

  localparam int DISTANCE_W = ITER_W - 1;
  localparam int LOW_W = 4;
  localparam int HIGH_W = DISTANCE_W - LOW_W;
  localparam int GROUPS = 1 << HIGH_W;
  localparam int LOWS = 1 << LOW_W;

  // The smallest distance is found in two radix steps, upper bits first, because a
  // comparator tree over all candidates would be about twice as deep.
  logic [GROUPS-1:0] group_present;
  logic [GROUPS-1:0] group_first;
  logic [CANDIDATES-1:0] in_group;
  logic [LOWS-1:0] low_present;
  logic [LOWS-1:0] low_first;
  logic [HIGH_W-1:0] min_high;
  logic [LOW_W-1:0] min_low;
  logic [ITER_W-1:0] oldest_iter;

  // decode the distances
  logic [CANDIDATES-1:0] high_is [GROUPS];
  logic [CANDIDATES-1:0] low_is [LOWS];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        high_is[g][i] = distance[i][DISTANCE_W-1:LOW_W] == HIGH_W'(g);
      end
      for (int k = 0; k < LOWS; k++) begin
        low_is[k][i] = distance[i][LOW_W-1:0] == LOW_W'(k);
      end
    end
  end

  // mark occupied upper groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_present[g] = |(hit & high_is[g]);
    end
  end

  // take the lowest group
  always_comb begin
    group_first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_present[g] & ~|(group_present & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  // keep candidates of that group
  always_comb begin
    in_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      in_group |= high_is[g] & {CANDIDATES{group_first[g]}};
    end
    in_group &= hit;
  end

  // mark occupied lower values
  always_comb begin
    for (int k = 0; k < LOWS; k++) begin
      low_present[k] = |(in_group & low_is[k]);
    end
  end

  // take the lowest value
  always_comb begin
    low_first = '0;
    for (int k = 0; k < LOWS; k++) begin
      low_first[k] = low_present[k] & ~|(low_present & ((LOWS'(1) << k) - LOWS'(1)));
    end
  end

  // encode the smallest distance
  always_comb begin
    min_high = '0;
    for (int g = 0; g < GROUPS; g++) begin
      min_high |= group_first[g] ? HIGH_W'(g) : '0;
    end
  end

  always_comb begin
    min_low = '0;
    for (int k = 0; k < LOWS; k++) begin
      min_low |= low_first[k] ? LOW_W'(k) : '0;
    end
  end

  assign oldest_iter = base_iter + ITER_W'({min_high, min_low});

  // register the report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mis_valid <= 1'b0;
    end else begin
      mis_valid <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mis_iter <= '0;
    end else if (|hit) begin
      mis_iter <= oldest_iter;
    end
  end

endmodule
