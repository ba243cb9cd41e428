// Store buffer entry

module lsu_sb_entry
  import lsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic               write_committed,
  input  logic [ADDR_W-1:0]  st_addr,
  input  logic [BE_W-1:0]    st_be,
  input  logic [DATA_W-1:0]  st_data,
  input  logic [ITER_W-1:0]  st_iter,
  input  logic [STAMP_W-1:0] st_stamp,
  input  logic               ld_valid,
  input  logic [ADDR_W-1:0]  ld_addr,
  input  logic [ITER_W-1:0]  ld_iter,
  input  logic               cmt_valid,
  input  logic [ITER_W-1:0]  cmt_iter,
  input  logic               sq_valid,
  input  logic [ITER_W-1:0]  sq_iter,
  input  logic               drain,
  input  logic               released,
  output logic               valid,
  output logic               committed,
  output logic               draining,
  output logic               remove,
  output logic [BE_W-1:0]    match,
  output logic [ADDR_W-1:0]  addr,
  output logic [BE_W-1:0]    be,
  output logic [DATA_W-1:0]  data,
  output logic [STAMP_W-1:0] stamp
);

  logic gated_clk;
  logic [ITER_W-1:0] iter;
  logic [ITER_W-1:0] load_distance;
  logic commit_hit;
  logic keep;
  logic older;
  logic hit;

  // gate the entry write
  lsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The fields have no reset. Nothing reads them before the first write, because
  // the match needs the valid bit and the drain needs the committed bit.
  always_ff @(posedge gated_clk) begin
    addr <= st_addr;
    be <= st_be;
    data <= st_data;
    iter <= st_iter;
    stamp <= st_stamp;
  end

  // delete a waiting store not older than the squash
  assign remove = sq_valid & valid & ~committed & not_younger(sq_iter, iter);

  // commit a store not younger than the commit
  assign commit_hit = cmt_valid & not_younger(iter, cmt_iter);

  // keep the entry unless released or squashed
  assign keep = valid & ~released & ~remove;

  // The committed bit stays set while the entry drains, so a committed or
  // draining entry counts as older than every load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      committed <= 1'b0;
      draining <= 1'b0;
    end else begin
      valid <= write | keep;
      committed <= write ? write_committed : keep & (committed | commit_hit);
      draining <= (draining & ~released) | drain;
    end
  end

  // match an older store of the same word
  assign load_distance = ld_iter - iter;
  assign older = committed | (~load_distance[ITER_W-1] & (ld_iter != iter));
  assign hit = ld_valid & valid & ~released & (addr == ld_addr) & older;

  // register the match per byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= be & {BE_W{hit}};
    end
  end

endmodule
