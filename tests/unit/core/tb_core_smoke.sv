// ----------------------------------------------------------------------
// tb_core_smoke.sv  Chip smoke test: reset, ring write, one packet
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_core_smoke #(
  parameter int FFT_LANES = 2
);

  localparam real CORE_PERIOD = 8.474;
  localparam real SMP_PERIOD  = 40.0;
  localparam real RING_PERIOD = 100.0;
  localparam int  MAX_LINES   = 4096;
  localparam int  WORDS       = 384;

  logic        core_clk = 1'b0;
  logic        smp_clk  = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n  = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_sop   = 1'b0;
  logic [1:0]  smp_elem  = 2'd0;
  logic        smp_q     = 1'b0;
  logic [15:0] smp_data  = 16'd0;
  logic        ring_in     = 1'b0;
  logic        ring_update = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = 8'd0;

  wire         bist_done;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire         out_start;
  wire  [15:0] out_data;
  wire         ring_out;
  wire  [3:0]  scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SMP_PERIOD / 2.0)  smp_clk  = ~smp_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  orx_chip #(
    .FFT_LANES(FFT_LANES)
  ) dut (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .rst_smp_n  (rst_smp_n),
    .rst_ring_n (rst_ring_n),
    .smp_clk    (smp_clk),
    .smp_valid  (smp_valid),
    .smp_sop    (smp_sop),
    .smp_elem   (smp_elem),
    .smp_q      (smp_q),
    .smp_data   (smp_data),
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_update(ring_update),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_data   (out_data),
    .ring_out   (ring_out),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------
  logic [127:0] stim [MAX_LINES];
  logic [15:0]  expect_words [WORDS];
  logic [39:0]  settings [1];
  logic [127:0] expect_raw [MAX_LINES];
  logic [127:0] settings_raw [MAX_LINES];
  int           lines;
  int           pace;
  int           have_expect;
  string        case_dir;

  // Hex files start with one comment line, then one value per line
  function automatic int read_hex(input string path, input int width, ref logic [127:0] values [MAX_LINES]);
    int     fd;
    int     count;
    string  text;
    logic [127:0] value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    while (!$feof(fd) && count < MAX_LINES) begin
      if ($fgets(text, fd) == 0) begin
        break;
      end
      if (text.len() < 2 || text.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(text, "%h", value) == 1) begin
        values[count] = value & ((128'd1 << width) - 128'd1);
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  // ----------------------------------------------------------------------
  // Ring access
  // ----------------------------------------------------------------------
  logic [95:0] ring_read;

  task automatic ring_access(input logic [39:0] value);
    logic [95:0] word;
    word = {56'd0, value};
    for (int i = 0; i < 96; i++) begin
      @(negedge ring_clk);
      ring_in = word[i];
    end
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    for (int i = 0; i < 96; i++) begin
      ring_read[i] = ring_out;
      @(negedge ring_clk);
    end
  endtask

  // ----------------------------------------------------------------------
  // Output capture
  // ----------------------------------------------------------------------
  int          words_seen = 0;
  int          errors = 0;
  int          starts = 0;
  logic [15:0] got [WORDS];

  always @(posedge out_clk) begin
    if (out_valid) begin
      if (words_seen < WORDS) begin
        got[words_seen] = out_data;
        if ((words_seen == 0) != out_start) begin
          $display("ERROR word %0d out_start %0b", words_seen, out_start);
          errors++;
        end
      end
      if (out_start) begin
        starts++;
      end
      words_seen++;
    end
  end

  // ----------------------------------------------------------------------
  // Sequencer trace (+trace)
  // ----------------------------------------------------------------------
  int  trace;
  int  core_cycle = 0;
  int  last_state = -1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (trace != 0 && int'(dut.u_core.u_seq.state) != last_state) begin
      $display("cycle %0d seq %s s0 %0d base %h wr %h", core_cycle, dut.u_core.u_seq.state.name(),
               dut.u_core.u_seq.s0, dut.u_core.u_seq.base_idx, dut.u_core.u_seq.wr_idx);
      last_state = int'(dut.u_core.u_seq.state);
    end
  end

  // ----------------------------------------------------------------------
  // Sample port
  // ----------------------------------------------------------------------
  task automatic send_line(input int n);
    for (int e = 0; e < 4; e++) begin
      for (int q = 0; q < 2; q++) begin
        @(negedge smp_clk);
        smp_valid = 1'b1;
        smp_elem  = 2'(e);
        smp_q     = q[0];
        smp_sop   = (n == 0) && (e == 0) && (q == 0);
        smp_data  = stim[n][127 - 32 * e - 16 * q -: 16];
      end
    end
    @(negedge smp_clk);
    smp_valid = 1'b0;
    smp_sop   = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  real t_start;
  real t_words;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/short";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("pace=%d", pace)) begin
      pace = 120;
    end
    lines       = read_hex({case_dir, "/stim.hex"}, 128, stim);
    have_expect = (read_hex({case_dir, "/expect.hex"}, 16, expect_raw) == WORDS);
    void'(read_hex({case_dir, "/settings.hex"}, 40, settings_raw));
    settings[0] = settings_raw[0][39:0];
    for (int i = 0; i < WORDS; i++) begin
      expect_words[i] = expect_raw[i][15:0];
    end
    if (lines == 0) begin
      $display("FAIL no stimulus in %s", case_dir);
      $finish;
    end
    $display("case %s: %0d lines, settings %010h, pace %0d core cycles", case_dir, lines, settings[0], pace);

    // Resets
    #500;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_ring_n = 1'b1;
    #1000;

    // Settings, then let the core copy them
    ring_access(settings[0]);
    if (ring_read[39:0] != settings[0]) begin
      $display("ERROR ring read back %010h", ring_read[39:0]);
      errors++;
    end
    #2000;

    // Packet
    t_start = $realtime;
    for (int n = 0; n < lines; n++) begin
      fork
        send_line(n);
        #(CORE_PERIOD * pace);
      join
    end

    // Drain
    fork
      begin
        wait (words_seen >= WORDS);
        #20000;
      end
      #4000000;
    join_any
    t_words = $realtime;

    // Status through the ring
    ring_access(settings[0]);
    $display("status: bist_done %0b search_busy %0b block_busy %0b overrun %0b overflow %0b sop_abort %0b dropped %0b",
             ring_read[40], ring_read[42], ring_read[43], ring_read[44], ring_read[45], ring_read[46], ring_read[47]);
    $display("status: best %04h candidate_cycles %0d block_cycles %0d",
             ring_read[63:48], ring_read[79:64], ring_read[95:80]);
    if (ring_read[44] || ring_read[45] || ring_read[46] || ring_read[47]) begin
      $display("ERROR sticky status bits set");
      errors++;
    end

    // Checks
    if (words_seen != WORDS) begin
      $display("ERROR %0d words out, %0d expected", words_seen, WORDS);
      errors++;
    end
    if (starts != 1) begin
      $display("ERROR %0d block starts", starts);
      errors++;
    end
    if (have_expect) begin
      int mismatches;
      mismatches = 0;
      for (int i = 0; i < WORDS && i < words_seen; i++) begin
        if (got[i] !== expect_words[i]) begin
          if (mismatches < 10) begin
            $display("ERROR word %0d got %04h expected %04h", i, got[i], expect_words[i]);
          end
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        $display("ERROR %0d of %0d words differ", mismatches, WORDS);
        errors++;
      end
    end else begin
      $display("ERROR no expect.hex with %0d words in %s", WORDS, case_dir);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS core smoke: %0d words, out_start on the first, all equal to expect.hex", words_seen);
    end else begin
      $display("FAIL core smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
