// ----------------------------------------------------------------------
// orx_core.sv  Receiver core: units, banks, clocks and resets
// ----------------------------------------------------------------------
module orx_core
  import orx_pkg::*;
#(
  parameter int FFT_LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_ring_n,

  input  logic        smp_clk,
  input  logic        smp_valid,
  input  logic        smp_sop,
  input  logic [1:0]  smp_elem,
  input  logic        smp_q,
  input  logic [15:0] smp_data,

  input  logic        ring_clk,
  input  logic        ring_in,
  input  logic        ring_update,
  output logic        ring_out,

  output logic        out_clk,
  output logic        out_valid,
  output logic        out_start,
  output logic [15:0] out_data,

  output logic        bist_done,
  output logic        bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains and the compactor are inserted by the flow
  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  // The sample domain has its own clock mux and reset synchronizer
  // inside the intake.
  logic ring_clk_mux;
  logic core_rst_n;
  logic ring_rst_n;

  orx_clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(ring_clk_mux)
  );

  orx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  orx_reset_sync u_ring_reset_sync (
    .clk       (ring_clk_mux),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_rst_n)
  );

  // ----------------------------------------------------------------------
  // Bank user bundles
  // ----------------------------------------------------------------------
  // raw e:  0 intake, 1 lane
  // spec e: 0 lane, 1 search, 2 chest, 3 mrc
  // est i:  0 search, 1 chest, 2 mrc
  logic [3:0][1:0]           raw_req;
  logic [3:0][1:0]           raw_we;
  logic [3:0][1:0][8:0]      raw_addr;
  logic [3:0][1:0][63:0]     raw_wdata;
  logic [3:0][1:0][63:0]     raw_wmask;
  logic [3:0][1:0]           raw_gnt;
  logic [3:0][1:0]           raw_rvalid;
  logic [3:0][63:0]          raw_rdata;

  logic [3:0][3:0]           spec_req;
  logic [3:0][3:0]           spec_we;
  logic [3:0][3:0][8:0]      spec_addr;
  logic [3:0][3:0][63:0]     spec_wdata;
  logic [3:0][3:0][63:0]     spec_wmask;
  logic [3:0][3:0]           spec_gnt;
  logic [3:0][3:0]           spec_rvalid;
  logic [3:0][63:0]          spec_rdata;

  logic [1:0][2:0]           est_req;
  logic [1:0][2:0]           est_we;
  logic [1:0][2:0][8:0]      est_addr;
  logic [1:0][2:0][63:0]     est_wdata;
  logic [1:0][2:0][63:0]     est_wmask;
  logic [1:0][2:0]           est_gnt;
  logic [1:0][2:0]           est_rvalid;
  logic [1:0][63:0]          est_rdata;

  // BIST side, banks in the order raw0..3, spec0..3, est0..1
  logic                      bist_mode;
  logic [9:0]                bist_ready;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [8:0]                bist_addr;
  logic [1:0]                bist_din;
  logic [9:0][63:0]          bist_rdata;
  logic [9:0]                bist_rvalid;

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------
  logic [39:0]               ring_held;
  logic                      ring_update_toggle;
  logic                      ring_bist_toggle;
  logic [55:0]               status;

  logic                      intake_sop;
  logic [9:0]                intake_s0;
  logic                      intake_overrun;
  logic                      intake_dropped;
  logic                      intake_overflow;
  logic [3:0][9:0]           wr_idx;
  logic [3:0][9:0]           base_idx;
  logic                      intake_hold;

  logic                      lane_start;
  logic                      lane_load;
  logic                      lane_abort;
  logic                      slot;
  logic [3:0][31:0]          lane_pos;
  logic [3:0][31:0]          lane_phase;
  logic [3:0][31:0]          lane_ratio;
  logic [3:0][31:0]          lane_step;
  logic [FFT_LANES-1:0]      lane_busy;
  logic [FFT_LANES-1:0]      lane_done;
  logic [FFT_LANES-1:0]      lane_wait;
  logic [FFT_LANES-1:0]      lane_clock_en;
  logic [3:0][9:0]           keep_idx;
  logic [3:0][9:0]           lane_wr_idx;

  logic                      searching;
  logic [3:0]                count_m1;
  logic [12:0]               carrier_ratio;
  logic [9:0]                s0;
  logic                      cand_start;
  logic [3:0]                cand_idx;
  logic                      cand_ready;
  logic [31:0]               cand_pos;
  logic [31:0]               cand_phase;
  logic [31:0]               cand_ratio;
  logic [31:0]               cand_step;
  logic [3:0]                fft_done;
  logic                      pilots_busy;
  logic [3:0]                pilots_done;
  logic [3:0][3:0]           best_idx;
  logic [3:0][31:0]          best_ratio;
  logic [3:0][31:0]          best_step;
  logic [3:0]                best_sel;
  logic [3:0][4:0]           best_shift;
  logic [43:0]               noise_first;

  logic                      init_start;
  logic                      ls_start;
  logic                      first_block;
  logic                      init_done;
  logic                      ls_done;
  logic [3:0][15:0]          phi;
  logic [3:0][15:0]          slope;
  logic [3:0][31:0]          cfo;
  logic [3:0][13:0]          corr;

  logic                      mrc_start;
  logic                      mrc_done;
  logic                      mrc_words_enable;
  logic [7:0]                llr_gain;
  logic [2:0]                forget_shift;
  logic                      word_valid;
  logic                      word_start;
  logic [15:0]               word_data;

  logic                      bist_start;
  logic                      bist_clock_en;

  orx_seq #(
    .FFT_LANES(FFT_LANES)
  ) u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .held            (ring_held),
    .ring_rst_n      (ring_rst_n),
    .update_toggle   (ring_update_toggle),
    .bist_toggle     (ring_bist_toggle),
    .status          (status),
    .sop             (intake_sop),
    .sop_idx         (intake_s0),
    .overrun         (intake_overrun),
    .dropped         (intake_dropped),
    .fifo_overflow   (intake_overflow),
    .wr_idx          (wr_idx),
    .base_idx        (base_idx),
    .intake_hold     (intake_hold),
    .lane_start      (lane_start),
    .lane_load       (lane_load),
    .lane_abort      (lane_abort),
    .slot            (slot),
    .lane_pos        (lane_pos),
    .lane_phase      (lane_phase),
    .lane_ratio      (lane_ratio),
    .lane_step       (lane_step),
    .lane_busy       (lane_busy),
    .lane_done       (lane_done),
    .lane_wait       (lane_wait),
    .keep_idx        (keep_idx),
    .lane_wr_idx     (lane_wr_idx),
    .lane_clock_en   (lane_clock_en),
    .searching       (searching),
    .count_m1        (count_m1),
    .carrier_ratio   (carrier_ratio),
    .s0              (s0),
    .cand_start      (cand_start),
    .cand_idx        (cand_idx),
    .cand_ready      (cand_ready),
    .cand_pos        (cand_pos),
    .cand_phase      (cand_phase),
    .cand_ratio      (cand_ratio),
    .cand_step       (cand_step),
    .pilots_busy     (pilots_busy),
    .pilots_done     (pilots_done),
    .best_idx        (best_idx),
    .best_ratio      (best_ratio),
    .best_step       (best_step),
    .init_start      (init_start),
    .ls_start        (ls_start),
    .first_block     (first_block),
    .init_done       (init_done),
    .ls_done         (ls_done),
    .cfo             (cfo),
    .corr            (corr),
    .mrc_start       (mrc_start),
    .mrc_done        (mrc_done),
    .mrc_words_enable(mrc_words_enable),
    .llr_gain        (llr_gain),
    .forget_shift    (forget_shift),
    .bist_start      (bist_start),
    .bist_clock_en   (bist_clock_en),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // ----------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------
  orx_ring u_ring (
    .clk          (ring_clk_mux),
    .rst_n        (ring_rst_n),
    .ring_in      (ring_in),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .status       (status),
    .held         (ring_held),
    .update_toggle(ring_update_toggle),
    .bist_toggle  (ring_bist_toggle)
  );

  // ----------------------------------------------------------------------
  // Sample intake
  // ----------------------------------------------------------------------
  logic [3:0]                intake_req;
  logic [3:0]                intake_we;
  logic [3:0][8:0]           intake_addr;
  logic [3:0][63:0]          intake_wdata;
  logic [3:0][63:0]          intake_wmask;
  logic [3:0]                intake_gnt;

  orx_intake u_intake (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .rst_core_n   (rst_core_n),
    .rst_smp_n    (rst_smp_n),
    .smp_clk      (smp_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_sop      (smp_sop),
    .smp_elem     (smp_elem),
    .smp_q        (smp_q),
    .smp_data     (smp_data),
    .hold         (intake_hold),
    .base_idx     (base_idx),
    .wr_idx       (wr_idx),
    .sop          (intake_sop),
    .s0           (intake_s0),
    .overrun      (intake_overrun),
    .dropped      (intake_dropped),
    .fifo_overflow(intake_overflow),
    .raw_req      (intake_req),
    .raw_we       (intake_we),
    .raw_addr     (intake_addr),
    .raw_wdata    (intake_wdata),
    .raw_wmask    (intake_wmask),
    .raw_gnt      (intake_gnt)
  );

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------
  // Element e runs on lane floor(e * FFT_LANES / 4). Each lane sees the
  // bank signals of its own elements only, and the others are tied to 0.
  logic [FFT_LANES-1:0]                 lane_clk;
  logic [FFT_LANES-1:0]                 lane_fft_done;
  logic [FFT_LANES-1:0][1:0]            lane_fft_elem;
  logic [FFT_LANES-1:0][3:0][9:0]       lane_keep;
  logic [FFT_LANES-1:0][3:0]            lane_raw_req;
  logic [FFT_LANES-1:0][3:0][8:0]       lane_raw_addr;
  logic [FFT_LANES-1:0][3:0]            lane_raw_gnt;
  logic [FFT_LANES-1:0][3:0]            lane_raw_rvalid;
  logic [FFT_LANES-1:0][3:0]            lane_spec_req;
  logic [FFT_LANES-1:0][3:0]            lane_spec_we;
  logic [FFT_LANES-1:0][3:0][8:0]       lane_spec_addr;
  logic [FFT_LANES-1:0][3:0][63:0]      lane_spec_wdata;
  logic [FFT_LANES-1:0][3:0][63:0]      lane_spec_wmask;
  logic [FFT_LANES-1:0][3:0]            lane_spec_gnt;
  logic [FFT_LANES-1:0][3:0]            lane_spec_rvalid;

  for (genvar l = 0; l < FFT_LANES; l++) begin : g_lane
    localparam int ELEM_LO = (4 * l + FFT_LANES - 1) / FFT_LANES;
    localparam int ELEM_HI = (4 * (l + 1) + FFT_LANES - 1) / FFT_LANES - 1;

    orx_clock_gate u_lane_clock_gate (
      .clk        (core_clk),
      .enable     (lane_clock_en[l]),
      .test_enable(scan_en),
      .gclk       (lane_clk[l])
    );

    for (genvar e = 0; e < 4; e++) begin : g_elem
      if (e >= ELEM_LO && e <= ELEM_HI) begin : g_own
        assign lane_raw_gnt[l][e]     = raw_gnt[e][1];
        assign lane_raw_rvalid[l][e]  = raw_rvalid[e][1];
        assign lane_spec_gnt[l][e]    = spec_gnt[e][0];
        assign lane_spec_rvalid[l][e] = spec_rvalid[e][0];
      end else begin : g_other
        assign lane_raw_gnt[l][e]     = 1'b0;
        assign lane_raw_rvalid[l][e]  = 1'b0;
        assign lane_spec_gnt[l][e]    = 1'b0;
        assign lane_spec_rvalid[l][e] = 1'b0;
      end
    end

    orx_lane #(
      .ELEM_LO(ELEM_LO),
      .ELEM_HI(ELEM_HI)
    ) u_lane (
      .clk          (lane_clk[l]),
      .rst_n        (core_rst_n),
      .start        (lane_start),
      .load         (lane_load),
      .slot         (slot),
      .abort        (lane_abort),
      .pos_load     (lane_pos),
      .phase_load   (lane_phase),
      .ratio        (lane_ratio),
      .step         (lane_step),
      .busy         (lane_busy[l]),
      .done         (lane_done[l]),
      .fft_done     (lane_fft_done[l]),
      .fft_done_elem(lane_fft_elem[l]),
      .wait_sample  (lane_wait[l]),
      .keep_idx     (lane_keep[l]),
      .wr_idx       (lane_wr_idx),
      .raw_req      (lane_raw_req[l]),
      .raw_addr     (lane_raw_addr[l]),
      .raw_gnt      (lane_raw_gnt[l]),
      .raw_rvalid   (lane_raw_rvalid[l]),
      .raw_rdata    (raw_rdata),
      .spec_req     (lane_spec_req[l]),
      .spec_we      (lane_spec_we[l]),
      .spec_addr    (lane_spec_addr[l]),
      .spec_wdata   (lane_spec_wdata[l]),
      .spec_wmask   (lane_spec_wmask[l]),
      .spec_gnt     (lane_spec_gnt[l]),
      .spec_rvalid  (lane_spec_rvalid[l]),
      .spec_rdata   (spec_rdata)
    );
  end

  // Per-element view of the lane that owns it
  for (genvar e = 0; e < 4; e++) begin : g_elem_lane
    localparam int LANE = (e * FFT_LANES) / 4;

    assign keep_idx[e]     = lane_keep[LANE][e];
    assign fft_done[e]     = searching && lane_fft_done[LANE] && (lane_fft_elem[LANE] == 2'(e));

    assign raw_req[e][0]   = intake_req[e];
    assign raw_we[e][0]    = intake_we[e];
    assign raw_addr[e][0]  = intake_addr[e];
    assign raw_wdata[e][0] = intake_wdata[e];
    assign raw_wmask[e][0] = intake_wmask[e];
    assign intake_gnt[e]   = raw_gnt[e][0];

    assign raw_req[e][1]   = lane_raw_req[LANE][e];
    assign raw_we[e][1]    = 1'b0;
    assign raw_addr[e][1]  = lane_raw_addr[LANE][e];
    assign raw_wdata[e][1] = 64'd0;
    assign raw_wmask[e][1] = 64'd0;

    assign spec_req[e][0]   = lane_spec_req[LANE][e];
    assign spec_we[e][0]    = lane_spec_we[LANE][e];
    assign spec_addr[e][0]  = lane_spec_addr[LANE][e];
    assign spec_wdata[e][0] = lane_spec_wdata[LANE][e];
    assign spec_wmask[e][0] = lane_spec_wmask[LANE][e];
  end

  // ----------------------------------------------------------------------
  // Doppler search
  // ----------------------------------------------------------------------
  logic [3:0]        search_spec_req;
  logic [3:0][8:0]   search_spec_addr;
  logic [3:0]        search_spec_gnt;
  logic [3:0]        search_spec_rvalid;
  logic [1:0]        search_est_req;
  logic [1:0]        search_est_we;
  logic [1:0][8:0]   search_est_addr;
  logic [1:0][63:0]  search_est_wdata;
  logic [1:0][63:0]  search_est_wmask;
  logic [1:0]        search_est_gnt;

  orx_search #(
    .FFT_LANES(FFT_LANES)
  ) u_search (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .count_m1     (count_m1),
    .carrier_ratio(carrier_ratio),
    .s0           (s0),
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
    .spec_req     (search_spec_req),
    .spec_addr    (search_spec_addr),
    .spec_gnt     (search_spec_gnt),
    .spec_rvalid  (search_spec_rvalid),
    .spec_rdata   (spec_rdata),
    .est_req      (search_est_req),
    .est_we       (search_est_we),
    .est_addr     (search_est_addr),
    .est_wdata    (search_est_wdata),
    .est_wmask    (search_est_wmask),
    .est_gnt      (search_est_gnt)
  );

  // ----------------------------------------------------------------------
  // Channel estimation
  // ----------------------------------------------------------------------
  logic [3:0]        chest_spec_req;
  logic [3:0][8:0]   chest_spec_addr;
  logic [3:0]        chest_spec_gnt;
  logic [3:0]        chest_spec_rvalid;
  logic [1:0]        chest_est_req;
  logic [1:0]        chest_est_we;
  logic [1:0][8:0]   chest_est_addr;
  logic [1:0][63:0]  chest_est_wdata;
  logic [1:0][63:0]  chest_est_wmask;
  logic [1:0]        chest_est_gnt;
  logic [1:0]        chest_est_rvalid;

  orx_chest u_chest (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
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
    .spec_req   (chest_spec_req),
    .spec_addr  (chest_spec_addr),
    .spec_gnt   (chest_spec_gnt),
    .spec_rvalid(chest_spec_rvalid),
    .spec_rdata (spec_rdata),
    .est_req    (chest_est_req),
    .est_we     (chest_est_we),
    .est_addr   (chest_est_addr),
    .est_wdata  (chest_est_wdata),
    .est_wmask  (chest_est_wmask),
    .est_gnt    (chest_est_gnt),
    .est_rvalid (chest_est_rvalid),
    .est_rdata  (est_rdata)
  );

  // ----------------------------------------------------------------------
  // Combining
  // ----------------------------------------------------------------------
  logic [3:0]        mrc_spec_req;
  logic [3:0][8:0]   mrc_spec_addr;
  logic [3:0]        mrc_spec_gnt;
  logic [3:0]        mrc_spec_rvalid;
  logic [1:0]        mrc_est_req;
  logic [1:0]        mrc_est_we;
  logic [1:0][8:0]   mrc_est_addr;
  logic [1:0][63:0]  mrc_est_wdata;
  logic [1:0][63:0]  mrc_est_wmask;
  logic [1:0]        mrc_est_gnt;
  logic [1:0]        mrc_est_rvalid;

  orx_mrc u_mrc (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (mrc_start),
    .slot        (slot),
    .phi         (phi),
    .slope       (slope),
    .llr_gain    (llr_gain),
    .forget_shift(forget_shift),
    .first_block (first_block),
    .noise_first (noise_first),
    .done        (mrc_done),
    .word_valid  (word_valid),
    .word_start  (word_start),
    .word_data   (word_data),
    .spec_req    (mrc_spec_req),
    .spec_addr   (mrc_spec_addr),
    .spec_gnt    (mrc_spec_gnt),
    .spec_rvalid (mrc_spec_rvalid),
    .spec_rdata  (spec_rdata),
    .est_req     (mrc_est_req),
    .est_we      (mrc_est_we),
    .est_addr    (mrc_est_addr),
    .est_wdata   (mrc_est_wdata),
    .est_wmask   (mrc_est_wmask),
    .est_gnt     (mrc_est_gnt),
    .est_rvalid  (mrc_est_rvalid),
    .est_rdata   (est_rdata)
  );

  // Spectrum and estimate bank users of the search, estimation and combining
  for (genvar e = 0; e < 4; e++) begin : g_spec_users
    assign spec_req[e][1]   = search_spec_req[e];
    assign spec_we[e][1]    = 1'b0;
    assign spec_addr[e][1]  = search_spec_addr[e];
    assign spec_wdata[e][1] = 64'd0;
    assign spec_wmask[e][1] = 64'd0;
    assign search_spec_gnt[e]    = spec_gnt[e][1];
    assign search_spec_rvalid[e] = spec_rvalid[e][1];

    assign spec_req[e][2]   = chest_spec_req[e];
    assign spec_we[e][2]    = 1'b0;
    assign spec_addr[e][2]  = chest_spec_addr[e];
    assign spec_wdata[e][2] = 64'd0;
    assign spec_wmask[e][2] = 64'd0;
    assign chest_spec_gnt[e]    = spec_gnt[e][2];
    assign chest_spec_rvalid[e] = spec_rvalid[e][2];

    assign spec_req[e][3]   = mrc_spec_req[e];
    assign spec_we[e][3]    = 1'b0;
    assign spec_addr[e][3]  = mrc_spec_addr[e];
    assign spec_wdata[e][3] = 64'd0;
    assign spec_wmask[e][3] = 64'd0;
    assign mrc_spec_gnt[e]    = spec_gnt[e][3];
    assign mrc_spec_rvalid[e] = spec_rvalid[e][3];
  end

  for (genvar i = 0; i < 2; i++) begin : g_est_users
    assign est_req[i][0]   = search_est_req[i];
    assign est_we[i][0]    = search_est_we[i];
    assign est_addr[i][0]  = search_est_addr[i];
    assign est_wdata[i][0] = search_est_wdata[i];
    assign est_wmask[i][0] = search_est_wmask[i];
    assign search_est_gnt[i] = est_gnt[i][0];

    assign est_req[i][1]   = chest_est_req[i];
    assign est_we[i][1]    = chest_est_we[i];
    assign est_addr[i][1]  = chest_est_addr[i];
    assign est_wdata[i][1] = chest_est_wdata[i];
    assign est_wmask[i][1] = chest_est_wmask[i];
    assign chest_est_gnt[i]    = est_gnt[i][1];
    assign chest_est_rvalid[i] = est_rvalid[i][1];

    assign est_req[i][2]   = mrc_est_req[i];
    assign est_we[i][2]    = mrc_est_we[i];
    assign est_addr[i][2]  = mrc_est_addr[i];
    assign est_wdata[i][2] = mrc_est_wdata[i];
    assign est_wmask[i][2] = mrc_est_wmask[i];
    assign mrc_est_gnt[i]    = est_gnt[i][2];
    assign mrc_est_rvalid[i] = est_rvalid[i][2];
  end

  // ----------------------------------------------------------------------
  // Output port
  // ----------------------------------------------------------------------
  logic out_overflow;
  logic port_word_valid;

  assign port_word_valid = word_valid & mrc_words_enable;

  orx_outport u_outport (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .word_valid(port_word_valid),
    .word_start(word_start),
    .word_data (word_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_data  (out_data),
    .overflow  (out_overflow)
  );

  // ----------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------
  logic bist_clk;

  orx_clock_gate u_bist_clock_gate (
    .clk        (core_clk),
    .enable     (bist_clock_en),
    .test_enable(scan_en),
    .gclk       (bist_clk)
  );

  orx_mbist u_mbist (
    .clk       (bist_clk),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .bist_mode (bist_mode),
    .bist_ready(bist_ready),
    .men       (bist_men),
    .wen       (bist_wen),
    .ren       (bist_ren),
    .addr      (bist_addr),
    .din       (bist_din),
    .rdata     (bist_rdata),
    .rvalid    (bist_rvalid),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------
  orx_bank #(.USERS(2), .WRITERS(2'b01)) u_raw0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (raw_req[0]),
    .we         (raw_we[0]),
    .addr       (raw_addr[0]),
    .wdata      (raw_wdata[0]),
    .wmask      (raw_wmask[0]),
    .gnt        (raw_gnt[0]),
    .rvalid     (raw_rvalid[0]),
    .rdata      (raw_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[0]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[0])
  );

  orx_bank #(.USERS(2), .WRITERS(2'b01)) u_raw1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (raw_req[1]),
    .we         (raw_we[1]),
    .addr       (raw_addr[1]),
    .wdata      (raw_wdata[1]),
    .wmask      (raw_wmask[1]),
    .gnt        (raw_gnt[1]),
    .rvalid     (raw_rvalid[1]),
    .rdata      (raw_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[1]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[1])
  );

  orx_bank #(.USERS(2), .WRITERS(2'b01)) u_raw2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (raw_req[2]),
    .we         (raw_we[2]),
    .addr       (raw_addr[2]),
    .wdata      (raw_wdata[2]),
    .wmask      (raw_wmask[2]),
    .gnt        (raw_gnt[2]),
    .rvalid     (raw_rvalid[2]),
    .rdata      (raw_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[2]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[2])
  );

  orx_bank #(.USERS(2), .WRITERS(2'b01)) u_raw3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (raw_req[3]),
    .we         (raw_we[3]),
    .addr       (raw_addr[3]),
    .wdata      (raw_wdata[3]),
    .wmask      (raw_wmask[3]),
    .gnt        (raw_gnt[3]),
    .rvalid     (raw_rvalid[3]),
    .rdata      (raw_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[3]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[3])
  );

  orx_bank #(.USERS(4), .WRITERS(4'b0001)) u_spec0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (spec_req[0]),
    .we         (spec_we[0]),
    .addr       (spec_addr[0]),
    .wdata      (spec_wdata[0]),
    .wmask      (spec_wmask[0]),
    .gnt        (spec_gnt[0]),
    .rvalid     (spec_rvalid[0]),
    .rdata      (spec_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[4]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[4])
  );

  orx_bank #(.USERS(4), .WRITERS(4'b0001)) u_spec1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (spec_req[1]),
    .we         (spec_we[1]),
    .addr       (spec_addr[1]),
    .wdata      (spec_wdata[1]),
    .wmask      (spec_wmask[1]),
    .gnt        (spec_gnt[1]),
    .rvalid     (spec_rvalid[1]),
    .rdata      (spec_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[5]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[5])
  );

  orx_bank #(.USERS(4), .WRITERS(4'b0001)) u_spec2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (spec_req[2]),
    .we         (spec_we[2]),
    .addr       (spec_addr[2]),
    .wdata      (spec_wdata[2]),
    .wmask      (spec_wmask[2]),
    .gnt        (spec_gnt[2]),
    .rvalid     (spec_rvalid[2]),
    .rdata      (spec_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[6]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[6])
  );

  orx_bank #(.USERS(4), .WRITERS(4'b0001)) u_spec3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (spec_req[3]),
    .we         (spec_we[3]),
    .addr       (spec_addr[3]),
    .wdata      (spec_wdata[3]),
    .wmask      (spec_wmask[3]),
    .gnt        (spec_gnt[3]),
    .rvalid     (spec_rvalid[3]),
    .rdata      (spec_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[7]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[7])
  );

  orx_bank #(.USERS(3), .WRITERS(3'b111)) u_est0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (est_req[0]),
    .we         (est_we[0]),
    .addr       (est_addr[0]),
    .wdata      (est_wdata[0]),
    .wmask      (est_wmask[0]),
    .gnt        (est_gnt[0]),
    .rvalid     (est_rvalid[0]),
    .rdata      (est_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[8]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[8])
  );

  orx_bank #(.USERS(3), .WRITERS(3'b111)) u_est1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req        (est_req[1]),
    .we         (est_we[1]),
    .addr       (est_addr[1]),
    .wdata      (est_wdata[1]),
    .wmask      (est_wmask[1]),
    .gnt        (est_gnt[1]),
    .rvalid     (est_rvalid[1]),
    .rdata      (est_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[9]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rvalid(bist_rvalid[9])
  );

  assign bist_rdata = {est_rdata, spec_rdata, raw_rdata};

endmodule
