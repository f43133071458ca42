// ----------------------------------------------------------------------
// orx_farrow.sv  Cubic Farrow interpolator with raw sample window
// ----------------------------------------------------------------------
module orx_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               enable,
  input  logic [9:0]         keep,
  input  logic [9:0]         write_index,
  input  logic [31:0]        position,
  output logic               issue,
  output logic               idle,
  output logic               starved,
  output logic               raw_req,
  output logic [8:0]         raw_addr,
  input  logic               raw_gnt,
  input  logic               raw_rvalid,
  input  logic [63:0]        raw_rdata,
  output logic               recent,
  output logic               early,
  output logic               first,
  output logic signed [15:0] y
);

  // ----------------------------------------------------------------------
  // Sample fetch
  // ----------------------------------------------------------------------
  // fetch_offset is the next sample to read, counted from keep. A word read
  // brings one or two samples, never one that is not yet written.
  logic [9:0] available;
  logic [9:0] fetch_offset;
  logic [9:0] fetch_index;
  logic [2:0] level;
  logic [2:0] in_flight;
  logic       readable;
  logic       pair;
  logic       room;
  logic       shift;
  logic [1:0] fetch_count;
  logic [1:0] pending_half;
  logic [1:0] pending_pair;

  assign fetch_index = keep + fetch_offset;
  assign readable = fetch_offset < available;
  assign pair = !fetch_index[0] && (10'(fetch_offset + 10'd1) < available);
  // A shift in this cycle frees a slot, so the next word is asked for in
  // time to keep one output every two cycles.
  assign room = (4'(level) + 4'(in_flight)) <= 4'd4 + 4'(shift);
  assign raw_req = enable && readable && room;
  assign raw_addr = fetch_index[9:1];
  assign fetch_count = pair ? 2'd2 : 2'd1;
  assign idle = (in_flight == 3'd0);

  // ----------------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------------
  // window[0..3] are x(-1)..x(2) of the output at index window_index
  logic [31:0] window [0:5];
  logic [9:0]  window_index;
  logic        phase;
  logic        aligned;
  logic        arrive;
  logic        arrive_pair;
  logic [31:0] arrive_first;
  logic [2:0]  destination;

  assign aligned = (window_index == position[31:22]);
  assign issue = enable && !phase && aligned && (level >= 3'd4);
  assign shift = !aligned && (level != 3'd0);
  assign arrive = raw_rvalid;
  assign arrive_pair = pending_pair[1];
  assign arrive_first = pending_half[1] ? raw_rdata[63:32] : raw_rdata[31:0];
  assign destination = level - 3'(shift);
  assign starved = enable && !issue && !shift && !phase && (in_flight == 3'd0) && !readable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 10'd0;
      fetch_offset <= 10'd0;
      level <= 3'd0;
      in_flight <= 3'd0;
      pending_half <= 2'd0;
      pending_pair <= 2'd0;
      window_index <= 10'd0;
      phase <= 1'b0;
    end else begin
      available <= write_index - keep;
      pending_half <= {pending_half[0], fetch_index[0]};
      pending_pair <= {pending_pair[0], pair};
      in_flight <= in_flight + (raw_req && raw_gnt ? 3'(fetch_count) : 3'd0)
                             - (arrive ? (arrive_pair ? 3'd2 : 3'd1) : 3'd0);
      if (clear) begin
        fetch_offset <= position[31:22] - 10'd1 - keep;
        level <= 3'd0;
        window_index <= position[31:22];
        phase <= 1'b0;
      end else begin
        if (raw_req && raw_gnt) begin
          fetch_offset <= fetch_offset + 10'(fetch_count);
        end
        level <= level - 3'(shift) + (arrive ? (arrive_pair ? 3'd2 : 3'd1) : 3'd0);
        window_index <= window_index + 10'(shift);
        phase <= issue;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        window[k] <= 32'd0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (arrive && 3'(k) == destination) begin
          window[k] <= arrive_first;
        end else if (arrive && arrive_pair && 3'(k) == destination + 3'd1) begin
          window[k] <= raw_rdata[63:32];
        end else if (shift && k < 5) begin
          window[k] <= window[(k < 5) ? k + 1 : k];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Coefficients
  // ----------------------------------------------------------------------
  // The issue cycle takes the I parts, the next cycle the Q parts
  logic signed [15:0] x_m1;
  logic signed [15:0] x_0;
  logic signed [15:0] x_1;
  logic signed [15:0] x_2;

  assign x_m1 = phase ? window[0][15:0] : window[0][31:16];
  assign x_0 = phase ? window[1][15:0] : window[1][31:16];
  assign x_1 = phase ? window[2][15:0] : window[2][31:16];
  assign x_2 = phase ? window[3][15:0] : window[3][31:16];

  logic signed [18:0] coef_a3;
  logic signed [17:0] coef_sum;
  logic signed [16:0] coef_a1;
  logic signed [15:0] coef_x0;
  logic [15:0]        mu_a;
  logic signed [16:0] diff_outer;
  logic signed [16:0] diff_inner;

  // a2 = (x(-1) + x1 - 2 x0) - a3, formed one stage later
  assign diff_outer = 17'(x_2) - 17'(x_m1);
  assign diff_inner = 17'(x_0) - 17'(x_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a3 <= 19'sd0;
      coef_sum <= 18'sd0;
      coef_a1 <= 17'sd0;
      coef_x0 <= 16'sd0;
      mu_a <= 16'd0;
    end else begin
      coef_a3 <= 19'(diff_outer) + 19'(diff_inner) + (19'(diff_inner) <<< 1);
      coef_sum <= 18'(x_m1) + 18'(x_1) - (18'(x_0) <<< 1);
      coef_a1 <= 17'(x_1) - 17'(x_m1);
      coef_x0 <= x_0;
      if (issue) begin
        mu_a <= position[21:6];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Horner chain
  // ----------------------------------------------------------------------
  // Multiply and add stages alternate. The coefficient has no bits below
  // 2^16, so (t mu >>> 16) + a keeps only the top bits of the product.

  // Carry-save t mu for the three products, which missed setup as a whole
  // multiply in one cycle (run 28's placement: mu_delay to product_2, -0.949
  // ns; run 29's: mu_a to product_1, -1.083 ns). a3 is sign-extended to 21
  // bits, and its product fits in 35. The Booth rows of the 21-bit t and the 16-bit mu (zero above)
  // are reduced by 3:2 compressors to a sum and a carry word modulo 2^38. The
  // register keeps bits 36:16 of both words and the carry out of their low 16
  // bits, and the add stage after it takes the carry-propagate add.
  function automatic logic [37:0] csa_sum(input logic [37:0] x, input logic [37:0] y,
                                          input logic [37:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [37:0] csa_carry(input logic [37:0] x, input logic [37:0] y,
                                            input logic [37:0] z);
    return (x & y | x & z | y & z) << 1;
  endfunction

  function automatic logic [75:0] mul21_cs(input logic signed [20:0] a, input logic [15:0] b);
    logic [18:0] digits;
    logic [2:0]  d;
    logic [21:0] magnitude;
    logic        negative;
    logic [37:0] pp [10];
    logic [37:0] s1a, c1a, s1b, c1b, s1c, c1c;
    logic [37:0] s2a, c2a, s2b, c2b, s3, c3, s4, c4;
    // Nine radix-4 digits of the zero-extended mu read bits 18:0
    digits = {2'b00, b, 1'b0};
    pp[9]  = '0;
    for (int i = 0; i < 9; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[20], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      pp[i]        = 38'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      pp[9][2 * i] = negative;
    end
    s1a = csa_sum(pp[0], pp[1], pp[2]);
    c1a = csa_carry(pp[0], pp[1], pp[2]);
    s1b = csa_sum(pp[3], pp[4], pp[5]);
    c1b = csa_carry(pp[3], pp[4], pp[5]);
    s1c = csa_sum(pp[6], pp[7], pp[8]);
    c1c = csa_carry(pp[6], pp[7], pp[8]);
    s2a = csa_sum(s1a, c1a, s1b);
    c2a = csa_carry(s1a, c1a, s1b);
    s2b = csa_sum(c1b, s1c, c1c);
    c2b = csa_carry(c1b, s1c, c1c);
    s3  = csa_sum(s2a, c2a, s2b);
    c3  = csa_carry(s2a, c2a, s2b);
    s4  = csa_sum(s3, c3, c2b);
    c4  = csa_carry(s3, c3, c2b);
    return {csa_carry(s4, c4, pp[9]), csa_sum(s4, c4, pp[9])};
  endfunction

  // Bits 36:16 of both words and the carry out of their low bits
  function automatic logic [42:0] product_top(input logic [75:0] words);
    logic [16:0] low;
    low = 17'(words[15:0]) + 17'(words[53:38]);
    return {words[74:54], words[36:16], low[16]};
  endfunction

  function automatic logic signed [20:0] product_sum(input logic [42:0] top);
    return signed'(21'(top[42:22] + top[21:1] + 21'(top[0])));
  endfunction
  logic signed [19:0] coef_a2;
  logic [42:0]        product_1;
  logic signed [20:0] horner_t2;
  logic [42:0]        product_2;
  logic signed [20:0] horner_t1;
  logic [42:0]        product_3;
  logic [75:0]        full_1;
  logic [75:0]        full_2;
  logic [75:0]        full_3;
  logic [3:0][15:0]   mu_delay;
  logic [2:0][16:0]   a1_delay;
  logic [4:0][15:0]   x0_delay;
  logic [5:0]         valid;

  assign full_1 = mul21_cs(21'(coef_a3), mu_a);
  assign full_2 = mul21_cs(horner_t2, mu_delay[1]);
  assign full_3 = mul21_cs(horner_t1, mu_delay[3]);

  // The carry-save words add up to the product's bits 36:16
  assert property (@(posedge clk) disable iff (!rst_n)
                   product_sum(product_top(full_1)) == 21'((38'(coef_a3) * 38'({1'b0, mu_a})) >>> 16) &&
                   product_sum(product_top(full_2)) == 21'((38'(horner_t2) * 38'({1'b0, mu_delay[1]})) >>> 16) &&
                   product_sum(product_top(full_3)) == 21'((38'(horner_t1) * 38'({1'b0, mu_delay[3]})) >>> 16))
    else $error("orx_farrow: carry-save product differs from the product");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a2 <= 20'sd0;
      product_1 <= '0;
      horner_t2 <= 21'sd0;
      product_2 <= '0;
      horner_t1 <= 21'sd0;
      product_3 <= '0;
      mu_delay <= '0;
      a1_delay <= '0;
      x0_delay <= '0;
      valid <= 6'd0;
    end else begin
      coef_a2 <= 20'(coef_sum) - 20'(coef_a3);
      product_1 <= product_top(full_1);
      horner_t2 <= product_sum(product_1) + 21'(coef_a2);
      product_2 <= product_top(full_2);
      horner_t1 <= product_sum(product_2) + 21'(signed'(a1_delay[2]));
      product_3 <= product_top(full_3);
      mu_delay <= {mu_delay[2:0], mu_a};
      a1_delay <= {a1_delay[1:0], coef_a1};
      x0_delay <= {x0_delay[3:0], coef_x0};
      valid <= {valid[4:0], issue};
    end
  end

  // Outputs started in the last three to five cycles load the shared
  // multiplier one to three cycles after a b read would.
  assign recent = |valid[5:3];
  assign early = valid[3];
  assign first = valid[5];

  // y = sat16((t0 + 2 x0) >>> 1) with t0 the last product
  logic signed [21:0] horner_t0;
  logic signed [20:0] halved;

  assign horner_t0 = 22'(product_sum(product_3)) + (22'(signed'(x0_delay[4])) <<< 1);
  assign halved = horner_t0[21:1];
  assign y = (halved > 21'sd32767) ? 16'sd32767 : (halved < -21'sd32768) ? -16'sd32768 : 16'(halved);

endmodule
