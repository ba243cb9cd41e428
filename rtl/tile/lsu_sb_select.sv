// Store buffer byte select

module lsu_sb_select
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SB_DEPTH-1:0]          match,
  input  logic [SB_DEPTH-1:0]          from_head,
  input  logic [SB_DEPTH-1:0][7:0]     data,
  output logic [7:0]                   fwd_data,
  output logic                         fwd_mask
);

  localparam int LEAVES = 1 << $clog2(SB_DEPTH);

  // The select is a tree of 2:1 muxes over neighbouring entry ranges, numbered as a
  // heap: node 1 covers every entry, node n has the lower half 2n and the upper
  // half 2n+1, and entry e is leaf LEAVES+e.
  logic [2*LEAVES-1:1] any_match;
  logic [2*LEAVES-1:2] any_wrapped;
  logic [7:0] youngest [2*LEAVES-1:1];

  // mark the leaves
  for (genvar entry = 0; entry < LEAVES; entry++) begin : g_leaf
    if (entry >= SB_DEPTH) begin : g_unused
      assign any_match[LEAVES+entry] = 1'b0;
      assign any_wrapped[LEAVES+entry] = 1'b0;
      assign youngest[LEAVES+entry] = '0;
    end else if (entry == 0) begin : g_first
      // Every mux takes its lower half when nothing matches, so the tree then
      // returns entry 0. Clear that byte so the select register reads zero.
      assign any_match[LEAVES] = match[0];
      assign any_wrapped[LEAVES] = match[0] & ~from_head[0];
      assign youngest[LEAVES] = data[0] & {8{match[0]}};
    end else begin : g_entry
      // Entries below the head were written after the queue wrapped, so they are
      // younger than every entry from the head upward.
      assign any_match[LEAVES+entry] = match[entry];
      assign any_wrapped[LEAVES+entry] = match[entry] & ~from_head[entry];
      assign youngest[LEAVES+entry] = data[entry];
    end
  end

  // keep the younger half at each node
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    logic take_upper;

    assign take_upper = any_wrapped[2*node+1] | (any_match[2*node+1] & ~any_wrapped[2*node]);
    assign any_match[node] = any_match[2*node] | any_match[2*node+1];
    assign youngest[node] = take_upper ? youngest[2*node+1] : youngest[2*node];
    if (node > 1) begin : g_wrapped
      assign any_wrapped[node] = any_wrapped[2*node] | any_wrapped[2*node+1];
    end
  end

  // register the forwarded byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_data <= '0;
      fwd_mask <= 1'b0;
    end else begin
      fwd_data <= youngest[1];
      fwd_mask <= any_match[1];
    end
  end

endmodule
