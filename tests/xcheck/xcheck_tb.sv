// ----------------------------------------------------------------------
// xcheck_tb.sv  Unknown chip outputs after reset, four-state
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_tb;

  // ----------------------------------------------------------------------
  // Chip
  // ----------------------------------------------------------------------
  logic        core_clk    = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        rst_smp_n   = 1'b1;
  logic        rst_ring_n  = 1'b1;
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

  // ----------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------
  string  phase    = "before reset";
  bit     checking = 1'b0;
  int     failures = 0;
  longint samples  = 0;

  localparam int SIGNALS = 11;

  string  names [SIGNALS] = '{"out_valid", "out_start", "out_clk", "ring_out", "bist_done", "bist_fail",
                              "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "out_data"};
  string  first_seen    [SIGNALS];
  int     unknown_count [SIGNALS];

  task automatic report(input int signal, input string value);
    if (unknown_count[signal] == 0) begin
      failures++;
      first_seen[signal] = $sformatf("%s at %0.3f ns (%s)", value, $realtime, phase);
    end
    unknown_count[signal]++;
  endtask

  task automatic check_bit(input int signal, input logic value);
    if ($isunknown(value))
      report(signal, $sformatf("%b", value));
  endtask

  // With out_valid at 0 the port drives out_start and out_data at 0 (Interface, section 5.2)
  task automatic check_outputs();
    samples++;
    check_bit(0, out_valid);
    check_bit(1, out_start);
    check_bit(2, out_clk);
    check_bit(3, ring_out);
    check_bit(4, bist_done);
    check_bit(5, bist_fail);
    for (int i = 0; i < 4; i++)
      check_bit(6 + i, scan_out[i]);
    if ($isunknown(out_data) || (out_valid === 1'b0 && out_data !== 16'd0))
      report(10, $sformatf("%h with out_valid %b", out_data, out_valid));
  endtask

  // Sampled 1 ns after every core clock edge and before every ring clock rise
  always @(core_clk) begin
    #1.0;
    if (checking)
      check_outputs();
  end

  always @(negedge ring_clk)
    if (checking)
      check_outputs();

  // ----------------------------------------------------------------------
  // Register ring access, inputs moved on the falling edge
  // ----------------------------------------------------------------------
  localparam logic [39:0] SETTINGS_DEFAULT = {8'd4, 3'd0, 1'b0, 3'd2, 8'd16, 13'd2048, 4'd15};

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
    #1.0;
    ring_update = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  int          cycles = 6000;
  logic [95:0] read_back;
  logic [95:0] capture;
  real         released_ns;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Every register starts at x, then all three resets are asserted
    #50.3;
    rst_ring_n = 1'b0;
    #7.9;
    rst_core_n = 1'b0;
    #13.1;
    rst_smp_n = 1'b0;
    #20.0;
    phase    = "in reset";
    checking = 1'b1;

    // Twice the minimum lengths, released in turn
    #300.0;
    rst_core_n = 1'b1;
    #41.7;
    rst_smp_n = 1'b1;
    #547.3;
    rst_ring_n = 1'b1;
    released_ns = $realtime;
    phase       = "after release";

    // Default settings written, then read back with the status capture
    repeat (8) @(posedge ring_clk);
    ring_access({56'd0, SETTINGS_DEFAULT}, read_back);
    ring_access({56'd0, SETTINGS_DEFAULT}, capture);
    if (capture[39:0] !== SETTINGS_DEFAULT) begin
      failures++;
      $display("XCHECK FAIL ring read back %h, written %h at %0.3f ns", capture[39:0], SETTINGS_DEFAULT,
               $realtime);
    end
    $display("status capture after reset %h", capture[95:40]);

    while ($realtime < released_ns + cycles * 8.474)
      @(posedge core_clk);
    checking = 1'b0;

    for (int signal = 0; signal < SIGNALS; signal++)
      if (unknown_count[signal] > 0)
        $display("XCHECK FAIL %s is %s, and in %0d of %0d samples", names[signal], first_seen[signal],
                 unknown_count[signal], samples);
    if (failures == 0)
      $display("XCHECK PASS: 10 control outputs and out_data known over %0d core cycles after the release (%0d samples)",
               cycles, samples);
    else
      $display("XCHECK FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
