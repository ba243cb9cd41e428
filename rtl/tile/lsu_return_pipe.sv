// Load return pipeline

module lsu_return_pipe
  import lsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req_valid,
  input  logic [DATA_W-1:0] fwd_data,
  input  logic [BE_W-1:0]   fwd_mask,
  input  logic [DATA_W-1:0] bank_data,
  output logic              rd_valid,
  output logic [DATA_W-1:0] rd_data
);

  // request register at edge 2, output register at edge 8
  localparam int VALID_STAGES = 5;

  // select register at edge 3, east input register at edge 7
  localparam int FWD_STAGES = 4;

  logic [VALID_STAGES-1:0] valid_delay;
  logic [DATA_W-1:0] fwd_data_delay [FWD_STAGES];
  logic [BE_W-1:0] fwd_mask_delay [FWD_STAGES];
  logic [DATA_W-1:0] bank_data_q;
  logic [DATA_W-1:0] overlay;

  // delay the load valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[VALID_STAGES-2:0], req_valid};
    end
  end

  // delay the forwarded bytes
  always_ff @(posedge clk) begin
    fwd_data_delay[0] <= fwd_data;
    fwd_mask_delay[0] <= fwd_mask;
    for (int stage = 1; stage < FWD_STAGES; stage++) begin
      fwd_data_delay[stage] <= fwd_data_delay[stage-1];
      fwd_mask_delay[stage] <= fwd_mask_delay[stage-1];
    end
  end

  // capture bank data at the east edge
  always_ff @(posedge clk) begin
    bank_data_q <= bank_data;
  end

  // The overlay sits behind the east input register, so bank data enters the tile
  // through one short input path and the cycle crossing the tile carries only a mux.
  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      overlay[b*8 +: 8] = fwd_mask_delay[FWD_STAGES-1][b] ? fwd_data_delay[FWD_STAGES-1][b*8 +: 8] : bank_data_q[b*8 +: 8];
    end
  end

  // drive the west outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= valid_delay[VALID_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= overlay;
  end

endmodule
