// ----------------------------------------------------------------------
// orx_chest.sv  Initial estimate, phase, slope, CFO and ratio correction
// ----------------------------------------------------------------------
module orx_chest (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   init_start,
  input  logic                   ls_start,
  input  logic                   first_block,
  input  logic                   slot,
  input  logic [3:0]             best_sel,
  input  logic [3:0][4:0]        best_shift,
  output logic                   init_done,
  output logic                   ls_done,
  output logic [3:0][15:0]       phi,
  output logic [3:0][15:0]       slope,
  output logic [3:0][31:0]       cfo,
  output logic [3:0][13:0]       corr,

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
  // LS pass, element-major, one slot every other cycle
  // ----------------------------------------------------------------------
  // Each element runs eight bands of 16 pilot slots. Slot 16 of band j is a
  // band slot: it reads no bank and multiplies B[j-1] conj(B[j-2]), because
  // band j's own sum is scaled only after that slot has loaded its operands.
  // Pair (6, 7) therefore falls in the next element's band 0, and for
  // element 3 in a tail of one idle and one band slot. Bands 1 and 5 and
  // element 0's band 0 have no pair and no band slot.
  logic       ls_busy;
  logic       ls_half;
  logic       ls_feed;
  logic       ls_tail;
  logic [1:0] ls_elem;
  logic [2:0] ls_band;
  logic [4:0] ls_slot;
  logic [6:0] ls_pilot;
  logic       slot_pilot;
  logic       slot_band;
  logic       band_paired;
  logic       band_end;
  logic       ls_issue;

  assign ls_pilot    = {ls_band, ls_slot[3:0]};
  assign slot_pilot  = ls_feed && !ls_tail && !ls_slot[4];
  assign slot_band   = ls_feed && ls_slot[4];
  assign band_paired = ls_tail || (ls_band != 3'd1 && ls_band != 3'd5 && (ls_band != 3'd0 || ls_elem != 2'd0));
  assign band_end    = ls_slot[4] || (ls_slot == 5'd15 && !band_paired);
  assign ls_issue    = slot_pilot && !ls_half;

  // Slot tags, taken at issue and moved on once per slot: the fire stage
  // holds them two cycles after issue, the sum stage six
  typedef struct packed {
    logic       pilot;
    logic       band;
    logic [1:0] elem;
    logic       first;
    logic       last;
    logic       band_first;
    logic       band_last;
  } slot_tag_t;

  slot_tag_t issue_tag;
  slot_tag_t fire_tag;
  slot_tag_t middle_tag;
  slot_tag_t sum_tag;

  // A band slot's element and flags are those of its band pair
  always_comb begin
    issue_tag.pilot      = slot_pilot;
    issue_tag.band       = slot_band;
    issue_tag.elem       = (slot_band && ls_band == 3'd0) ? ls_elem - 2'd1 : ls_elem;
    issue_tag.first      = slot_band ? ls_band == 3'd2 : ls_pilot == 7'd0;
    issue_tag.last       = slot_band ? ls_band == 3'd0 : ls_pilot == 7'd127;
    issue_tag.band_first = ls_slot[3:0] == 4'd0;
    issue_tag.band_last  = ls_slot[3:0] == 4'd15;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_busy    <= 1'b0;
      ls_half    <= 1'b0;
      ls_feed    <= 1'b0;
      ls_tail    <= 1'b0;
      ls_elem    <= '0;
      ls_band    <= '0;
      ls_slot    <= '0;
      fire_tag   <= '0;
      middle_tag <= '0;
      sum_tag    <= '0;
    end else begin
      if (ls_start) begin
        ls_busy <= 1'b1;
        ls_half <= 1'b0;
        ls_feed <= 1'b1;
        ls_tail <= 1'b0;
        ls_elem <= '0;
        ls_band <= '0;
        ls_slot <= '0;
      end else if (ls_busy) begin
        ls_half <= !ls_half;
        if (ls_half) begin
          fire_tag   <= issue_tag;
          middle_tag <= fire_tag;
          sum_tag    <= middle_tag;
        end

        // Next slot
        if (ls_feed && ls_half) begin
          if (!band_end) begin
            ls_slot <= ls_slot + 5'd1;
          end else if (ls_tail) begin
            ls_feed <= 1'b0;
          end else begin
            ls_slot <= '0;
            ls_band <= ls_band + 3'd1;
            if (ls_band == 3'd7) begin
              ls_elem <= ls_elem + 2'd1;
              if (ls_elem == 2'd3) begin
                ls_tail <= 1'b1;
                ls_slot <= 5'd15;
              end
            end
          end
        end
        if (ls_done) begin
          ls_busy <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(ls_busy && !ls_half && $past(ls_busy, 2)) || fire_tag == $past(issue_tag, 2))
    else $error("orx_chest: fire stage tag out of step with its slot");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(ls_busy && !ls_half && $past(ls_busy, 6)) ||
                   (middle_tag == $past(issue_tag, 4) && sum_tag == $past(issue_tag, 6)))
    else $error("orx_chest: sum stage tag out of step with its slot");

  // ----------------------------------------------------------------------
  // Bank requests
  // ----------------------------------------------------------------------
  logic init_read;
  logic init_write;

  assign init_read  = init_busy && init_phase == 3'd0;
  assign init_write = init_busy && init_phase >= 3'd3 && init_iter != 8'd0;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      spec_req[e]  = ls_issue && ls_elem == 2'(e);
      spec_addr[e] = {ls_pilot, 2'd0};
    end
    for (int b = 0; b < 2; b++) begin
      est_req[b]   = 1'b0;
      est_we[b]    = init_write;
      est_addr[b]  = {ls_pilot, 2'd0};
      est_wdata[b] = {2{acc_real[17:2], acc_imag[17:2]}};
      est_wmask[b] = init_elem[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
      if (init_busy) begin
        est_req[b]  = (init_read || init_write) && init_elem[1] == b[0];
        est_addr[b] = init_write ? {init_pilot, 2'(init_phase - 3'd3)} : {init_pilot, best_sel[init_elem], 1'b1};
      end else if (ls_issue) begin
        est_req[b] = ls_elem[1] == b[0];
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
  // Pilot correlation, two multipliers over two cycles per slot
  // ----------------------------------------------------------------------
  // Pilot data is valid two cycles after its read, the real pair of products
  // two cycles later and the imaginary pair in the cycle after. Each pair is
  // summed into a register before it is accumulated.
  logic [1:0]         pilot;
  logic               pilot_fire;
  logic               band_fire;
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
  logic [3:0]         cfo_count;
  logic signed [39:0] accumulate_base;
  logic signed [32:0] pair_value;
  // The four words are compressed to two before the one carry-propagate add,
  // which synthesis otherwise shared with product1's and put in series with
  // it (run 30's placement: product1_cs to pair_q, -0.799 ns)
  logic [65:0]        pair_words;
  logic [65:0]        pair_words2;
  logic signed [32:0] pair_q;
  logic               real_late;
  logic               imag_late;
  logic               pair_first;
  logic               pair_last;
  logic [1:0]         pair_elem;

  logic [31:0]        y_late;
  logic [31:0]        h_late;
  logic               fire_late;
  logic               band_late;
  logic               odd_late;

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

  assign pilot_fire = fire_tag.pilot && !ls_half;
  assign band_fire  = fire_tag.band && !ls_half;
  assign fire_elem  = fire_tag.elem;
  assign spec_word  = spec_rdata[fire_elem];
  assign est_word   = est_rdata[fire_elem[1]];
  assign y          = slot_q ? spec_word[63:32] : spec_word[31:0];
  assign h          = fire_elem[0] ? est_word[63:32] : est_word[31:0];

  // Read data registered at the reader
  // The spectrum banks lie across the die from the estimator, so the selected
  // pilot and estimate words get a cycle of their own before the LS value and
  // the multipliers (run27_eco2's sign-off: spec3's read data through six
  // buffers and 35 cells to op_l1, -0.151 ns). Every control of the products
  // follows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_late    <= '0;
      h_late    <= '0;
      fire_late <= 1'b0;
      band_late <= 1'b0;
      odd_late  <= 1'b0;
    end else begin
      y_late    <= y;
      h_late    <= h;
      fire_late <= pilot_fire;
      band_late <= band_fire;
      odd_late  <= ls_half;
    end
  end

  assign l_value = ls_value(y_late, pilot);

  // Products of a slot add up six cycles after its issue
  assign real_late  = sum_tag.pilot && !ls_half;
  assign imag_late  = sum_tag.pilot && ls_half;
  assign pair_elem  = sum_tag.elem;
  assign pair_first = sum_tag.first;
  assign pair_last  = sum_tag.last;

  orx_pilot_rom u_pilot (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(ls_start || (fire_late && fire_tag.last)),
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
  assign pair_words    = csa33(product1_cs[32:0], product1_cs[65:33], pair_x);
  assign pair_words2   = csa33(pair_words[32:0], pair_words[65:33], pair_y);
  assign pair_value    = signed'(pair_words2[32:0] + pair_words2[65:33] + (odd_late ? 33'd2 : 33'd0));

  // The carry-save words add up to the sign-extended product (mul16, the
  // plain form)
  assert property (@(posedge clk) disable iff (!rst_n)
                   33'(product1_cs_d[32:0] + product1_cs_d[65:33]) == 33'(mul16(op_l1, op_h1)) &&
                   33'(product2_cs_d[32:0] + product2_cs_d[65:33]) == 33'(mul16(op_l2, op_h2)))
    else $error("orx_chest: carry-save product differs from the product");

  assign accumulate_base = pair_first ? 40'sd0 : (odd_late ? c0_real : c0_imag);

  // ----------------------------------------------------------------------
  // Band sums and their neighbour correlation
  // ----------------------------------------------------------------------
  logic [3:0][4:0]    band_shift;
  logic signed [36:0] band_real;
  logic signed [36:0] band_imag;
  logic signed [36:0] band_base;
  logic signed [36:0] band_total;
  logic               band_ready;
  logic [4:0]         band_scale;
  logic [31:0]        band_now;
  logic [31:0]        band_prev;
  logic signed [34:0] c1_real;
  logic signed [34:0] c1_imag;
  logic signed [34:0] c1_base;
  logic signed [34:0] c1_total;
  logic               c1_real_late;
  logic               c1_imag_late;
  logic               slope_pending;
  logic [1:0]         slope_elem;

  // sat16(sum >>> shift)
  function automatic logic [15:0] band_value(input logic signed [36:0] sum, input logic [4:0] shift);
    logic signed [36:0] scaled;
    scaled = sum >>> shift;
    if (scaled > 37'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -37'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  assign band_base    = sum_tag.band_first ? 37'sd0 : (odd_late ? band_real : band_imag);
  assign band_total   = band_base + 37'(pair_q);
  assign c1_real_late = sum_tag.band && !ls_half;
  assign c1_imag_late = sum_tag.band && ls_half;
  assign c1_base      = pair_first ? 35'sd0 : (odd_late ? c1_real : c1_imag);
  assign c1_total     = c1_base + 35'(pair_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_real  <= '0;
      band_imag  <= '0;
      band_ready <= 1'b0;
      band_scale <= '0;
      band_now   <= '0;
      band_prev  <= '0;
      c1_real    <= '0;
      c1_imag    <= '0;
    end else begin
      if (real_late) begin
        band_real <= band_total;
      end
      if (imag_late) begin
        band_imag <= band_total;
      end

      // Scaled once the band's last imaginary pair is in
      band_ready <= imag_late && sum_tag.band_last;
      if (imag_late && sum_tag.band_last) begin
        band_scale <= band_shift[pair_elem];
      end
      if (band_ready) begin
        band_prev <= band_now;
        band_now  <= {band_value(band_real, band_scale), band_value(band_imag, band_scale)};
      end

      if (c1_real_late) begin
        c1_real <= c1_total;
      end
      if (c1_imag_late) begin
        c1_imag <= c1_total;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Operands and accumulation
  // ----------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
      // L conj(H): Lr Hr + Li Hi first, Li Hr - Lr Hi after a swap. A band
      // slot takes B[j] conj(B[j-1]) the same way.
      if (fire_late) begin
        op_l1 <= signed'(l_value[31:16]);
        op_l2 <= signed'(l_value[15:0]);
        op_h1 <= signed'(h_late[31:16]);
        op_h2 <= signed'(h_late[15:0]);
      end else if (band_late) begin
        op_l1 <= signed'(band_now[31:16]);
        op_l2 <= signed'(band_now[15:0]);
        op_h1 <= signed'(band_prev[31:16]);
        op_h2 <= signed'(band_prev[15:0]);
      end else if (cfo_phase) begin
        op_l1 <= signed'(cfo_count[2] ? slope[cfo_count[1:0]] : phi[cfo_count[1:0]]);
        op_h1 <= 16'sd6523;
      end else begin
        op_l1 <= op_l2;
        op_l2 <= op_l1;
      end

      product1_cs <= product1_cs_d;
      product2_cs <= product2_cs_d;
      pair_q      <= pair_value;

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
    end
  end

  // ----------------------------------------------------------------------
  // Angles per element, then the CFO and correction updates of all four
  // ----------------------------------------------------------------------
  // The common phase runs the CORDIC as soon as C0 is complete, since the
  // next element's pilots overwrite it two cycles later. The slope waits for
  // an idle CORDIC in its own accumulator, which the next element only
  // restarts about a hundred cycles later.
  logic [15:0]        angle;
  logic [4:0]         cordic_scale;
  logic               cordic_busy;
  logic               cordic_done;
  logic               cordic_start;
  logic               slope_start;
  logic signed [39:0] cordic_x;
  logic signed [39:0] cordic_y;
  logic               run_slope;
  logic [1:0]         run_elem;
  logic [1:0]         update_elem;
  logic signed [31:0] cfo_value;
  logic signed [31:0] rounded;
  logic signed [31:0] product_word;
  logic signed [17:0] change;
  logic signed [18:0] corr_sum;
  logic [13:0]        corr_value;

  assign slope_start  = slope_pending && !cordic_busy && !element_ready;
  assign cordic_start = element_ready || slope_start;
  assign cordic_x     = element_ready ? c0_real : 40'(c1_real);
  assign cordic_y     = element_ready ? c0_imag : 40'(c1_imag);

  orx_cordic u_cordic (
    .clk  (clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .x    (cordic_x),
    .y    (cordic_y),
    .busy (cordic_busy),
    .done (cordic_done),
    .angle(angle),
    .scale(cordic_scale)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(element_ready && cordic_busy))
    else $error("orx_chest: common phase found the CORDIC busy");

  // Operand load at count n, product at n+1, its sum and the rounded change
  // registered at n+2, update at n+3: the CFO of element n-3 for n = 3 to 6,
  // its correction for n = 7 to 10. The sum has a cycle of its own, since the
  // carry-propagate add, the rounding, the subtraction and the clamp missed
  // setup in one (run 29's placement: product1_cs to corr, -0.848 ns).
  assign update_elem = 2'(cfo_count - 4'd3);
  assign rounded     = signed'(32'(product1_cs[32:0] + product1_cs[65:33] + 33'd8192));
  assign cfo_value   = first_block ? product_word >>> 6 : signed'(cfo[update_elem]) + (product_word >>> 8);
  assign corr_sum    = 19'(signed'(corr[update_elem])) - 19'(change);
  assign corr_value  = corr_sum > 19'sd8191 ? 14'h1FFF : (corr_sum < -19'sd8192 ? 14'h2000 : corr_sum[13:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi           <= '0;
      slope         <= '0;
      cfo           <= '0;
      corr          <= '0;
      band_shift    <= '0;
      slope_pending <= 1'b0;
      slope_elem    <= '0;
      run_slope     <= 1'b0;
      run_elem      <= '0;
      cfo_phase     <= 1'b0;
      cfo_count     <= '0;
      product_word  <= '0;
      change        <= '0;
      ls_done       <= 1'b0;
    end else begin
      ls_done      <= 1'b0;
      product_word <= product1;
      change       <= 18'(rounded >>> 14);

      // Refinement state of a new packet
      if (init_start) begin
        corr       <= '0;
        band_shift <= best_shift;
      end

      if (c1_imag_late && pair_last) begin
        slope_pending <= 1'b1;
        slope_elem    <= pair_elem;
      end else if (slope_start) begin
        slope_pending <= 1'b0;
      end

      if (element_ready) begin
        run_slope <= 1'b0;
        run_elem  <= element_index;
      end else if (slope_start) begin
        run_slope <= 1'b1;
        run_elem  <= slope_elem;
      end

      // The next block's band shift comes with the common phase
      if (cordic_done) begin
        if (run_slope) begin
          slope[run_elem] <= angle;
        end else begin
          phi[run_elem]        <= angle;
          band_shift[run_elem] <= cordic_scale;
        end
        if (run_slope && run_elem == 2'd3) begin
          cfo_phase <= 1'b1;
          cfo_count <= '0;
        end
      end

      if (cfo_phase) begin
        cfo_count <= cfo_count + 4'd1;
        if (cfo_count >= 4'd3 && cfo_count <= 4'd6) begin
          cfo[update_elem] <= cfo_value;
        end
        if (cfo_count >= 4'd7) begin
          corr[update_elem] <= corr_value;
        end
        if (cfo_count == 4'd10) begin
          cfo_phase <= 1'b0;
          ls_done   <= 1'b1;
        end
      end
    end
  end


endmodule
