// Load history

module lsu_load_history
  import lsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ld_valid,
  input  logic [ADDR_W-1:0] ld_addr,
  input  logic [BE_W-1:0]   ld_be,
  input  logic [ITER_W-1:0] ld_iter,
  input  logic              st_valid,
  input  logic [ADDR_W-1:0] st_addr,
  input  logic [BE_W-1:0]   st_be,
  input  logic [ITER_W-1:0] st_iter,
  input  logic              cmt_valid,
  input  logic [ITER_W-1:0] cmt_iter,
  input  logic              sq_valid,
  input  logic [ITER_W-1:0] sq_iter,
  input  logic              mis_enable,
  output logic              mis_valid,
  output logic [ITER_W-1:0] mis_iter,
  output logic              overflow
);

  // One slot beyond the depth keeps a slot free at the start of every cycle, so the
  // write slot is chosen before commit and squash arrive. At most LH_DEPTH are valid.
  localparam int SLOTS = LH_DEPTH + 1;
  localparam int LEVELS = $clog2(SLOTS);
  localparam int CANDIDATES = SLOTS + 1;
  localparam int DISTANCE_W = ITER_W - 1;
  localparam int LOW_W = 4;

  // entry storage
  logic [SLOTS-1:0] recorded;
  logic [SLOTS-1:0] entry_valid;
  logic [ADDR_W-1:0] entry_addr [SLOTS];
  logic [BE_W-1:0] entry_be [SLOTS];
  logic [ITER_W-1:0] entry_iter [SLOTS];

  // per-entry commit, squash and allocation
  logic [SLOTS-1:0] retire;
  logic [SLOTS-1:0] remove;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] free_below [LEVELS+1];
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pick_q;
  logic [SLOTS-1:0] write;
  logic spare;
  logic released;

  // load and store in the input registers
  logic load_accept;
  logic store_check;
  logic store_squashed;

  // check candidates, entries then the load in the input register
  logic [CANDIDATES-1:0] hit;
  logic [DISTANCE_W-1:0] distance [CANDIDATES];

  // check registers
  logic [CANDIDATES-1:0] hit_q;
  logic [DISTANCE_W-1:0] distance_q [CANDIDATES];
  logic [ITER_W-1:0] store_iter_q;

  // drop squashed accesses in the input registers
  assign load_accept = ld_valid & ~(sq_valid & not_younger(sq_iter, ld_iter));
  assign store_check = mis_enable & st_valid;
  assign store_squashed = sq_valid & not_younger(sq_iter, st_iter);

  // compare every entry
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic [ITER_W-1:0] store_distance;
    logic gated_clk;
    logic [ADDR_W-1:0] addr;
    logic [BE_W-1:0] be;
    logic [ITER_W-1:0] iter;

    // retire tags not younger than the commit
    assign retire[i] = cmt_valid & not_younger(entry_iter[i], cmt_iter);

    // delete tags not older than the squash
    assign remove[i] = sq_valid & not_younger(sq_iter, entry_iter[i]);

    // hit on a younger overlapping load
    assign store_distance = entry_iter[i] - st_iter;
    assign distance[i] = store_distance[DISTANCE_W-1:0];
    assign hit[i] = store_check
                  & entry_valid[i]
                  & (entry_addr[i] == st_addr)
                  & (|(entry_be[i] & st_be))
                  & ~store_distance[ITER_W-1]
                  & (|store_distance)
                  & ~(remove[i] | store_squashed);

    // gate the entry write
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= ld_addr;
      be <= ld_be;
      iter <= ld_iter;
    end

    assign entry_addr[i] = addr;
    assign entry_be[i] = be;
    assign entry_iter[i] = iter;
  end

  // find the lowest free slot with a log-depth prefix
  assign free = ~entry_valid;
  assign free_below[0] = free << 1;
  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign free_below[level+1] = free_below[level] | (free_below[level] << (1 << level));
  end
  assign pick = free & ~free_below[LEVELS];

  // Write the fields of every presented load, squashed or not, so the clock gate
  // enables see no commit or squash. A slot written without its valid bit stays free.
  assign write = pick & {SLOTS{ld_valid}};

  // find whether a slot stays spare or is released
  assign spare = |(free & free_below[LEVELS]);
  assign released = |(entry_valid & (retire | remove));

  // The valid bits take every accepted load into the picked slot. If the history
  // had no room, the overflow pulse clears that slot again in the next cycle. This
  // keeps the OR over all entries, which waits for commit and squash, off the
  // valid bits.
  assign entry_valid = recorded & ~(pick_q & {SLOTS{overflow}});

  // update entry valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recorded <= '0;
      pick_q <= '0;
    end else begin
      recorded <= (entry_valid & ~retire & ~remove) | (pick & {SLOTS{load_accept}});
      pick_q <= pick;
    end
  end

  // flag a load dropped on a full history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= load_accept & ~spare & ~released;
    end
  end

  // compare the load in the input register
  logic [ITER_W-1:0] load_distance;

  assign load_distance = ld_iter - st_iter;
  assign distance[SLOTS] = load_distance[DISTANCE_W-1:0];
  assign hit[SLOTS] = store_check
                       & (ld_addr == st_addr)
                       & (|(ld_be & st_be))
                       & ~load_distance[ITER_W-1]
                       & (|load_distance)
                       & load_accept
                       & ~store_squashed;

  // register hits and distances
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  // Copy element by element, since Icarus rejects a whole unpacked-array assignment.
  always_ff @(posedge clk) begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      distance_q[candidate] <= distance[candidate];
    end
    store_iter_q <= st_iter;
  end

  // report the oldest hit
  lsu_lh_oldest #(
    .CANDIDATES (CANDIDATES),
    .LOW_W      (LOW_W)
  ) u_oldest (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit       (hit_q),
    .distance  (distance_q),
    .base_iter (store_iter_q),
    .mis_valid (mis_valid),
    .mis_iter  (mis_iter)
  );

endmodule
