// Memory self-test engine

module lsu_bist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic          fail,
  output logic [15:0]   fail_macro,
  output logic          bist_active,
  output logic          bist_ren,
  output logic [6:0]    bist_raddr,
  output logic          bist_wen,
  output logic [6:0]    bist_waddr,
  output logic [63:0]   bist_wdata,
  output logic [63:0]   bist_wmask,
  input  logic [1023:0] bist_rdata
);

  localparam int MACROS = 16;

  // Patterns are coded by two bits, bit 0 for the even bytes and bit 1 for the odd
  // bytes, so 2'b00 is all zeros, 2'b11 all ones and 2'b01 0x00FF_00FF_00FF_00FF.
  localparam logic [1:0] ZEROS = 2'b00;
  localparam logic [1:0] ONES = 2'b11;
  localparam logic [1:0] EVEN = 2'b01;
  localparam logic [1:0] ODD = 2'b10;

  // Elements 0 to 5 are March C-, element 6 is the masked-write check.
  localparam logic [2:0] LAST_ELEMENT = 3'd6;

  // cycles from busy to the first macro access, minus one
  localparam logic [2:0] QUIET_LAST = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    RUN,
    FLUSH,
    CHECK
  } state_t;

  state_t state;
  logic [2:0] quiet_count;

  // sequence position
  logic [2:0] element;
  logic [6:0] row;
  logic [2:0] step;

  // operation of the current position
  logic op_read;
  logic op_write;
  logic [1:0] op_data;
  logic [1:0] op_mask;
  logic [1:0] op_expect;
  logic descending;
  logic [2:0] last_step;
  logic end_of_row;
  logic end_of_test;
  logic [6:0] address;

  // read check, one cycle behind the read
  logic [1:0] read_expect;
  logic check_valid;
  logic [1:0] check_expect;
  logic [63:0] expected;
  logic [MACROS-1:0] mismatch;

  // expand a pattern code to 64 bits
  function automatic logic [63:0] expand(input logic [1:0] code);
    logic [63:0] pattern;
    for (int b = 0; b < 8; b++) begin
      pattern[8*b +: 8] = {8{code[b % 2]}};
    end
    return pattern;
  endfunction

  // decode the operation
  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    op_data = ZEROS;
    op_mask = ONES;
    op_expect = ZEROS;
    descending = 1'b0;
    last_step = 3'd1;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        last_step = 3'd0;
      end
      3'd1: begin
        op_read = (step == 3'd0);
        op_write = (step == 3'd1);
        op_data = ONES;
      end
      3'd2: begin
        op_read = (step == 3'd0);
        op_write = (step == 3'd1);
        op_expect = ONES;
      end
      3'd3: begin
        op_read = (step == 3'd0);
        op_write = (step == 3'd1);
        op_data = ONES;
        descending = 1'b1;
      end
      3'd4: begin
        op_read = (step == 3'd0);
        op_write = (step == 3'd1);
        op_expect = ONES;
        descending = 1'b1;
      end
      3'd5: begin
        op_read = 1'b1;
        last_step = 3'd0;
        descending = 1'b1;
      end
      default: begin
        last_step = 3'd5;
        case (step)
          3'd0: begin
            op_write = 1'b1;
            op_data = ONES;
            op_mask = EVEN;
          end
          3'd1: begin
            op_write = 1'b1;
            op_mask = ODD;
          end
          3'd2: begin
            op_read = 1'b1;
            op_expect = EVEN;
          end
          3'd3: begin
            op_write = 1'b1;
            op_data = ONES;
            op_mask = ODD;
          end
          3'd4: begin
            op_write = 1'b1;
            op_mask = EVEN;
          end
          default: begin
            op_read = 1'b1;
            op_expect = ODD;
          end
        endcase
      end
    endcase
  end

  // walk the rows up or down
  assign address = descending ? ~row : row;
  assign end_of_row = (step == last_step);
  assign end_of_test = end_of_row & (row == 7'd127) & (element == LAST_ELEMENT);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      quiet_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIET;
            quiet_count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        QUIET: begin
          quiet_count <= quiet_count + 3'd1;
          if (quiet_count == QUIET_LAST) begin
            state <= RUN;
          end
        end
        RUN: begin
          bist_active <= 1'b1;
          if (end_of_test) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          bist_active <= 1'b0;
          state <= CHECK;
        end
        default: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // advance the position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= '0;
      row <= '0;
      step <= '0;
    end else if (state != RUN) begin
      element <= '0;
      row <= '0;
      step <= '0;
    end else if (!end_of_row) begin
      step <= step + 3'd1;
    end else begin
      step <= '0;
      row <= row + 7'd1;
      if (row == 7'd127) begin
        element <= element + 3'd1;
      end
    end
  end

  // drive the macro ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
    end else begin
      bist_ren <= (state == RUN) & op_read;
      bist_wen <= (state == RUN) & op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_raddr <= address;
    bist_waddr <= address;
    bist_wdata <= expand(op_data);
    bist_wmask <= expand(op_mask);
  end

  // expected data of the read in flight
  always_ff @(posedge clk) begin
    read_expect <= op_expect;
    check_expect <= read_expect;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= bist_ren;
    end
  end

  // compare every macro with the expected data
  assign expected = expand(check_expect);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = check_valid & (bist_rdata[64*m +: 64] != expected);
    end
  end

  // collect the result, cleared at start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_macro <= '0;
      fail <= 1'b0;
    end else if (start && state == IDLE) begin
      fail_macro <= '0;
      fail <= 1'b0;
    end else begin
      fail_macro <= fail_macro | mismatch;
      fail <= fail | (|mismatch);
    end
  end

endmodule
