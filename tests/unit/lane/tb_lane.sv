// ----------------------------------------------------------------------
// tb_lane.sv  Unit testbench of the lane against the model
// ----------------------------------------------------------------------
module tb_lane;

  parameter int ELEM_LO = 0;
  parameter int ELEM_HI = 1;

  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // ----------------------------------------------------------------------
  // Lane
  // ----------------------------------------------------------------------
  logic             start = 1'b0;
  logic             load = 1'b0;
  logic             slot = 1'b0;
  logic             abort = 1'b0;
  logic [3:0][31:0] pos_load = '0;
  logic [3:0][31:0] phase_load = '0;
  logic [3:0][31:0] ratio = '0;
  logic [3:0][31:0] step = '0;
  logic             busy;
  logic             done;
  logic             fft_done;
  logic [1:0]       fft_done_elem;
  logic             wait_sample;
  logic [3:0][9:0]  keep_idx;
  logic [3:0][9:0]  wr_idx = '0;
  logic [3:0]       raw_req;
  logic [3:0][8:0]  raw_addr;
  logic [3:0]       raw_gnt;
  logic [3:0]       raw_rvalid;
  logic [3:0][63:0] raw_rdata;
  logic [3:0]       spec_req;
  logic [3:0]       spec_we;
  logic [3:0][8:0]  spec_addr;
  logic [3:0][63:0] spec_wdata;
  logic [3:0][63:0] spec_wmask;
  logic [3:0]       spec_gnt;
  logic [3:0]       spec_rvalid;
  logic [3:0][63:0] spec_rdata;

  orx_lane #(.ELEM_LO(ELEM_LO), .ELEM_HI(ELEM_HI)) dut (.*);

  // ----------------------------------------------------------------------
  // Bank models
  // ----------------------------------------------------------------------
  // Same timing as orx_bank: gnt in the request cycle, read data two cycles
  // after a granted read. The intake (raw user 0) wins over the lane.
  logic [63:0] raw_mem [4][512];
  logic [63:0] spec_mem [4][512];
  logic [3:0]  raw_refuse = '0;
  logic [3:0]  spec_refuse = '0;
  logic [3:0]  intake_write = '0;
  logic [3:0][63:0] raw_stage;
  logic [3:0]  raw_stage_valid = '0;
  logic [3:0][63:0] spec_stage;
  logic [3:0]  spec_stage_valid = '0;
  int          raw_refuse_rate = 0;
  int          spec_refuse_rate = 0;
  int          write_rate = 1000;
  logic [31:0] window_word [4][1024];
  int          write_limit [4];
  bit          intake_on = 1'b0;
  logic [3:0][9:0] keep_idx_at_start;

  for (genvar e = 0; e < 4; e++) begin : g_bank
    assign raw_gnt[e] = raw_req[e] && !raw_refuse[e] && !intake_write[e];
    assign spec_gnt[e] = spec_req[e] && !spec_refuse[e];

    always_ff @(posedge clk) begin
      raw_refuse[e] <= ($urandom_range(999) < raw_refuse_rate);
      spec_refuse[e] <= ($urandom_range(999) < spec_refuse_rate);
      intake_write[e] <= intake_on && (int'((wr_idx[e] - keep_idx_at_start[e]) & 10'h3ff) < write_limit[e])
                         && ($urandom_range(999) < write_rate);

      raw_stage_valid[e] <= raw_gnt[e];
      if (raw_gnt[e]) begin
        raw_stage[e] <= raw_mem[e][raw_addr[e]];
      end
      raw_rvalid[e] <= raw_stage_valid[e];
      raw_rdata[e] <= raw_stage_valid[e] ? raw_stage[e] : {$urandom, $urandom};

      if (intake_write[e]) begin
        if (wr_idx[e][0]) begin
          raw_mem[e][wr_idx[e][9:1]][63:32] <= window_word[e][wr_idx[e]];
        end else begin
          raw_mem[e][wr_idx[e][9:1]][31:0] <= window_word[e][wr_idx[e]];
        end
        wr_idx[e] <= wr_idx[e] + 10'd1;
      end

      spec_stage_valid[e] <= spec_gnt[e] && !spec_we[e];
      if (spec_gnt[e] && !spec_we[e]) begin
        spec_stage[e] <= spec_mem[e][spec_addr[e]];
      end
      if (spec_gnt[e] && spec_we[e]) begin
        spec_mem[e][spec_addr[e]] <= (spec_mem[e][spec_addr[e]] & ~spec_wmask[e]) | (spec_wdata[e] & spec_wmask[e]);
      end
      spec_rvalid[e] <= spec_stage_valid[e];
      spec_rdata[e] <= spec_stage_valid[e] ? spec_stage[e] : {$urandom, $urandom};
    end
  end

  // ----------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------
  longint          cycle = 0;
  int              wait_cycles = 0;
  int              errors = 0;
  int              fft_begin = 0;
  int              fft_length = 0;
  int              resample_length = 0;
  int              pass_begin = 0;
  int              rewinds = 0;
  logic            b_load_seen = 1'b0;
  logic            share_load_seen = 1'b0;
  logic            recovering_seen = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (wait_sample) begin
      wait_cycles <= wait_cycles + 1;
    end
    if (dut.u_fft.start && !dut.u_fft.busy) begin
      fft_begin <= int'(cycle);
      if (resample_length == 0) begin
        resample_length <= int'(cycle) - pass_begin;
      end
    end
    recovering_seen <= dut.recovering;
    if (dut.recovering && !recovering_seen) begin
      rewinds <= rewinds + 1;
    end
    if (dut.u_fft.done && int'(cycle) - fft_begin > fft_length) begin
      fft_length <= int'(cycle) - fft_begin;
    end
    // Shared multiplier: two operand loads must be two cycles apart
    b_load_seen <= dut.u_fft.b_arrives;
    share_load_seen <= dut.share_load;
    if ((dut.u_fft.b_arrives && (dut.share_load || share_load_seen)) || (dut.share_load && b_load_seen)) begin
      $display("  multiplier load collision at cycle %0d", cycle);
      errors <= errors + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Passes
  // ----------------------------------------------------------------------
  int          fd;
  int          passes;
  int          mode;
  int          slot_value;
  int          abort_cycle;
  logic [31:0] garbage [4][1024];
  logic [31:0] expected [4][512];
  logic [63:0] other_half [4][512];
  int          first_written [4];
  logic [9:0]  keep_expected [4];
  logic [9:0]  keep_end [4];
  int          checked_words = 0;
  int          finished [4];
  string       line;

  function automatic int read_hex();
    int value;
    int count;
    count = $fscanf(fd, "%h", value);
    if (count != 1) begin
      $display("FAIL vector file ended early");
      $finish;
    end
    return value;
  endfunction

  task automatic check_spectrum(input int e);
    logic [31:0] got;
    int bad = 0;
    for (int k = 0; k < 512; k++) begin
      got = slot_value ? spec_mem[e][k][63:32] : spec_mem[e][k][31:0];
      if (got !== expected[e][k]) begin
        if (bad < 5) begin
          $display("  element %0d word %0d: got %h expected %h", e, k, got, expected[e][k]);
        end
        bad++;
      end
      if ((slot_value ? spec_mem[e][k][31:0] : spec_mem[e][k][63:32]) !==
          (slot_value ? other_half[e][k][31:0] : other_half[e][k][63:32])) begin
        if (bad < 5) begin
          $display("  element %0d word %0d: other half changed", e, k);
        end
        bad++;
      end
    end
    checked_words += 512;
    if (bad != 0) begin
      $display("  element %0d: %0d bad words", e, bad);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Table check
  // ----------------------------------------------------------------------
  logic [8:0]         table_angle = '0;
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic [31:0]        table_expected [512];

  orx_sincos u_table (
    .angle  (table_angle),
    .cosine (table_cos),
    .sine   (table_sin)
  );

  task automatic check_table();
    int table_fd;
    int bad = 0;
    table_fd = $fopen(`TABLE, "r");
    if (table_fd == 0) begin
      $display("FAIL cannot open %s", `TABLE);
      $finish;
    end
    void'($fgets(line, table_fd));
    for (int a = 0; a < 512; a++) begin
      if ($fscanf(table_fd, "%h", table_expected[a]) != 1) begin
        $display("FAIL table file ended early");
        $finish;
      end
    end
    $fclose(table_fd);
    for (int a = 0; a < 512; a++) begin
      table_angle = 9'(a);
      #1;
      if ({table_cos, table_sin} !== table_expected[a]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      $display("  sincos: %0d of 512 angles wrong", bad);
      errors++;
    end
  endtask

  initial begin
    check_table();
    fd = $fopen(`VECTORS, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", `VECTORS);
      $finish;
    end
    void'($fgets(line, fd));
    passes = read_hex();

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int p = 0; p < passes; p++) begin
      int timer;
      mode = read_hex();
      slot_value = read_hex();
      write_rate = read_hex();
      raw_refuse_rate = read_hex();
      spec_refuse_rate = read_hex();
      abort_cycle = read_hex();
      for (int e = ELEM_LO; e <= ELEM_HI; e++) begin
        pos_load[e] = read_hex();
        phase_load[e] = read_hex();
        ratio[e] = read_hex();
        step[e] = read_hex();
        keep_expected[e] = 10'(read_hex());
        first_written[e] = read_hex();
        keep_end[e] = 10'(read_hex());
        for (int x = 0; x < 1024; x++) begin
          window_word[e][x] = read_hex();
        end
        for (int x = 0; x < 1024; x++) begin
          garbage[e][x] = read_hex();
        end
        for (int k = 0; k < 512; k++) begin
          expected[e][k] = read_hex();
        end
      end

      // Window written from keep up to first_written, garbage beyond
      for (int e = ELEM_LO; e <= ELEM_HI; e++) begin
        for (int x = 0; x < 1024; x++) begin
          int offset;
          logic [31:0] value;
          offset = (x - int'(keep_expected[e])) & 1023;
          value = (offset < first_written[e]) ? window_word[e][x] : garbage[e][x];
          if (x % 2 == 1) begin
            raw_mem[e][x / 2][63:32] = value;
          end else begin
            raw_mem[e][x / 2][31:0] = value;
          end
        end
        for (int k = 0; k < 512; k++) begin
          spec_mem[e][k] = {$urandom, $urandom};
          other_half[e][k] = spec_mem[e][k];
        end
        keep_idx_at_start[e] = keep_expected[e];
        wr_idx[e] = 10'(int'(keep_expected[e]) + first_written[e]);
        write_limit[e] = 1000;
        finished[e] = 0;
      end

      @(posedge clk);
      start <= 1'b1;
      load <= (mode != 1);
      slot <= slot_value[0];
      intake_on <= 1'b1;
      pass_begin = int'(cycle);
      resample_length = 0;
      wait_cycles = 0;
      rewinds = 0;
      fft_length = 0;
      @(posedge clk);
      start <= 1'b0;
      load <= 1'b0;
      pos_load <= {4{$urandom}};
      phase_load <= {4{$urandom}};
      ratio <= {4{$urandom}};
      step <= {4{$urandom}};

      timer = 0;
      while (busy) begin
        @(posedge clk);
        timer++;
        if (mode == 2 && timer == abort_cycle) begin
          abort <= 1'b1;
        end else begin
          abort <= 1'b0;
        end
        if (fft_done && mode != 2) begin
          check_spectrum(int'(fft_done_elem));
          finished[fft_done_elem] = 1;
        end
        if (timer > TIMEOUT) begin
          $display("FAIL pass %0d timed out", p);
          $finish;
        end
      end
      abort <= 1'b0;
      intake_on <= 1'b0;

      if (mode == 2) begin
        repeat (30) begin
          @(posedge clk);
          if (raw_req != 4'd0 || spec_req != 4'd0) begin
            $display("  pass %0d: request after abort", p);
            errors++;
          end
        end
        $display("pass %0d  abort at %0d, idle after %0d cycles", p, abort_cycle, timer);
      end else begin
        for (int e = ELEM_LO; e <= ELEM_HI; e++) begin
          if (finished[e] == 0) begin
            $display("  pass %0d: element %0d has no fft_done", p, e);
            errors++;
          end
          if (keep_idx[e] !== keep_end[e]) begin
            $display("  pass %0d: keep_idx[%0d] %0d expected %0d", p, e, keep_idx[e], keep_end[e]);
            errors++;
          end
        end
        $display("pass %0d  %s slot %0d  cycles %0d  first resample %0d  fft %0d  wait %0d  raw refusal %0d/1000  spec refusal %0d/1000  rewinds %0d",
                 p, mode == 1 ? "continue" : "load", slot_value, timer, resample_length, fft_length, wait_cycles,
                 raw_refuse_rate, spec_refuse_rate, rewinds);
      end
      repeat (3) @(posedge clk);
    end

    if (errors == 0 && checked_words > 0) begin
      $display("PASS lane %0d..%0d: %0d passes, %0d spectrum words bit-exact", ELEM_LO, ELEM_HI, passes, checked_words);
    end else begin
      $display("FAIL lane %0d..%0d: %0d errors, %0d words checked", ELEM_LO, ELEM_HI, errors, checked_words);
    end
    $finish;
  end

endmodule
