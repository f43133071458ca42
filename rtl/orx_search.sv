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

  localparam int ENGINES = FFT_LANES;

  // Every request of the pass is granted, the sequencer keeps the banks free
  assert property (@(posedge clk) disable iff (!rst_n)
                   ((spec_req & ~spec_gnt) == '0) && ((est_req & ~est_gnt) == '0))
    else $error("orx_search: bank request refused");


  function automatic int engine_of(input int element);
    return (element * FFT_LANES) / 4;
  endfunction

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
  // Candidate parameters
  // ----------------------------------------------------------------------
  typedef enum logic [3:0] {
    C_IDLE   = 4'd0,
    C_RATIO  = 4'd1,
    C_DIFF   = 4'd2,
    C_STEP   = 4'd3,
    C_PHASE1 = 4'd4,
    C_PHASE2 = 4'd5,
    C_POS1   = 4'd6,
    C_POS2   = 4'd7,
    C_POS3   = 4'd8,
    C_DONE   = 4'd9
  } cand_state_t;

  cand_state_t  cand_state;
  logic [3:0]   cand_c;
  logic [31:0]  work;
  logic [31:0]  multiplicand;
  logic [12:0]  multiplier;
  logic [3:0]   count;
  logic [16:0]  spacing;
  logic [31:0]  operand_a;
  logic [31:0]  operand_b;
  logic         subtract;
  logic [31:0]  sum;
  logic [31:0]  step_value;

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

  assign step_value = {{2{work[31]}}, work[31:2]};

  // One shared adder, 123 x = (x << 7) - (x << 2) - x
  always_comb begin
    operand_a = work;
    operand_b = multiplicand;
    subtract  = 1'b0;
    case (cand_state)
      C_DIFF: begin
        operand_a = RATIO_ONE;
        operand_b = work;
        subtract  = 1'b1;
      end
      C_PHASE1: begin
        operand_a = step_value << 7;
        operand_b = step_value << 2;
        subtract  = 1'b1;
      end
      C_PHASE2: begin
        operand_b = cand_step;
        subtract  = 1'b1;
      end
      C_POS1: begin
        operand_a = cand_ratio << 7;
        operand_b = cand_ratio << 2;
        subtract  = 1'b1;
      end
      C_POS2: begin
        operand_b = cand_ratio;
        subtract  = 1'b1;
      end
      C_POS3: begin
        operand_b = {s0, 22'd0};
      end
      default: begin
      end
    endcase
  end

  assign sum = operand_a + (subtract ? ~operand_b : operand_b) + {31'd0, subtract};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_state   <= C_IDLE;
      cand_c       <= '0;
      cand_ready   <= 1'b0;
      cand_pos     <= '0;
      cand_phase   <= '0;
      cand_ratio   <= '0;
      cand_step    <= '0;
      work         <= '0;
      multiplicand <= '0;
      multiplier   <= '0;
      count        <= '0;
    end else begin
      case (cand_state)
        C_RATIO: begin
          if (multiplier[0]) begin
            work <= sum;
          end
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          count        <= count - 4'd1;
          if (count == 4'd0) begin
            cand_state <= C_DIFF;
          end
        end
        C_DIFF: begin
          cand_ratio   <= work;
          multiplicand <= sum;
          work         <= '0;
          multiplier   <= carrier_ratio;
          count        <= 4'd12;
          cand_state   <= C_STEP;
        end
        C_STEP: begin
          if (multiplier[0]) begin
            work <= sum;
          end
          multiplicand <= multiplicand << 1;
          multiplier   <= multiplier >> 1;
          count        <= count - 4'd1;
          if (count == 4'd0) begin
            cand_state <= C_PHASE1;
          end
        end
        C_PHASE1: begin
          cand_step  <= step_value;
          work       <= sum;
          cand_state <= C_PHASE2;
        end
        C_PHASE2: begin
          work       <= sum;
          cand_state <= C_POS1;
        end
        C_POS1: begin
          cand_phase <= work;
          work       <= sum;
          cand_state <= C_POS2;
        end
        C_POS2: begin
          work       <= sum;
          cand_state <= C_POS3;
        end
        C_POS3: begin
          work       <= sum;
          cand_state <= C_DONE;
        end
        C_DONE: begin
          cand_pos   <= work;
          cand_ready <= 1'b1;
          cand_state <= C_IDLE;
        end
        default: begin
        end
      endcase

      // A start always restarts the computation
      if (cand_start) begin
        cand_c       <= cand_idx;
        cand_ready   <= 1'b0;
        multiplicand <= {15'd0, spacing};
        multiplier   <= {9'd0, cand_idx};
        count        <= 4'd3;
        if (count_m1 == 4'd0) begin
          work       <= RATIO_ONE;
          multiplier <= '0;
        end else begin
          work <= RATIO_LOW;
        end
        cand_state <= C_RATIO;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pilot pass engines, one per lane
  // ----------------------------------------------------------------------
  logic [3:0]               pending;
  logic [ENGINES-1:0]       active;
  logic [ENGINES-1:0]       finish;
  logic [ENGINES-1:0][1:0]  element;
  logic [ENGINES-1:0][10:0] issue_step;
  logic [ENGINES-1:0][3:0]  drain;
  logic [ENGINES-1:0]       spec_req_q;
  logic [ENGINES-1:0][8:0]  spec_addr_q;
  logic [ENGINES-1:0]       est_req_q;
  logic [ENGINES-1:0][8:0]  est_addr_q;
  logic [ENGINES-1:0][31:0] est_data_q;
  logic [ENGINES-1:0]       est_granted;
  logic [ENGINES-1:0]       run;
  logic [ENGINES-1:0][3:0]  take;
  logic [ENGINES-1:0][41:0] energy;
  logic [ENGINES-1:0][41:0] noise;

  logic [3:0][39:0]         energy_best;
  logic [3:0][41:0]         noise_best;

  // Engine start, lowest pending element of the engine first
  always_comb begin
    for (int n = 0; n < ENGINES; n++) begin
      take[n] = '0;
      for (int e = 3; e >= 0; e--) begin
        if (engine_of(e) == n && pending[e] && !active[n] && !finish[n] && drain[n] == 4'd0) begin
          take[n] = 4'(1 << e);
        end
      end
    end
  end

  // Estimate bank arbiter, lower engine first
  always_comb begin
    est_req     = '0;
    est_we      = '0;
    est_addr    = '0;
    est_wdata   = '0;
    est_wmask   = '0;
    est_granted = '0;
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < ENGINES; n++) begin
        if (est_req_q[n] && element[n][1] == b[0] && !est_req[b]) begin
          est_req[b]     = 1'b1;
          est_we[b]      = 1'b1;
          est_addr[b]    = est_addr_q[n];
          est_wdata[b]   = {est_data_q[n], est_data_q[n]};
          est_wmask[b]   = element[n][0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
          est_granted[n] = est_gnt[b];
        end
      end
    end
  end

  // Spectrum bank requests, each element belongs to one engine
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      spec_req[e]  = spec_req_q[engine_of(e)] && element[engine_of(e)] == 2'(e);
      spec_addr[e] = spec_addr_q[engine_of(e)];
    end
  end

  for (genvar n = 0; n < ENGINES; n++) begin : g_engine
    logic        spec_ok;
    logic        read_d1;
    logic        read_d2;
    logic        pilot_d1;
    logic        pilot_d2;
    logic [1:0]  pilot;
    logic [63:0] word;
    logic [31:0] y;
    logic [31:0] l_value;
    logic [31:0] l_q;
    logic [31:0] pair;
    logic [15:0] square_in;
    logic [15:0] second;
    logic        second_pending;
    logic        in_valid;
    logic        in_pilot;
    logic [30:0] square_out;
    logic        out_valid;
    logic        out_pilot;
    logic [41:0] accumulate_in;
    logic [41:0] accumulate_sum;
    logic [10:0] next_step;
    logic        last_issue;

    assign spec_ok = !spec_req_q[n] || spec_gnt[element[n]];
    assign run[n]  = active[n] && spec_ok && (!est_req_q[n] || est_granted[n]);

    // ---------------- Issue: even steps read bin step/2, step 8m+5 writes L[m]
    assign next_step  = issue_step[n] + 11'd1;
    assign last_issue = issue_step[n] == 11'd1023;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[n]      <= 1'b0;
        finish[n]      <= 1'b0;
        element[n]     <= '0;
        issue_step[n]  <= '0;
        drain[n]       <= '0;
        spec_req_q[n]  <= 1'b0;
        spec_addr_q[n] <= '0;
        est_req_q[n]   <= 1'b0;
        est_addr_q[n]  <= '0;
        est_data_q[n]  <= '0;
      end else begin
        finish[n] <= 1'b0;
        if (|take[n]) begin
          active[n]      <= 1'b1;
          issue_step[n]  <= '0;
          spec_req_q[n]  <= 1'b1;
          spec_addr_q[n] <= '0;
          est_req_q[n]   <= 1'b0;
          for (int e = 0; e < 4; e++) begin
            if (take[n][e]) begin
              element[n] <= 2'(e);
            end
          end
        end else if (run[n]) begin
          issue_step[n]  <= next_step;
          spec_req_q[n]  <= 1'b0;
          est_req_q[n]   <= 1'b0;
          if (last_issue) begin
            active[n] <= 1'b0;
            drain[n]  <= 4'd7;
          end else if (!next_step[0]) begin
            spec_req_q[n]  <= 1'b1;
            spec_addr_q[n] <= next_step[9:1];
          end else if (next_step[2:0] == 3'd5) begin
            est_req_q[n]  <= 1'b1;
            est_data_q[n] <= l_q;
            // Candidate 0 takes the first slot, later ones the slot not holding the best
            est_addr_q[n] <= {next_step[9:3], 2'b01}
                             + ((cand_c != 4'd0 && !best_sel[element[n]]) ? 9'd2 : 9'd0);
          end
        end else if (drain[n] != 4'd0) begin
          drain[n] <= drain[n] - 4'd1;
          if (drain[n] == 4'd1) begin
            finish[n] <= 1'b1;
          end
        end
      end
    end

    // ---------------- Return: read data arrives two cycles after the completed step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_d1  <= 1'b0;
        read_d2  <= 1'b0;
        pilot_d1 <= 1'b0;
        pilot_d2 <= 1'b0;
      end else begin
        read_d1  <= run[n] && spec_req_q[n];
        read_d2  <= read_d1;
        pilot_d1 <= spec_addr_q[n][1:0] == 2'd0;
        pilot_d2 <= pilot_d1;
      end
    end

    orx_pilot_rom u_pilot (
      .clk    (clk),
      .rst_n  (rst_n),
      .restart(|take[n]),
      .advance(read_d2 && pilot_d2),
      .pilot  (pilot)
    );

    assign word    = spec_rdata[element[n]];
    assign y       = slot ? word[63:32] : word[31:0];
    assign l_value = ls_value(y, pilot);
    assign pair    = pilot_d2 ? l_value : y;

    // ---------------- Squares, two per bin through one squarer
    assign accumulate_in  = out_pilot ? energy[n] : noise[n];
    assign accumulate_sum = accumulate_in + {11'd0, square_out};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        l_q            <= '0;
        square_in      <= '0;
        second         <= '0;
        second_pending <= 1'b0;
        in_valid       <= 1'b0;
        in_pilot       <= 1'b0;
        square_out     <= '0;
        out_valid      <= 1'b0;
        out_pilot      <= 1'b0;
        energy[n]      <= '0;
        noise[n]       <= '0;
      end else begin
        second_pending <= 1'b0;
        in_valid       <= 1'b0;
        if (read_d2) begin
          square_in      <= pair[31] ? -pair[31:16] : pair[31:16];
          second         <= pair[15] ? -pair[15:0] : pair[15:0];
          second_pending <= 1'b1;
          in_valid       <= 1'b1;
          in_pilot       <= pilot_d2;
          if (pilot_d2) begin
            l_q <= l_value;
          end
        end else if (second_pending) begin
          square_in <= second;
          in_valid  <= 1'b1;
        end

        square_out <= square16(square_in);
        out_valid  <= in_valid;
        out_pilot  <= in_pilot;

        if (|take[n]) begin
          energy[n] <= '0;
          noise[n]  <= '0;
        end else if (out_valid) begin
          if (out_pilot) begin
            energy[n] <= accumulate_sum;
          end else begin
            noise[n] <= accumulate_sum;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Best candidate per element
  // ----------------------------------------------------------------------
  logic [3:0] done_now;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      done_now[e] = finish[engine_of(e)] && element[engine_of(e)] == 2'(e);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      pilots_done <= '0;
      energy_best <= '0;
      noise_best  <= '0;
      best_idx    <= '0;
      best_ratio  <= '0;
      best_step   <= '0;
      best_sel    <= '0;
    end else begin
      pilots_done <= done_now;
      for (int e = 0; e < 4; e++) begin
        if (fft_done[e]) begin
          pending[e] <= 1'b1;
        end else if (take[engine_of(e)][e]) begin
          pending[e] <= 1'b0;
        end

        // Ties keep the earlier candidate
        if (done_now[e]) begin
          if (cand_c == 4'd0 || energy[engine_of(e)][39:0] > energy_best[e]) begin
            energy_best[e] <= energy[engine_of(e)][39:0];
            noise_best[e]  <= noise[engine_of(e)];
            best_idx[e]    <= cand_c;
            best_ratio[e]  <= cand_ratio;
            best_step[e]   <= cand_step;
            best_sel[e]    <= cand_c != 4'd0 && !best_sel[e];
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // First-block noise, (sum of Nbest) * 43691 >> 18
  // ----------------------------------------------------------------------
  localparam logic [15:0] SIXTH = 16'd43691;

  logic        noise_busy;
  logic        noise_sum_phase;
  logic [3:0]  noise_count;
  logic [44:0] noise_total;
  logic [44:0] noise_product;
  logic [44:0] noise_a;
  logic [44:0] noise_b;
  logic [44:0] noise_add;

  always_comb begin
    if (noise_sum_phase) begin
      noise_a = noise_total;
      noise_b = {3'd0, noise_best[noise_count[1:0]]};
    end else begin
      noise_a = noise_product;
      noise_b = SIXTH[noise_count] ? noise_total : '0;
    end
  end

  assign noise_add   = noise_a + noise_b;
  assign noise_first = {2'd0, noise_product[43:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_busy      <= 1'b0;
      noise_sum_phase <= 1'b0;
      noise_count     <= '0;
      noise_total     <= '0;
      noise_product   <= '0;
    end else begin
      if (|done_now) begin
        noise_busy      <= 1'b1;
        noise_sum_phase <= 1'b1;
        noise_count     <= '0;
        noise_total     <= '0;
      end else if (noise_busy) begin
        noise_count <= noise_count + 4'd1;
        if (noise_sum_phase) begin
          noise_total <= noise_add;
          if (noise_count == 4'd3) begin
            noise_sum_phase <= 1'b0;
            noise_count     <= '0;
            noise_product   <= '0;
          end
        end else begin
          noise_product <= noise_add >> 1;
          if (noise_count == 4'd15) begin
            noise_busy <= 1'b0;
          end
        end
      end
    end
  end

  logic [ENGINES-1:0] drain_busy;

  always_comb begin
    for (int n = 0; n < ENGINES; n++) begin
      drain_busy[n] = drain[n] != 4'd0;
    end
  end

  assign pilots_busy = (|pending) || (|active) || (|drain_busy) || (|finish) || (|pilots_done)
                       || noise_busy;

endmodule
