// ----------------------------------------------------------------------
// tb_intake.sv  Intake and sample FIFO reset testbench
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_intake;

  localparam real CORE_HALF  = 4.237;
  localparam real SMP_HALF   = 20.0;
  localparam real RESET_LEN  = 160.0;
  localparam real LOSS_AHEAD = 100.0;
  localparam int  MAX_SEQ    = 40000;
  localparam int  MAX_WINDOW = 1000;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic clk      = 1'b0;
  logic smp_clk  = 1'b0;
  logic smp_run  = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_smp_n  = 1'b0;
  logic rst_n;

  always #(CORE_HALF) clk = ~clk;
  always #(SMP_HALF) smp_clk = smp_run ? ~smp_clk : 1'b0;

  orx_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic            smp_valid = 1'b0;
  logic            smp_sop   = 1'b0;
  logic [1:0]      smp_elem  = '0;
  logic            smp_q     = 1'b0;
  logic [15:0]     smp_data  = '0;
  logic            hold      = 1'b0;
  logic [3:0][9:0] base_idx;
  logic [3:0][9:0] wr_idx;
  logic            sop;
  logic [9:0]      s0;
  logic            overrun;
  logic            fifo_overflow;
  logic            dropped;
  logic [3:0]       raw_req;
  logic [3:0]       raw_we;
  logic [3:0][8:0]  raw_addr;
  logic [3:0][63:0] raw_wdata;
  logic [3:0][63:0] raw_wmask;
  logic [3:0]       raw_gnt;
  logic             grant_on = 1'b1;
  logic             base_frozen = 1'b0;
  logic [3:0][9:0]  base_fixed;

  assign raw_gnt = grant_on ? raw_req : 4'b0000;

  // The window start follows half a window behind the writer unless frozen
  for (genvar e = 0; e < 4; e++) begin : g_base
    assign base_idx[e] = base_frozen ? base_fixed[e] : (wr_idx[e] ^ 10'h200);
  end

  orx_intake dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .smp_clk       (smp_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .smp_valid     (smp_valid),
    .smp_sop       (smp_sop),
    .smp_elem      (smp_elem),
    .smp_q         (smp_q),
    .smp_data      (smp_data),
    .hold          (hold),
    .base_idx      (base_idx),
    .wr_idx        (wr_idx),
    .sop           (sop),
    .s0            (s0),
    .overrun       (overrun),
    .fifo_overflow (fifo_overflow),
    .dropped       (dropped),
    .raw_req       (raw_req),
    .raw_we        (raw_we),
    .raw_addr      (raw_addr),
    .raw_wdata     (raw_wdata),
    .raw_wmask     (raw_wmask),
    .raw_gnt       (raw_gnt)
  );

  // ----------------------------------------------------------------------
  // Sample source, one word per sample clock when enabled
  // ----------------------------------------------------------------------

  integer errors    = 0;
  integer seq       = 0;
  logic   word_q    = 1'b0;
  logic   send_on   = 1'b1;
  logic   sop_next  = 1'b0;
  logic   skip_i    = 1'b0;
  integer gap_rate  = 0;
  real    i_time [0:MAX_SEQ-1];
  real    q_time [0:MAX_SEQ-1];
  logic   seen   [0:MAX_SEQ-1];
  logic   sop_of [0:MAX_SEQ-1];

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, what);
    end
  endtask

  logic   manual    = 1'b0;
  integer bus_seq   = 0;

  // A stop request takes effect at a sample boundary
  always @(negedge smp_clk) begin
    if (manual) begin
    end else if ((send_on || word_q) && ($urandom % 100) >= gap_rate) begin
      smp_valid <= 1'b1;
      smp_elem  <= 2'(seq % 4);
      smp_q     <= word_q;
      smp_data  <= word_q ? (16'(seq) ^ 16'hA5A5) : 16'(seq);
      smp_sop   <= ~word_q & sop_next & (seq % 4 == 0);
      bus_seq   <= seq;
      if (word_q) begin
        seq    <= seq + 1;
        word_q <= 1'b0;
      end else begin
        word_q <= 1'b1;
      end
    end else begin
      smp_valid <= 1'b0;
      smp_sop   <= 1'b0;
    end
  end

  always @(posedge smp_clk) begin
    if (smp_valid) begin
      if (smp_q) begin
        q_time[bus_seq] = $realtime;
      end else begin
        i_time[bus_seq] = $realtime;
        sop_of[bus_seq] = smp_sop;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Raw bank model and write checks
  // ----------------------------------------------------------------------

  logic [31:0] window [0:3][0:1023];
  integer      expect_idx [0:3];
  integer      last_rx = -1;
  integer      rx_count = 0;
  integer      overrun_count = 0;
  integer      dropped_count = 0;
  integer      overflow_count = 0;
  integer      sop_count = 0;
  real         core_assert_time = -1.0;
  real         smp_release_time = -1.0;

  // Unpacked copies, for variable indexing
  logic [63:0] mask_of  [0:3];
  logic [63:0] data_of  [0:3];
  logic [8:0]  addr_of  [0:3];

  for (genvar e = 0; e < 4; e++) begin : g_copy
    assign mask_of[e] = raw_wmask[e];
    assign data_of[e] = raw_wdata[e];
    assign addr_of[e] = raw_addr[e];
  end

  always @(negedge rst_core_n) begin
    core_assert_time = $realtime;
    for (int e = 0; e < 4; e++) begin
      expect_idx[e] = 0;
    end
  end

  always @(posedge dut.smp_rst_n) begin
    smp_release_time = $realtime;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(raw_req) || $isunknown(sop) || $isunknown(overrun) || $isunknown(dropped) ||
          $isunknown(fifo_overflow) || $isunknown(wr_idx) || $isunknown(s0)) begin
        fail("unknown value on an intake control output");
      end
    end

    if (overrun === 1'b1) overrun_count = overrun_count + 1;
    if (dropped === 1'b1) dropped_count = dropped_count + 1;
    if (fifo_overflow === 1'b1) overflow_count = overflow_count + 1;

    if (sop === 1'b1) begin
      sop_count = sop_count + 1;
      for (int e = 1; e < 4; e++) begin
        expect_idx[e] = s0;
      end
      expect_idx[0] = s0;
    end

    for (int e = 0; e < 4; e++) begin
      if (raw_req[e] === 1'b1 && raw_gnt[e] === 1'b1) begin
        check_write(e);
      end
    end
  end

  task automatic check_write(input int e);
    logic        half;
    logic [31:0] sample;
    integer      index;
    integer      number;
    if (raw_we[e] !== 1'b1) fail("raw write without we");
    half = mask_of[e][32];
    if (mask_of[e] !== (half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})) begin
      fail("raw write mask is not a half mask");
    end
    if (data_of[e][63:32] !== data_of[e][31:0]) fail("raw write halves differ");
    sample = data_of[e][31:0];
    index  = {addr_of[e], half};
    number = last_rx + 1 + int'(16'(sample[31:16] - 16'(last_rx + 1)));
    if (sample[15:0] !== (sample[31:16] ^ 16'hA5A5)) fail("sample Q word does not match its I word");
    if (number % 4 != e) fail($sformatf("sample %0d written to element %0d", number, e));
    if (number - last_rx > 1000 || number >= MAX_SEQ) begin
      fail($sformatf("sample %0d is stale or out of order after %0d", number, last_rx));
      number = last_rx + 1;
    end
    if (index != expect_idx[e] % 1024) begin
      fail($sformatf("element %0d written at %0d, expected %0d", e, index, expect_idx[e] % 1024));
    end
    if (i_time[number] < core_assert_time) begin
      fail($sformatf("sample %0d from before a core reset reached the window", number));
    end
    window[e][index] = sample;
    expect_idx[e]    = expect_idx[e] + 1;
    seen[number]     = 1'b1;
    last_rx          = number;
    rx_count         = rx_count + 1;
  endtask

  // ----------------------------------------------------------------------
  // Loss windows: samples here may be lost, every other sample must arrive
  // ----------------------------------------------------------------------

  real    loss_from [0:MAX_WINDOW-1];
  real    loss_to   [0:MAX_WINDOW-1];
  integer loss_count = 0;
  logic   verbose = 1'b0;

  task automatic add_loss(input real from, input real to);
    loss_from[loss_count] = from;
    loss_to[loss_count]   = to;
    loss_count            = loss_count + 1;
  endtask

  function automatic logic may_lose(input int number);
    for (int w = 0; w < loss_count; w++) begin
      if (q_time[number] >= loss_from[w] && i_time[number] <= loss_to[w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_complete(input int upto);
    integer missing;
    missing = 0;
    for (int n = 0; n < upto; n++) begin
      if (!seen[n] && !may_lose(n)) begin
        missing = missing + 1;
        if (missing < 5) fail($sformatf("sample %0d lost outside any reset (I %0.1f, Q %0.1f ns)", n, i_time[n], q_time[n]));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset trial: kind 0 smp alone, 1 core alone, 2 both
  // ----------------------------------------------------------------------

  task automatic reset_trial(input int kind, input real offset, input real length);
    real start;
    @(posedge smp_clk);
    #(offset);
    start = $realtime;
    if (kind != 1) rst_smp_n = 1'b0;
    if (kind != 0) rst_core_n = 1'b0;
    #(length);
    rst_smp_n  = 1'b1;
    rst_core_n = 1'b1;
    wait (dut.smp_rst_n === 1'b1);
    #0.1;
    add_loss(start - LOSS_AHEAD, smp_release_time);
    if (verbose) $display("trial kind %0d offset %0.2f: reset %0.1f to %0.1f, sample side released %0.1f", kind, offset, start, start + length, smp_release_time);
    #(400.0 + 10.0 * ($urandom % 30));
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  integer start_count;
  integer mark;
  real    t0;

  initial begin
    for (int e = 0; e < 4; e++) expect_idx[e] = 0;
    for (int n = 0; n < MAX_SEQ; n++) begin
      seen[n]   = 1'b0;
      i_time[n] = 1.0e12;
      q_time[n] = 1.0e12;
    end
    base_fixed = '0;

    // Power-up reset of both domains
    add_loss(0.0, 1000.0);
    #(200.0);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    #(800.0);

    // Streaming
    #(3000.0);
    check_complete(seq - 4);
    $display("stream: %0d samples written", rx_count);

    // Each reset at every offset of a transfer, at minimum length
    for (int kind = 0; kind < 3; kind++) begin
      start_count = rx_count;
      for (int offset = 0; offset < 160; offset = offset + 2) begin
        gap_rate = (offset % 3 == 0) ? 30 : 0;
        reset_trial(kind, real'(offset) + 0.37, RESET_LEN);
      end
      gap_rate = 0;
      #(2000.0);
      check_complete(seq - 4);
      $display("reset sweep kind %0d: %0d samples written, %0d errors", kind, rx_count - start_count, errors);
    end

    // Core reset with the sample clock stopped and stale FIFO entries
    t0 = $realtime;
    grant_on = 1'b0;
    #(1500.0);
    if (overflow_count == 0) fail("no fifo_overflow pulse with the FIFO held full");
    send_on = 1'b0;
    #(100.0);
    smp_run = 1'b0;
    #(200.0);
    rst_core_n = 1'b0;
    #(RESET_LEN);
    rst_core_n = 1'b1;
    #(100.0);
    grant_on = 1'b1;
    mark = rx_count;
    #(1000.0);
    if (rx_count != mark) fail("window written while the sample side stayed in reset");
    if (dut.smp_rst_n !== 1'b0) fail("sample side left reset without a sample clock");
    send_on = 1'b1;
    smp_run = 1'b1;
    wait (dut.smp_rst_n === 1'b1);
    #0.1;
    add_loss(t0 - 2000.0, smp_release_time);
    #(3000.0);
    for (int e = 0; e < 4; e++) begin
      if (expect_idx[e] < 5) fail("window did not restart after the stopped-clock reset");
    end
    check_complete(seq - 4);
    $display("stopped clock core reset: %0d samples written after restart, %0d errors", rx_count - mark, errors);

    // Sample reset alone with the sample clock stopped
    t0 = $realtime;
    send_on = 1'b0;
    #(100.0);
    smp_run = 1'b0;
    #(100.0);
    rst_smp_n = 1'b0;
    #(RESET_LEN);
    rst_smp_n = 1'b1;
    #(300.0);
    send_on = 1'b1;
    smp_run = 1'b1;
    wait (dut.smp_rst_n === 1'b1);
    #0.1;
    add_loss(t0 - 200.0, smp_release_time);
    #(2000.0);
    check_complete(seq - 4);
    $display("stopped clock sample reset: %0d errors", errors);

    // Hold drops samples
    mark = rx_count;
    start_count = dropped_count;
    t0 = $realtime;
    hold = 1'b1;
    #(100.0);
    mark = rx_count;
    #(1000.0);
    hold = 1'b0;
    add_loss(t0 - 200.0, $realtime + 50.0);
    if (rx_count != mark) fail("samples written while held");
    if (dropped_count - start_count < 8) fail("dropped did not pulse while held");
    #(1000.0);
    check_complete(seq - 4);
    $display("hold: %0d dropped pulses, %0d errors", dropped_count - start_count, errors);

    // Overrun when the window reaches base_idx
    start_count = overrun_count;
    t0 = $realtime;
    @(posedge clk);
    for (int e = 0; e < 4; e++) base_fixed[e] = 10'(wr_idx[e] + 3);
    base_frozen = 1'b1;
    #(2000.0);
    for (int e = 0; e < 4; e++) begin
      if (wr_idx[e] != 10'(base_fixed[e] - 1)) fail($sformatf("element %0d did not stop one short of base_idx", e));
    end
    if (overrun_count - start_count < 4) fail("overrun did not pulse");
    base_frozen = 1'b0;
    add_loss(t0, $realtime + 50.0);
    #(1000.0);
    check_complete(seq - 4);
    $display("overrun: %0d pulses, %0d errors", overrun_count - start_count, errors);

    // Packet start restarts every element at element 0's index
    start_count = sop_count;
    @(negedge smp_clk);
    sop_next = 1'b1;
    #(400.0);
    sop_next = 1'b0;
    #(2000.0);
    if (sop_count - start_count < 1) fail("no sop pulse");
    check_complete(seq - 4);
    $display("sop: %0d pulses, %0d errors", sop_count - start_count, errors);

    // Q word without its I word is dropped
    send_on = 1'b0;
    #(300.0);
    mark = rx_count;
    manual = 1'b1;
    @(negedge smp_clk);
    smp_valid = 1'b1;
    smp_elem  = 2'd1;
    smp_q     = 1'b1;
    smp_data  = 16'h1234;
    @(negedge smp_clk);
    smp_valid = 1'b0;
    #(500.0);
    if (rx_count != mark) fail("a lone Q word was written");
    manual  = 1'b0;
    send_on = 1'b1;
    #(1000.0);
    check_complete(seq - 4);

    $display("tb_intake: %0d samples sent, %0d written, %0d errors", seq, rx_count, errors);
    if (errors == 0) $display("TEST PASS tb_intake");
    else $display("TEST FAIL tb_intake");
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("TEST FAIL tb_intake timeout");
    $finish;
  end

endmodule
