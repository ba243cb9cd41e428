// Store buffer drain control

module lsu_sb_drain
  import lsu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SB_DEPTH-1:0]               committed,
  input  logic [SB_DEPTH-1:0]               draining,
  input  logic [SB_DEPTH-1:0][ADDR_W-1:0]   entry_addr,
  input  logic [SB_DEPTH-1:0][BE_W-1:0]     entry_be,
  input  logic [SB_DEPTH-1:0][DATA_W-1:0]   entry_data,
  input  logic [SB_DEPTH-1:0][STAMP_W-1:0]  entry_stamp,
  input  logic                              dr_credit,
  output logic [SB_DEPTH-1:0]               drain,
  output logic                              dr_valid,
  output logic [ADDR_W-1:0]                 dr_addr,
  output logic [BE_W-1:0]                   dr_be,
  output logic [DATA_W-1:0]                 dr_data,
  output logic [STAMP_W-1:0]                dr_stamp
);

  localparam int FIELD_W = ADDR_W + BE_W + DATA_W + STAMP_W;
  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic credit_q;
  logic [COUNT_W-1:0] credit_count;
  logic [SB_DEPTH-1:0] pointer;
  logic ready;
  logic go;
  logic load_enable;
  logic gated_clk;
  logic [SB_DEPTH-1:0][FIELD_W-1:0] fields;
  logic [SB_DEPTH-1:0] column [FIELD_W];
  logic [FIELD_W-1:0] selected;

  // register the credit pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= dr_credit;
    end
  end

  // The pointer names the oldest entry not yet draining. Entries drain in
  // queue order, so it only has to wait there until that entry is committed.
  assign ready = |(pointer & committed & ~draining);
  assign go = ready & (|credit_count);
  assign drain = pointer & {SB_DEPTH{go}};

  // advance the pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= SB_DEPTH'(1);
    end else if (go) begin
      pointer <= {pointer[SB_DEPTH-2:0], pointer[SB_DEPTH-1]};
    end
  end

  // count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= COUNT_W'(CREDITS);
    end else begin
      credit_count <= credit_count - COUNT_W'(go) + COUNT_W'(credit_q);
    end
  end

  // select the pointed entry with an AND-OR mux
  for (genvar entry = 0; entry < SB_DEPTH; entry++) begin : g_entry
    assign fields[entry] = {entry_stamp[entry], entry_data[entry], entry_be[entry], entry_addr[entry]};
    for (genvar bit_index = 0; bit_index < FIELD_W; bit_index++) begin : g_bit
      assign column[bit_index][entry] = fields[entry][bit_index];
    end
  end
  for (genvar bit_index = 0; bit_index < FIELD_W; bit_index++) begin : g_field
    assign selected[bit_index] = |(column[bit_index] & pointer);
  end

  // Gate the drain fields so they hold between drains. The gate also opens
  // in reset so that the fields clear.
  assign load_enable = go | ~rst_n;

  lsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dr_addr <= '0;
      dr_be <= '0;
      dr_data <= '0;
      dr_stamp <= '0;
    end else begin
      {dr_stamp, dr_data, dr_be, dr_addr} <= selected;
    end
  end

  // pulse the drain valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= go;
    end
  end

endmodule
