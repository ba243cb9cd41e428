// Two-flop synchroniser

module lsu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // sample on two edges
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
