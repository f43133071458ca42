// ----------------------------------------------------------------------
// scan_flush_tb.sv  Flush of the eight scan chains on a netlist
// ----------------------------------------------------------------------
`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS    = 8;
  localparam int OUTPUTS   = CHAINS / 2;
  localparam int MAX_BITS  = 8192;
  localparam real PERIOD   = 40.0;
  localparam real DRIVE_AT = 10.0;
  localparam real CHECK_AT = 35.0;

  logic        core_clk = 1'b0;
  logic [7:0]  scan_in  = '0;
  wire  [3:0]  scan_out;
  wire  [15:0] out_data;
  wire         bist_done, bist_fail, out_clk, out_valid, out_start, ring_out;

  orx_chip dut (
    .core_clk    (core_clk),
    .rst_core_n  (1'b1),
    .rst_smp_n   (1'b1),
    .rst_ring_n  (1'b1),
    .smp_clk     (1'b0),
    .smp_valid   (1'b0),
    .smp_sop     (1'b0),
    .smp_elem    (2'b00),
    .smp_q       (1'b0),
    .smp_data    (16'h0000),
    .ring_clk    (1'b0),
    .ring_in     (1'b0),
    .ring_update (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data),
    .ring_out    (ring_out),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Shift cycles from scan_in to scan_out of each chain
  int latency [CHAINS];
  int cycles;
  bit sent [CHAINS][MAX_BITS];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int checked;
  int mismatches;

  initial begin
    int longest;
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), value)) begin
        $display("SCAN FLUSH FAIL: no latency for chain %0d", chain);
        $fatal(1);
      end
      latency[chain] = value;
      if (latency[chain] > longest) longest = latency[chain];
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = longest + 256;
    if (cycles > MAX_BITS || cycles <= longest) begin
      $display("SCAN FLUSH FAIL: %0d cycles for chains of up to %0d", cycles, longest);
      $fatal(1);
    end

    checked = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);

      // New bit on every chain, inside the input budget
      #(DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end

      // Compare each output once both of its chains are full
      #(CHECK_AT - DRIVE_AT);
      for (int pin = 0; pin < OUTPUTS; pin++) begin
        int even_bit, odd_bit;
        logic expected;
        even_bit = cycle - latency[2 * pin];
        odd_bit  = cycle - latency[2 * pin + 1];
        if (even_bit < 0 || odd_bit < 0) continue;
        expected = sent[2 * pin][even_bit] ^ sent[2 * pin + 1][odd_bit];
        checked++;
        if (scan_out[pin] !== expected) begin
          if (mismatches == 0)
            $display("SCAN FLUSH FAIL: scan_out[%0d] in shift cycle %0d is %b, expected %b (bit %0d of chain %0d XOR bit %0d of chain %0d)",
                     pin, cycle, scan_out[pin], expected, even_bit, 2 * pin, odd_bit, 2 * pin + 1);
          mismatches++;
        end
      end
    end

    if (mismatches == 0 && checked > 0) begin
      $display("SCAN FLUSH PASS: %0d shift cycles, %0d output bits checked", cycles, checked);
      $finish;
    end
    $display("SCAN FLUSH FAIL: %0d of %0d output bits differ", mismatches, checked);
    $fatal(1);
  end

endmodule

// Bond pads are layout only
module bondpad_70x70 (inout pad);
endmodule
