// ----------------------------------------------------------------------
// orx_intake.sv  Sample port capture and raw window writer
// ----------------------------------------------------------------------
module orx_intake (
  // Core clock and reset, reset already synchronized
  input  logic            clk,
  input  logic            rst_n,

  // Raw pad resets, sample clock and test controls
  input  logic            rst_core_n,
  input  logic            rst_smp_n,
  input  logic            smp_clk,
  input  logic            test_mode,
  input  logic            scan_en,

  // Sample port
  input  logic            smp_valid,
  input  logic            smp_sop,
  input  logic [1:0]      smp_elem,
  input  logic            smp_q,
  input  logic [15:0]     smp_data,

  // Sequencer
  input  logic            hold,
  input  logic [3:0][9:0] base_idx,
  output logic [3:0][9:0] wr_idx,
  output logic            sop,
  output logic [9:0]      s0,
  output logic            overrun,
  output logic            fifo_overflow,
  output logic            dropped,

  // Raw bank users (user 0 of each raw bank, write only)
  output logic [3:0]       raw_req,
  output logic [3:0]       raw_we,
  output logic [3:0][8:0]  raw_addr,
  output logic [3:0][63:0] raw_wdata,
  output logic [3:0][63:0] raw_wmask,
  input  logic [3:0]       raw_gnt
);

  localparam int GAP_CYCLES = 4;

  // ----------------------------------------------------------------------
  // Sample clock domain
  // ----------------------------------------------------------------------

  logic             sample_clk;
  logic             smp_rst_n;
  logic [3:0]       word_clk;
  logic [3:0][15:0] i_word;
  logic [3:0]       i_have;
  logic             i_sop;
  logic             push;
  logic [34:0]      push_data;
  logic             full;
  logic             overflow_flag;

  orx_clock_mux u_clock_mux (
    .clk0    (smp_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sample_clk)
  );

  // Either raw reset clears the write side, even with smp_clk stopped
  orx_reset_sync u_smp_reset (
    .clk        (sample_clk),
    .rst_n      (rst_smp_n & rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (smp_rst_n)
  );

  // Last I word per element
  for (genvar e = 0; e < 4; e++) begin : g_word
    logic [15:0] word;

    orx_clock_gate u_gate (
      .clk         (sample_clk),
      .enable      (smp_valid & ~smp_q & (smp_elem == 2'(e))),
      .test_enable (scan_en),
      .gclk        (word_clk[e])
    );

    always_ff @(posedge word_clk[e]) begin
      word <= smp_data;
    end

    assign i_word[e] = word;
  end

  always_ff @(posedge sample_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      i_have        <= '0;
      i_sop         <= 1'b0;
      overflow_flag <= 1'b0;
    end else if (smp_valid) begin
      i_have[smp_elem] <= ~smp_q;
      if (!smp_q && smp_elem == 2'd0) begin
        i_sop <= smp_sop;
      end
      if (push && full) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  // Pair on the Q word
  assign push      = smp_valid & smp_q & i_have[smp_elem];
  assign push_data = {i_sop & (smp_elem == 2'd0), smp_elem, i_word[smp_elem], smp_data};

  // ----------------------------------------------------------------------
  // Crossing
  // ----------------------------------------------------------------------

  logic        empty;
  logic        pop;
  logic [34:0] head;
  logic        overflow_sync;
  logic        overflow_seen;

  orx_sample_fifo #(
    .WIDTH (35)
  ) u_fifo (
    .wr_clk    (sample_clk),
    .wr_rst_n  (smp_rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .full      (full),
    .rd_clk    (clk),
    .rd_rst_n  (rst_n),
    .pop       (pop),
    .empty     (empty),
    .head      (head)
  );

  orx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_flag),
    .q     (overflow_sync)
  );

  // ----------------------------------------------------------------------
  // Core clock domain
  // ----------------------------------------------------------------------

  logic        head_sop;
  logic [1:0]  head_elem;
  logic [31:0] head_sample;
  logic [9:0]  index;
  logic        window_full;
  logic        busy;
  logic [2:0]  gap;
  logic [3:0]  write_req;
  logic [8:0]  write_addr;
  logic        write_half;
  logic [31:0] write_sample;

  assign head_sop    = head[34];
  assign head_elem   = head[33:32];
  assign head_sample = head[31:0];

  // A write waits for its grant before the next sample is taken. Hold cancels
  // it, because the banks stop granting while the memory BIST owns them.
  assign busy = |(write_req & ~raw_gnt) & ~hold;
  assign pop  = ~empty & ~busy & (gap == 3'd0);

  // The window is full when one more write would reach base_idx
  assign index       = head_sop ? wr_idx[0] : wr_idx[head_elem];
  assign window_full = ~head_sop & ((index + 10'd1) == base_idx[head_elem]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_idx        <= '0;
      s0            <= '0;
      sop           <= 1'b0;
      overrun       <= 1'b0;
      dropped       <= 1'b0;
      gap           <= '0;
      write_req     <= '0;
      write_addr    <= '0;
      write_half    <= 1'b0;
      write_sample  <= '0;
      overflow_seen <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      sop           <= 1'b0;
      overrun       <= 1'b0;
      dropped       <= 1'b0;
      overflow_seen <= overflow_sync;
      fifo_overflow <= overflow_sync & ~overflow_seen;

      if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end

      if (!busy) begin
        write_req <= '0;
      end

      if (pop) begin
        if (hold) begin
          dropped <= 1'b1;
        end else if (window_full) begin
          overrun <= 1'b1;
        end else begin
          // Packet start restarts every element at element 0's index
          if (head_sop) begin
            s0     <= index;
            sop    <= 1'b1;
            gap    <= 3'(GAP_CYCLES);
            wr_idx <= {4{index}};
          end
          wr_idx[head_elem]       <= index + 10'd1;
          write_req               <= 4'b0001 << head_elem;
          write_addr              <= index[9:1];
          write_half              <= index[0];
          write_sample            <= head_sample;
        end
      end
    end
  end

  // Raw bank bundles
  for (genvar e = 0; e < 4; e++) begin : g_raw
    assign raw_req[e]   = write_req[e];
    assign raw_we[e]    = write_req[e];
    assign raw_addr[e]  = write_addr;
    assign raw_wdata[e] = {write_sample, write_sample};
    assign raw_wmask[e] = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

endmodule
