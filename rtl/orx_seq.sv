// ----------------------------------------------------------------------
// orx_seq.sv  Packet sequencer, settings copy and status
// ----------------------------------------------------------------------
module orx_seq
  import orx_pkg::*;
#(
  parameter int FFT_LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Register ring
  input  logic [39:0]              held,
  input  logic                     ring_rst_n,
  input  logic                     update_toggle,
  input  logic                     bist_toggle,
  output logic [55:0]              status,

  // Intake
  input  logic                     sop,
  input  logic [9:0]               sop_idx,
  input  logic                     overrun,
  input  logic                     dropped,
  input  logic                     fifo_overflow,
  input  logic [3:0][9:0]          wr_idx,
  output logic [3:0][9:0]          base_idx,
  output logic                     intake_hold,

  // Lanes
  output logic                     lane_start,
  output logic                     lane_load,
  output logic                     lane_abort,
  output logic                     slot,
  output logic [3:0][31:0]         lane_pos,
  output logic [3:0][31:0]         lane_phase,
  output logic [3:0][31:0]         lane_ratio,
  output logic [3:0][31:0]         lane_step,
  input  logic [FFT_LANES-1:0]     lane_busy,
  input  logic [FFT_LANES-1:0]     lane_done,
  input  logic [FFT_LANES-1:0]     lane_wait,
  input  logic [3:0][9:0]          keep_idx,
  output logic [3:0][9:0]          lane_wr_idx,
  output logic [FFT_LANES-1:0]     lane_clock_en,

  // Doppler search
  output logic                     searching,
  output logic [3:0]               count_m1,
  output logic [12:0]              carrier_ratio,
  output logic [9:0]               s0,
  output logic                     cand_start,
  output logic [3:0]               cand_idx,
  input  logic                     cand_ready,
  input  logic [31:0]              cand_pos,
  input  logic [31:0]              cand_phase,
  input  logic [31:0]              cand_ratio,
  input  logic [31:0]              cand_step,
  input  logic                     pilots_busy,
  input  logic [3:0]               pilots_done,
  input  logic [3:0][3:0]          best_idx,
  input  logic [3:0][31:0]         best_ratio,
  input  logic [3:0][31:0]         best_step,

  // Channel estimation
  output logic                     init_start,
  output logic                     ls_start,
  output logic                     first_block,
  input  logic                     init_done,
  input  logic                     ls_done,
  input  logic [3:0][31:0]         cfo,
  input  logic [3:0][13:0]         corr,

  // Combining
  output logic                     mrc_start,
  input  logic                     mrc_done,
  output logic                     mrc_words_enable,
  output logic [7:0]               llr_gain,
  output logic [2:0]               forget_shift,

  // Memory BIST
  output logic                     bist_start,
  output logic                     bist_clock_en,
  input  logic                     bist_done,
  input  logic                     bist_fail
);

  // ----------------------------------------------------------------------
  // Ring toggles
  // ----------------------------------------------------------------------
  logic        update_sync;
  logic        bist_sync;
  logic        ring_running;
  logic        ring_in_reset;

  // A ring reset clears both toggles. Its own flag crosses in two stages and
  // the toggles in three, so the flag is seen first and the cleared toggles
  // are taken as a new baseline, never as an update or a BIST command.
  orx_sync #(.STAGES(2)) u_sync_ring_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  assign ring_in_reset = !ring_running;

  orx_sync #(.STAGES(3)) u_sync_update (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_toggle),
    .q     (update_sync)
  );

  orx_sync #(.STAGES(3)) u_sync_bist (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_toggle),
    .q     (bist_sync)
  );

  // ----------------------------------------------------------------------
  // Settings: held -> pending -> active
  // ----------------------------------------------------------------------
  // The synchronizers need a few cycles after reset before they show the
  // ring's toggles, so both toggles are only tracked during that time.
  logic [39:0] pending;
  logic [39:0] active;
  logic [2:0]  boot_count;
  logic        booting;
  logic        boot_copy;
  logic        update_seen;
  logic [2:0]  recheck;
  logic        bist_seen;
  logic        bist_req;
  logic        bist_taken;
  logic        packet_begin;
  logic        active_loaded;

  assign booting = (boot_count != 3'd0);

  // A ring reset clears held without the toggle handshake and is seen here
  // up to three cycles late, so a copy is used only once the recheck is
  // over; the ring reset branch loads the defaults and ends the recheck.
  logic copy_settled;
  assign copy_settled = (recheck == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boot_count    <= 3'd4;
      boot_copy     <= 1'b1;
      update_seen   <= 1'b0;
      recheck       <= 3'd0;
      active_loaded <= 1'b0;
      pending       <= SETTINGS_DEFAULT;
      active        <= SETTINGS_DEFAULT;
    end else begin
      if (booting) begin
        boot_count  <= boot_count - 3'd1;
        update_seen <= update_sync;
      end else if (ring_in_reset) begin
        update_seen <= update_sync;
        boot_copy   <= 1'b1;
        recheck     <= 3'd0;
        pending     <= SETTINGS_DEFAULT;
      end else if (recheck != 3'd0) begin
        recheck <= recheck - 3'd1;
      end else if (boot_copy || update_sync != update_seen) begin
        pending     <= {held[39:29], 1'b0, held[27:0]};
        update_seen <= update_sync;
        recheck     <= 3'd4;
        boot_copy   <= 1'b0;
      end else if (!active_loaded) begin
        active        <= pending;
        active_loaded <= 1'b1;
      end

      if (packet_begin) begin
        active <= pending;
      end
    end
  end

  assign count_m1      = active[3:0];
  assign carrier_ratio = active[16:4];
  assign llr_gain      = active[24:17];
  assign forget_shift  = active[27:25];

  logic [7:0]  data_blocks;
  assign data_blocks = active[39:32];

  // BIST command toggle, ignored while a run is under way
  logic bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
      bist_req  <= 1'b0;
    end else begin
      bist_seen <= bist_sync;
      if (!booting && !ring_in_reset && !bist_busy && bist_sync != bist_seen) begin
        bist_req <= 1'b1;
      end else if (bist_taken) begin
        bist_req <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Packet state machine
  // ----------------------------------------------------------------------
  typedef enum logic [3:0] {
    S_IDLE,
    S_START,
    S_CAND,
    S_CAND_LOAD,
    S_CAND_RUN,
    S_INIT,
    S_PREP,
    S_LANE,
    S_LS,
    S_MRC,
    S_DRAIN,
    S_BIST_WAIT,
    S_BIST_RUN
  } state_t;

  state_t state;

  logic                 in_packet;
  logic                 lanes_finished;
  logic [FFT_LANES-1:0] lane_finished;
  logic [FFT_LANES-1:0] lane_run;
  logic [3:0]           pilots_seen;
  logic                 chest_run;
  logic                 mrc_run;
  logic                 cand_wait;
  logic                 sop_pending;
  logic                 drain_bist;
  logic [1:0]           quiet_count;
  logic                 quiet;
  logic [3:0]           wait_count;
  logic [7:0]           block_count;
  logic                 base_follow;
  logic                 keep_from_lane;
  logic                 init_pending;
  logic                 prep_done;
  logic                 any_wait;
  logic                 start_late;
  logic                 fresh;
  logic                 bist_cleared;

  assign in_packet      = (state == S_START) || (state == S_CAND) || (state == S_CAND_LOAD) ||
                          (state == S_CAND_RUN) || (state == S_INIT) || (state == S_PREP) ||
                          (state == S_LANE) || (state == S_LS) || (state == S_MRC);
  assign lanes_finished = &lane_finished;
  assign any_wait       = |lane_wait;
  assign quiet          = !(|lane_busy) && !pilots_busy && !chest_run && !mrc_run && !cand_wait;
  assign packet_begin   = (state == S_START) && copy_settled;
  assign bist_taken     = (state == S_BIST_RUN) && bist_start;
  assign bist_busy      = drain_bist;

  // A unit's done is looked at from the second cycle after its start, so a
  // level done left over from the previous pass is never taken.
  assign fresh = lane_start || init_start || ls_start || mrc_start || start_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_late   <= 1'b0;
      bist_cleared <= 1'b0;
    end else begin
      start_late <= lane_start || init_start || ls_start || mrc_start;
      if (bist_start) begin
        bist_cleared <= 1'b0;
      end else if (!bist_done) begin
        bist_cleared <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      s0             <= 10'd0;
      slot           <= 1'b0;
      cand_idx       <= 4'd0;
      cand_start     <= 1'b0;
      lane_start     <= 1'b0;
      lane_load      <= 1'b0;
      lane_abort     <= 1'b0;
      init_start     <= 1'b0;
      ls_start       <= 1'b0;
      mrc_start      <= 1'b0;
      bist_start     <= 1'b0;
      first_block    <= 1'b0;
      searching      <= 1'b0;
      intake_hold    <= 1'b0;
      sop_pending    <= 1'b0;
      drain_bist     <= 1'b0;
      quiet_count    <= 2'd0;
      wait_count     <= 4'd0;
      block_count    <= 8'd0;
      base_follow    <= 1'b0;
      keep_from_lane <= 1'b0;
      init_pending   <= 1'b0;
      lane_finished  <= '0;
      pilots_seen    <= 4'd0;
    end else begin
      cand_start <= 1'b0;
      lane_start <= 1'b0;
      init_start <= 1'b0;
      ls_start   <= 1'b0;
      mrc_start  <= 1'b0;
      bist_start <= 1'b0;

      // Completion flags of the running pass
      for (int l = 0; l < FFT_LANES; l++) begin
        if (lane_done[l] && !fresh) begin
          lane_finished[l] <= 1'b1;
        end
      end
      pilots_seen <= pilots_seen | pilots_done;

      // Packet ends: BIST first, then a new sop, then an overrun or a lost sample
      if (in_packet && bist_req) begin
        state          <= S_DRAIN;
        drain_bist     <= 1'b1;
        intake_hold    <= 1'b1;
        sop_pending    <= 1'b0;
        lane_abort     <= 1'b1;
        searching      <= 1'b0;
        base_follow    <= 1'b0;
        keep_from_lane <= 1'b0;
        init_pending   <= 1'b0;
        quiet_count    <= 2'd0;
      end else if (in_packet && sop) begin
        state          <= S_DRAIN;
        s0             <= sop_idx;
        sop_pending    <= 1'b1;
        lane_abort     <= 1'b1;
        searching      <= 1'b0;
        base_follow    <= 1'b0;
        keep_from_lane <= 1'b0;
        init_pending   <= 1'b0;
        quiet_count    <= 2'd0;
      end else if (in_packet && (overrun || fifo_overflow)) begin
        state          <= S_DRAIN;
        sop_pending    <= 1'b0;
        lane_abort     <= 1'b1;
        searching      <= 1'b0;
        base_follow    <= 1'b0;
        keep_from_lane <= 1'b0;
        init_pending   <= 1'b0;
        quiet_count    <= 2'd0;
      end else begin
        case (state)
          S_IDLE: begin
            base_follow    <= 1'b0;
            keep_from_lane <= 1'b0;
            init_pending   <= 1'b0;
            if (bist_req) begin
              state       <= S_DRAIN;
              drain_bist  <= 1'b1;
              intake_hold <= 1'b1;
              quiet_count <= 2'd0;
            end else if (sop) begin
              state <= S_START;
              s0    <= sop_idx;
            end
          end

          S_START: begin
            if (copy_settled) begin
              slot        <= ~slot;
              cand_idx    <= 4'd0;
              searching   <= 1'b1;
              sop_pending <= 1'b0;
              state       <= S_CAND;
              cand_start  <= 1'b1;
            end
          end

          S_CAND: begin
            if (!cand_start && cand_ready) begin
              state <= S_CAND_LOAD;
            end
          end

          S_CAND_LOAD: begin
            if (prep_done) begin
              state         <= S_CAND_RUN;
              lane_start    <= 1'b1;
              lane_load     <= 1'b1;
              lane_finished <= '0;
              pilots_seen   <= 4'd0;
            end
          end

          S_CAND_RUN: begin
            if (!fresh && lanes_finished && (&pilots_seen)) begin
              if (cand_idx == count_m1) begin
                state        <= S_PREP;
                searching    <= 1'b0;
                init_pending <= 1'b1;
                block_count  <= 8'd0;
                first_block  <= 1'b1;
              end else begin
                state      <= S_CAND;
                cand_idx   <= cand_idx + 4'd1;
                cand_start <= 1'b1;
              end
            end
          end

          // Block 1 positions are known before the initial estimate, so the
          // window base moves up to them while the estimate is built.
          S_PREP: begin
            if (prep_done && init_pending) begin
              state        <= S_INIT;
              init_start   <= 1'b1;
              init_pending <= 1'b0;
              base_follow  <= 1'b1;
            end else if (prep_done) begin
              state         <= S_LANE;
              slot          <= ~slot;
              lane_start    <= 1'b1;
              lane_load     <= first_block;
              lane_finished <= '0;
            end
          end

          S_INIT: begin
            if (!fresh && init_done) begin
              state         <= S_LANE;
              slot          <= ~slot;
              lane_start    <= 1'b1;
              lane_load     <= 1'b1;
              lane_finished <= '0;
            end
          end

          S_LANE: begin
            // The lanes have loaded their positions once start is past
            if (!fresh) begin
              keep_from_lane <= 1'b1;
            end
            if (!fresh && lanes_finished) begin
              state    <= S_LS;
              ls_start <= 1'b1;
            end
          end

          S_LS: begin
            if (!fresh && ls_done) begin
              state     <= S_MRC;
              mrc_start <= 1'b1;
            end
          end

          S_MRC: begin
            if (!fresh && mrc_done) begin
              block_count <= block_count + 8'd1;
              first_block <= 1'b0;
              if (block_count + 8'd1 == data_blocks) begin
                state <= S_IDLE;
              end else begin
                state <= S_PREP;
              end
            end
          end

          // The lanes stop at a butterfly boundary. Search, estimation and
          // combining have no abort, so a pass under way runs to its end.
          S_DRAIN: begin
            if (sop && !drain_bist) begin
              s0          <= sop_idx;
              sop_pending <= 1'b1;
            end
            if (!quiet) begin
              quiet_count <= 2'd0;
            end else if (quiet_count != 2'd3) begin
              quiet_count <= quiet_count + 2'd1;
            end else begin
              lane_abort <= 1'b0;
              if (drain_bist) begin
                state      <= S_BIST_WAIT;
                wait_count <= 4'd0;
              end else if (sop_pending || sop) begin
                state <= S_START;
              end else begin
                state <= S_IDLE;
              end
            end
          end

          // Intake writes already queued land before the banks switch
          S_BIST_WAIT: begin
            wait_count <= wait_count + 4'd1;
            if (wait_count == 4'd15) begin
              state      <= S_BIST_RUN;
              bist_start <= 1'b1;
            end
          end

          // The banks have left BIST mode when done is set
          S_BIST_RUN: begin
            if (!bist_start && bist_cleared && bist_done) begin
              state       <= S_IDLE;
              intake_hold <= 1'b0;
              drain_bist  <= 1'b0;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // The combiner has no abort, so an MRC pass under way when a packet ends
  // early runs to its end with its words held back from the output port.
  // The drain waits for that pass before a new packet starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrc_words_enable <= 1'b1;
    end else if (mrc_start) begin
      mrc_words_enable <= 1'b1;
    end else if (in_packet && (bist_req || sop || overrun || fifo_overflow)) begin
      mrc_words_enable <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Passes in flight
  // ----------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chest_run <= 1'b0;
      mrc_run   <= 1'b0;
      cand_wait <= 1'b0;
    end else begin
      if (init_start || ls_start) begin
        chest_run <= 1'b1;
      end else if (!fresh && (init_done || ls_done)) begin
        chest_run <= 1'b0;
      end
      if (mrc_start) begin
        mrc_run <= 1'b1;
      end else if (!fresh && mrc_done) begin
        mrc_run <= 1'b0;
      end
      if (cand_start) begin
        cand_wait <= 1'b1;
      end else if (cand_ready) begin
        cand_wait <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane clock enables
  // ----------------------------------------------------------------------
  // Each lane keeps its clock for three cycles after it went idle, so that
  // its done and fft_done pulses return to 0 before the clock stops.
  logic [FFT_LANES-1:0][1:0] lane_linger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run    <= '0;
      lane_linger <= '0;
    end else begin
      for (int l = 0; l < FFT_LANES; l++) begin
        if (lane_start) begin
          lane_run[l] <= 1'b1;
        end else if ((lane_done[l] && !fresh) || (lane_abort && !lane_busy[l])) begin
          lane_run[l] <= 1'b0;
        end
        if (lane_run[l] || lane_busy[l] || lane_abort) begin
          lane_linger[l] <= 2'd3;
        end else if (lane_linger[l] != 2'd0) begin
          lane_linger[l] <= lane_linger[l] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < FFT_LANES; l++) begin
      lane_clock_en[l] = lane_start || lane_run[l] || lane_busy[l] || lane_abort || (lane_linger[l] != 2'd0);
    end
  end

  assign bist_clock_en = (state == S_BIST_WAIT) || (state == S_BIST_RUN);

  // ----------------------------------------------------------------------
  // Block start positions
  // ----------------------------------------------------------------------
  // One shared adder fills the lane operand registers. For a candidate it
  // copies the search's values to all elements in three steps. For a block
  // it works through the elements in seven steps each: step = cstep + cfo,
  // th = 766 step, r = r_best + corr, pos = (s0 << 22) + 766 r, with
  // 766 x = (x << 9) + (x << 8) - (x << 1).
  //
  // Each step takes three cycles: operand select, low half, high half. The
  // 32-bit add is split at bit 16 with the carry registered, so no carry
  // chain longer than 16 bits meets the operand select or the write-back.
  logic [3:0][31:0] step_r;
  logic [3:0][31:0] phase_r;
  logic [3:0][31:0] pos_r;
  logic [3:0][22:0] ratio_r;
  logic [31:0]      acc;
  logic [1:0]       prep_elem;
  logic [2:0]       prep_step;
  logic [1:0]       prep_stage;
  logic             prep_last;
  logic [31:0]      add_a;
  logic [31:0]      add_b;
  logic             add_sub;
  logic [31:0]      add_sum;
  logic [31:0]      prep_ratio;
  logic [31:0]      prep_cstep;
  logic [31:0]      prep_cfo;
  logic [31:0]      prep_corr;
  logic [31:0]      prep_stepval;
  logic             loading;
  logic             preparing;

  assign loading   = (state == S_CAND_LOAD);
  assign preparing = (state == S_PREP) || loading;

  assign prep_ratio   = {9'd0, ratio_r[prep_elem]};
  assign prep_cstep   = best_step[prep_elem];
  // The first block of a packet runs on the search's carrier step and ratio
  // alone, whatever CFO and correction the estimator still shows from the
  // previous packet.
  assign prep_cfo     = first_block ? 32'd0 : cfo[prep_elem];
  assign prep_corr    = first_block ? 32'd0 : 32'(signed'(corr[prep_elem]));
  assign prep_stepval = step_r[prep_elem];

  always_comb begin
    add_a   = acc;
    add_b   = 32'd0;
    add_sub = 1'b0;
    if (loading) begin
      case (prep_step)
        3'd0:    add_a = cand_pos;
        3'd1:    add_a = cand_phase;
        default: add_a = cand_step;
      endcase
    end else begin
      case (prep_step)
        3'd0: begin
          add_a = prep_cstep;
          add_b = prep_cfo;
        end
        3'd1: begin
          add_a = prep_stepval << 9;
          add_b = prep_stepval << 8;
        end
        3'd2: begin
          add_b   = prep_stepval << 1;
          add_sub = 1'b1;
        end
        3'd3: begin
          add_a = best_ratio[prep_elem];
          add_b = prep_corr;
        end
        3'd4: begin
          add_a = prep_ratio << 9;
          add_b = prep_ratio << 8;
        end
        3'd5: begin
          add_b   = prep_ratio << 1;
          add_sub = 1'b1;
        end
        default: begin
          add_b = {s0, 22'd0};
        end
      endcase
    end
  end

  // Write enables, decoded at operand select
  logic [3:0] write_step;
  logic [3:0] write_phase;
  logic [3:0] write_pos;
  logic [3:0] write_ratio;
  logic [3:0] elem_select;

  always_comb begin
    elem_select = 4'd0;
    elem_select[prep_elem] = 1'b1;
  end

  // Split adder
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_sub;
  logic [16:0] low_sum;
  logic [15:0] high_sum;

  assign high_sum = operand_a[31:16] + operand_b[31:16] + {15'd0, low_sum[16]};
  assign add_sum  = {high_sum, low_sum[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc         <= 32'd0;
      prep_elem   <= 2'd0;
      prep_step   <= 3'd0;
      prep_stage  <= 2'd0;
      prep_last   <= 1'b0;
      prep_done   <= 1'b0;
      operand_a   <= 32'd0;
      operand_b   <= 32'd0;
      operand_sub <= 1'b0;
      low_sum     <= 17'd0;
      write_step  <= 4'd0;
      write_phase <= 4'd0;
      write_pos   <= 4'd0;
      write_ratio <= 4'd0;
      step_r      <= '0;
      phase_r     <= '0;
      pos_r       <= '0;
      ratio_r     <= '0;
    end else begin
      prep_done <= 1'b0;
      if (!preparing || prep_done) begin
        prep_elem  <= 2'd0;
        prep_step  <= 3'd0;
        prep_stage <= 2'd0;
      end else if (prep_stage == 2'd0) begin
        operand_a   <= add_a;
        operand_b   <= add_b ^ {32{add_sub}};
        operand_sub <= add_sub;
        if (loading) begin
          write_pos   <= {4{prep_step == 3'd0}};
          write_phase <= {4{prep_step == 3'd1}};
          write_step  <= {4{prep_step == 3'd2}};
          write_ratio <= 4'd0;
          prep_last   <= (prep_step == 3'd2);
        end else begin
          write_step  <= (prep_step == 3'd0) ? elem_select : 4'd0;
          write_phase <= (prep_step == 3'd2) ? elem_select : 4'd0;
          write_ratio <= (prep_step == 3'd3) ? elem_select : 4'd0;
          write_pos   <= (prep_step == 3'd6) ? elem_select : 4'd0;
          prep_last   <= (prep_step == 3'd6) && (prep_elem == 2'd3);
        end
        prep_stage <= 2'd1;
      end else if (prep_stage == 2'd1) begin
        low_sum    <= {1'b0, operand_a[15:0]} + {1'b0, operand_b[15:0]} + {16'd0, operand_sub};
        prep_stage <= 2'd2;
      end else begin
        acc <= add_sum;
        for (int e = 0; e < 4; e++) begin
          if (write_step[e]) begin
            step_r[e] <= add_sum;
          end
          if (write_phase[e]) begin
            phase_r[e] <= add_sum;
          end
          if (write_pos[e]) begin
            pos_r[e] <= add_sum;
          end
          if (write_ratio[e]) begin
            ratio_r[e] <= add_sum[22:0];
          end
        end
        prep_stage <= 2'd0;
        prep_done  <= prep_last;
        if (!loading && prep_step == 3'd6) begin
          prep_step <= 3'd0;
          prep_elem <= prep_elem + 2'd1;
        end else begin
          prep_step <= prep_step + 3'd1;
        end
      end
    end
  end

  // A ratio within 0.99 to 1.01 and a correction below 2^13 never leave
  // 23 bits
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(prep_stage == 2'd2 && write_ratio != 4'd0) || add_sum[31:23] == '0)
    else $error("orx_seq: block ratio out of range");

  // Lane operands
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      lane_ratio[e] = searching ? cand_ratio : {9'd0, ratio_r[e]};
    end
  end

  assign lane_pos   = pos_r;
  assign lane_phase = phase_r;
  assign lane_step  = step_r;

  // ----------------------------------------------------------------------
  // Window base for the intake
  // ----------------------------------------------------------------------
  // Outside a packet the base trails the write index, so the window is
  // empty and the sample carrying the next sop can never count as overrun.
  //
  // From the initial estimate on, the base follows the keep index of block 1
  // and then the lane's own, less a margin, because a lane that lost a
  // spectrum write steps its accumulators back by a few outputs. The base
  // only moves forward and only up to samples already written, so it is
  // never past keep or the write index. The lagged keep is registered, so
  // the base follows it one cycle late, which only keeps the base further
  // back.
  localparam logic [9:0] KEEP_MARGIN = 10'd32;

  logic            base_restart;
  logic            base_track;
  logic [3:0][9:0] keep_source;
  logic [3:0][9:0] keep_lagged;
  logic [3:0]      keep_written;

  assign base_restart = (state == S_IDLE) || in_packet || (state == S_DRAIN && !drain_bist);
  assign base_track   = (state == S_IDLE) || (state == S_DRAIN && !sop_pending) ||
                        (state == S_BIST_WAIT) || (state == S_BIST_RUN);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      keep_source[e]  = keep_from_lane ? keep_idx[e] : pos_r[e][31:22] - 10'd1;
      keep_written[e] = (keep_lagged[e] - base_idx[e]) <= (wr_idx[e] - base_idx[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_lagged <= '0;
      base_idx    <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        keep_lagged[e] <= keep_source[e] - KEEP_MARGIN;
        if (sop && base_restart) begin
          base_idx[e] <= sop_idx;
        end else if (base_track) begin
          base_idx[e] <= wr_idx[e];
        end else if (base_follow && keep_written[e]) begin
          base_idx[e] <= keep_lagged[e];
        end
      end
    end
  end

  // Lane view of the write index
  // The lane takes a sample as readable when (x - keep) mod 1024 is below
  // (wr_idx - keep) mod 1024, which reads unwritten samples while the write
  // index is still short of keep (a pass started before its first sample
  // arrived). Until the window from base passes keep, the lane is shown
  // wr_idx = keep, so it waits. Keep only moves past the latched value
  // after samples beyond it were read, so the two agree whenever this holds.
  // The test is made from base, which is never past keep or wr_idx.
  //
  // The view is registered, so the lane sees it one cycle late. A lane
  // latches its keep in the cycle after its accumulators load or stop
  // adding, and reads the view against it one cycle later still, so the
  // view it takes was already made from the new keep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_wr_idx <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if ((wr_idx[e] - base_idx[e]) > (keep_idx[e] - base_idx[e])) begin
          lane_wr_idx[e] <= wr_idx[e];
        end else begin
          lane_wr_idx[e] <= keep_idx[e];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Processing time counters
  // ----------------------------------------------------------------------
  logic [15:0] cand_count;
  logic [15:0] cand_worst;
  logic [15:0] block_time;
  logic [15:0] block_worst;
  logic        cand_end;
  logic        block_end;

  assign cand_end  = (state == S_CAND_RUN) && !fresh && lanes_finished && (&pilots_seen) &&
                     !bist_req && !sop && !overrun;
  assign block_end = (state == S_MRC) && !fresh && mrc_done && !bist_req && !sop && !overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_count  <= 16'd0;
      cand_worst  <= 16'd0;
      block_time  <= 16'd0;
      block_worst <= 16'd0;
    end else begin
      if (state == S_START) begin
        cand_worst <= 16'd0;
      end else if (cand_end && cand_count > cand_worst) begin
        cand_worst <= cand_count;
      end
      if (state == S_CAND && cand_start) begin
        cand_count <= 16'd1;
      end else if ((state == S_CAND || state == S_CAND_LOAD || state == S_CAND_RUN) && !any_wait &&
                   cand_count != 16'hFFFF) begin
        cand_count <= cand_count + 16'd1;
      end

      if (state == S_LANE && lane_start && first_block) begin
        block_worst <= 16'd0;
      end else if (block_end && block_time > block_worst) begin
        block_worst <= block_time;
      end
      if (state == S_LANE && lane_start) begin
        block_time <= 16'd1;
      end else if ((state == S_LANE || state == S_LS || state == S_MRC) && !any_wait && block_time != 16'hFFFF) begin
        block_time <= block_time + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------
  logic sticky_overrun;
  logic sticky_overflow;
  logic sticky_abort;
  logic sticky_dropped;

  // Every status bit comes straight from a register, because each one is
  // synchronized into the ring clock on its own.
  logic search_busy;
  logic block_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_overrun  <= 1'b0;
      sticky_overflow <= 1'b0;
      sticky_abort    <= 1'b0;
      sticky_dropped  <= 1'b0;
      search_busy     <= 1'b0;
      block_busy      <= 1'b0;
    end else begin
      if (in_packet && overrun && !sop && !bist_req) begin
        sticky_overrun <= 1'b1;
      end
      if (fifo_overflow) begin
        sticky_overflow <= 1'b1;
      end
      if (in_packet && sop && !bist_req) begin
        sticky_abort <= 1'b1;
      end
      if (dropped) begin
        sticky_dropped <= 1'b1;
      end
      search_busy <= (state == S_START) || (state == S_CAND) || (state == S_CAND_LOAD) ||
                     (state == S_CAND_RUN);
      block_busy  <= (state == S_PREP) || (state == S_INIT) || (state == S_LANE) ||
                     (state == S_LS) || (state == S_MRC);
    end
  end

  assign status = {block_worst, cand_worst, best_idx, sticky_dropped, sticky_abort, sticky_overflow,
                   sticky_overrun, block_busy, search_busy, bist_fail, bist_done};

endmodule
