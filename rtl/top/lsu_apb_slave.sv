// APB slave, pclk half of the register handshake

module lsu_apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_core_rst_n,
  input  logic        apb_hs_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // acknowledge in pclk
  logic ack_seen;

  // handshake steps
  logic waiting;
  logic start;
  logic finish;
  logic refuse;
  logic answer;

  // The access phase always follows the setup phase, so penable adds nothing here.
  logic unused_penable;

  assign unused_penable = apb_penable;

  // synchronise the acknowledge
  lsu_sync u_ack_sync (
    .clk (pclk),
    .d   (reg_ack),
    .q   (ack_seen)
  );

  // The setup phase already counts as waiting, so the request goes out one cycle
  // earlier. The cycle with pready high is the last of an access.
  assign waiting = apb_psel & ~apb_pready;

  // raise the request only while the acknowledge is low
  assign start = waiting & ~reg_req & ~ack_seen;
  assign finish = reg_req & ack_seen;

  // answer at once while the core is in reset
  assign refuse = waiting & ~apb_core_rst_n;
  assign answer = refuse | (waiting & finish);

  // request
  always_ff @(posedge pclk) begin
    if (!apb_hs_rst_n) begin
      reg_req <= 1'b0;
    end else if (start) begin
      reg_req <= 1'b1;
    end else if (finish) begin
      reg_req <= 1'b0;
    end
  end

  // hold the access while the request is up
  always_ff @(posedge pclk) begin
    if (start) begin
      reg_write <= apb_pwrite;
      reg_addr <= apb_paddr;
      reg_wdata <= apb_pwdata;
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= answer;
      apb_pslverr <= refuse | (answer & reg_error);
    end
  end

  // Read data crosses without a synchroniser. The register file holds it from the
  // edge that raises reg_ack, so it is stable here when ack_seen rises.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (answer) begin
      apb_prdata <= reg_rdata & {32{apb_core_rst_n}};
    end
  end

endmodule
