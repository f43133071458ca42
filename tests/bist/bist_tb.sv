// ----------------------------------------------------------------------
// bist_tb.sv  Memory BIST run started over the register ring
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module bist_tb;

  // ----------------------------------------------------------------------
  // Chip
  // ----------------------------------------------------------------------
  logic        core_clk    = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_smp_n   = 1'b0;
  logic        rst_ring_n  = 1'b0;
  logic        smp_clk     = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        ring_in     = 1'b0;
  logic        ring_update = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire         out_start;
  wire  [15:0] out_data;
  wire         ring_out;
  wire  [3:0]  scan_out;

  orx_chip dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_ring_n  (rst_ring_n),
    .smp_clk     (smp_clk),
    .smp_valid   (1'b0),
    .smp_sop     (1'b0),
    .smp_elem    (2'd0),
    .smp_q       (1'b0),
    .smp_data    (16'd0),
    .ring_clk    (ring_clk),
    .ring_in     (ring_in),
    .ring_update (ring_update),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data),
    .ring_out    (ring_out),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks, 118, 25 and 10 MHz with unrelated phases
  // ----------------------------------------------------------------------
  longint cycle = 0;

  initial begin
    #1.313;
    forever #4.237 core_clk = ~core_clk;
  end

  initial begin
    #3.137;
    forever #20.0 smp_clk = ~smp_clk;
  end

  initial begin
    #11.71;
    forever #50.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Register ring access, inputs moved on the falling edge
  // ----------------------------------------------------------------------
  localparam logic [39:0] SETTINGS_DEFAULT = {8'd4, 3'd0, 1'b0, 3'd2, 8'd16, 13'd2048, 4'd15};
  localparam int          BIST_BIT         = 28;

  longint update_cycle;

  // Reads the capture of an update that came on the previous rising edge
  task automatic ring_access(input logic [95:0] data_in, output logic [95:0] data_out);
    for (int index = 0; index < 96; index++) begin
      @(negedge ring_clk);
      data_out[index] = ring_out;
      ring_in         = data_in[index];
    end
    @(negedge ring_clk);
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_cycle = cycle;
    #1.0;
    ring_update = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  int          failures    = 0;
  int          expect_fail = 0;
  int          limit       = 20000;
  longint      run_cycles;
  logic        fail_at_done;
  logic [95:0] command;
  logic [95:0] discard;
  logic [95:0] capture;

  task automatic fail(input string message);
    failures++;
    $display("BIST FAIL %s at %0.3f ns", message, $realtime);
  endtask

  initial begin
    void'($value$plusargs("expect_fail=%d", expect_fail));

    // Resets at twice their minimum lengths
    #320.0;
    rst_core_n = 1'b1;
    #13.7;
    rst_smp_n = 1'b1;
    #486.3;
    rst_ring_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after reset", bist_done, bist_fail));

    // Default settings with the start command
    command           = {56'd0, SETTINGS_DEFAULT};
    command[BIST_BIT] = 1'b1;
    ring_access(command, discard);
    $display("BIST command on the ring update at %0.3f ns, core cycle %0d", $realtime, update_cycle);

    fork
      wait (bist_done === 1'b1);
      begin
        repeat (limit) @(posedge core_clk);
      end
    join_any
    disable fork;
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done not set within %0d core cycles of the command", limit));
    end else begin
      run_cycles   = cycle - update_cycle;
      fail_at_done = bist_fail;
      $display("bist_done set %0d core cycles after the ring update, bist_fail %b", run_cycles, fail_at_done);
      if (fail_at_done !== 1'(expect_fail))
        fail($sformatf("bist_fail %b, expected %0d", fail_at_done, expect_fail));

      // Status read back: one access to capture, one to shift it out
      ring_access({56'd0, SETTINGS_DEFAULT}, discard);
      ring_access({56'd0, SETTINGS_DEFAULT}, capture);
      $display("status bist_done %b bist_fail %b, settings read back %h", capture[40], capture[41],
               capture[39:0]);
      if (capture[40] !== 1'b1 || capture[41] !== 1'(expect_fail))
        fail($sformatf("status bist_done %b bist_fail %b", capture[40], capture[41]));
      if (capture[39:0] !== SETTINGS_DEFAULT)
        fail($sformatf("settings read back %h, written %h", capture[39:0], SETTINGS_DEFAULT));
      if (bist_done !== 1'b1 || bist_fail !== fail_at_done)
        fail($sformatf("pads moved after the run: bist_done %b bist_fail %b", bist_done, bist_fail));
    end

    if (failures == 0)
      $display("BIST PASS: bist_fail %0d as expected", expect_fail);
    $finish;
  end

endmodule
