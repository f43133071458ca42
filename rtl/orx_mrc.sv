// ----------------------------------------------------------------------
// orx_mrc.sv  Maximum-ratio combining, estimate refresh and LLRs
// ----------------------------------------------------------------------
module orx_mrc (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic                   slot,
  input  logic [3:0][15:0]       phi,
  input  logic [3:0][15:0]       slope,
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

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Half of a sum or difference of Y's parts, negated on request, saturated
  function automatic logic signed [15:0] half_sat(input logic signed [16:0] value, input logic negate);
    logic signed [17:0] signed_value;
    logic signed [16:0] half;
    signed_value = negate ? -18'(value) : 18'(value);
    half         = 17'(signed_value >>> 1);
    if (half > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (half < -17'sd32768) begin
      return 16'sh8000;
    end
    return half[15:0];
  endfunction

  // Half of a signed sum or difference of Y's parts. Only -(Yr + Yi) with
  // both parts at -32768 leaves 16 bits, so the caller flags that case from
  // the operands and the clamp stays off the adder's carry path.
  function automatic logic signed [15:0] half_clamped(input logic signed [17:0] value, input logic overflow);
    return overflow ? 16'sh7FFF : value[16:1];
  endfunction

  // Y * conj(D) / 2 from s = Yr + Yi and v = Yi - Yr, D from two sign bits
  // (bit set = negative part)
  function automatic logic [31:0] ls_sums(input logic signed [16:0] sum, input logic signed [16:0] diff,
                                          input logic [1:0] decision);
    logic same;
    same = decision[1] == decision[0];
    return {half_sat(same ? sum : diff, decision[0]), half_sat(same ? diff : sum, decision[1])};
  endfunction

  // H' + (N - H') / 2^f rounded to nearest stays between H' and N, so it
  // needs no saturation. Rounding is bit f-1 of the difference as a carry in.
  function automatic logic [15:0] forget(input logic [15:0] old_value, input logic [15:0] fresh,
                                         input logic [2:0] f);
    logic signed [16:0] delta;
    logic signed [16:0] step;
    logic               round_up;
    delta    = 17'(signed'(fresh)) - 17'(signed'(old_value));
    step     = delta >>> f;
    round_up = (f != 3'd0) && delta[5'(f) - 5'd1];
    return 16'(17'(old_value) + step + 17'(round_up));
  endfunction

  // Radix-4 Booth products, b recoded, rows summed by the synthesis adder tree
  function automatic logic signed [32:0] mul17x16(input logic signed [16:0] a,
                                                  input logic signed [15:0] b);
    logic [16:0] digits;
    logic [2:0]  d;
    logic [17:0] magnitude;
    logic        negative;
    logic [32:0] sum;
    digits = {b, 1'b0};
    sum    = '0;
    for (int i = 0; i < 8; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[16], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      sum = sum + (33'(signed'(negative ? ~magnitude : magnitude)) << (2 * i))
                + (33'(negative) << (2 * i));
    end
    return sum;
  endfunction

  // Carry-save form of mul17x16 for prod6: the same Booth partial products,
  // sign extended to 35 bits, and their negation bits reduced by four levels
  // of 3:2 compressors to a sum and a carry word whose sum modulo 2^35 is the
  // product, sign extended. Stage E adds both words into z_real, so the
  // multiply cycle ends before the carry-propagate add (run 21: c_rotated to
  // prod6 -0.369 ns at slow).
  function automatic logic [69:0] csa35(input logic [34:0] x, input logic [34:0] y,
                                        input logic [34:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [69:0] mul17x16_cs(input logic signed [16:0] a,
                                              input logic signed [15:0] b,
                                              input logic        round_half);
    logic [16:0]      digits;
    logic [2:0]       d;
    logic [17:0]      magnitude;
    logic             negative;
    logic [8:0][34:0] pp;
    logic [69:0]      l1a, l1b, l1c, l2a, l2b, l3;
    digits = {b, 1'b0};
    pp[8]  = '0;
    for (int i = 0; i < 8; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[16], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      pp[i]        = 35'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      pp[8][2 * i] = negative;
    end
    // 2^13 in the negation row's free bit 13: two such products summed give
    // the rotation its rounding constant of 2^14
    pp[8][13] = round_half;
    l1a = csa35(pp[0], pp[1], pp[2]);
    l1b = csa35(pp[3], pp[4], pp[5]);
    l1c = csa35(pp[6], pp[7], pp[8]);
    l2a = csa35(l1a[34:0], l1a[69:35], l1b[34:0]);
    l2b = csa35(l1b[69:35], l1c[34:0], l1c[69:35]);
    l3  = csa35(l2a[34:0], l2a[69:35], l2b[34:0]);
    return csa35(l3[34:0], l3[69:35], l2b[69:35]);
  endfunction

  // Carry-save form of mul17x17 for prod4 and prod5: the same nine Booth
  // partial products, sign extended to 44 bits, and their negation bits
  // reduced by five levels of 3:2 compressors to a sum and a carry word whose
  // sum modulo 2^44 is the product, sign extended. Stage E and the pilot noise
  // add the words, so the multiply cycle ends before the carry-propagate add
  // (run 24 after global routing: c_x4 to prod4 -0.999 ns, the worst path).
  function automatic logic [87:0] csa44(input logic [43:0] x, input logic [43:0] y,
                                        input logic [43:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [87:0] mul17x17_cs(input logic signed [16:0] a,
                                              input logic signed [16:0] b);
    logic [18:0]       digits;
    logic [2:0]        d;
    logic [17:0]       magnitude;
    logic              negative;
    logic [9:0][43:0]  pp;
    logic [87:0]       l1a, l1b, l1c, l2a, l2b, l3, l4;
    digits = {b[16], b, 1'b0};
    pp[9]  = '0;
    for (int i = 0; i < 9; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[16], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      pp[i]        = 44'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      pp[9][2 * i] = negative;
    end
    l1a = csa44(pp[0], pp[1], pp[2]);
    l1b = csa44(pp[3], pp[4], pp[5]);
    l1c = csa44(pp[6], pp[7], pp[8]);
    l2a = csa44(l1a[43:0], l1a[87:44], l1b[43:0]);
    l2b = csa44(l1b[87:44], l1c[43:0], l1c[87:44]);
    l3  = csa44(l2a[43:0], l2a[87:44], l2b[43:0]);
    l4  = csa44(l3[43:0], l3[87:44], l2b[87:44]);
    return csa44(l4[43:0], l4[87:44], pp[9]);
  endfunction

  function automatic logic signed [33:0] mul17x17(input logic signed [16:0] a,
                                                  input logic signed [16:0] b);
    logic [18:0] digits;
    logic [2:0]  d;
    logic [17:0] magnitude;
    logic        negative;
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
      sum = sum + (34'(signed'(negative ? ~magnitude : magnitude)) << (2 * i))
                + (34'(negative) << (2 * i));
    end
    return sum;
  endfunction

  // Carry-save form of mul17x18 for the LLR multiply: the same nine Booth
  // partial products, sign extended to 35 bits, and their negation bits
  // reduced by five levels of 3:2 compressors to a sum and a carry word whose
  // sum modulo 2^35 is the product, sign extended. The LLR accumulate adds
  // the words, so the multiply cycle ends before the carry-propagate add
  // (run 31 after the tree: llr_operand to llr_product -0.669 ns, the worst
  // path).
  function automatic logic [69:0] mul17x18_cs(input logic signed [16:0] a,
                                              input logic signed [17:0] b);
    logic [18:0]       digits;
    logic [2:0]        d;
    logic [17:0]       magnitude;
    logic              negative;
    logic [9:0][34:0]  pp;
    logic [69:0]       l1a, l1b, l1c, l2a, l2b, l3, l4;
    digits = {b, 1'b0};
    pp[9]  = '0;
    for (int i = 0; i < 9; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[16], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      pp[i]        = 35'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      pp[9][2 * i] = negative;
    end
    l1a = csa35(pp[0], pp[1], pp[2]);
    l1b = csa35(pp[3], pp[4], pp[5]);
    l1c = csa35(pp[6], pp[7], pp[8]);
    l2a = csa35(l1a[34:0], l1a[69:35], l1b[34:0]);
    l2b = csa35(l1b[69:35], l1c[34:0], l1c[69:35]);
    l3  = csa35(l2a[34:0], l2a[69:35], l2b[34:0]);
    l4  = csa35(l3[34:0], l3[69:35], l2b[69:35]);
    return csa35(l4[34:0], l4[69:35], pp[9]);
  endfunction

  function automatic logic signed [34:0] mul17x18(input logic signed [16:0] a,
                                                  input logic signed [17:0] b);
    logic [18:0] digits;
    logic [2:0]  d;
    logic [17:0] magnitude;
    logic        negative;
    logic [34:0] sum;
    digits = {b, 1'b0};
    sum    = '0;
    for (int i = 0; i < 9; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[16], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      sum = sum + (35'(signed'(negative ? ~magnitude : magnitude)) << (2 * i))
                + (35'(negative) << (2 * i));
    end
    return sum;
  endfunction

  // Spectrum half from a one-hot pick of bank and half (bit 2e+1 = upper)
  function automatic logic [31:0] pick_half(input logic [7:0] pick, input logic [3:0][63:0] words);
    logic [31:0] value;
    value = '0;
    for (int e = 0; e < 4; e++) begin
      value = value | ({32{pick[2*e+1]}} & words[e][63:32]) | ({32{pick[2*e]}} & words[e][31:0]);
    end
    return value;
  endfunction

  // Bank and half for the next step, one-hot
  function automatic logic [7:0] pick_next(input logic [1:0] elem, input logic half);
    return 8'(1) << {elem, half};
  endfunction

  // ----------------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------------
  // Step t of the run: estimate bank 0 reads word k at 4k, bank 1 at 4k+2,
  // spectrum bank e at 4k+e+4. Element e of bin k enters stage A at
  // a = 4k+e+4, its refreshed estimate is written at a+13. Writes at a+11
  // or a+12 would meet an estimate read of the same bank.
  typedef enum logic [2:0] {
    M_IDLE   = 3'd0,
    M_NORM_R = 3'd1,
    M_DIVIDE = 3'd2,
    M_GAIN   = 3'd3,
    M_NORM_G = 3'd4,
    M_RUN    = 3'd5
  } mrc_state_t;

  localparam logic [11:0] LAST_STEP = 12'd2067;

  mrc_state_t  state;
  logic [11:0] t;
  logic [43:0] norm;
  logic [4:0]  exp_r;
  logic [4:0]  exp_g;
  logic [5:0]  shift;
  logic [15:0] gain_mantissa;
  logic [2:0]  gain_count;
  logic        divide_start;
  logic        divide_done;
  logic        divide_busy;
  logic [31:0] quotient;
  logic [15:0] divisor;
  logic [43:0] noise;
  logic        running;
  logic        slot_q;

  assign running = state == M_RUN;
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
  // Bank requests
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic valid;
    logic pilot;
  } tag_t;

  tag_t [12:0] tag_q;
  logic        read_window;
  logic        stage_a_valid;
  logic [11:0] write_step;
  logic [1:0]  write_elem;
  logic [31:0] refreshed;
  logic [1:0][31:0] refreshed_delay;

  assign read_window   = running && t < 12'd2048;
  assign stage_a_valid = running && t >= 12'd4 && t < 12'd2052;
  assign write_step    = t - 12'd17;
  assign write_elem    = write_step[1:0];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      spec_req[e]  = stage_a_valid && t[1:0] == 2'(e);
      spec_addr[e] = 9'(t[10:2] - 9'd1);
    end

    for (int b = 0; b < 2; b++) begin
      est_req[b]   = 1'b0;
      est_we[b]    = 1'b0;
      est_addr[b]  = t[10:2];
      est_wdata[b] = {refreshed_delay[1], refreshed_delay[1]};
      est_wmask[b] = write_elem[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
      if (read_window && t[1:0] == 2'(2 * b)) begin
        est_req[b] = 1'b1;
      end else if (tag_q[12].valid && write_elem[1] == b[0]) begin
        est_req[b]  = 1'b1;
        est_we[b]   = 1'b1;
        est_addr[b] = write_step[10:2];
      end
    end
  end

  // Every request of the pass is granted, the sequencer keeps the banks free
  assert property (@(posedge clk) ((spec_req & ~spec_gnt) == '0) && ((est_req & ~est_gnt) == '0))
    else $error("orx_mrc: bank request refused");

  // ----------------------------------------------------------------------
  // Stage A: estimate half, rotation operands
  // ----------------------------------------------------------------------
  logic [1:0]         elem_a;
  logic [63:0]        est_word;
  logic signed [15:0] h_real;
  logic signed [15:0] h_imag;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign elem_a   = t[1:0];
  assign est_word = est_rdata[elem_a[1]];
  assign h_real   = signed'(elem_a[0] ? est_word[63:48] : est_word[31:16]);
  assign h_imag   = signed'(elem_a[0] ? est_word[47:32] : est_word[15:0]);

  // Rotation accumulators
  // The table index is registered a cycle ahead of its element, at
  // t = 4k + e + 3. A[e] = phi * 2^6 + slope * ks steps by slope[e] there
  // through one shared adder, and at bin 255 it is loaded with
  // phi * 2^6 - slope * 2^8 for k = 256.
  logic [3:0][21:0] rotation;
  logic [1:0]       rotation_elem;
  logic [21:0]      rotation_now;
  logic [21:0]      rotation_a;
  logic [21:0]      rotation_b;
  logic [21:0]      rotation_sum;
  logic             rotation_window_q;
  logic             rotation_wrap_q;
  logic [8:0]       angle;

  assign rotation_elem = t[1:0] + 2'd1;
  assign rotation_now  = rotation[rotation_elem];
  assign rotation_a    = rotation_wrap_q ? {phi[rotation_elem], 6'd0} : rotation_now;
  assign rotation_b    = rotation_wrap_q ? ~{slope[rotation_elem][13:0], 8'd0} : 22'(signed'(slope[rotation_elem]));
  assign rotation_sum  = rotation_a + rotation_b + 22'(rotation_wrap_q);

  // Window and wrap decoded from t a cycle early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_window_q <= 1'b0;
      rotation_wrap_q   <= 1'b0;
    end else begin
      rotation_window_q <= running && t >= 12'd2 && t <= 12'd2049;
      rotation_wrap_q   <= running && t >= 12'd1022 && t <= 12'd1025;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   rotation_window_q == (running && t >= 12'd3 && t <= 12'd2050) &&
                   rotation_wrap_q == (running && t >= 12'd1023 && t <= 12'd1026))
    else $error("orx_mrc: registered rotation decode out of step with t");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      angle    <= '0;
    end else begin
      if (start) begin
        for (int e = 0; e < 4; e++) begin
          rotation[e] <= {phi[e], 6'd0};
        end
      end else if (rotation_window_q) begin
        rotation[rotation_elem] <= rotation_sum;
      end
      angle <= rotation_now[21:13] + 9'(rotation_now[12]);
    end
  end

  orx_sincos u_sincos (
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [16:0] a_sum;
  logic signed [15:0] a_cos;
  logic signed [16:0] a_sin_minus_cos;
  logic signed [16:0] a_cos_plus_sin_negated;

  // ----------------------------------------------------------------------
  // Stage B: rotation products, H' = H (C + jS) in three multiplies
  // ----------------------------------------------------------------------
  // The products are held in carry-save form; stage C1 adds the words
  // (run 32 at placement: a_cos to rot1 -1.128 ns through the
  // carry-propagate add)
  logic [69:0]        rot1_cs;
  logic [69:0]        rot2_cs;
  logic [69:0]        rot3_cs;

  // ----------------------------------------------------------------------
  // Stage C1: rotated estimate, Y sums and pilot LS estimate
  // ----------------------------------------------------------------------
  logic [7:0]         pick_c;
  logic [31:0]        spec_c;
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;
  logic signed [33:0] rot_real_sum;
  logic signed [33:0] rot_imag_sum;
  logic signed [17:0] y_sum;
  logic signed [17:0] y_diff;
  logic signed [17:0] y_sum_negated;
  logic signed [17:0] y_diff_negated;
  logic [1:0]         pilot;
  logic               pilot_same;
  logic signed [17:0] pilot_real;
  logic signed [17:0] pilot_imag;
  logic               both_minimum;

  assign spec_c         = pick_half(pick_c, spec_rdata);
  assign y_real         = signed'(spec_c[31:16]);
  assign y_imag         = signed'(spec_c[15:0]);
  logic [69:0]        real_c1;
  logic [69:0]        real_c2;
  logic [69:0]        imag_c1;
  logic [69:0]        imag_c2;

  assign real_c1        = csa35(rot1_cs[34:0], rot1_cs[69:35], rot3_cs[34:0]);
  assign real_c2        = csa35(real_c1[34:0], real_c1[69:35], rot3_cs[69:35]);
  orx_adder #(.WIDTH(34)) u_rot_real_add (
    .a       (real_c2[33:0]),
    .b       (real_c2[68:35]),
    .carry_in(1'b0),
    .sum     (rot_real_sum)
  );

  assign imag_c1        = csa35(rot1_cs[34:0], rot1_cs[69:35], rot2_cs[34:0]);
  assign imag_c2        = csa35(imag_c1[34:0], imag_c1[69:35], rot2_cs[69:35]);
  orx_adder #(.WIDTH(34)) u_rot_imag_add (
    .a       (imag_c2[33:0]),
    .b       (imag_c2[68:35]),
    .carry_in(1'b0),
    .sum     (rot_imag_sum)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) |-> rot_real_sum == 34'($past(mul17x16(a_sum, a_cos)) + $past(mul17x16(a_cos_plus_sin_negated, a_imag)) + 34'sd16384) &&
                   rot_imag_sum == 34'($past(mul17x16(a_sum, a_cos)) + $past(mul17x16(a_sin_minus_cos, a_real)) + 34'sd16384))
    else $error("orx_mrc: rotation sums from the carry-save products differ from the products");
  assign y_sum          = 18'(y_real) + 18'(y_imag);
  assign y_diff         = 18'(y_imag) - 18'(y_real);
  assign y_sum_negated  = -18'(y_real) - 18'(y_imag);
  assign y_diff_negated = 18'(y_real) - 18'(y_imag);

  // Same selection as ls_sums, each negation folded into its own adder
  assign pilot_same   = pilot[1] == pilot[0];
  assign both_minimum = spec_c == 32'h8000_8000;
  assign pilot_real = pilot_same ? (pilot[0] ? y_sum_negated : y_sum) : (pilot[0] ? y_diff_negated : y_diff);
  assign pilot_imag = pilot_same ? (pilot[1] ? y_diff_negated : y_diff) : (pilot[1] ? y_sum_negated : y_sum);

  logic signed [15:0] rot_real_q;
  logic signed [15:0] rot_imag_q;
  logic signed [15:0] y_real_q;
  logic signed [16:0] y_sum_q;
  logic signed [16:0] y_diff_q;
  logic [31:0]        pilot_ls_q;

  // ----------------------------------------------------------------------
  // Stage C2: combining or residual operands
  // ----------------------------------------------------------------------
  logic signed [16:0] residual_real;
  logic signed [16:0] residual_imag;

  assign residual_real = 17'(signed'(pilot_ls_q[31:16])) - 17'(rot_real_q);
  assign residual_imag = 17'(signed'(pilot_ls_q[15:0])) - 17'(rot_imag_q);

  logic signed [16:0] c_x4;
  logic signed [16:0] c_z4;
  logic signed [16:0] c_x5;
  logic signed [16:0] c_z5;
  logic signed [15:0] c_x6;
  logic signed [16:0] c_z6;
  logic [31:0]        c_rotated;

  // ----------------------------------------------------------------------
  // Stage D: combining products, Y conj(H') in three multiplies; squares
  // of the residual at pilots
  // ----------------------------------------------------------------------
  logic [87:0]        prod4_cs;
  logic [87:0]        prod5_cs;
  logic [87:0]        prod4_cs_d;
  logic [87:0]        prod5_cs_d;
  logic [69:0]        prod6_cs;
  logic [69:0]        prod6_cs_d;

  // ----------------------------------------------------------------------
  // Stage E: combined value per bin, pilot noise
  // ----------------------------------------------------------------------
  logic               first_e;
  logic signed [34:0] z_real;
  logic signed [34:0] z_imag;
  logic signed [43:0] imag_base;
  logic signed [43:0] imag_total;

  logic [87:0]        imag_l1;
  logic [87:0]        imag_l2;
  logic [87:0]        imag_l3;
  logic signed [34:0] real_base;
  logic [69:0]        real_l1;
  logic [69:0]        real_l2;
  logic [69:0]        real_l3;
  logic signed [34:0] real_total;

  // The five terms of each sum are reduced by three levels of 3:2
  // compressors before one carry-propagate add (run 31 at placement:
  // first_e to noise -0.656 ns through the chained adds). The selected base
  // enters at the last level, since its select fans out to every bit (run 32
  // at placement: first_e to z_real -0.519 ns).
  assign imag_base  = tag_q[4].pilot ? signed'(noise) : (first_e ? 44'sd0 : 44'(z_imag));
  assign imag_l1    = csa44(prod4_cs[43:0], prod4_cs[87:44], prod5_cs[43:0]);
  assign imag_l2    = csa44(imag_l1[43:0], imag_l1[87:44], prod5_cs[87:44]);
  assign imag_l3    = csa44(imag_l2[43:0], imag_l2[87:44], imag_base);
  orx_adder #(.WIDTH(44)) u_imag_add (
    .a       (imag_l3[43:0]),
    .b       (imag_l3[87:44]),
    .carry_in(1'b0),
    .sum     (imag_total)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   imag_total == 44'(imag_base + prod4_cs[43:0] + prod4_cs[87:44] +
                                     prod5_cs[43:0] + prod5_cs[87:44]))
    else $error("orx_mrc: compressed imaginary sum differs from the sum");

  assign real_base  = first_e ? 35'sd0 : z_real;
  assign real_l1    = csa35(prod4_cs[34:0], prod4_cs[78:44], prod6_cs[34:0]);
  assign real_l2    = csa35(real_l1[34:0], real_l1[69:35], prod6_cs[69:35]);
  assign real_l3    = csa35(real_l2[34:0], real_l2[69:35], real_base);
  orx_adder #(.WIDTH(35)) u_real_add (
    .a       (real_l3[34:0]),
    .b       (real_l3[69:35]),
    .carry_in(1'b0),
    .sum     (real_total)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   real_total == 35'(real_base + prod4_cs[34:0] + prod4_cs[78:44] +
                                     prod6_cs[34:0] + prod6_cs[69:35]))
    else $error("orx_mrc: compressed real sum differs from the sum");

  // prod4 and prod5 in carry-save form; their words add up to the
  // sign-extended products
  assign prod4_cs_d = mul17x17_cs(c_z4, c_x4);
  assign prod5_cs_d = mul17x17_cs(c_z5, c_x5);
  assert property (@(posedge clk) disable iff (!rst_n)
                   44'(prod4_cs_d[43:0] + prod4_cs_d[87:44]) == 44'(mul17x17(c_z4, c_x4)) &&
                   44'(prod5_cs_d[43:0] + prod5_cs_d[87:44]) == 44'(mul17x17(c_z5, c_x5)))
    else $error("orx_mrc: carry-save product differs from the product (prod4, prod5)");

  // prod6 in carry-save form; its words add up to the sign-extended product
  assign prod6_cs_d = mul17x16_cs(c_z6, c_x6, 1'b0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   35'(prod6_cs_d[34:0] + prod6_cs_d[69:35]) == 35'(mul17x16(c_z6, c_x6)))
    else $error("orx_mrc: carry-save product differs from the product");

  // ----------------------------------------------------------------------
  // Refresh, four cycles after the bin's last element
  // ----------------------------------------------------------------------
  logic [5:0][31:0]   rotated_delay;
  logic [31:0]        fresh_q;
  logic [3:0][33:0]   spec_delay;
  logic [1:0]         elem_r;
  logic [7:0]         pick_late;
  logic [1:0]         decision_q;
  logic [1:0]         decision;
  logic [31:0]        fresh;
  logic [31:0]        spec_late;
  logic signed [16:0] late_sum;
  logic signed [16:0] late_diff;
  logic               refresh_first;

  assign elem_r    = t[1:0] - 2'd1;
  // pick_c selects element t+3 of the same half, so the late pick is pick_c
  // turned by one element, and the first refresh of a bin is first_e
  assign pick_late     = {pick_c[5:0], pick_c[7:6]};
  assign refresh_first = first_e;
  assign c_x6          = c_rotated[15:0];
  assign spec_late = pick_half(pick_late, spec_rdata);
  assign late_sum  = 17'(signed'(spec_late[31:16])) + 17'(signed'(spec_late[15:0]));
  assign late_diff = 17'(signed'(spec_late[15:0])) - 17'(signed'(spec_late[31:16]));
  assign decision  = tag_q[8].pilot ? pilot : (refresh_first ? {z_real[34], z_imag[34]} : decision_q);
  assign fresh     = ls_sums(spec_delay[3][33:17], spec_delay[3][16:0], decision);

  // Pilot sequence, moved on after the last refresh of each pilot bin
  orx_pilot_rom u_pilot (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(start),
    .advance(tag_q[8].valid && tag_q[8].pilot && elem_r == 2'd3),
    .pilot  (pilot)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q           <= '0;
      a_real          <= '0;
      a_imag          <= '0;
      a_sum           <= '0;
      a_cos           <= '0;
      a_sin_minus_cos <= '0;
      a_cos_plus_sin_negated <= '0;
      rot1_cs         <= '0;
      rot2_cs         <= '0;
      rot3_cs         <= '0;
      rot_real_q      <= '0;
      rot_imag_q      <= '0;
      y_real_q        <= '0;
      y_sum_q         <= '0;
      y_diff_q        <= '0;
      pilot_ls_q      <= '0;
      c_x4            <= '0;
      c_z4            <= '0;
      c_x5            <= '0;
      c_z5            <= '0;
      c_z6            <= '0;
      c_rotated       <= '0;
      prod4_cs        <= '0;
      prod5_cs        <= '0;
      prod6_cs        <= '0;
      z_real          <= '0;
      z_imag          <= '0;
      rotated_delay   <= '0;
      fresh_q         <= '0;
      spec_delay      <= '0;
      first_e         <= 1'b0;
      decision_q      <= '0;
      refreshed       <= '0;
      refreshed_delay <= '0;
      slot_q          <= 1'b0;
      pick_c          <= '0;
    end else begin
      tag_q <= {tag_q[11:0], stage_a_valid, t[3:2] == 2'd1};

      // The sequencer moves slot only between passes
      if (start) begin
        slot_q <= slot;
      end

      // The spectrum selects are decoded a step ahead because they drive
      // every read data bit. Stage C1 takes element t+2, the refresh t-1.
      pick_c    <= pick_next(t[1:0] + 2'd3, slot_q);

      // Stage A
      a_real          <= h_real;
      a_imag          <= h_imag;
      a_sum           <= 17'(h_real) + 17'(h_imag);
      a_cos           <= cosine;
      a_sin_minus_cos <= 17'(sine) - 17'(cosine);
      a_cos_plus_sin_negated <= -17'(cosine) - 17'(sine);

      // Stage B
      rot1_cs <= mul17x16_cs(a_sum, a_cos, 1'b1);
      rot2_cs <= mul17x16_cs(a_sin_minus_cos, a_real, 1'b1);
      rot3_cs <= mul17x16_cs(a_cos_plus_sin_negated, a_imag, 1'b1);

      // Stage C1, the sums carrying the rounding constant 2^14
      rot_real_q <= sat16(19'(rot_real_sum >>> 15));
      rot_imag_q <= sat16(19'(rot_imag_sum >>> 15));
      y_real_q   <= y_real;
      y_sum_q    <= 17'(y_sum);
      y_diff_q   <= 17'(y_diff);
      pilot_ls_q <= {half_clamped(pilot_real, both_minimum && pilot_same && pilot[0]),
                     half_clamped(pilot_imag, both_minimum && !pilot_same && pilot[1])};

      // Stage C2
      c_rotated <= {rot_real_q, rot_imag_q};
      c_z6      <= y_sum_q;
      if (tag_q[2].pilot) begin
        c_x4 <= residual_real;
        c_z4 <= residual_real;
        c_x5 <= residual_imag;
        c_z5 <= residual_imag;
      end else begin
        c_x4 <= 17'(y_real_q);
        c_z4 <= 17'(rot_real_q) - 17'(rot_imag_q);
        c_x5 <= 17'(rot_real_q);
        c_z5 <= y_diff_q;
      end

      // Stage D
      prod4_cs <= prod4_cs_d;
      prod5_cs <= prod5_cs_d;
      prod6_cs <= prod6_cs_d;

      // Stage E
      if (tag_q[4].valid && !tag_q[4].pilot) begin
        z_real <= real_total;
        z_imag <= 35'(imag_total);
      end

      // Hold H' and Y until the bin's decision is known
      rotated_delay <= {rotated_delay[4:0], c_rotated};
      spec_delay    <= {spec_delay[2:0], late_sum, late_diff};
      first_e       <= t[1:0] == 2'd0;

      if (elem_r == 2'd0) begin
        decision_q <= {z_real[34], z_imag[34]};
      end
      fresh_q   <= fresh;
      refreshed <= {forget(rotated_delay[5][31:16], fresh_q[31:16], forget_shift),
                    forget(rotated_delay[5][15:0], fresh_q[15:0], forget_shift)};
      refreshed_delay <= {refreshed_delay[0], refreshed};
    end
  end

  // ----------------------------------------------------------------------
  // Setup: LLR scale from the noise, then the run
  // ----------------------------------------------------------------------
  logic signed [17:0] llr_operand;
  logic signed [16:0] llr_scale;
  logic [69:0]        llr_product_cs;
  logic signed [34:0] llr_product;
  logic signed [50:0] llr_full;
  logic signed [17:0] hold_real;
  logic signed [34:0] hold_imag;
  logic signed [50:0] shifted;
  logic signed [7:0]  llr_value;
  logic signed [7:0]  llr_real;
  logic [1:0]         word_flags;
  logic               first_word;
  logic [1:0]         llr_phase;

  // The product register holds the carry-save words; their sum modulo 2^35
  // is the product
  assign llr_product = signed'(llr_product_cs[34:0] + llr_product_cs[69:35]);
  assert property (@(posedge clk) disable iff (!rst_n)
                   llr_product == $past(mul17x18(llr_scale, llr_operand)))
    else $error("orx_mrc: carry-save LLR product differs from the product");

  assign llr_phase = t[1:0] - 2'd1;
  assign llr_scale = state == M_GAIN ? 17'(llr_gain) : 17'(gain_mantissa);
  assign shifted   = llr_full >>> shift;
  assign llr_value = shifted > 51'sd127 ? 8'sd127 : shifted < -51'sd128 ? -8'sd128 : shifted[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= M_IDLE;
      t             <= '0;
      norm          <= '0;
      exp_r         <= '0;
      exp_g         <= '0;
      shift         <= '0;
      gain_mantissa <= '0;
      gain_count    <= '0;
      divide_start  <= 1'b0;
      noise         <= '0;
      done          <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      done         <= 1'b0;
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
            norm  <= 44'(llr_full);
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
            t             <= '0;
            state         <= M_RUN;
          end
        end
        M_RUN: begin
          t <= t + 12'd1;
          if (t == LAST_STEP) begin
            done  <= 1'b1;
            state <= M_IDLE;
          end
        end
        default: begin
        end
      endcase

      // Pilot residual energy of the pass
      if (tag_q[4].valid && tag_q[4].pilot) begin
        noise <= imag_total;
      end

      // The previous pass total or the search noise sets the scale
      if (start) begin
        norm  <= first_block ? noise_first : noise;
        noise <= '0;
        exp_r <= '0;
        state <= M_NORM_R;
      end
    end
  end

  // ----------------------------------------------------------------------
  // LLRs: v * Gm in two halves per value through one multiplier
  // ----------------------------------------------------------------------
  // Bin k is complete at t = 4k+13: real low half at +1, high at +2,
  // imaginary low at +3, high at +4; the word leaves at +6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_operand <= '0;
      llr_product_cs <= '0;
      llr_full    <= '0;
      hold_real   <= '0;
      hold_imag   <= '0;
      llr_real    <= '0;
      word_flags  <= '0;
      first_word  <= 1'b0;
      word_valid  <= 1'b0;
      word_start  <= 1'b0;
      word_data   <= '0;
    end else begin
      word_valid  <= 1'b0;
      word_start  <= 1'b0;
      llr_product_cs <= mul17x18_cs(llr_scale, llr_operand);

      if (start) begin
        first_word <= 1'b1;
        word_flags <= '0;
      end

      // G = gain * Q with the same multiplier
      if (state == M_GAIN) begin
        case (gain_count)
          3'd0: llr_operand <= {1'b0, quotient[16:0]};
          3'd1: llr_operand <= {3'd0, quotient[31:17]};
          3'd2: llr_full    <= 51'(llr_product);
          3'd3: llr_full    <= llr_full + (51'(llr_product) <<< 17);
          default: begin
          end
        endcase
      end

      if (running) begin
        case (llr_phase)
          2'd0: begin
            llr_operand <= {1'b0, z_real[16:0]};
            hold_real   <= z_real[34:17];
            hold_imag   <= z_imag;
            llr_real    <= llr_value;
            llr_full    <= 51'(llr_product);
            word_flags  <= {word_flags[0], tag_q[5].valid && !tag_q[5].pilot};
          end
          2'd1: begin
            llr_operand <= hold_real;
            llr_full    <= llr_full + (51'(llr_product) <<< 17);
          end
          2'd2: begin
            llr_operand <= {1'b0, hold_imag[16:0]};
            llr_full    <= 51'(llr_product);
            if (word_flags[1]) begin
              word_valid <= 1'b1;
              word_start <= first_word;
              word_data  <= {llr_real, llr_value};
              first_word <= 1'b0;
            end
          end
          default: begin
            llr_operand <= hold_imag[34:17];
            llr_full    <= llr_full + (51'(llr_product) <<< 17);
          end
        endcase
      end
    end
  end

endmodule
