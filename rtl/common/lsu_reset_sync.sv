// Reset synchroniser

module lsu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // Assert at once and release on the second edge. These are the only flops in the
  // design with an asynchronous clear, so they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
