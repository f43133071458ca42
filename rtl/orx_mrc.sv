// ----------------------------------------------------------------------
// orx_mrc.sv  Maximum-ratio combining, estimate refresh and LLRs
// ----------------------------------------------------------------------
module orx_mrc (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic                   slot,
  input  logic [3:0][15:0]       phi,
  input  logic [7:0]             llr_gain,
  input  logic [2:0]             forget_shift,
  input  logic                   first_block,
  input  logic [43:0]            noise_first,
  output logic                   done,
  output logic                   word_valid,
  output logic                   word_start,
  output logic [15:0]            word_data,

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
  input  logic [1:0]             est_gnt,
  input  logic [1:0]             est_rvalid,
  input  logic [1:0][63:0]       est_rdata
);

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Y * conj(D) / 2 with D from two sign bits (bit set = negative part)
  function automatic logic [31:0] ls_value(input logic [31:0] y, input logic [1:0] decision);
    logic signed [17:0] yr;
    logic signed [17:0] yi;
    logic signed [17:0] real_sum;
    logic signed [17:0] imag_sum;
    yr = 18'(signed'(y[31:16]));
    yi = 18'(signed'(y[15:0]));
    real_sum = (decision[1] ? -yr : yr) + (decision[0] ? -yi : yi);
    imag_sum = (decision[1] ? -yi : yi) - (decision[0] ? -yr : yr);
    return {sat16(real_sum >>> 1), sat16(imag_sum >>> 1)};
  endfunction

  // Radix-4 Booth products, rows summed by the synthesis adder tree
  function automatic logic signed [31:0] mul16(input logic signed [15:0] a,
                                               input logic signed [15:0] b);
    logic [16:0] digits;
    logic [2:0]  d;
    logic [16:0] magnitude;
    logic        negative;
    logic [31:0] row;
    logic [31:0] sum;
    digits = {b, 1'b0};
    sum    = '0;
    for (int i = 0; i < 8; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[15], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      row = 32'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      sum = sum + row + (32'(negative) << (2 * i));
    end
    return sum;
  endfunction

  function automatic logic signed [33:0] mul17(input logic signed [16:0] a,
                                               input logic signed [16:0] b);
    logic [18:0] digits;
    logic [2:0]  d;
    logic [17:0] magnitude;
    logic        negative;
    logic [33:0] row;
    logic [33:0] sum;
    digits = {b[16], b, 1'b0};
    sum    = '0;
    for (int i = 0; i < 9; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[16], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      row = 34'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      sum = sum + row + (34'(negative) << (2 * i));
    end
    return sum;
  endfunction

  function automatic logic signed [35:0] mul19x17(input logic signed [18:0] a,
                                                  input logic signed [16:0] b);
    logic [18:0] digits;
    logic [2:0]  d;
    logic [19:0] magnitude;
    logic        negative;
    logic [35:0] row;
    logic [35:0] sum;
    digits = {b[16], b, 1'b0};
    sum    = '0;
    for (int i = 0; i < 9; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[18], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      row = 36'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      sum = sum + row + (36'(negative) << (2 * i));
    end
    return sum;
  endfunction

  // ----------------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------------
  typedef enum logic [2:0] {
    M_IDLE   = 3'd0,
    M_NORM_R = 3'd1,
    M_DIVIDE = 3'd2,
    M_GAIN   = 3'd3,
    M_NORM_G = 3'd4,
    M_RUN    = 3'd5,
    M_DRAIN  = 3'd6
  } mrc_state_t;

  localparam logic [11:0] LAST_STEP = 12'd2060;

  mrc_state_t  state;
  logic [43:0] norm;
  logic [4:0]  exp_r;
  logic [4:0]  exp_g;
  logic [5:0]  shift;
  logic [2:0]  gain_count;
  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [31:0] quotient;
  logic [15:0] divisor;
  logic [43:0] noise;

  logic [11:0] issue_step;
  logic        run;
  logic        run_d1;
  logic        adv;

  logic [3:0]       spec_req_q;
  logic [3:0][8:0]  spec_addr_q;
  logic [1:0]       est_req_q;
  logic [1:0]       est_we_q;
  logic [1:0][8:0]  est_addr_q;
  logic [1:0][63:0] est_wdata_q;

  assign spec_req  = spec_req_q;
  assign spec_addr = spec_addr_q;
  assign est_req   = est_req_q;
  assign est_we    = est_we_q;
  assign est_addr  = est_addr_q;
  assign est_wdata = est_wdata_q;
  assign est_wmask = {2{64'hFFFF_FFFF_FFFF_FFFF}};

  // A step completes only in a cycle where every one of its requests is granted
  assign run = state == M_RUN && (&(~spec_req_q | spec_gnt)) && (&(~est_req_q | est_gnt));

  assign divisor = norm[15:0] == '0 ? 16'd1 : norm[15:0];

  orx_reciprocal u_reciprocal (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .divisor (divisor),
    .busy    (divide_busy),
    .done    (divide_done),
    .quotient(quotient)
  );

  // ----------------------------------------------------------------------
  // Request schedule of step n = 4q + f
  //   spec e     f: read Y[q] of element f, f-1: read Y again for the refresh
  //   est0       0: read q  1: read H'(q-2)  2: write H(q-3)  3: write H'(q-1)
  //   est1       0: write H(q-4)  1: write H'(q-2)  2: read q  3: read H'(q-2)
  // ----------------------------------------------------------------------
  logic [11:0]       next_step;
  logic [9:0]        next_q;
  logic [1:0]        next_f;
  logic [3:0]        spec_req_n;
  logic [3:0][8:0]   spec_addr_n;
  logic [1:0]        est_req_n;
  logic [1:0]        est_we_n;
  logic [1:0][8:0]   est_addr_n;
  logic [1:0][63:0]  est_wdata_n;
  logic [3:0][31:0]  rotated;
  logic [3:0][31:0]  refreshed;

  function automatic logic in_range(input logic [9:0] q, input logic [2:0] back);
    return q >= 10'(back) && q - 10'(back) < 10'd512;
  endfunction

  always_comb begin
    next_q      = next_step[11:2];
    next_f      = next_step[1:0];
    spec_req_n  = '0;
    spec_addr_n = '0;
    est_req_n   = '0;
    est_we_n    = '0;
    est_addr_n  = '0;
    est_wdata_n = '0;

    if (in_range(next_q, 3'd0)) begin
      spec_req_n[next_f]  = 1'b1;
      spec_addr_n[next_f] = next_q[8:0];
    end
    if (next_f == 2'd0) begin
      if (in_range(next_q, 3'd3)) begin
        spec_req_n[3]  = 1'b1;
        spec_addr_n[3] = 9'(next_q - 10'd3);
      end
    end else begin
      if (in_range(next_q, 3'd2)) begin
        spec_req_n[next_f - 2'd1]  = 1'b1;
        spec_addr_n[next_f - 2'd1] = 9'(next_q - 10'd2);
      end
    end

    case (next_f)
      2'd0: begin
        est_req_n[0]   = in_range(next_q, 3'd0);
        est_addr_n[0]  = next_q[8:0];
        est_req_n[1]   = in_range(next_q, 3'd4);
        est_we_n[1]    = 1'b1;
        est_addr_n[1]  = 9'(next_q - 10'd4);
        est_wdata_n[1] = {refreshed[3], refreshed[2]};
      end
      2'd1: begin
        est_req_n[0]   = in_range(next_q, 3'd2);
        est_addr_n[0]  = 9'(next_q - 10'd2);
        est_req_n[1]   = in_range(next_q, 3'd2);
        est_we_n[1]    = 1'b1;
        est_addr_n[1]  = 9'(next_q - 10'd2);
        est_wdata_n[1] = {rotated[3], rotated[2]};
      end
      2'd2: begin
        est_req_n[0]   = in_range(next_q, 3'd3);
        est_we_n[0]    = 1'b1;
        est_addr_n[0]  = 9'(next_q - 10'd3);
        est_wdata_n[0] = {refreshed[1], refreshed[0]};
        est_req_n[1]   = in_range(next_q, 3'd0);
        est_addr_n[1]  = next_q[8:0];
      end
      default: begin
        est_req_n[0]   = in_range(next_q, 3'd1);
        est_we_n[0]    = 1'b1;
        est_addr_n[0]  = 9'(next_q - 10'd1);
        est_wdata_n[0] = {rotated[1], rotated[0]};
        est_req_n[1]   = in_range(next_q, 3'd2);
        est_addr_n[1]  = 9'(next_q - 10'd2);
      end
    endcase
  end

  assign next_step = state == M_RUN ? issue_step + 12'd1 : 12'd0;

  // ----------------------------------------------------------------------
  // Setup: LLR scale from the noise, then the step sequence
  // ----------------------------------------------------------------------
  logic [52:0] full;
  logic [15:0] gain_mantissa;
  logic [16:0] multiplier_b;
  logic        setup_mul;
  logic [18:0] setup_a;
  logic [11:0] compute_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= M_IDLE;
      norm          <= '0;
      exp_r         <= '0;
      exp_g         <= '0;
      shift         <= '0;
      gain_count    <= '0;
      divide_start  <= 1'b0;
      gain_mantissa <= '0;
      issue_step    <= '0;
      spec_req_q    <= '0;
      spec_addr_q   <= '0;
      est_req_q     <= '0;
      est_we_q      <= '0;
      est_addr_q    <= '0;
      est_wdata_q   <= '0;
    end else begin
      divide_start <= 1'b0;
      case (state)
        M_NORM_R: begin
          if (norm[43:16] != '0) begin
            norm  <= norm >> 1;
            exp_r <= exp_r + 5'd1;
          end else begin
            divide_start <= 1'b1;
            state        <= M_DIVIDE;
          end
        end
        M_DIVIDE: begin
          if (divide_done) begin
            state      <= M_GAIN;
            gain_count <= '0;
          end
        end
        M_GAIN: begin
          gain_count <= gain_count + 3'd1;
          if (gain_count == 3'd4) begin
            norm  <= full[43:0];
            exp_g <= '0;
            state <= M_NORM_G;
          end
        end
        M_NORM_G: begin
          if (norm[43:16] != '0) begin
            norm  <= norm >> 1;
            exp_g <= exp_g + 5'd1;
          end else begin
            gain_mantissa <= norm[15:0];
            shift         <= 6'd25 + {1'b0, exp_r} - {1'b0, exp_g};
            state         <= M_RUN;
            issue_step    <= '0;
            spec_req_q    <= spec_req_n;
            spec_addr_q   <= spec_addr_n;
            est_req_q     <= est_req_n;
            est_we_q      <= est_we_n;
            est_addr_q    <= est_addr_n;
            est_wdata_q   <= est_wdata_n;
          end
        end
        M_RUN: begin
          if (run) begin
            issue_step  <= next_step;
            spec_req_q  <= spec_req_n;
            spec_addr_q <= spec_addr_n;
            est_req_q   <= est_req_n;
            est_we_q    <= est_we_n;
            est_addr_q  <= est_addr_n;
            est_wdata_q <= est_wdata_n;
            if (issue_step == LAST_STEP) begin
              spec_req_q <= '0;
              est_req_q  <= '0;
              state      <= M_DRAIN;
            end
          end
        end
        M_DRAIN: begin
          if (adv && compute_step == LAST_STEP) begin
            state <= M_IDLE;
          end
        end
        default: begin
        end
      endcase

      // Noise of the previous pass, or the search noise for the first block
      if (start) begin
        norm  <= first_block ? noise_first : noise;
        exp_r <= '0;
        state <= M_NORM_R;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_d1 <= 1'b0;
      adv    <= 1'b0;
      done   <= 1'b0;
    end else begin
      run_d1 <= run;
      adv    <= run_d1;
      done   <= adv && compute_step == LAST_STEP;
    end
  end

  // ----------------------------------------------------------------------
  // Compute side, advanced once per completed step two cycles later
  // ----------------------------------------------------------------------
  logic [9:0]  cq;
  logic [1:0]  cf;
  logic        main_valid;
  logic [1:0]  refresh_elem;
  logic [9:0]  refresh_bin;
  logic        refresh_valid;

  assign cq = compute_step[11:2];
  assign cf = compute_step[1:0];
  assign main_valid    = cq < 10'd512;
  assign refresh_elem  = cf - 2'd1;
  assign refresh_bin   = cf == 2'd0 ? cq - 10'd3 : cq - 10'd2;
  assign refresh_valid = cf == 2'd0 ? in_range(cq, 3'd3) : in_range(cq, 3'd2);

  // Stage A: spectrum and estimate, rotation angle
  logic [31:0]        y_a;
  logic [31:0]        h_a;
  logic [31:0]        h_odd;
  logic               valid_a;
  logic               pilot_a;
  logic [1:0]         elem_a;
  logic [8:0]         angle;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] cos_a;
  logic signed [15:0] sin_a;
  logic [63:0]        spec_word;
  logic [63:0]        est_word;
  logic [15:0]        phi_rounded;

  assign spec_word   = spec_rdata[cf];
  assign est_word    = est_rdata[cf[1]];
  assign phi_rounded = phi[cf] + 16'd64;
  assign angle       = phi_rounded[15:7];

  orx_sincos u_sincos (
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  // Stage B: rotation products
  logic signed [31:0] rot_rc;
  logic signed [31:0] rot_is;
  logic signed [31:0] rot_ic;
  logic signed [31:0] rot_rs;
  logic [31:0]        y_b;
  logic               valid_b;
  logic               pilot_b;
  logic [1:0]         elem_b;

  // Stage C: rotated estimate, multiply-accumulate operands
  logic signed [32:0] rot_real_sum;
  logic signed [32:0] rot_imag_sum;
  logic signed [15:0] rot_real;
  logic signed [15:0] rot_imag;
  logic [31:0]        pilot_ls;
  logic [1:0]         pilot;
  logic signed [16:0] x1;
  logic signed [16:0] x2;
  logic signed [16:0] y1;
  logic signed [16:0] y2;
  logic               valid_c;
  logic               pilot_c;
  logic [1:0]         elem_c;

  assign rot_real_sum = 33'(rot_rc) - 33'(rot_is);
  assign rot_imag_sum = 33'(rot_ic) + 33'(rot_rs);
  assign rot_real     = sat16(18'(rot_real_sum >>> 15));
  assign rot_imag     = sat16(18'(rot_imag_sum >>> 15));
  assign pilot_ls     = ls_value(y_b, pilot);

  // Stage D and E: products, pair sums
  logic signed [33:0] product1;
  logic signed [33:0] product2;
  logic signed [31:0] product3;
  logic signed [31:0] product4;
  logic               valid_d;
  logic               pilot_d;
  logic [1:0]         elem_d;
  logic signed [34:0] sum_e1;
  logic signed [34:0] sum_e2;
  logic               valid_e;
  logic               pilot_e;
  logic [1:0]         elem_e;

  // Stage F: combined value and pilot noise
  logic signed [34:0] z_real;
  logic signed [34:0] z_imag;

  // Refresh
  logic [31:0]        refresh_y;
  logic [31:0]        refresh_h;
  logic [31:0]        h_rot_odd;
  logic [1:0]         decision;
  logic [1:0]         decision_q;
  logic [1:0]         refresh_d;
  logic [31:0]        new_value;
  logic               refresh_pilot;
  logic [63:0]        refresh_est;

  assign refresh_pilot = refresh_bin[1:0] == 2'd0;
  assign decision      = {z_real[34], z_imag[34]};
  assign refresh_est   = est_rdata[refresh_elem[1]];
  assign refresh_y     = slot ? spec_rdata[refresh_elem][63:32] : spec_rdata[refresh_elem][31:0];
  assign refresh_h     = refresh_elem[0] ? h_rot_odd : refresh_est[31:0];
  assign refresh_d     = refresh_pilot ? pilot : (refresh_elem == 2'd0 ? decision : decision_q);
  assign new_value     = ls_value(refresh_y, refresh_d);

  function automatic logic [15:0] forget(input logic [15:0] old_value, input logic [15:0] fresh,
                                         input logic [2:0] f);
    logic signed [16:0] delta;
    logic signed [17:0] value;
    delta = 17'(signed'(fresh)) - 17'(signed'(old_value));
    value = 18'(signed'(old_value)) + 18'(delta >>> f);
    return f == 3'd0 ? fresh : sat16(value);
  endfunction

  // Pilot sequence, moved on after the last refresh of each pilot bin
  orx_pilot_rom u_pilot (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(start),
    .advance(adv && refresh_valid && refresh_pilot && refresh_elem == 2'd3),
    .pilot  (pilot)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_step <= '0;
      y_a          <= '0;
      h_a          <= '0;
      h_odd        <= '0;
      valid_a      <= 1'b0;
      pilot_a      <= 1'b0;
      elem_a       <= '0;
      cos_a        <= '0;
      sin_a        <= '0;
      rot_rc       <= '0;
      rot_is       <= '0;
      rot_ic       <= '0;
      rot_rs       <= '0;
      y_b          <= '0;
      valid_b      <= 1'b0;
      pilot_b      <= 1'b0;
      elem_b       <= '0;
      rotated      <= '0;
      x1           <= '0;
      x2           <= '0;
      y1           <= '0;
      y2           <= '0;
      valid_c      <= 1'b0;
      pilot_c      <= 1'b0;
      elem_c       <= '0;
      product1     <= '0;
      product2     <= '0;
      product3     <= '0;
      product4     <= '0;
      valid_d      <= 1'b0;
      pilot_d      <= 1'b0;
      elem_d       <= '0;
      sum_e1       <= '0;
      sum_e2       <= '0;
      valid_e      <= 1'b0;
      pilot_e      <= 1'b0;
      elem_e       <= '0;
      z_real       <= '0;
      z_imag       <= '0;
      noise        <= '0;
      h_rot_odd    <= '0;
      decision_q   <= '0;
      refreshed    <= '0;
    end else begin
      if (start) begin
        compute_step <= '0;
      end else if (adv) begin
        compute_step <= compute_step + 12'd1;

        // Stage A
        y_a     <= slot ? spec_word[63:32] : spec_word[31:0];
        h_a     <= cf[0] ? h_odd : est_word[31:0];
        if (!cf[0]) begin
          h_odd <= est_word[63:32];
        end
        valid_a <= main_valid;
        pilot_a <= cq[1:0] == 2'd0;
        elem_a  <= cf;
        cos_a   <= cosine;
        sin_a   <= sine;

        // Stage B
        rot_rc  <= mul16(signed'(h_a[31:16]), cos_a);
        rot_is  <= mul16(signed'(h_a[15:0]), sin_a);
        rot_ic  <= mul16(signed'(h_a[15:0]), cos_a);
        rot_rs  <= mul16(signed'(h_a[31:16]), sin_a);
        y_b     <= y_a;
        valid_b <= valid_a;
        pilot_b <= pilot_a;
        elem_b  <= elem_a;

        // Stage C, pilot bins square the residual LS(Y, P) - H'
        if (valid_b) begin
          rotated[elem_b] <= {rot_real, rot_imag};
        end
        if (pilot_b) begin
          x1 <= 17'(signed'(pilot_ls[31:16])) - 17'(rot_real);
          y1 <= 17'(signed'(pilot_ls[31:16])) - 17'(rot_real);
          x2 <= 17'(signed'(pilot_ls[15:0])) - 17'(rot_imag);
          y2 <= 17'(signed'(pilot_ls[15:0])) - 17'(rot_imag);
        end else begin
          x1 <= 17'(rot_real);
          x2 <= 17'(rot_imag);
          y1 <= 17'(signed'(y_b[31:16]));
          y2 <= 17'(signed'(y_b[15:0]));
        end
        valid_c <= valid_b;
        pilot_c <= pilot_b;
        elem_c  <= elem_b;

        // Stage D
        product1 <= mul17(x1, y1);
        product2 <= mul17(x2, y2);
        product3 <= mul16(x1[15:0], y2[15:0]);
        product4 <= mul16(x2[15:0], y1[15:0]);
        valid_d  <= valid_c;
        pilot_d  <= pilot_c;
        elem_d   <= elem_c;

        // Stage E
        sum_e1  <= 35'(product1) + 35'(product2);
        sum_e2  <= 35'(product3) - 35'(product4);
        valid_e <= valid_d;
        pilot_e <= pilot_d;
        elem_e  <= elem_d;

        // Stage F
        if (valid_e) begin
          if (pilot_e) begin
            noise <= noise + 44'(sum_e1);
          end else begin
            z_real <= (elem_e == 2'd0 ? 35'sd0 : z_real) + sum_e1;
            z_imag <= (elem_e == 2'd0 ? 35'sd0 : z_imag) + sum_e2;
          end
        end

        // Refresh from the second read of Y and the stored H'
        if (refresh_valid) begin
          if (!refresh_elem[0]) begin
            h_rot_odd <= refresh_est[63:32];
          end
          if (refresh_elem == 2'd0) begin
            decision_q <= decision;
          end
          refreshed[refresh_elem] <= {forget(refresh_h[31:16], new_value[31:16], forget_shift),
                                      forget(refresh_h[15:0], new_value[15:0], forget_shift)};
        end
      end

      // The noise register keeps the previous pass total until the setup has read it
      if (state == M_NORM_R && norm[43:16] == '0) begin
        noise <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // LLRs, four products of v * Gm per data bin through one multiplier
  // ----------------------------------------------------------------------
  logic signed [34:0] v_real;
  logic signed [34:0] v_imag;
  logic               llr_bin;
  logic               llr_first;
  logic               llr_bin2;
  logic               llr_first2;
  logic               word_bin;
  logic               word_first;
  logic signed [18:0] multiplier_a;
  logic signed [35:0] product_llr;
  logic [35:0]        product_low;
  logic signed [7:0]  llr_real;
  logic signed [52:0] shifted;
  logic signed [7:0]  llr_value;
  logic               llr_step;

  assign shifted   = signed'(full) >>> shift;
  assign llr_value = shifted > 53'sd127 ? 8'sd127 : shifted < -53'sd128 ? -8'sd128 : shifted[7:0];
  assign llr_step  = adv && state != M_GAIN;

  assign setup_mul    = state == M_GAIN;
  assign setup_a      = gain_count == 3'd0 ? {1'b0, quotient[17:0]} : {5'd0, quotient[31:18]};
  assign multiplier_b = setup_mul ? {9'd0, llr_gain} : {1'b0, gain_mantissa};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_real       <= '0;
      v_imag       <= '0;
      llr_bin      <= 1'b0;
      llr_first    <= 1'b0;
      llr_bin2     <= 1'b0;
      llr_first2   <= 1'b0;
      word_bin     <= 1'b0;
      word_first   <= 1'b0;
      multiplier_a <= '0;
      product_llr  <= '0;
      product_low  <= '0;
      full         <= '0;
      llr_real     <= '0;
      word_valid   <= 1'b0;
      word_start   <= 1'b0;
      word_data    <= '0;
    end else begin
      word_valid <= 1'b0;
      word_start <= 1'b0;

      // Flags of the previous pass must not reach the new one
      if (start) begin
        llr_bin  <= 1'b0;
        llr_bin2 <= 1'b0;
        word_bin <= 1'b0;
      end

      // G = gain * Q on the same multiplier: low part, high part, sum
      if (setup_mul) begin
        multiplier_a <= setup_a;
        product_llr  <= mul19x17(multiplier_a, signed'(multiplier_b));
        if (gain_count == 3'd2) begin
          product_low <= product_llr;
        end
        if (gain_count == 3'd3) begin
          full <= {product_llr[34:0], 18'd0} + {17'd0, product_low};
        end
      end

      if (llr_step) begin
        product_llr <= mul19x17(multiplier_a, signed'(multiplier_b));
        case (cf)
          // v latched at 4k+9, real low/high at 4k+10/11, imag at 4k+12/13
          2'd1: begin
            if (refresh_valid) begin
              v_real    <= z_real;
              v_imag    <= z_imag;
              llr_bin   <= !refresh_pilot;
              llr_first <= refresh_bin == 10'd1;
            end
            multiplier_a <= {{2{v_imag[34]}}, v_imag[34:18]};
            full         <= {product_llr[34:0], 18'd0} + {17'd0, product_low};
          end
          2'd2: begin
            multiplier_a <= {1'b0, v_real[17:0]};
            llr_real     <= llr_value;
            word_bin     <= llr_bin2;
            word_first   <= llr_first2;
            product_low  <= product_llr;
          end
          2'd3: begin
            multiplier_a <= {{2{v_real[34]}}, v_real[34:18]};
            llr_bin2     <= llr_bin;
            llr_first2   <= llr_first;
            full         <= {product_llr[34:0], 18'd0} + {17'd0, product_low};
          end
          default: begin
            multiplier_a <= {1'b0, v_imag[17:0]};
            product_low  <= product_llr;
            if (word_bin) begin
              word_valid <= 1'b1;
              word_start <= word_first;
              word_data  <= {llr_real, llr_value};
            end
          end
        endcase
      end
    end
  end

endmodule
