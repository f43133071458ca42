// ----------------------------------------------------------------------
// tb_mbist.sv  March C- BIST on ten banks testbench
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_mbist;

  localparam int  BANKS     = 10;
  localparam real RESET_LEN = 160.0;

  logic clk       = 1'b0;
  logic rst_raw_n = 1'b1;
  logic rst_n;

  always #4.237 clk = ~clk;

  orx_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  // ----------------------------------------------------------------------
  // Controller and banks
  // ----------------------------------------------------------------------

  logic                   start = 1'b0;
  logic                   bist_mode;
  logic [BANKS-1:0]       bist_ready;
  logic                   men;
  logic                   wen;
  logic                   ren;
  logic [8:0]             addr;
  logic [1:0]             din;
  logic [BANKS-1:0][63:0] rdata;
  logic [BANKS-1:0]       rvalid;
  logic                   done;
  logic                   fail;

  orx_mbist #(
    .BANKS (BANKS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .din        (din),
    .rdata      (rdata),
    .rvalid     (rvalid),
    .done       (done),
    .fail       (fail)
  );

  logic             user_req  = 1'b0;
  logic             user_we   = 1'b0;
  logic [8:0]       user_addr = '0;
  logic [63:0]      user_data = '0;
  logic [BANKS-1:0] user_gnt;
  logic [BANKS-1:0] user_rvalid;

  logic [BANKS-1:0] pin_en;
  logic [BANKS-1:0] pin_men;
  logic [BANKS-1:0] pin_bist_men;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    orx_bank #(
      .USERS   (1),
      .WRITERS (1'b1)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .req         (user_req),
      .we          (user_we),
      .addr        (user_addr),
      .wdata       (user_data ^ 64'(b)),
      .wmask       ({64{1'b1}}),
      .gnt         (user_gnt[b]),
      .rvalid      (user_rvalid[b]),
      .rdata       (rdata[b]),
      .bist_mode   (bist_mode),
      .bist_ready  (bist_ready[b]),
      .bist_men    (men),
      .bist_wen    (wen),
      .bist_ren    (ren),
      .bist_addr   (addr),
      .bist_din    (din),
      .bist_rvalid (rvalid[b])
    );

    assign pin_en[b]       = u_bank.u_sram.A_BIST_EN;
    assign pin_men[b]      = u_bank.u_sram.A_MEN;
    assign pin_bist_men[b] = u_bank.u_sram.A_BIST_MEN;
  end

  // ----------------------------------------------------------------------
  // Enable rule on every macro
  // ----------------------------------------------------------------------

  integer errors = 0;

  task automatic report(input string what);
    errors = errors + 1;
    if (errors < 20) $display("ERROR %0.1f ns: %s", $realtime, what);
  endtask

  logic [BANKS-1:0] en_1;
  logic [BANKS-1:0] en_2;
  logic [BANKS-1:0] men_1;
  logic [BANKS-1:0] men_2;
  logic [BANKS-1:0] bist_men_1;
  logic [BANKS-1:0] bist_men_2;
  integer           en_changes = 0;

  // An A_BIST_EN change first seen at edge n needs both enables clear at n-1, n and n+1
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int b = 0; b < BANKS; b++) begin
        if (en_2[b] !== en_1[b]) begin
          en_changes = en_changes + 1;
          assert ({men_2[b], men_1[b], pin_men[b], bist_men_2[b], bist_men_1[b], pin_bist_men[b]} === 6'b0)
          else report($sformatf("bank %0d enabled around an A_BIST_EN change", b));
        end
      end
    end
    en_2       = en_1;
    en_1       = pin_en;
    men_2      = men_1;
    men_1      = pin_men;
    bist_men_2 = bist_men_1;
    bist_men_1 = pin_bist_men;
  end

  // ----------------------------------------------------------------------
  // Fault injection
  // ----------------------------------------------------------------------

  logic stuck_cell = 1'b0;

  // Bank 6, word 300, bit 17 stuck at 1
  always @(negedge clk) begin
    if (stuck_cell) begin
      g_bank[6].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b1;
    end
  end

  // Bank 4, word 77, bits 10 and 11 bridged (wired AND). Only a background
  // with unlike neighbours shows it, so it checks the checkerboard pass.
  logic bridge = 1'b0;
  logic pair;

  always @(negedge clk) begin
    if (bridge) begin
      pair = g_bank[4].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[77][10] &
             g_bank[4].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[77][11];
      g_bank[4].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[77][10] = pair;
      g_bank[4].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[77][11] = pair;
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  task automatic run_bist(output integer cycles_taken);
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    cycles_taken = 1;
    while (done !== 1'b1 && cycles_taken < 30000) begin
      @(posedge clk);
      cycles_taken = cycles_taken + 1;
    end
  endtask

  // Each bank holds its own pattern, written and read through the user port
  task automatic user_check(input logic [8:0] address, input logic [63:0] data);
    @(posedge clk);
    #1;
    user_req  = 1'b1;
    user_we   = 1'b1;
    user_addr = address;
    user_data = data;
    @(posedge clk);
    #1;
    if (user_gnt !== '1) report("user write not granted by every bank");
    user_we = 1'b0;
    @(posedge clk);
    #1;
    user_req = 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (user_rvalid !== '1) report("user read not returned two cycles later");
    for (int b = 0; b < BANKS; b++) begin
      if (rdata[b] !== (data ^ 64'(b))) report($sformatf("bank %0d user read %h", b, rdata[b]));
    end
  endtask

  integer cycles_taken;
  integer changes_before;

  initial begin
    #1 rst_raw_n = 1'b0;
    #(RESET_LEN);
    rst_raw_n = 1'b1;
    #(100.0);
    if (done !== 1'b0 || fail !== 1'b0 || bist_mode !== 1'b0) report("BIST outputs not clear after reset");

    user_check(9'd7, 64'h0123_4567_89AB_CDEF);

    // Fault-free run
    run_bist(cycles_taken);
    if (done !== 1'b1) report("BIST did not finish");
    if (fail !== 1'b0) report("BIST failed on fault-free macros");
    if (en_changes != 2 * BANKS) report($sformatf("%0d A_BIST_EN changes, expected %0d", en_changes, 2 * BANKS));
    $display("pass run: done %b fail %b after %0d cycles", done, fail, cycles_taken);
    user_check(9'd8, 64'hFEDC_BA98_7654_3210);

    // Stuck cell in one macro
    stuck_cell = 1'b1;
    run_bist(cycles_taken);
    stuck_cell = 1'b0;
    if (done !== 1'b1 || fail !== 1'b1) report("stuck cell not detected");
    $display("stuck cell run: done %b fail %b after %0d cycles", done, fail, cycles_taken);

    // Output bit stuck at 0 on another macro
    force g_bank[2].u_bank.u_sram.A_DOUT[40] = 1'b0;
    run_bist(cycles_taken);
    release g_bank[2].u_bank.u_sram.A_DOUT[40];
    if (done !== 1'b1 || fail !== 1'b1) report("stuck output bit not detected");
    $display("stuck output run: done %b fail %b after %0d cycles", done, fail, cycles_taken);

    // Bridged neighbours, found by the checkerboard pass alone
    bridge = 1'b1;
    run_bist(cycles_taken);
    bridge = 1'b0;
    if (done !== 1'b1 || fail !== 1'b1) report("bridged bits not detected");
    $display("bridged bits run: done %b fail %b after %0d cycles", done, fail, cycles_taken);

    // A fault-free run clears the result
    run_bist(cycles_taken);
    if (done !== 1'b1 || fail !== 1'b0) report("fault-free rerun did not pass");
    $display("rerun: done %b fail %b", done, fail);

    // Core reset in the middle of a run, at minimum length
    changes_before = en_changes;
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    repeat (3000) @(posedge clk);
    if (bist_ready !== '1) report("banks not in BIST mode mid-run");
    #2.1 rst_raw_n = 1'b0;
    #(RESET_LEN);
    rst_raw_n = 1'b1;
    #(50.0);
    if (done !== 1'b0 || fail !== 1'b0 || bist_mode !== 1'b0 || bist_ready !== '0 || pin_en !== '0) begin
      report("state not cleared by a core reset during BIST");
    end
    user_check(9'd9, 64'h1111_2222_3333_4444);
    run_bist(cycles_taken);
    if (done !== 1'b1 || fail !== 1'b0) report("run after a core reset did not pass");
    $display("reset during BIST, then run: done %b fail %b", done, fail);

    $display("tb_mbist: %0d A_BIST_EN changes checked, %0d errors", en_changes, errors);
    if (errors == 0) $display("TEST PASS tb_mbist");
    else $display("TEST FAIL tb_mbist");
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("TEST FAIL tb_mbist timeout");
    $finish;
  end

endmodule
