// ----------------------------------------------------------------------
// tb_ring.sv  Register ring testbench
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_ring;

  import orx_pkg::*;

  localparam real RING_HALF = 50.0;
  localparam real CORE_HALF = 4.237;
  localparam real RESET_LEN = 400.0;

  logic clk       = 1'b0;
  logic core_clk  = 1'b0;
  logic rst_raw_n = 1'b0;
  logic rst_n;

  always #(RING_HALF) clk = ~clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  orx_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  logic                     ring_in     = 1'b0;
  logic                     ring_update = 1'b0;
  logic                     ring_out;
  logic [STATUS_BITS-1:0]   status      = '0;
  logic [SETTINGS_BITS-1:0] held;
  logic                     update_toggle;
  logic                     bist_toggle;

  orx_ring dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_in       (ring_in),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .status        (status),
    .held          (held),
    .update_toggle (update_toggle),
    .bist_toggle   (bist_toggle)
  );

  integer errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %0.1f ns: %s", $realtime, what);
  endtask

  // Host access: shift 96 bits in LSB first while 96 bits come out, then update
  logic [RING_BITS-1:0] shifted_out;

  // Tasks start and end just after a falling edge
  task automatic shift(input logic [RING_BITS-1:0] value);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_in        = value[i];
      shifted_out[i] = ring_out;
      @(negedge clk);
    end
  endtask

  task automatic update();
    ring_update = 1'b1;
    @(negedge clk);
    ring_update = 1'b0;
  endtask

  // One access: write settings, update, shift out the capture
  logic [RING_BITS-1:0] readback;

  task automatic access(input logic [SETTINGS_BITS-1:0] settings);
    shift({56'd0, settings});
    update();
    shift('0);
    readback = shifted_out;
  endtask

  logic [SETTINGS_BITS-1:0] value;
  logic                     toggle_before;
  logic                     bist_before;

  initial begin
    // Defaults during and after reset
    #(RESET_LEN);
    if (held !== SETTINGS_DEFAULT) fail("held differs from the defaults in reset");
    if (ring_out !== 1'b0) fail("ring_out not 0 in reset");

    // Updates are ignored in reset
    ring_update = 1'b1;
    #(300.0);
    if (update_toggle !== 1'b0 || held !== SETTINGS_DEFAULT) fail("update acted on in reset");
    ring_update = 1'b0;
    @(negedge clk);
    rst_raw_n = 1'b1;
    #(400.0);

    // Write and read back in one access, status captured above the settings
    status = 56'hA5_1234_5678_9ABC;
    #(500.0);
    @(negedge clk);
    toggle_before = update_toggle;
    value = 40'h07_1234_5A6B;
    value[28] = 1'b0;
    access(value);
    if (held !== value) fail($sformatf("held %h, wrote %h", held, value));
    if (readback[SETTINGS_BITS-1:0] !== value) fail($sformatf("settings read back %h, wrote %h", readback[39:0], value));
    if (readback[RING_BITS-1:SETTINGS_BITS] !== status) fail($sformatf("status read back %h, expected %h", readback[95:40], status));
    if (update_toggle === toggle_before) fail("update toggle did not change");

    // Reserved bits read as written
    value = 40'hFF_EFFF_FFFF;
    access(value);
    if (held !== value || readback[39:0] !== value) fail("reserved bits not held as written");

    // The BIST command toggles once and reads 0
    bist_before   = bist_toggle;
    toggle_before = update_toggle;
    value = 40'h04_1002_000F;
    access(value);
    if (bist_toggle === bist_before) fail("BIST toggle did not change");
    if (held[28] !== 1'b0) fail("BIST command held");
    if (readback[28] !== 1'b0) fail("BIST command read back as 1");
    if (update_toggle === toggle_before) fail("update toggle did not change with the BIST command");
    bist_before = bist_toggle;
    value[28] = 1'b0;
    access(value);
    if (bist_toggle !== bist_before) fail("BIST toggle changed without the command");

    // Shift path: 96 bits in come out 96 cycles later unchanged
    shift(96'hDEAD_BEEF_0123_4567_89AB_CDEF);
    shift('0);
    if (shifted_out !== 96'hDEAD_BEEF_0123_4567_89AB_CDEF) fail("shift path altered the data");

    // Reset in the middle of an access, at minimum length
    shift(96'h1);
    fork
      begin
        shift(96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF);
      end
      begin
        #(2000.0);
        rst_raw_n = 1'b0;
        #(RESET_LEN);
        rst_raw_n = 1'b1;
      end
    join
    if (held !== SETTINGS_DEFAULT) fail("held not back to defaults after reset");
    if (update_toggle !== 1'b0 || bist_toggle !== 1'b0) fail("toggles not cleared by reset");

    // Access from the first cycle after the synchronized release
    wait (rst_n === 1'b1);
    @(negedge clk);
    value = 40'h02_0000_1003;
    access(value);
    if (held !== value || readback[39:0] !== value) fail("first access after reset failed");

    if (errors == 0) $display("TEST PASS tb_ring");
    else $display("TEST FAIL tb_ring");
    $finish;
  end

endmodule
