// Reset control

module lsu_reset_ctrl
  import lsu_pkg::*;
(
  input  logic               clk,
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               presetn,
  input  logic               test_mode,
  output logic               core_rst_n,
  output logic [COLUMNS-1:0] tile_rst_n,
  output logic               apb_rst_n,
  output logic               apb_core_rst_n,
  output logic               core_hs_rst_n,
  output logic               apb_hs_rst_n
);

  // synchroniser outputs
  logic core_sync_n;
  logic preset_clk_sync_n;
  logic preset_sync_n;
  logic core_pclk_sync_n;

  // first stage after each synchroniser
  logic core_delay_n;
  logic preset_clk_delay_n;
  logic preset_delay_n;
  logic core_pclk_delay_n;

  // presetn in the clk domain
  logic preset_clk_rst_n;

  // synchronise rst_n into clk
  lsu_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  // synchronise presetn into clk
  lsu_reset_sync u_preset_clk_sync (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (preset_clk_sync_n)
  );

  // synchronise presetn into pclk
  lsu_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (preset_sync_n)
  );

  // synchronise rst_n into pclk
  lsu_reset_sync u_core_pclk_sync (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_pclk_sync_n)
  );

  // The synchroniser outputs fall asynchronously. Two plain flops in the receiving
  // clock make the assertion synchronous too, and every reset is taken from the second.
  always_ff @(posedge clk) begin
    core_delay_n <= core_sync_n;
    core_rst_n <= core_delay_n;
  end

  always_ff @(posedge clk) begin
    preset_clk_delay_n <= preset_clk_sync_n;
    preset_clk_rst_n <= preset_clk_delay_n;
  end

  always_ff @(posedge pclk) begin
    preset_delay_n <= preset_sync_n;
    apb_rst_n <= preset_delay_n;
  end

  always_ff @(posedge pclk) begin
    core_pclk_delay_n <= core_pclk_sync_n;
    apb_core_rst_n <= core_pclk_delay_n;
  end

  // Register the reset once more for each tile. Each copy is a register of its own,
  // placed beside its tile, and synthesis keeps the copies apart.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_tile_rst
    always_ff @(posedge clk) begin
      tile_rst_n[column] <= core_rst_n;
    end
  end

  // reset the handshake halves on either reset
  assign core_hs_rst_n = core_rst_n & preset_clk_rst_n;
  assign apb_hs_rst_n = apb_rst_n & apb_core_rst_n;

endmodule
