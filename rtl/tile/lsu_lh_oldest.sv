// Oldest misspeculated load

module lsu_lh_oldest
  import lsu_pkg::*;
#(
  parameter int CANDIDATES = LH_DEPTH + 2,
  parameter int LOW_W = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CANDIDATES-1:0] hit,
  input  logic [ITER_W-2:0]     distance [CANDIDATES],
  input  logic [ITER_W-1:0]     base_iter,
  output logic                  mis_valid,
  output logic [ITER_W-1:0]     mis_iter
);

  localparam int HIGH_W = ITER_W - 1 - LOW_W;
  localparam int GROUPS = 1 << HIGH_W;
  localparam int LOWS = 1 << LOW_W;

  // The smallest distance is found in two radix steps, upper bits first, because a
  // comparator tree over all candidates would be about twice as deep.
  logic [GROUPS-1:0] group [CANDIDATES];
  logic [GROUPS-1:0] group_present;
  logic [GROUPS-1:0] group_first;
  logic [CANDIDATES-1:0] in_group;
  logic [CANDIDATES-1:0] low_is [LOWS-1];
  logic [LOWS-2:0] low_present;
  logic any_hit;

  // tag sums, ready before the search ends
  logic [LOW_W:0] low_sum [LOWS];
  logic [ITER_W-LOW_W-1:0] high_sum [GROUPS];
  logic [ITER_W-LOW_W-1:0] high_sum_carry [GROUPS];
  logic [ITER_W-LOW_W-1:0] high_iter;
  logic [ITER_W-LOW_W-1:0] high_iter_carry;
  logic [LOW_W:0] low_choice [2*LOWS-1:1];
  logic [ITER_W-1:0] oldest_iter;

  // decode the upper bits of each hit
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      group[i] = (GROUPS'(1) << distance[i][ITER_W-2:LOW_W]) & {GROUPS{hit[i]}};
    end
  end

  // mark occupied upper groups
  always_comb begin
    group_present = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      group_present |= group[i];
    end
  end

  assign any_hit = |group_present;

  // take the lowest group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_present[g] & ~|(group_present & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  // keep candidates of that group
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      in_group[i] = |(group[i] & group_first);
    end
  end

  // decode the lower bits
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int k = 0; k < LOWS - 1; k++) begin
        low_is[k][i] = distance[i][LOW_W-1:0] == LOW_W'(k);
      end
    end
  end

  // Mark occupied lower values. The highest value needs no flag, because the
  // search takes it when no lower value is present.
  always_comb begin
    for (int k = 0; k < LOWS - 1; k++) begin
      low_present[k] = |(in_group & low_is[k]);
    end
  end

  // Add the store tag to every possible distance ahead of the search, so the
  // found distance only selects a sum. The lower sum carries into the upper one.
  always_comb begin
    for (int k = 0; k < LOWS; k++) begin
      low_sum[k] = {1'b0, base_iter[LOW_W-1:0]} + (LOW_W + 1)'(k);
    end
    for (int g = 0; g < GROUPS; g++) begin
      high_sum[g] = base_iter[ITER_W-1:LOW_W] + (ITER_W - LOW_W)'(g);
      high_sum_carry[g] = base_iter[ITER_W-1:LOW_W] + (ITER_W - LOW_W)'(g + 1);
    end
  end

  // select the sums of the smallest distance
  always_comb begin
    high_iter = '0;
    high_iter_carry = '0;
    for (int g = 0; g < GROUPS; g++) begin
      high_iter |= high_sum[g] & {(ITER_W - LOW_W){group_first[g]}};
      high_iter_carry |= high_sum_carry[g] & {(ITER_W - LOW_W){group_first[g]}};
    end
  end

  // Take the sum of the lowest present value with a tree of 2:1 muxes, numbered
  // as a heap with value k at leaf LOWS+k. Each mux keeps its lower half if that
  // half holds a present value.
  for (genvar k = 0; k < LOWS; k++) begin : g_low_leaf
    assign low_choice[LOWS+k] = low_sum[k];
  end

  for (genvar node = 1; node < LOWS; node++) begin : g_low_node
    localparam int DEPTH = $clog2(node + 1) - 1;
    localparam int FIRST = (node - (1 << DEPTH)) * (LOWS >> DEPTH);
    localparam int HALF = LOWS >> (DEPTH + 1);

    assign low_choice[node] = (|low_present[FIRST +: HALF]) ? low_choice[2*node] : low_choice[2*node+1];
  end

  assign oldest_iter = {low_choice[1][LOW_W] ? high_iter_carry : high_iter, low_choice[1][LOW_W-1:0]};

  // register the report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mis_valid <= 1'b0;
    end else begin
      mis_valid <= any_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mis_iter <= '0;
    end else if (any_hit) begin
      mis_iter <= oldest_iter;
    end
  end

endmodule
