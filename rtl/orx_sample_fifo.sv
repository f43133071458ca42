// ----------------------------------------------------------------------
// orx_sample_fifo.sv  Sample clock to core clock FIFO
// ----------------------------------------------------------------------
module orx_sample_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 8
) (
  // Write side, sample clock
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  // Read side, core clock
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR = $clog2(DEPTH);

  logic [PTR:0]     wr_bin;
  logic [PTR:0]     wr_gray;
  logic [PTR:0]     rd_bin;
  logic [PTR:0]     rd_gray;
  logic [PTR:0]     rd_gray_sync;
  logic [PTR:0]     wr_gray_sync;
  logic             wr_ready;
  logic [PTR:0]     wr_bin_next;
  logic [PTR:0]     rd_bin_next;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Write pointer
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push && !full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  orx_sync #(
    .STAGES (2),
    .WIDTH  (PTR + 1)
  ) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full = (wr_gray == {~rd_gray_sync[PTR:PTR-1], rd_gray_sync[PTR-2:0]});

  // Storage, one clock gate per entry and no reset
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] data;

    orx_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push & ~full & (wr_bin[PTR-1:0] == PTR'(k))),
      .test_enable (scan_en),
      .gclk        (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      data <= push_data;
    end

    assign entry[k] = data;
  end

  // Write side state into the core clock. The reset flag takes two flops and
  // the pointer four, so a pointer cleared by a write side reset always
  // arrives after the flag that tells the reader to ignore it.
  orx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (wr_ready)
  );

  orx_sync #(
    .STAGES (4),
    .WIDTH  (PTR + 1)
  ) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // Read pointer, cleared synchronously while the write side is in reset
  assign empty       = ~wr_ready | (rd_gray == wr_gray_sync);
  assign rd_bin_next = rd_bin + 1'b1;
  assign head        = entry[rd_bin[PTR-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!wr_ready) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop && !empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
