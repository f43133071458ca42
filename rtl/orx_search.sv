// ----------------------------------------------------------------------
// orx_search.sv  Doppler candidate parameters and pilot energy search
// ----------------------------------------------------------------------
module orx_search
  import orx_pkg::*;
#(
  parameter int FFT_LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [3:0]             count_m1,
  input  logic [12:0]            carrier_ratio,
  input  logic [9:0]             s0,
  input  logic                   slot,

  input  logic                   cand_start,
  input  logic [3:0]             cand_idx,
  output logic                   cand_ready,
  output logic [31:0]            cand_pos,
  output logic [31:0]            cand_phase,
  output logic [31:0]            cand_ratio,
  output logic [31:0]            cand_step,

  input  logic [3:0]             fft_done,
  output logic                   pilots_busy,
  output logic [3:0]             pilots_done,

  output logic [3:0][3:0]        best_idx,
  output logic [3:0][31:0]       best_ratio,
  output logic [3:0][31:0]       best_step,
  output logic [3:0]             best_sel,
  output logic [3:0][4:0]        best_shift,
  output logic [43:0]            noise_first,

  output logic [3:0]             spec_req,
  output logic [3:0][8:0]        spec_addr,
  input  logic [3:0]             spec_gnt,
  input  logic [3:0]             spec_rvalid,
  input  logic [3:0][63:0]       spec_rdata,

  output logic [1:0]             est_req,
  output logic [1:0]             est_we,
  output logic [1:0][8:0]        est_addr,
  output logic [1:0][63:0]       est_wdata,
  output logic [1:0][63:0]       est_wmask,
  input  logic [1:0]             est_gnt
);

  // Every request of a pass is granted, the sequencer keeps the banks free
  assert property (@(posedge clk) ((spec_req & ~spec_gnt) == '0) && ((est_req & ~est_gnt) == '0))
    else $error("orx_search: bank request refused");

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Y * conj(P) / 2 with P from the pilot bits (bit set = negative part)
  function automatic logic [31:0] ls_value(input logic [31:0] y, input logic [1:0] pilot);
    logic signed [17:0] yr;
    logic signed [17:0] yi;
    logic signed [17:0] real_sum;
    logic signed [17:0] imag_sum;
    yr = 18'(signed'(y[31:16]));
    yi = 18'(signed'(y[15:0]));
    real_sum = (pilot[1] ? -yr : yr) + (pilot[0] ? -yi : yi);
    imag_sum = (pilot[1] ? -yi : yi) - (pilot[0] ? -yr : yr);
    return {sat16(real_sum >>> 1), sat16(imag_sum >>> 1)};
  endfunction

  function automatic logic [63:0] csa32(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  // The same 16 rows reduced by six levels of 3:2 compressors to a sum and a
  // carry word, added on a kept adder (run 33 after the tree: square_imag to
  // imag_out -0.349 ns through the rows' rippled sums)
  function automatic logic [63:0] square16_cs(input logic [15:0] value);
    logic [15:0][31:0] rows;
    logic [63:0]       l1a, l1b, l1c, l1d, l1e, l2a, l2b, l2c, l3a, l3b, l4a, l4b, l5;
    for (int i = 0; i < 16; i++) begin
      rows[i] = '0;
      rows[i][2*i] = value[i];
      for (int j = i + 1; j < 16; j++) begin
        rows[i][i+j+1] = value[i] & value[j];
      end
    end
    l1a = csa32(rows[0], rows[1], rows[2]);
    l1b = csa32(rows[3], rows[4], rows[5]);
    l1c = csa32(rows[6], rows[7], rows[8]);
    l1d = csa32(rows[9], rows[10], rows[11]);
    l1e = csa32(rows[12], rows[13], rows[14]);
    l2a = csa32(l1a[31:0], l1a[63:32], l1b[31:0]);
    l2b = csa32(l1b[63:32], l1c[31:0], l1c[63:32]);
    l2c = csa32(l1d[31:0], l1d[63:32], l1e[31:0]);
    l3a = csa32(l2a[31:0], l2a[63:32], l2b[31:0]);
    l3b = csa32(l2b[63:32], l2c[31:0], l2c[63:32]);
    l4a = csa32(l3a[31:0], l3a[63:32], l3b[31:0]);
    l4b = csa32(l3b[63:32], l1e[63:32], rows[15]);
    l5  = csa32(l4a[31:0], l4a[63:32], l4b[31:0]);
    return csa32(l5[31:0], l5[63:32], l4b[63:32]);
  endfunction

  // Square of a 16-bit magnitude as a sum of partial-product rows
  function automatic logic [30:0] square16(input logic [15:0] value);
    logic [31:0] sum;
    logic [31:0] row;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      row = '0;
      row[2*i] = value[i];
      for (int j = i + 1; j < 16; j++) begin
        row[i+j+1] = value[i] & value[j];
      end
      sum = sum + row;
    end
    return sum[30:0];
  endfunction

  // ----------------------------------------------------------------------
  // Candidate parameters, then the first-block noise, on one adder
  // ----------------------------------------------------------------------
  // Ratios fit 23 bits and carrier steps 28 bits, so the registers stop there.
  typedef enum logic [3:0] {
    C_IDLE    = 4'd0,
    C_RATIO   = 4'd1,
    C_DIFF    = 4'd2,
    C_STEP    = 4'd3,
    C_PHASE   = 4'd4,
    C_POS     = 4'd5,
    C_DONE    = 4'd6,
    C_SUM     = 4'd7,
    C_SIXTH   = 4'd8
  } cand_state_t;

  localparam logic [15:0] SIXTH    = 16'd43691;
  localparam logic [12:0] POSITION = 13'd123;

  cand_state_t  cand_state;
  logic [3:0]   cand_c;
  logic [41:0]  work;
  logic [31:0]  multiplicand;
  logic [12:0]  multiplier;
  logic [3:0]   count;
  logic [16:0]  spacing;
  logic [22:0]  ratio_q;
  logic [27:0]  step_q;
  logic [42:0]  operand_a;
  logic [42:0]  operand_b;
  logic         subtract;
  logic [42:0]  sum;
  logic [31:0]  step_value;
  logic [31:0]  ratio_value;
  logic [41:0]  noise_q;
  logic         last_bit;
  // The multiplier bits of 43691 in turn, so that the add in C_SIXTH does
  // not wait for a bit select by count (run 19's sign-off: count to noise_q
  // missed setup by 0.51 ns); in C_SIXTH, sixth_q[0] == SIXTH[count].
  logic [15:0]  sixth_q;
  // The best noise sum that C_SUM adds next, registered so that the shared
  // adder does not wait for a word select by count (run 30's placement:
  // count to work, -1.325 ns)
  logic [39:0]  sum_operand;
  logic [39:0]  noise_first_best;

  assert property (@(posedge clk) disable iff (!rst_n)
                   cand_state != C_SIXTH || sixth_q[0] == SIXTH[count])
    else $error("orx_search: sixth_q out of step with count");

  assert property (@(posedge clk) disable iff (!rst_n)
                   cand_state != C_SUM || sum_operand == noise_best[count[1:0]])
    else $error("orx_search: sum_operand out of step with count");

  logic [3:0][39:0] noise_best;
  logic [3:0]       finished;
  logic [3:0]       done_now;
  logic             noise_start;

  // Candidate spacing D[n], n = count_m1
  always_comb begin
    case (count_m1)
      4'd1:    spacing = 17'd83886;
      4'd2:    spacing = 17'd41943;
      4'd3:    spacing = 17'd27962;
      4'd4:    spacing = 17'd20972;
      4'd5:    spacing = 17'd16777;
      4'd6:    spacing = 17'd13981;
      4'd7:    spacing = 17'd11984;
      4'd8:    spacing = 17'd10486;
      4'd9:    spacing = 17'd9321;
      4'd10:   spacing = 17'd8389;
      4'd11:   spacing = 17'd7626;
      4'd12:   spacing = 17'd6991;
      4'd13:   spacing = 17'd6453;
      4'd14:   spacing = 17'd5992;
      4'd15:   spacing = 17'd5592;
      default: spacing = 17'd0;
    endcase
  end

  // The position is left in the work register and the phase kept apart;
  // both are valid from cand_ready until the next cand_start.
  assign step_value  = {{4{step_q[27]}}, step_q};
  assign ratio_value = {9'd0, ratio_q};
  assign cand_ratio  = ratio_value;
  assign cand_step   = step_value;
  assign cand_pos    = work[31:0];
  assign noise_first = {2'd0, noise_q};
  assign last_bit    = count == 4'd0;

  always_comb begin
    operand_a = 43'(work);
    operand_b = 43'(signed'(multiplicand));
    subtract  = 1'b0;
    case (cand_state)
      C_DIFF: begin
        operand_a = 43'(RATIO_ONE);
        operand_b = 43'(work);
        subtract  = 1'b1;
      end
      C_SUM: begin
        operand_b = 43'(sum_operand);
      end
      C_SIXTH: begin
        operand_a = 43'(noise_q);
        operand_b = sixth_q[0] ? 43'(work) : '0;
      end
      default: begin
      end
    endcase
  end

  assign sum = operand_a + (subtract ? ~operand_b : operand_b) + 43'(subtract);

  // Products by shift and add: c D, carrier_ratio (1 - r), 123 step, 123 r
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_state   <= C_IDLE;
      cand_c       <= '0;
      cand_ready   <= 1'b0;
      cand_phase   <= '0;
      ratio_q      <= '0;
      step_q       <= '0;
      work         <= '0;
      multiplicand <= '0;
      multiplier   <= '0;
      count        <= '0;
      noise_q      <= '0;
      sixth_q      <= '0;
      sum_operand  <= '0;
    end else begin
      sum_operand <= noise_best[count[1:0] + 2'd1];
      if (cand_state == C_RATIO || cand_state == C_STEP || cand_state == C_PHASE || cand_state == C_POS) begin
        if (multiplier[0]) begin
          work <= sum[41:0];
        end
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
        count        <= count - 4'd1;
      end

      case (cand_state)
        C_RATIO: begin
          if (last_bit) begin
            cand_state <= C_DIFF;
          end
        end
        C_DIFF: begin
          ratio_q      <= work[22:0];
          multiplicand <= sum[31:0];
          work         <= '0;
          multiplier   <= carrier_ratio;
          count        <= 4'd12;
          cand_state   <= C_STEP;
        end
        C_STEP: begin
          if (last_bit) begin
            step_q     <= multiplier[0] ? sum[29:2] : work[29:2];
            cand_state <= C_PHASE;
            count      <= 4'd6;
            multiplier <= POSITION;
            work       <= '0;
            if (multiplier[0]) begin
              multiplicand <= 32'(signed'(sum[29:2]));
            end else begin
              multiplicand <= 32'(signed'(work[29:2]));
            end
          end
        end
        C_PHASE: begin
          if (last_bit) begin
            cand_phase   <= multiplier[0] ? sum[31:0] : work[31:0];
            cand_state   <= C_POS;
            count        <= 4'd6;
            multiplier   <= POSITION;
            multiplicand <= ratio_value;
            work         <= 42'({s0, 22'd0});
          end
        end
        C_POS: begin
          if (last_bit) begin
            cand_state <= C_DONE;
          end
        end
        C_DONE: begin
          cand_ready <= 1'b1;
          cand_state <= C_IDLE;
        end

        // (sum of Nbest) * 43691 >> 18, one multiplier bit per cycle
        C_SUM: begin
          work  <= sum[41:0];
          count <= count + 4'd1;
          if (count == 4'd3) begin
            count      <= '0;
            noise_q    <= '0;
            sixth_q    <= SIXTH;
            cand_state <= C_SIXTH;
          end
        end
        C_SIXTH: begin
          noise_q <= sum[42:1];
          count   <= count + 4'd1;
          sixth_q <= sixth_q >> 1;
          if (count == 4'd15) begin
            noise_q    <= 42'(sum[42:3]);
            cand_state <= C_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (noise_start) begin
        work        <= '0;
        count       <= '0;
        sum_operand <= noise_first_best;
        cand_state  <= C_SUM;
      end

      // A start always restarts the computation
      if (cand_start) begin
        cand_c       <= cand_idx;
        cand_ready   <= 1'b0;
        multiplicand <= {15'd0, spacing};
        multiplier   <= {9'd0, cand_idx};
        count        <= 4'd3;
        if (count_m1 == 4'd0) begin
          work       <= 42'(RATIO_ONE);
          multiplier <= '0;
        end else begin
          work <= 42'(RATIO_LOW);
        end
        cand_state <= C_RATIO;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pilot pass, one bin per cycle for all elements in turn
  // ----------------------------------------------------------------------
  // Step s reads bin s for s < 512. The bin's data is there at s+2 and is
  // registered as it comes from the element's bank (y_q), the pilot's L
  // value or the plain bin is registered in the next cycle (pair_q), both
  // parts are squared in the two cycles after and accumulated in the one
  // after that. A pilot's L[m] is registered at step 4m+3 and written to the
  // estimate bank at step 4m+4. Two lanes finish their last transforms
  // together, and their two passes in a row take about as long as one pass
  // at a bin every other cycle.
  // The two registers after the bank (y_q, pair_q) split the read-data path,
  // which held the element select, the slot select, the L value and the
  // magnitude in one cycle (2.1 ns short at the slow corner after global
  // routing in run 16).
  logic [3:0]         pending;
  logic               active;
  logic               finish;
  logic [1:0]         element;
  logic [9:0]         step;
  logic [3:0]         take;
  logic               data_valid;
  logic               data_pilot;
  logic [63:0]        word;
  logic [31:0]        y;
  logic [31:0]        y_q;
  logic               y_valid;
  logic               y_pilot;
  logic [1:0]         pilot;
  logic [31:0]        l_value;
  logic [31:0]        pair;
  logic [31:0]        pair_q;
  logic               pair_valid;
  logic               pair_pilot;
  logic [31:0]        l_q;
  logic [6:0]         l_m;
  logic [15:0]        square_real;
  logic [15:0]        square_imag;
  logic               square_valid;
  logic               square_pilot;
  logic [30:0]        real_out;
  logic [30:0]        imag_out;
  logic               out_valid;
  logic               out_pilot;
  logic [39:0]        accumulate_in;
  logic [39:0]        accumulate_sum;
  logic [38:0]        energy;
  logic [39:0]        noise;
  logic [38:0]        energy_held;
  logic               better;
  logic               write_slot;
  logic [31:0]        real_square;
  logic [31:0]        imag_square;
  logic [63:0]        real_square_cs;
  logic [63:0]        imag_square_cs;

  assign real_square_cs = square16_cs(square_real);
  assign imag_square_cs = square16_cs(square_imag);

  orx_adder #(.WIDTH(32)) u_square_real_add (
    .a       (real_square_cs[31:0]),
    .b       (real_square_cs[63:32]),
    .carry_in(1'b0),
    .sum     (real_square)
  );

  orx_adder #(.WIDTH(32)) u_square_imag_add (
    .a       (imag_square_cs[31:0]),
    .b       (imag_square_cs[63:32]),
    .carry_in(1'b0),
    .sum     (imag_square)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   real_square[30:0] == square16(square_real) && imag_square[30:0] == square16(square_imag))
    else $error("orx_search: compressed squares differ from the row sums");

  logic [3:0][38:0]   energy_best;
  logic [4:0]         energy_shift;
  logic [3:0][22:0]   best_ratio_q;
  logic [3:0][27:0]   best_step_q;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      best_ratio[e] = {9'd0, best_ratio_q[e]};
      best_step[e]  = {{4{best_step_q[e][27]}}, best_step_q[e]};
    end
  end

  // Lowest pending element first
  always_comb begin
    take = '0;
    for (int e = 3; e >= 0; e--) begin
      if (pending[e] && !active && !finish) begin
        take = 4'(1 << e);
      end
    end
  end

  assign data_valid = active && step >= 10'd2 && step < 10'd514;
  assign data_pilot = step[1:0] == 2'd2;
  assign write_slot = active && step[1:0] == 2'd0 && step >= 10'd4 && step <= 10'd512;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      spec_req[e]  = active && !step[9] && element == 2'(e);
      spec_addr[e] = step[8:0];
    end
    for (int b = 0; b < 2; b++) begin
      est_req[b]   = write_slot && element[1] == b[0];
      est_we[b]    = 1'b1;
      est_addr[b]  = {l_m, cand_c != 4'd0 && !best_sel[element], 1'b1};
      est_wdata[b] = {l_q, l_q};
      est_wmask[b] = element[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
    end
  end

  // Local copy of the slot pointer, loaded at the pass start
  // The sequencer's slot register fans out to every spec reader; a copy here
  // keeps its buffer tree out of the read-data paths.
  logic slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else if (cand_start) begin
      slot_q <= slot;
    end
  end

  assign word    = spec_rdata[element];
  assign y       = slot_q ? word[63:32] : word[31:0];
  assign l_value = ls_value(y_q, pilot);
  assign pair    = y_pilot ? l_value : y_q;

  orx_pilot_rom u_pilot (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(|take),
    .advance(y_valid && y_pilot),
    .pilot  (pilot)
  );

  assign accumulate_in  = out_pilot ? 40'(energy) : noise;
  assign accumulate_sum = accumulate_in + 40'(real_out) + 40'(imag_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      finish       <= 1'b0;
      element      <= '0;
      step         <= '0;
      y_q          <= '0;
      y_valid      <= 1'b0;
      y_pilot      <= 1'b0;
      pair_q       <= '0;
      pair_valid   <= 1'b0;
      pair_pilot   <= 1'b0;
      l_q          <= '0;
      l_m          <= '0;
      square_real  <= '0;
      square_imag  <= '0;
      square_valid <= 1'b0;
      square_pilot <= 1'b0;
      real_out     <= '0;
      imag_out     <= '0;
      out_valid    <= 1'b0;
      out_pilot    <= 1'b0;
      energy       <= '0;
      noise        <= '0;
    end else begin
      finish <= 1'b0;
      if (|take) begin
        active <= 1'b1;
        step   <= '0;
        for (int e = 0; e < 4; e++) begin
          if (take[e]) begin
            element <= 2'(e);
          end
        end
      end else if (active) begin
        step <= step + 10'd1;
        if (step == 10'd517) begin
          active <= 1'b0;
          finish <= 1'b1;
        end
      end

      y_q          <= y;
      y_valid      <= data_valid;
      y_pilot      <= data_pilot;
      pair_q       <= pair;
      pair_valid   <= y_valid;
      pair_pilot   <= y_pilot;

      if (y_valid && y_pilot) begin
        l_q <= l_value;
        l_m <= step[8:2];
      end

      square_real  <= pair_q[31] ? 16'(-pair_q[31:16]) : pair_q[31:16];
      square_imag  <= pair_q[15] ? 16'(-pair_q[15:0]) : pair_q[15:0];
      square_valid <= pair_valid;
      square_pilot <= pair_pilot;
      real_out     <= real_square[30:0];
      imag_out     <= imag_square[30:0];
      out_valid    <= square_valid;
      out_pilot    <= square_pilot;

      if (|take) begin
        energy <= '0;
        noise  <= '0;
      end else if (out_valid) begin
        if (out_pilot) begin
          energy <= accumulate_sum[38:0];
        end else begin
          noise <= accumulate_sum;
        end
      end
    end
  end

  // Band shift of the initial estimate, max(0, bitlen(E) - 15)
  function automatic logic [4:0] shift_of(input logic [38:0] value);
    for (int b = 38; b >= 15; b--) begin
      if (value[b]) begin
        return 5'(b - 14);
      end
    end
    return 5'd0;
  endfunction

  assign energy_shift = shift_of(energy);

  // Ties keep the earlier candidate
  assign energy_held = energy_best[element];
  assign better      = cand_c == 4'd0 || energy > energy_held;

  // ----------------------------------------------------------------------
  // Best candidate per element
  // ----------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      done_now[e] = finish && element == 2'(e);
    end
  end

  // The first-block noise follows the last candidate's four passes
  // Element 0's best noise sum as it stands after this cycle, for the first
  // add of C_SUM when the last pilot pass ends in the cycle of noise_start
  assign noise_first_best = (done_now[0] && better) ? noise : noise_best[0];

  assign noise_start = cand_c == count_m1 && (finished | done_now) == 4'hF && finished != 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      finished     <= '0;
      pilots_done  <= '0;
      energy_best  <= '0;
      best_shift   <= '0;
      noise_best   <= '0;
      best_idx     <= '0;
      best_ratio_q <= '0;
      best_step_q  <= '0;
      best_sel     <= '0;
    end else begin
      pilots_done <= done_now;
      finished    <= cand_start ? 4'd0 : finished | done_now;
      for (int e = 0; e < 4; e++) begin
        if (fft_done[e]) begin
          pending[e] <= 1'b1;
        end else if (take[e]) begin
          pending[e] <= 1'b0;
        end

        if (done_now[e] && better) begin
          energy_best[e]  <= energy;
          best_shift[e]   <= energy_shift;
          noise_best[e]   <= noise;
          best_idx[e]     <= cand_c;
          best_ratio_q[e] <= ratio_q;
          best_step_q[e]  <= step_q;
          best_sel[e]     <= cand_c != 4'd0 && !best_sel[e];
        end
      end
    end
  end

  // The shift is registered beside its energy
  assert property (@(posedge clk) disable iff (!rst_n)
                   best_shift[0] == shift_of(energy_best[0]) && best_shift[1] == shift_of(energy_best[1]) &&
                   best_shift[2] == shift_of(energy_best[2]) && best_shift[3] == shift_of(energy_best[3]))
    else $error("orx_search: band shift out of step with the best energy");

  logic noise_busy;

  assign noise_busy  = cand_state == C_SUM || cand_state == C_SIXTH;
  assign pilots_busy = (|pending) || active || finish || (|pilots_done) || noise_start || noise_busy;

endmodule
