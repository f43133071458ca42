// ----------------------------------------------------------------------
// orx_bank.sv  SRAM bank with user arbiter and BIST port
// ----------------------------------------------------------------------
module orx_bank #(
  parameter int               USERS   = 2,
  parameter logic [USERS-1:0] WRITERS = '1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [USERS-1:0]       req,
  input  logic [USERS-1:0]       we,
  input  logic [USERS-1:0][8:0]  addr,
  input  logic [USERS-1:0][63:0] wdata,
  input  logic [USERS-1:0][63:0] wmask,
  output logic [USERS-1:0]       gnt,
  output logic [USERS-1:0]       rvalid,
  output logic [63:0]            rdata,

  input  logic                   bist_mode,
  output logic                   bist_ready,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic [1:0]             bist_din,
  output logic                   bist_rvalid
);

  localparam int WRITER_COUNT = $countones(WRITERS);

  typedef enum logic [1:0] {
    FUNC  = 2'd0,
    ENTER = 2'd1,
    TEST  = 2'd2,
    LEAVE = 2'd3
  } mode_state_t;

  mode_state_t state;
  mode_state_t state_next;
  logic [2:0]  count;
  logic        mode_q;
  logic        open_q;
  logic        bist_en_q;
  logic        bist_active;

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_bm;
  logic [63:0] sram_dout;

  logic [USERS-1:0] reads;
  logic [USERS-1:0] read_q;

  logic        neg_en;
  logic        neg_men;
  logic        neg_wen;
  logic        neg_ren;
  logic [8:0]  neg_addr;
  logic [1:0]  neg_din;
  logic        bist_read_q;

  // Fixed priority grant
  always_comb begin
    logic blocked;
    blocked = ~open_q;
    for (int i = 0; i < USERS; i++) begin
      gnt[i]  = req[i] & ~blocked;
      blocked = blocked | req[i];
    end
  end

  // Port mux by request priority. Address and data are don't-care whenever
  // no user is granted, so the selects need not wait for the grant chain.
  always_comb begin
    sram_men  = open_q & (|req);
    sram_wen  = 1'b0;
    sram_ren  = 1'b0;
    sram_addr = addr[USERS-1];
    sram_din  = wdata[USERS-1];
    sram_bm   = wmask[USERS-1];
    for (int i = 0; i < USERS; i++) begin
      reads[i] = gnt[i] & ~(we[i] & WRITERS[i]);
      sram_ren = sram_ren | reads[i];
      if (WRITERS[i]) begin
        sram_wen = sram_wen | (gnt[i] & we[i]);
      end
    end
    for (int i = USERS - 2; i >= 0; i--) begin
      if (req[i]) begin
        sram_addr = addr[i];
      end
      if (WRITERS[i] && req[i]) begin
        sram_din = wdata[i];
        sram_bm  = wmask[i];
      end
    end
    // A lone writer drives the data pins directly
    if (WRITER_COUNT == 1) begin
      for (int i = 0; i < USERS; i++) begin
        if (WRITERS[i]) begin
          sram_din = wdata[i];
          sram_bm  = wmask[i];
        end
      end
    end
  end

  // Read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
      rvalid <= '0;
    end else begin
      read_q <= reads;
      rvalid <= read_q;
    end
  end

  // The macro holds A_DOUT between reads, so the register loads every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= sram_dout;
    end
  end

  // BIST entry and exit sequence
  always_comb begin
    state_next = state;
    case (state)
      FUNC: begin
        if (mode_q) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        if (count == 3'd5) begin
          state_next = TEST;
        end
      end
      TEST: begin
        if (!mode_q) begin
          state_next = LEAVE;
        end
      end
      default: begin
        if (count == 3'd5) begin
          state_next = FUNC;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= FUNC;
      count      <= '0;
      mode_q     <= 1'b0;
      open_q     <= 1'b1;
      bist_en_q  <= 1'b0;
    end else begin
      state      <= state_next;
      mode_q     <= bist_mode;
      open_q     <= (state_next == FUNC) & ~mode_q;

      if (state_next != state) begin
        count <= '0;
      end else if (count != 3'd7) begin
        count <= count + 3'd1;
      end

      // A_BIST_EN moves in the middle of six idle cycles
      if (state == ENTER && count == 3'd2) begin
        bist_en_q <= 1'b1;
      end
      if (state == LEAVE && count == 3'd2) begin
        bist_en_q <= 1'b0;
      end
    end
  end

  assign bist_active = (state == TEST) & mode_q;
  // The state register itself: TEST and LEAVE are the states with bit 1 set
  assign bist_ready  = (state == TEST) | (state == LEAVE);

  // Falling-edge launch of the BIST pins for half a cycle of hold margin.
  // These registers have no reset of their own: they copy registers that
  // the reset holds at their idle values, so the first falling edge under
  // reset clears them, before the SRAM's first rising edge. In shift and
  // capture a reset on them would be timed against the falling edge, half a
  // period after the pads' latest change, while the reset delay in front of
  // the test bypass (flow/test_hold.tcl) must make the reset arrive later
  // than the rising edge's clock: on run 23's tree the 6 delay cells that
  // took the core's removal from -1.964 to +0.290 ns left recovery at these
  // registers at -0.54 ns (capture, slow).
  always_ff @(negedge clk) begin
    neg_en   <= bist_en_q;
    neg_men  <= bist_men & bist_active;
    neg_wen  <= bist_wen & bist_active;
    neg_ren  <= bist_ren & bist_active;
    neg_addr <= bist_addr;
    neg_din  <= bist_din;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= 1'b0;
      bist_rvalid <= 1'b0;
    end else begin
      bist_read_q <= bist_men & bist_ren & ~bist_wen & bist_active;
      bist_rvalid <= bist_read_q;
    end
  end

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_men),
    .A_WEN       (sram_wen),
    .A_REN       (sram_ren),
    .A_ADDR      (sram_addr),
    .A_DIN       (sram_din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (sram_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (neg_en),
    .A_BIST_MEN  (neg_men),
    .A_BIST_WEN  (neg_wen),
    .A_BIST_REN  (neg_ren),
    .A_BIST_ADDR (neg_addr),
    .A_BIST_DIN  ({32{neg_din}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
