// ----------------------------------------------------------------------
// tb_comb.sv  Unit testbench of search, estimation and combining
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_comb;
  parameter int FFT_LANES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------
  int    seed;
  int    count_m1;
  int    carrier_ratio;
  int    s0;
  int    gain;
  int    forget;
  int    blocks;
  int    gap_lo;
  int    gap_hi;
  int    refuse_from;
  int    refuse_to;
  string dir;
  int    dump;

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------
  logic                  slot = 1'b0;
  logic                  cand_start = 1'b0;
  logic [3:0]            cand_idx = '0;
  logic                  cand_ready;
  logic [31:0]           cand_pos;
  logic [31:0]           cand_phase;
  logic [31:0]           cand_ratio;
  logic [31:0]           cand_step;
  logic [3:0]            fft_done = '0;
  logic                  pilots_busy;
  logic [3:0]            pilots_done;
  logic [3:0][3:0]       best_idx;
  logic [3:0][31:0]      best_ratio;
  logic [3:0][31:0]      best_step;
  logic [3:0]            best_sel;
  logic [3:0][4:0]       best_shift;
  logic [43:0]           noise_first;

  logic                  init_start = 1'b0;
  logic                  ls_start = 1'b0;
  logic                  first_block = 1'b0;
  logic                  init_done;
  logic                  ls_done;
  logic [3:0][15:0]      phi;
  logic [3:0][15:0]      slope;
  logic [3:0][31:0]      cfo;
  logic [3:0][13:0]      corr;

  logic                  mrc_start = 1'b0;
  logic                  mrc_done;
  logic                  word_valid;
  logic                  word_start;
  logic [15:0]           word_data;

  // Bank users: 0 search, 1 chest, 2 mrc
  logic [2:0][3:0]       spec_req;
  logic [2:0][3:0][8:0]  spec_addr;
  logic [2:0][3:0]       spec_gnt;
  logic [2:0][3:0]       spec_rvalid;
  logic [3:0][63:0]      spec_rdata;
  logic [2:0][1:0]       est_req;
  logic [2:0][1:0]       est_we;
  logic [2:0][1:0][8:0]  est_addr;
  logic [2:0][1:0][63:0] est_wdata;
  logic [2:0][1:0][63:0] est_wmask;
  logic [2:0][1:0]       est_gnt;
  logic [2:0][1:0]       est_rvalid;
  logic [1:0][63:0]      est_rdata;

  orx_search #(.FFT_LANES(FFT_LANES)) u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .count_m1     (4'(count_m1)),
    .carrier_ratio(13'(carrier_ratio)),
    .s0           (10'(s0)),
    .slot         (slot),
    .cand_start   (cand_start),
    .cand_idx     (cand_idx),
    .cand_ready   (cand_ready),
    .cand_pos     (cand_pos),
    .cand_phase   (cand_phase),
    .cand_ratio   (cand_ratio),
    .cand_step    (cand_step),
    .fft_done     (fft_done),
    .pilots_busy  (pilots_busy),
    .pilots_done  (pilots_done),
    .best_idx     (best_idx),
    .best_ratio   (best_ratio),
    .best_step    (best_step),
    .best_sel     (best_sel),
    .best_shift   (best_shift),
    .noise_first  (noise_first),
    .spec_req     (spec_req[0]),
    .spec_addr    (spec_addr[0]),
    .spec_gnt     (spec_gnt[0]),
    .spec_rvalid  (spec_rvalid[0]),
    .spec_rdata   (spec_rdata),
    .est_req      (est_req[0]),
    .est_we       (est_we[0]),
    .est_addr     (est_addr[0]),
    .est_wdata    (est_wdata[0]),
    .est_wmask    (est_wmask[0]),
    .est_gnt      (est_gnt[0])
  );

  orx_chest u_chest (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_start (init_start),
    .ls_start   (ls_start),
    .first_block(first_block),
    .slot       (slot),
    .best_sel   (best_sel),
    .best_shift (best_shift),
    .init_done  (init_done),
    .ls_done    (ls_done),
    .phi        (phi),
    .slope      (slope),
    .cfo        (cfo),
    .corr       (corr),
    .spec_req   (spec_req[1]),
    .spec_addr  (spec_addr[1]),
    .spec_gnt   (spec_gnt[1]),
    .spec_rvalid(spec_rvalid[1]),
    .spec_rdata (spec_rdata),
    .est_req    (est_req[1]),
    .est_we     (est_we[1]),
    .est_addr   (est_addr[1]),
    .est_wdata  (est_wdata[1]),
    .est_wmask  (est_wmask[1]),
    .est_gnt    (est_gnt[1]),
    .est_rvalid (est_rvalid[1]),
    .est_rdata  (est_rdata)
  );

  orx_mrc u_mrc (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (mrc_start),
    .slot        (slot),
    .phi         (phi),
    .slope       (slope),
    .llr_gain    (8'(gain)),
    .forget_shift(3'(forget)),
    .first_block (first_block),
    .noise_first (noise_first),
    .done        (mrc_done),
    .word_valid  (word_valid),
    .word_start  (word_start),
    .word_data   (word_data),
    .spec_req    (spec_req[2]),
    .spec_addr   (spec_addr[2]),
    .spec_gnt    (spec_gnt[2]),
    .spec_rvalid (spec_rvalid[2]),
    .spec_rdata  (spec_rdata),
    .est_req     (est_req[2]),
    .est_we      (est_we[2]),
    .est_addr    (est_addr[2]),
    .est_wdata   (est_wdata[2]),
    .est_wmask   (est_wmask[2]),
    .est_gnt     (est_gnt[2]),
    .est_rvalid  (est_rvalid[2]),
    .est_rdata   (est_rdata)
  );

  // ----------------------------------------------------------------------
  // Bank models: fixed priority, read data two cycles on. A refusal window
  // (+refuse_from, +refuse_to) exists only to show that the units' grant
  // assertions fire.
  // ----------------------------------------------------------------------
  logic [63:0] spec_mem [4][512];
  logic [63:0] est_mem  [2][512];
  logic [63:0] spec_out  [4];
  logic [63:0] est_out   [2];
  logic [2:0][3:0] spec_read_q;
  logic [2:0][1:0] est_read_q;
  logic [2:0][3:0] spec_read_d;
  logic [2:0][1:0] est_read_d;

  logic refusing;

  assign refusing = cycle >= refuse_from && cycle < refuse_to;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int u = 0; u < 3; u++) begin
        spec_gnt[u][b] = spec_req[u][b] && !refusing;
        for (int v = 0; v < u; v++) begin
          spec_gnt[u][b] = spec_gnt[u][b] && !spec_req[v][b];
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int u = 0; u < 3; u++) begin
        est_gnt[u][b] = est_req[u][b] && !refusing;
        for (int v = 0; v < u; v++) begin
          est_gnt[u][b] = est_gnt[u][b] && !est_req[v][b];
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      spec_rdata[b] <= spec_out[b];
      for (int u = 0; u < 3; u++) begin
        spec_read_q[u][b] <= spec_gnt[u][b];
        if (spec_gnt[u][b]) begin
          spec_out[b] <= spec_mem[b][spec_addr[u][b]];
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      est_rdata[b] <= est_out[b];
      for (int u = 0; u < 3; u++) begin
        est_read_q[u][b] <= est_gnt[u][b] && !est_we[u][b];
        if (est_gnt[u][b]) begin
          if (est_we[u][b]) begin
            est_mem[b][est_addr[u][b]] <= (est_mem[b][est_addr[u][b]] & ~est_wmask[u][b])
                                          | (est_wdata[u][b] & est_wmask[u][b]);
          end else begin
            est_out[b] <= est_mem[b][est_addr[u][b]];
          end
        end
      end
    end
    spec_read_d <= spec_read_q;
    est_read_d  <= est_read_q;
  end

  assign spec_rvalid = spec_read_d;
  assign est_rvalid  = est_read_d;

  // ----------------------------------------------------------------------
  // Stimulus memories
  // ----------------------------------------------------------------------
  logic [31:0] search_words [16 * 2048];
  logic [31:0] data_words [16 * 2048];
  logic [63:0] est_fill [1024];
  logic [31:0] spec_fill [512];
  int          out_file;
  int          cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic load_spectra(input int data_set, input int base);
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 512; k++) begin
        logic [31:0] value;
        value = data_set == 0 ? search_words[base + e * 512 + k] : data_words[base + e * 512 + k];
        if (slot) begin
          spec_mem[e][k] = {value, spec_fill[k] ^ 32'(e)};
        end else begin
          spec_mem[e][k] = {spec_fill[k] ^ 32'(e), value};
        end
      end
    end
  endtask

  task automatic dump_est(input string name);
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 512; k++) begin
        $fdisplay(out_file, "est %s %0d %0d %016x", name, i, k, est_mem[i][k]);
      end
    end
  endtask

  // Lanes: each lane finishes its elements in order, all lanes together
  task automatic fft_lane(input int lane);
    for (int e = 0; e < 4; e++) begin
      if ((e * FFT_LANES) / 4 == lane) begin
        repeat (gap_lo + ($urandom % (gap_hi - gap_lo + 1))) @(posedge clk);
        fft_done[e] <= 1'b1;
        @(posedge clk);
        fft_done[e] <= 1'b0;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------
  int cand_now;

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (pilots_done[e]) begin
        $fdisplay(out_file, "energy %0d %0d %x %x", cand_now, e,
                  u_search.energy, u_search.noise);
      end
    end
    if (word_valid) begin
      $fdisplay(out_file, "word %0d %04x", word_start, word_data);
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  int t0;
  int search_cycles;
  int pilot_tail;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count_m1=%d", count_m1)) count_m1 = 3;
    if (!$value$plusargs("carrier_ratio=%d", carrier_ratio)) carrier_ratio = 2048;
    if (!$value$plusargs("s0=%d", s0)) s0 = 0;
    if (!$value$plusargs("gain=%d", gain)) gain = 16;
    if (!$value$plusargs("forget=%d", forget)) forget = 2;
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 2;
    if (!$value$plusargs("gap_lo=%d", gap_lo)) gap_lo = 200;
    if (!$value$plusargs("gap_hi=%d", gap_hi)) gap_hi = 1600;
    if (!$value$plusargs("refuse_from=%d", refuse_from)) refuse_from = -1;
    if (!$value$plusargs("refuse_to=%d", refuse_to)) refuse_to = -1;
    void'($urandom(seed));

    $readmemh({dir, "/search.hex"}, search_words);
    $readmemh({dir, "/data.hex"}, data_words);
    $readmemh({dir, "/est_fill.hex"}, est_fill);
    $readmemh({dir, "/spec_fill.hex"}, spec_fill);
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 512; k++) begin
        est_mem[i][k] = est_fill[i * 512 + k];
      end
    end
    out_file = $fopen({dir, "/dump.txt"}, "w");

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Search, one candidate after the other
    slot = 1'b1;
    for (int c = 0; c <= count_m1; c++) begin
      cand_now = c;
      load_spectra(0, c * 2048);
      @(posedge clk);
      cand_idx   <= 4'(c);
      cand_start <= 1'b1;
      t0 = cycle;
      @(posedge clk);
      cand_start <= 1'b0;
      @(posedge clk);
      while (!cand_ready) @(posedge clk);
      $fdisplay(out_file, "cycles cand_ready %0d", cycle - t0);
      $fdisplay(out_file, "cand %0d %08x %08x %08x %08x", c, cand_pos, cand_phase, cand_ratio, cand_step);
      t0 = cycle;
      for (int l = 0; l < FFT_LANES; l++) begin
        fork
          automatic int lane = l;
          fft_lane(lane);
        join_none
      end
      wait fork;
      pilot_tail = cycle;
      @(posedge clk);
      while (pilots_busy) @(posedge clk);
      $fdisplay(out_file, "cycles pilot_tail %0d", cycle - pilot_tail);
    end
    $fdisplay(out_file, "best_idx %x %x %x %x", best_idx[0], best_idx[1], best_idx[2], best_idx[3]);
    $fdisplay(out_file, "best_ratio %x %x %x %x", best_ratio[0], best_ratio[1], best_ratio[2], best_ratio[3]);
    $fdisplay(out_file, "best_step %x %x %x %x", best_step[0], best_step[1], best_step[2], best_step[3]);
    $fdisplay(out_file, "best_sel %x %x %x %x", best_sel[0], best_sel[1], best_sel[2], best_sel[3]);
    $fdisplay(out_file, "best_shift %x %x %x %x", best_shift[0], best_shift[1], best_shift[2], best_shift[3]);
    $fdisplay(out_file, "noise_first %x", noise_first);
    dump_est("search");

    // Initial estimate
    t0 = cycle;
    @(posedge clk);
      init_start <= 1'b1;
      @(posedge clk);
      init_start <= 1'b0;
    while (!init_done) @(posedge clk);
    $fdisplay(out_file, "cycles init %0d", cycle - t0);
    $fdisplay(out_file, "init_shift %x %x %x %x", u_chest.band_shift[0], u_chest.band_shift[1],
              u_chest.band_shift[2], u_chest.band_shift[3]);
    dump_est("init");

    // Data blocks
    first_block = 1'b1;
    for (int b = 0; b < blocks; b++) begin
      slot = ~slot;
      load_spectra(1, b * 2048);
      $fdisplay(out_file, "block %0d", b);
      t0 = cycle;
      @(posedge clk);
      ls_start <= 1'b1;
      @(posedge clk);
      ls_start <= 1'b0;
      while (!ls_done) @(posedge clk);
      $fdisplay(out_file, "cycles ls %0d", cycle - t0);
      @(posedge clk);
      $fdisplay(out_file, "phi %x %x %x %x", phi[0], phi[1], phi[2], phi[3]);
      $fdisplay(out_file, "slope %x %x %x %x", slope[0], slope[1], slope[2], slope[3]);
      $fdisplay(out_file, "shift %x %x %x %x", u_chest.band_shift[0], u_chest.band_shift[1],
                u_chest.band_shift[2], u_chest.band_shift[3]);
      $fdisplay(out_file, "cfo %x %x %x %x", cfo[0], cfo[1], cfo[2], cfo[3]);
      $fdisplay(out_file, "corr %x %x %x %x", corr[0], corr[1], corr[2], corr[3]);
      t0 = cycle;
      @(posedge clk);
      mrc_start <= 1'b1;
      @(posedge clk);
      mrc_start <= 1'b0;
      while (!mrc_done) @(posedge clk);
      $fdisplay(out_file, "cycles mrc %0d", cycle - t0);
      @(posedge clk);
      $fdisplay(out_file, "noise %x", u_mrc.noise);
      dump_est($sformatf("block%0d", b));
      first_block = 1'b0;
    end

    $fclose(out_file);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (3000000) @(posedge clk);
    $display("TIMEOUT");
    $fclose(out_file);
    $finish;
  end

endmodule
