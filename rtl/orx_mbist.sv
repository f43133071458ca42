// ----------------------------------------------------------------------
// orx_mbist.sv  March C- memory BIST for all banks
// ----------------------------------------------------------------------
module orx_mbist #(
  parameter int BANKS  = 10,
  parameter int PASSES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  output logic                   bist_mode,
  input  logic [BANKS-1:0]       bist_ready,

  output logic                   men,
  output logic                   wen,
  output logic                   ren,
  output logic [8:0]             addr,
  output logic [1:0]             din,
  input  logic [BANKS-1:0][63:0] rdata,
  input  logic [BANKS-1:0]       rvalid,

  output logic                   done,
  output logic                   fail
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    ENTER = 3'd1,
    RUN   = 3'd2,
    DRAIN = 3'd3,
    LEAVE = 3'd4
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  index;
  logic        pass;
  logic [2:0]  drain_count;

  logic        two_ops;
  logic        down;
  logic        op_write;
  logic        op_value;
  logic [8:0]  op_addr;
  logic        even_value;
  logic        odd_value;
  logic        last_index;
  logic        last_element;
  logic        last_pass;

  logic        expect_valid;
  logic        expect_even;
  logic        expect_odd;
  logic        check_valid;
  logic        check_even;
  logic        check_odd;
  logic [BANKS-1:0] mismatch;

  // March C- element decode
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  assign two_ops  = (element != 3'd0) & (element != 3'd5);
  assign down     = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | second;
  assign op_value = (element == 3'd0) ? 1'b0 : (second ^ ~element[0]);
  assign op_addr  = down ? ~index : index;

  // Checkerboard on the second pass: bit j holds value ^ j[0] ^ addr[0]
  assign even_value = op_value ^ (pass & op_addr[0]);
  assign odd_value  = op_value ^ (pass & ~op_addr[0]);

  assign last_index   = (index == 9'd511);
  assign last_element = (element == 3'd5);
  assign last_pass    = (pass == 1'(PASSES - 1));

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      second      <= 1'b0;
      index       <= '0;
      pass        <= 1'b0;
      drain_count <= '0;
      bist_mode   <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= ENTER;
            bist_mode <= 1'b1;
            done      <= 1'b0;
            element   <= '0;
            second    <= 1'b0;
            index     <= '0;
            pass      <= 1'b0;
          end
        end
        ENTER: begin
          if (&bist_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index  <= index + 9'd1;
            if (last_index) begin
              element <= last_element ? 3'd0 : element + 3'd1;
              if (last_element) begin
                pass <= ~pass;
                if (last_pass) begin
                  state       <= DRAIN;
                  drain_count <= '0;
                end
              end
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd4) begin
            state     <= LEAVE;
            bist_mode <= 1'b0;
          end
        end
        default: begin
          if (!(|bist_ready)) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men  <= 1'b0;
      wen  <= 1'b0;
      ren  <= 1'b0;
      addr <= '0;
      din  <= '0;
    end else begin
      men  <= (state == RUN);
      wen  <= (state == RUN) & op_write;
      ren  <= (state == RUN) & ~op_write;
      addr <= op_addr;
      din  <= {odd_value, even_value};
    end
  end

  // Expected data, aligned with the banks' read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= '0;
      expect_even  <= '0;
      expect_odd   <= '0;
      check_valid  <= 1'b0;
      check_even   <= 1'b0;
      check_odd    <= 1'b0;
    end else begin
      expect_valid <= ren;
      expect_even  <= din[0];
      expect_odd   <= din[1];
      check_valid  <= expect_valid;
      check_even   <= expect_even;
      check_odd    <= expect_odd;
    end
  end

  // Compare, by all-ones and any-one trees over each bit parity
  for (genvar b = 0; b < BANKS; b++) begin : g_compare
    logic [31:0] even_bits;
    logic [31:0] odd_bits;
    logic        even_bad;
    logic        odd_bad;

    for (genvar j = 0; j < 32; j++) begin : g_bit
      assign even_bits[j] = rdata[b][2*j];
      assign odd_bits[j]  = rdata[b][2*j+1];
    end

    assign even_bad    = check_even ? ~(&even_bits) : (|even_bits);
    assign odd_bad     = check_odd ? ~(&odd_bits) : (|odd_bits);
    assign mismatch[b] = (rvalid[b] ^ check_valid) | (check_valid & (even_bad | odd_bad));
  end

  // Each bank's compare is registered before the fail flag, since the
  // compare trees and the fail flag sit across the die from the far banks
  // (run 31 after the tree: raw3's rdata to fail -0.568 ns). The last read's
  // compare reaches the flag in the drain, four cycles before the sequencer
  // leaves BIST mode.
  logic [BANKS-1:0] mismatch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q <= mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == IDLE && start) begin
      fail <= 1'b0;
    end else if (state != IDLE) begin
      fail <= fail | (|mismatch_q);
    end
  end

endmodule
