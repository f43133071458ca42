// ----------------------------------------------------------------------
// orx_chest.sv  Initial estimate, common phase and CFO per element
// ----------------------------------------------------------------------
module orx_chest (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   init_start,
  input  logic                   ls_start,
  input  logic                   first_block,
  input  logic                   slot,
  input  logic [3:0]             best_sel,
  output logic                   init_done,
  output logic                   ls_done,
  output logic [3:0][15:0]       phi,
  output logic [3:0][31:0]       cfo,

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

  // Radix-4 Booth product of two signed 16-bit values
  function automatic logic signed [31:0] mul16(input logic signed [15:0] a,
                                               input logic signed [15:0] b);
    logic [16:0] digits;
    logic [2:0]  d;
    logic [16:0] magnitude;
    logic        negative;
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
      sum = sum + (32'(signed'(negative ? ~magnitude : magnitude)) << (2 * i))
                + (32'(negative) << (2 * i));
    end
    return sum;
  endfunction

  // Carry-save form of mul16: the same eight Booth partial products, sign
  // extended to 33 bits, and their negation bits (one word, since the bits do
  // not overlap), reduced by four levels of 3:2 compressors to a sum and a
  // carry word whose sum modulo 2^33 is the product. The words are registered
  // and added in the next stage, so that the carry-propagate add leaves the
  // multiply cycle (run 21's worst setup path was op_h1 to product1, a whole
  // multiply in one cycle, 8.4 ns of logic and wire at slow).
  function automatic logic [65:0] csa33(input logic [32:0] x, input logic [32:0] y,
                                        input logic [32:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [65:0] mul16_cs(input logic signed [15:0] a,
                                           input logic signed [15:0] b);
    logic [16:0]      digits;
    logic [2:0]       d;
    logic [16:0]      magnitude;
    logic             negative;
    logic [8:0][32:0] pp;
    logic [65:0]      l1a, l1b, l1c, l2a, l2b, l3;
    digits = {b, 1'b0};
    pp[8]  = '0;
    for (int i = 0; i < 8; i++) begin
      d        = digits[2*i +: 3];
      negative = d[2] & ~(d[1] & d[0]);
      case (d)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[15], a};
        3'b011, 3'b100:                 magnitude = {a, 1'b0};
        default:                        magnitude = '0;
      endcase
      pp[i]        = 33'(signed'(negative ? ~magnitude : magnitude)) << (2 * i);
      pp[8][2 * i] = negative;
    end
    l1a = csa33(pp[0], pp[1], pp[2]);
    l1b = csa33(pp[3], pp[4], pp[5]);
    l1c = csa33(pp[6], pp[7], pp[8]);
    l2a = csa33(l1a[32:0], l1a[65:33], l1b[32:0]);
    l2b = csa33(l1b[65:33], l1c[32:0], l1c[65:33]);
    l3  = csa33(l2a[32:0], l2a[65:33], l2b[32:0]);
    return csa33(l3[32:0], l3[65:33], l2b[65:33]);
  endfunction

  // Every request of the pass is granted, the sequencer keeps the banks free
  assert property (@(posedge clk) ((spec_req & ~spec_gnt) == '0) && ((est_req & ~est_gnt) == '0))
    else $error("orx_chest: bank request refused");

  // ----------------------------------------------------------------------
  // Initial estimate, one element at a time in masked half-word writes
  // ----------------------------------------------------------------------
  // Iteration i = 0..128 handles pilot m = (128 - i) mod 128 in seven
  // cycles: phase 0 reads L[m], phase 2 loads 4 L[m], phases 3 to 6 write
  // H[4m + j] = L[m] + ((L[m+1] - L[m]) * j) >>> 2 by adding L[m+1] - L[m]
  // after each write, and phase 6 keeps L[m] as the next upper pilot. The
  // read data holds L[m] until the next read. Iteration 0 only fetches L[0],
  // so no pilot is overwritten before it is read.
  logic               init_busy;
  logic [1:0]         init_elem;
  logic [7:0]         init_iter;
  logic [2:0]         init_phase;
  logic [6:0]         init_pilot;
  logic [31:0]        init_l;
  logic [31:0]        high;
  logic signed [16:0] delta_real;
  logic signed [16:0] delta_imag;
  logic signed [17:0] acc_real;
  logic signed [17:0] acc_imag;
  logic [63:0]        init_word;

  assign init_pilot = 7'(8'd128 - init_iter);
  assign init_word  = est_rdata[init_elem[1]];
  assign init_l     = init_elem[0] ? init_word[63:32] : init_word[31:0];
  assign delta_real = 17'(signed'(high[31:16])) - 17'(signed'(init_l[31:16]));
  assign delta_imag = 17'(signed'(high[15:0])) - 17'(signed'(init_l[15:0]));

  // ----------------------------------------------------------------------
  // LS pass, element-major, one pilot every other cycle
  // ----------------------------------------------------------------------
  logic        ls_busy;
  logic [10:0] ls_step;
  logic [9:0]  ls_pilot;
  logic        ls_issue;
  logic        real_valid;
  logic        imag_valid;
  logic        pair_first;
  logic        pair_last;
  logic [1:0]  pair_elem;

  // The step decodes are registered from the step's next value, so that the
  // accumulator's select and enables and the pilot read's element select
  // leave the step register through one flip-flop (run 19's sign-off: the
  // decode of ls_step ahead of the 40-bit accumulate missed setup by 1.25 ns).
  // Each *_q register equals its decode of ls_step in every cycle.
  logic [10:0] ls_step_d;
  logic [10:0] real_step_d;
  logic [10:0] fire_step_d;
  logic        real_window_q;
  logic        imag_window_q;
  logic        fire_window_q;
  logic        pair_first_q;
  logic        pair_last_q;
  logic [1:0]  pair_elem_q;
  logic [1:0]  fire_elem_q;
  logic        step_row0_q;

  always_comb begin
    ls_step_d = ls_step;
    if (ls_start) begin
      ls_step_d = '0;
    end else if (ls_busy && ls_step != 11'd1031) begin
      ls_step_d = ls_step + 11'd1;
    end
  end

  assign real_step_d = ls_step_d - 11'd5;
  assign fire_step_d = ls_step_d - 11'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the decodes of ls_step = 0
      real_window_q <= 1'b0;
      imag_window_q <= 1'b0;
      fire_window_q <= 1'b0;
      pair_first_q  <= 1'b0;
      pair_last_q   <= 1'b0;
      pair_elem_q   <= 2'd3;
      fire_elem_q   <= 2'd3;
      step_row0_q   <= 1'b1;
    end else begin
      real_window_q <= ls_step_d >= 11'd5 && real_step_d < 11'd1024;
      imag_window_q <= ls_step_d >= 11'd6 && real_step_d < 11'd1025;
      fire_window_q <= ls_step_d >= 11'd2 && ls_step_d < 11'd1026;
      pair_first_q  <= real_step_d[7:1] == 7'd0;
      pair_last_q   <= real_step_d[7:1] == 7'd127;
      pair_elem_q   <= 2'(real_step_d >> 8);
      fire_elem_q   <= 2'(fire_step_d >> 8);
      step_row0_q   <= ls_step_d[7:1] == 7'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   real_window_q == (ls_step >= 11'd5 && 11'(ls_step - 11'd5) < 11'd1024) &&
                   imag_window_q == (ls_step >= 11'd6 && 11'(ls_step - 11'd5) < 11'd1025) &&
                   fire_window_q == (ls_step >= 11'd2 && ls_step < 11'd1026) &&
                   pair_first_q == (7'((ls_step - 11'd5) >> 1) == 7'd0) &&
                   pair_last_q == (7'((ls_step - 11'd5) >> 1) == 7'd127) &&
                   pair_elem_q == 2'((ls_step - 11'd5) >> 8) &&
                   fire_elem_q == 2'((ls_step - 11'd2) >> 8) &&
                   step_row0_q == (ls_step[7:1] == 7'd0))
    else $error("orx_chest: registered step decode out of step with ls_step");

  assign ls_pilot   = ls_step[10:1];
  assign ls_issue   = ls_busy && !ls_step[10] && !ls_step[0];
  assign real_valid = ls_busy && ls_step[0] && real_window_q;
  assign imag_valid = ls_busy && !ls_step[0] && imag_window_q;

  // ----------------------------------------------------------------------
  // Bank requests
  // ----------------------------------------------------------------------
  logic init_read;
  logic init_write;

  assign init_read  = init_busy && init_phase == 3'd0;
  assign init_write = init_busy && init_phase >= 3'd3 && init_iter != 8'd0;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      spec_req[e]  = ls_issue && ls_pilot[8:7] == 2'(e);
      spec_addr[e] = {ls_pilot[6:0], 2'd0};
    end
    for (int b = 0; b < 2; b++) begin
      est_req[b]   = 1'b0;
      est_we[b]    = init_write;
      est_addr[b]  = {ls_pilot[6:0], 2'd0};
      est_wdata[b] = {2{acc_real[17:2], acc_imag[17:2]}};
      est_wmask[b] = init_elem[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
      if (init_busy) begin
        est_req[b]  = (init_read || init_write) && init_elem[1] == b[0];
        est_addr[b] = init_write ? {init_pilot, 2'(init_phase - 3'd3)} : {init_pilot, best_sel[init_elem], 1'b1};
      end else if (ls_issue) begin
        est_req[b] = ls_pilot[8] == b[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy  <= 1'b0;
      init_elem  <= '0;
      init_iter  <= '0;
      init_phase <= '0;
      init_done  <= 1'b0;
      high       <= '0;
      acc_real   <= '0;
      acc_imag   <= '0;
    end else begin
      init_done <= 1'b0;
      if (init_start) begin
        init_busy  <= 1'b1;
        init_elem  <= '0;
        init_iter  <= '0;
        init_phase <= '0;
      end else if (init_busy) begin
        init_phase <= init_phase + 3'd1;
        if (init_phase == 3'd2) begin
          acc_real <= {init_l[31:16], 2'd0};
          acc_imag <= {init_l[15:0], 2'd0};
        end else begin
          acc_real <= acc_real + 18'(delta_real);
          acc_imag <= acc_imag + 18'(delta_imag);
        end
        if (init_phase == 3'd6) begin
          high       <= init_l;
          init_phase <= '0;
          init_iter  <= init_iter + 8'd1;
          if (init_iter == 8'd128) begin
            init_iter <= '0;
            init_elem <= init_elem + 2'd1;
            if (init_elem == 2'd3) begin
              init_busy <= 1'b0;
              init_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pilot correlation, two multipliers over two cycles per pilot
  // ----------------------------------------------------------------------
  // Pilot data is valid two cycles after its read, the real pair of products
  // two cycles later and the imaginary pair in the cycle after. Each pair is
  // summed into a register before it is accumulated.
  logic [1:0]         pilot;
  logic               pilot_fire;
  logic [1:0]         fire_elem;
  logic [63:0]        spec_word;
  logic [63:0]        est_word;
  logic [31:0]        y;
  logic [31:0]        h;
  logic [31:0]        l_value;
  logic signed [15:0] op_l1;
  logic signed [15:0] op_l2;
  logic signed [15:0] op_h1;
  logic signed [15:0] op_h2;
  logic signed [31:0] product1;
  logic [65:0]        product1_cs;
  logic [65:0]        product2_cs;
  logic [65:0]        product1_cs_d;
  logic [65:0]        product2_cs_d;
  logic [32:0]        pair_x;
  logic [32:0]        pair_y;
  logic signed [39:0] c0_real;
  logic signed [39:0] c0_imag;
  logic               element_ready;
  logic [1:0]         element_index;
  logic               cfo_phase;
  logic [2:0]         cfo_count;
  logic signed [39:0] accumulate_base;
  logic signed [32:0] pair_value;
  logic signed [32:0] pair_q;

  logic [31:0]        y_late;
  logic [31:0]        h_late;
  logic               fire_late;
  logic               row0_late;
  logic               real_late;
  logic               imag_late;
  logic               odd_late;
  logic               first_late;
  logic               last_late;
  logic [1:0]         elem_late;

  // Local copy of the slot pointer, loaded at the pass start
  // The sequencer's slot register fans out to every spec reader; a copy here
  // keeps its buffer tree out of the read-data paths.
  logic slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else if (ls_start) begin
      slot_q <= slot;
    end
  end

  assign pilot_fire = ls_busy && !ls_step[0] && fire_window_q;
  assign fire_elem  = fire_elem_q;
  assign spec_word  = spec_rdata[fire_elem];
  assign est_word   = est_rdata[fire_elem[1]];
  assign y          = slot_q ? spec_word[63:32] : spec_word[31:0];
  assign h          = fire_elem[0] ? est_word[63:32] : est_word[31:0];

  // Read data registered at the reader
  // The spectrum banks lie across the die from the estimator, so the selected
  // pilot and estimate words get a cycle of their own before the LS value and
  // the multipliers (run27_eco2's sign-off: spec3's read data through six
  // buffers and 35 cells to op_l1, -0.151 ns). The step decodes stay as they
  // were and every control of the products follows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_late     <= '0;
      h_late     <= '0;
      fire_late  <= 1'b0;
      row0_late  <= 1'b0;
      real_late  <= 1'b0;
      imag_late  <= 1'b0;
      odd_late   <= 1'b0;
      first_late <= 1'b0;
      last_late  <= 1'b0;
      elem_late  <= '0;
    end else begin
      y_late     <= y;
      h_late     <= h;
      fire_late  <= pilot_fire;
      row0_late  <= step_row0_q;
      real_late  <= real_valid;
      imag_late  <= imag_valid;
      odd_late   <= ls_step[0];
      first_late <= pair_first_q;
      last_late  <= pair_last_q;
      elem_late  <= pair_elem_q;
    end
  end

  assign l_value    = ls_value(y_late, pilot);

  assign pair_elem  = elem_late;
  assign pair_first = first_late;
  assign pair_last  = last_late;

  orx_pilot_rom u_pilot (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(ls_start || (fire_late && row0_late)),
    .advance(fire_late),
    .pilot  (pilot)
  );

  // Products in carry-save form (mul16_cs): the pair is one sum of four words,
  // the second product's words inverted with 2 added for the difference, all
  // modulo 2^33, as the sign-extended products' sum or difference was before.
  assign product1_cs_d = mul16_cs(op_l1, op_h1);
  assign product2_cs_d = mul16_cs(op_l2, op_h2);
  assign product1      = signed'(32'(product1_cs[32:0] + product1_cs[65:33]));
  assign pair_x        = odd_late ? ~product2_cs[32:0] : product2_cs[32:0];
  assign pair_y        = odd_late ? ~product2_cs[65:33] : product2_cs[65:33];
  assign pair_value    = signed'(product1_cs[32:0] + product1_cs[65:33] + pair_x + pair_y +
                                 (odd_late ? 33'd2 : 33'd0));

  // The carry-save words add up to the sign-extended product (mul16, the
  // plain form)
  assert property (@(posedge clk) disable iff (!rst_n)
                   33'(product1_cs_d[32:0] + product1_cs_d[65:33]) == 33'(mul16(op_l1, op_h1)) &&
                   33'(product2_cs_d[32:0] + product2_cs_d[65:33]) == 33'(mul16(op_l2, op_h2)))
    else $error("orx_chest: carry-save product differs from the product");

  assign accumulate_base = pair_first ? 40'sd0 : (odd_late ? c0_real : c0_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_busy       <= 1'b0;
      ls_step       <= '0;
      op_l1         <= '0;
      op_l2         <= '0;
      op_h1         <= '0;
      op_h2         <= '0;
      product1_cs   <= '0;
      product2_cs   <= '0;
      pair_q        <= '0;
      c0_real       <= '0;
      c0_imag       <= '0;
      element_ready <= 1'b0;
      element_index <= '0;
    end else begin
      if (ls_start) begin
        ls_busy <= 1'b1;
        ls_step <= '0;
      end else if (ls_busy && ls_step != 11'd1031) begin
        ls_step <= ls_step + 11'd1;
      end

      // L conj(H): Lr Hr + Li Hi first, Li Hr - Lr Hi after a swap
      if (fire_late) begin
        op_l1 <= signed'(l_value[31:16]);
        op_l2 <= signed'(l_value[15:0]);
        op_h1 <= signed'(h_late[31:16]);
        op_h2 <= signed'(h_late[15:0]);
      end else if (cfo_phase) begin
        op_l1 <= signed'(phi[cfo_count[1:0]]);
        op_h1 <= 16'sd6523;
      end else begin
        op_l1 <= op_l2;
        op_l2 <= op_l1;
      end

      product1_cs <= product1_cs_d;
      product2_cs <= product2_cs_d;
      pair_q   <= pair_value;

      element_ready <= 1'b0;
      if (real_late) begin
        c0_real <= accumulate_base + 40'(pair_q);
      end
      if (imag_late) begin
        c0_imag <= accumulate_base + 40'(pair_q);
        if (pair_last) begin
          element_ready <= 1'b1;
          element_index <= pair_elem;
        end
      end

      if (ls_done) begin
        ls_busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Angle per element, then the CFO update of all four
  // ----------------------------------------------------------------------
  logic [15:0]        angle;
  logic [1:0]         cordic_elem;
  logic               cordic_busy;
  logic               cordic_done;
  logic signed [31:0] cfo_value;

  orx_cordic u_cordic (
    .clk  (clk),
    .rst_n(rst_n),
    .start(element_ready),
    .x    (c0_real),
    .y    (c0_imag),
    .busy (cordic_busy),
    .done (cordic_done),
    .angle(angle)
  );

  // Operand load at count n, product at n+1, update of element n-2 at n+2
  assign cfo_value = first_block ? product1 >>> 6 : signed'(cfo[cfo_count[1:0] - 2'd2]) + (product1 >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi         <= '0;
      cfo         <= '0;
      cordic_elem <= '0;
      cfo_phase   <= 1'b0;
      cfo_count   <= '0;
      ls_done     <= 1'b0;
    end else begin
      ls_done <= 1'b0;
      if (element_ready) begin
        cordic_elem <= element_index;
      end
      if (cordic_done) begin
        phi[cordic_elem] <= angle;
        if (cordic_elem == 2'd3) begin
          cfo_phase <= 1'b1;
          cfo_count <= '0;
        end
      end
      if (cfo_phase) begin
        cfo_count <= cfo_count + 3'd1;
        if (cfo_count >= 3'd2) begin
          cfo[cfo_count[1:0] - 2'd2] <= cfo_value;
        end
        if (cfo_count == 3'd5) begin
          cfo_phase <= 1'b0;
          ls_done   <= 1'b1;
        end
      end
    end
  end

endmodule
