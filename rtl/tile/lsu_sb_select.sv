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

  localparam int LEVELS = $clog2(SB_DEPTH);

  logic [SB_DEPTH-1:0] wrapped;
  logic [SB_DEPTH-1:0] straight;
  logic [SB_DEPTH-1:0] wrapped_above [LEVELS+1];
  logic [SB_DEPTH-1:0] straight_above [LEVELS+1];
  logic any_wrapped;
  logic [SB_DEPTH-1:0] pick;
  logic [SB_DEPTH-1:0] column [8];
  logic [7:0] selected;

  // Entries below the head were written after the queue wrapped, so they are
  // younger than every entry from the head upward.
  assign wrapped = match & ~from_head;
  assign straight = match & from_head;

  // find younger matches in each part
  assign wrapped_above[0] = wrapped >> 1;
  assign straight_above[0] = straight >> 1;
  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign wrapped_above[level+1] = wrapped_above[level] | (wrapped_above[level] >> (1 << level));
    assign straight_above[level+1] = straight_above[level] | (straight_above[level] >> (1 << level));
  end
  assign any_wrapped = wrapped[0] | wrapped_above[LEVELS][0];

  // take the youngest match
  assign pick = (wrapped & ~wrapped_above[LEVELS]) | (straight & ~straight_above[LEVELS] & {SB_DEPTH{~any_wrapped}});

  // select the byte with an AND-OR mux
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_entry
      assign column[bit_index][entry] = data[entry][bit_index];
    end
    assign selected[bit_index] = |(column[bit_index] & pick);
  end

  // register the forwarded byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_data <= '0;
      fwd_mask <= 1'b0;
    end else begin
      fwd_data <= selected;
      fwd_mask <= |match;
    end
  end

endmodule
