// Load request crossbar

module lsu_req_xbar
  import lsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [COLUMNS-1:0]        ld_valid,
  input  logic [COLUMNS*ADDR_W-1:0] ld_addr,
  output logic [BANKS-1:0]          bank_valid,
  output logic [BANKS*8-1:0]        bank_addr,
  output logic [BANKS-1:0]          bank_conflict
);

  logic [COLUMNS-1:0] request [BANKS];
  logic [COLUMNS-1:0] winner [BANKS];
  logic [BANKS-1:0] conflict;

  // decode the bank of each request
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        request[b][k] = ld_valid[k] && ld_addr[k*ADDR_W +: 3] == 3'(b);
      end
    end
  end

  // pick the lowest column per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = request[b] & (~request[b] + COLUMNS'(1));
      conflict[b] = (request[b] & (request[b] - COLUMNS'(1))) != '0;
      bank_valid[b] = request[b] != '0;
      bank_addr[b*8 +: 8] = '0;
      for (int k = 0; k < COLUMNS; k++) begin
        bank_addr[b*8 +: 8] = bank_addr[b*8 +: 8] | ({8{winner[b][k]}} & ld_addr[k*ADDR_W + 3 +: 8]);
      end
    end
  end

  // register the conflict pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_conflict <= '0;
    end else begin
      bank_conflict <= conflict;
    end
  end

endmodule
