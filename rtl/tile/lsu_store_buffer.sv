// Store buffer

module lsu_store_buffer
  import lsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               st_valid,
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
  output logic [DATA_W-1:0]  fwd_data,
  output logic [BE_W-1:0]    fwd_mask,
  output logic               dr_valid,
  output logic [ADDR_W-1:0]  dr_addr,
  output logic [BE_W-1:0]    dr_be,
  output logic [DATA_W-1:0]  dr_data,
  output logic [STAMP_W-1:0] dr_stamp,
  input  logic               dr_credit,
  input  logic               dr_ack,
  output logic               overflow
);

  // entry state and fields
  logic [SB_DEPTH-1:0] valid;
  logic [SB_DEPTH-1:0] committed;
  logic [SB_DEPTH-1:0] draining;
  logic [SB_DEPTH-1:0] remove;
  logic [SB_DEPTH-1:0] released;
  logic [SB_DEPTH-1:0] drain;
  logic [SB_DEPTH-1:0] write;
  logic [SB_DEPTH-1:0][BE_W-1:0] entry_match;
  logic [SB_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [SB_DEPTH-1:0][BE_W-1:0] entry_be;
  logic [SB_DEPTH-1:0][DATA_W-1:0] entry_data;
  logic [SB_DEPTH-1:0][STAMP_W-1:0] entry_stamp;

  // queue pointers
  logic [SB_DEPTH-1:0] tail;
  logic [SB_DEPTH-1:0] from_head;
  logic [SB_DEPTH-1:0] head;
  logic [SB_DEPTH-1:0] remove_before;
  logic [SB_DEPTH-1:0] squash_start;
  logic [SB_DEPTH-1:0] tail_advance;
  logic any_release;

  // store in the input register
  logic ack_q;
  logic [ITER_W-1:0] last_commit;
  logic last_commit_valid;
  logic store_keep;
  logic store_committed;
  logic tail_busy;

  // register the acknowledgment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= dr_ack;
    end
  end

  // The head is kept as a thermometer (entry index not below the head), which
  // the byte select needs as its wrap mask. The one-hot head follows from it.
  assign head[0] = from_head[0];
  assign head[SB_DEPTH-1:1] = from_head[SB_DEPTH-1:1] & ~from_head[SB_DEPTH-2:0];

  // release the oldest draining entry
  assign released = head & draining & {SB_DEPTH{ack_q}};
  assign any_release = |released;

  // advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_head <= '1;
    end else if (any_release) begin
      from_head <= head[SB_DEPTH-1] ? '1 : from_head << 1;
    end
  end

  // The squash frees a suffix of waiting entries, so the tail moves back to the
  // oldest freed entry, the one whose predecessor stays. When a full buffer is
  // freed entirely, that entry is the tail itself.
  assign remove_before = {remove[SB_DEPTH-2:0], remove[SB_DEPTH-1]};
  assign squash_start = remove & (~remove_before | tail);

  // Stores arrive in iteration order, so a store that survives the squash
  // never meets a squash that frees entries. The tail logic relies on this.
  assign store_keep = st_valid & ~(sq_valid & not_younger(sq_iter, st_iter));

  // write the store committed if not younger than this or the last commit
  assign store_committed = (cmt_valid & not_younger(st_iter, cmt_iter)) | (last_commit_valid & not_younger(st_iter, last_commit));

  // write at the tail if free or released in this cycle
  assign write = tail & (~valid | released) & {SB_DEPTH{store_keep}};
  assign tail_busy = |(tail & valid & ~released);

  // advance the tail past a write
  assign tail_advance = {write[SB_DEPTH-2:0], write[SB_DEPTH-1]} | (tail & ~write);

  // move the tail back on a squash
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= SB_DEPTH'(1);
    end else begin
      tail <= squash_start | (tail_advance & ~remove_before);
    end
  end

  // flag a store dropped on a full buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= store_keep & tail_busy;
    end
  end

  // keep the last committed tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_commit <= '0;
      last_commit_valid <= 1'b0;
    end else if (cmt_valid) begin
      last_commit <= cmt_iter;
      last_commit_valid <= 1'b1;
    end
  end

  // entries
  for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_entry
    lsu_sb_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .write           (write[entry]),
      .write_committed (store_committed),
      .st_addr         (st_addr),
      .st_be           (st_be),
      .st_data         (st_data),
      .st_iter         (st_iter),
      .st_stamp        (st_stamp),
      .ld_valid        (ld_valid),
      .ld_addr         (ld_addr),
      .ld_iter         (ld_iter),
      .cmt_valid       (cmt_valid),
      .cmt_iter        (cmt_iter),
      .sq_valid        (sq_valid),
      .sq_iter         (sq_iter),
      .drain           (drain[entry]),
      .released        (released[entry]),
      .valid           (valid[entry]),
      .committed       (committed[entry]),
      .draining        (draining[entry]),
      .remove          (remove[entry]),
      .match           (entry_match[entry]),
      .addr            (entry_addr[entry]),
      .be              (entry_be[entry]),
      .data            (entry_data[entry]),
      .stamp           (entry_stamp[entry])
    );
  end

  // byte lanes of the select
  for (genvar lane = 0; lane < BE_W; lane++) begin : g_lane
    logic [SB_DEPTH-1:0] lane_match;
    logic [SB_DEPTH-1:0][7:0] lane_data;

    for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_entry
      assign lane_match[entry] = entry_match[entry][lane];
      assign lane_data[entry] = entry_data[entry][lane*8 +: 8];
    end

    lsu_sb_select u_select (
      .clk       (clk),
      .rst_n     (rst_n),
      .match     (lane_match),
      .from_head (from_head),
      .data      (lane_data),
      .fwd_data  (fwd_data[lane*8 +: 8]),
      .fwd_mask  (fwd_mask[lane])
    );
  end

  // drain
  lsu_sb_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .committed   (committed),
    .draining    (draining),
    .entry_addr  (entry_addr),
    .entry_be    (entry_be),
    .entry_data  (entry_data),
    .entry_stamp (entry_stamp),
    .dr_credit   (dr_credit),
    .drain       (drain),
    .dr_valid    (dr_valid),
    .dr_addr     (dr_addr),
    .dr_be       (dr_be),
    .dr_data     (dr_data),
    .dr_stamp    (dr_stamp)
  );

endmodule
