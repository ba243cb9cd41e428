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

  // entry storage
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
  logic [SLOTS-1:0] write;
  logic [SLOTS-1:0] record;
  logic spare;
  logic released;
  logic load_record;

  // load and store in the input registers
  logic [ITER_W-1:0] load_squash_distance;
  logic [ITER_W-1:0] store_squash_distance;
  logic load_accept;
  logic store_check;

  // check candidates, entries then the load in the input register
  logic [CANDIDATES-1:0] hit;
  logic [DISTANCE_W-1:0] distance [CANDIDATES];

  // check registers
  logic [CANDIDATES-1:0] hit_q;
  logic [DISTANCE_W-1:0] distance_q [CANDIDATES];
  logic [ITER_W-1:0] store_iter_q;

  // drop squashed accesses in the input registers
  assign load_squash_distance = ld_iter - sq_iter;
  assign store_squash_distance = st_iter - sq_iter;
  assign load_accept = ld_valid & ~(sq_valid & ~load_squash_distance[ITER_W-1]);
  assign store_check = mis_enable & st_valid & ~(sq_valid & ~store_squash_distance[ITER_W-1]);

  // compare every entry
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic [ITER_W-1:0] commit_distance;
    logic [ITER_W-1:0] squash_distance;
    logic [ITER_W-1:0] store_distance;
    logic gated_clk;
    logic [ADDR_W-1:0] addr;
    logic [BE_W-1:0] be;
    logic [ITER_W-1:0] iter;

    // retire tags not younger than the commit
    assign commit_distance = cmt_iter - entry_iter[i];
    assign retire[i] = cmt_valid & ~commit_distance[ITER_W-1];

    // delete tags not older than the squash
    assign squash_distance = entry_iter[i] - sq_iter;
    assign remove[i] = sq_valid & ~squash_distance[ITER_W-1];

    // hit on a younger overlapping load
    assign store_distance = entry_iter[i] - st_iter;
    assign distance[i] = store_distance[DISTANCE_W-1:0];
    assign hit[i] = store_check
                  & entry_valid[i]
                  & ~remove[i]
                  & (entry_addr[i] == st_addr)
                  & (|(entry_be[i] & st_be))
                  & ~store_distance[ITER_W-1]
                  & (|store_distance);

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

  // record the load while fewer than LH_DEPTH stay valid
  assign spare = |(free & free_below[LEVELS]);
  assign released = |(entry_valid & (retire | remove));
  assign load_record = load_accept & (spare | released);
  assign record = pick & {SLOTS{load_record}};

  // update entry valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire & ~remove) | record;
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
                       & load_accept
                       & (ld_addr == st_addr)
                       & (|(ld_be & st_be))
                       & ~load_distance[ITER_W-1]
                       & (|load_distance);

  // register hits and distances
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  always_ff @(posedge clk) begin
    distance_q <= distance;
    store_iter_q <= st_iter;
  end

  // report the oldest hit
  lsu_lh_oldest #(
    .CANDIDATES (CANDIDATES)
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
