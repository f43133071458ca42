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

  // Linear interpolation between two pilot estimates, j of four
  function automatic logic [15:0] lerp(input logic [15:0] low, input logic [15:0] high,
                                       input logic [1:0] j);
    logic signed [16:0] delta;
    logic signed [18:0] scaled;
    logic signed [18:0] value;
    delta  = 17'(signed'(high)) - 17'(signed'(low));
    scaled = (j[0] ? 19'(delta) : 19'sd0) + (j[1] ? 19'(delta) <<< 1 : 19'sd0);
    value  = 19'(signed'(low)) + (scaled >>> 2);
    return value[15:0];
  endfunction

  // Every request of the pass is granted, the sequencer keeps the banks free
  assert property (@(posedge clk) disable iff (!rst_n)
                   ((spec_req & ~spec_gnt) == '0) && ((est_req & ~est_gnt) == '0))
    else $error("orx_chest: bank request refused");

  // ----------------------------------------------------------------------
  // Bank requests, held until every port of the step is granted
  // ----------------------------------------------------------------------
  logic [3:0]       spec_req_q;
  logic [3:0][8:0]  spec_addr_q;
  logic [1:0]       est_req_q;
  logic [1:0]       est_we_q;
  logic [1:0][8:0]  est_addr_q;
  logic [1:0][63:0] est_wdata_q;
  logic             busy;
  logic             run;

  assign spec_req  = spec_req_q;
  assign spec_addr = spec_addr_q;
  assign est_req   = est_req_q;
  assign est_we    = est_we_q;
  assign est_addr  = est_addr_q;
  assign est_wdata = est_wdata_q;
  assign est_wmask = {2{64'hFFFF_FFFF_FFFF_FFFF}};

  assign run = busy && (&(~spec_req_q | spec_gnt)) && (&(~est_req_q | est_gnt));

  typedef enum logic [3:0] {
    S_IDLE     = 4'd0,
    S_HIGH_A   = 4'd1,
    S_HIGH_B   = 4'd2,
    S_LOW_A    = 4'd3,
    S_LOW_B    = 4'd4,
    S_WAIT     = 4'd5,
    S_WRITE    = 4'd6,
    S_INIT_END = 4'd7,
    S_LS       = 4'd8,
    S_LS_END   = 4'd9
  } chest_state_t;

  // Read tags, two cycles from completion to data
  typedef enum logic [2:0] {
    T_NONE   = 3'd0,
    T_HIGH_A = 3'd1,
    T_HIGH_B = 3'd2,
    T_LOW_A  = 3'd3,
    T_LOW_B  = 3'd4,
    T_PILOT  = 3'd5
  } tag_t;

  chest_state_t state;
  tag_t         tag;
  tag_t         tag_d1;
  tag_t         tag_d2;
  logic [6:0]   bin;
  logic [1:0]   part;
  logic [9:0]   ls_step;
  logic         low_ready;
  logic [1:0]   pilot_elem_d1;
  logic [1:0]   pilot_elem_d2;
  logic         pilot_last_d1;
  logic         pilot_last_d2;
  logic         pilot_first_d1;
  logic         pilot_first_d2;
  logic [9:0]   ls_next;
  logic [1:0]   next_elem;
  logic [6:0]   next_bin;

  assign ls_next   = ls_step + 10'd1;
  assign next_elem = ls_next[9:8];
  assign next_bin  = ls_next[7:1];

  // ----------------------------------------------------------------------
  // Initial estimate data, elements 2b (half 0) and 2b+1 (half 1)
  // ----------------------------------------------------------------------
  logic [1:0][63:0] high;
  logic [1:0][63:0] low;
  logic [1:0][63:0] low_next;
  logic [1:0][63:0] high_next;
  logic [1:0][63:0] interpolated;

  // Slot A (word 4m+1) serves elements with sel = 0, slot B (4m+3) the others
  always_comb begin
    low_next  = low;
    high_next = high;
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        if ((tag_d2 == T_LOW_A && !best_sel[2*b+h]) || (tag_d2 == T_LOW_B && best_sel[2*b+h])) begin
          low_next[b][32*h +: 32] = est_rdata[b][32*h +: 32];
        end
        if ((tag_d2 == T_HIGH_A && !best_sel[2*b+h]) || (tag_d2 == T_HIGH_B && best_sel[2*b+h])) begin
          high_next[b][32*h +: 32] = est_rdata[b][32*h +: 32];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        interpolated[b][32*h+16 +: 16] = lerp(low_next[b][32*h+16 +: 16], high[b][32*h+16 +: 16], part);
        interpolated[b][32*h +: 16]    = lerp(low_next[b][32*h +: 16], high[b][32*h +: 16], part);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Issue sequence
  // ----------------------------------------------------------------------
  logic cordic_done;
  logic cfo_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      busy        <= 1'b0;
      tag         <= T_NONE;
      bin         <= '0;
      part        <= '0;
      ls_step     <= '0;
      low_ready   <= 1'b0;
      init_done   <= 1'b0;
      spec_req_q  <= '0;
      spec_addr_q <= '0;
      est_req_q   <= '0;
      est_we_q    <= '0;
      est_addr_q  <= '0;
      est_wdata_q <= '0;
    end else begin
      init_done <= 1'b0;
      if (tag_d2 == T_LOW_B) begin
        low_ready <= 1'b1;
      end

      if (init_start) begin
        // Pilot 0 first, then m = 127 down to 0 so no estimate is overwritten unread
        state      <= S_HIGH_A;
        busy       <= 1'b1;
        tag        <= T_HIGH_A;
        bin        <= 7'd127;
        spec_req_q <= '0;
        est_req_q  <= 2'b11;
        est_we_q   <= 2'b00;
        est_addr_q <= {9'd1, 9'd1};
      end else if (ls_start) begin
        state       <= S_LS;
        busy        <= 1'b1;
        tag         <= T_PILOT;
        ls_step     <= '0;
        spec_req_q  <= 4'b0001;
        spec_addr_q <= '0;
        est_req_q   <= 2'b01;
        est_we_q    <= 2'b00;
        est_addr_q  <= '0;
      end else if (run) begin
        spec_req_q <= '0;
        est_req_q  <= '0;
        tag        <= T_NONE;
        case (state)
          S_HIGH_A: begin
            state      <= S_HIGH_B;
            tag        <= T_HIGH_B;
            est_req_q  <= 2'b11;
            est_addr_q <= {9'd3, 9'd3};
          end
          S_HIGH_B: begin
            state      <= S_LOW_A;
            tag        <= T_LOW_A;
            est_req_q  <= 2'b11;
            est_addr_q <= {2{bin, 2'd1}};
          end
          S_LOW_A: begin
            state      <= S_LOW_B;
            tag        <= T_LOW_B;
            low_ready  <= 1'b0;
            est_req_q  <= 2'b11;
            est_addr_q <= {2{bin, 2'd3}};
          end
          S_LOW_B: begin
            state <= S_WAIT;
            part  <= 2'd0;
          end
          S_WAIT: begin
            if (low_ready || tag_d2 == T_LOW_B) begin
              state       <= S_WRITE;
              est_req_q   <= 2'b11;
              est_we_q    <= 2'b11;
              est_addr_q  <= {2{bin, 2'd0}};
              est_wdata_q <= interpolated;
              part        <= 2'd1;
            end
          end
          S_WRITE: begin
            if (part == 2'd0) begin
              est_we_q <= 2'b00;
              if (bin == 7'd0) begin
                state <= S_INIT_END;
              end else begin
                state      <= S_LOW_A;
                tag        <= T_LOW_A;
                bin        <= bin - 7'd1;
                est_req_q  <= 2'b11;
                est_addr_q <= {2{bin - 7'd1, 2'd1}};
              end
            end else begin
              est_req_q   <= 2'b11;
              est_addr_q  <= {2{bin, part}};
              est_wdata_q <= interpolated;
              part        <= part + 2'd1;
            end
          end
          S_INIT_END: begin
            state     <= S_IDLE;
            busy      <= 1'b0;
            init_done <= 1'b1;
          end

          // Element-major pilot reads, one every other cycle
          S_LS: begin
            ls_step <= ls_step + 10'd1;
            if (ls_step == 10'd1023) begin
              state <= S_LS_END;
            end else if (ls_step[0]) begin
              tag                                 <= T_PILOT;
              spec_req_q[next_elem]               <= 1'b1;
              spec_addr_q[next_elem]              <= {next_bin, 2'd0};
              est_req_q[next_elem[1]]             <= 1'b1;
              est_addr_q[next_elem[1]]            <= {next_bin, 2'd0};
            end
          end
          S_LS_END: begin
            if (cfo_done) begin
              state <= S_IDLE;
              busy  <= 1'b0;
            end
          end
          default: begin
            busy  <= 1'b0;
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // The high pair moves down after the fourth write of a bin has been loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low  <= '0;
      high <= '0;
    end else begin
      low <= low_next;
      if (run && state == S_WRITE && part == 2'd0) begin
        high <= low_next;
      end else begin
        high <= high_next;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read return tags
  // ----------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_d1        <= T_NONE;
      tag_d2        <= T_NONE;
      pilot_elem_d1 <= '0;
      pilot_elem_d2 <= '0;
      pilot_last_d1 <= 1'b0;
      pilot_last_d2 <= 1'b0;
      pilot_first_d1 <= 1'b0;
      pilot_first_d2 <= 1'b0;
    end else begin
      tag_d1        <= run ? tag : T_NONE;
      tag_d2        <= tag_d1;
      pilot_elem_d1 <= ls_step[9:8];
      pilot_elem_d2 <= pilot_elem_d1;
      pilot_last_d1 <= ls_step[7:1] == 7'd127;
      pilot_last_d2 <= pilot_last_d1;
      pilot_first_d1 <= ls_step[7:1] == 7'd0;
      pilot_first_d2 <= pilot_first_d1;
    end
  end

  // ----------------------------------------------------------------------
  // Pilot correlation, two multipliers over two cycles per pilot
  // ----------------------------------------------------------------------
  logic                pilot_fire;
  logic [1:0]          pilot;
  logic [63:0]         spec_word;
  logic [63:0]         est_word;
  logic [31:0]         y;
  logic [31:0]         h;
  logic [31:0]         l_value;

  logic signed [15:0]  op_l1;
  logic signed [15:0]  op_l2;
  logic signed [15:0]  op_h1;
  logic signed [15:0]  op_h2;
  logic                op_real;
  logic                op_imag;
  logic                op_last;
  logic [1:0]          op_elem;
  logic signed [31:0]  product1;
  logic signed [31:0]  product2;
  logic                product_real;
  logic                product_imag;
  logic                product_last;
  logic signed [32:0]  pair_sum;
  logic                pair_real;
  logic                pair_imag;
  logic                pair_first;
  logic                pair_last;
  logic signed [39:0]  c0_real;
  logic signed [39:0]  c0_imag;
  logic signed [39:0]  accumulate_in;
  logic signed [39:0]  accumulate_sum;
  logic                element_ready;
  logic [1:0]          element_index;
  logic                op_first;
  logic                product_first;
  logic [1:0]          product_elem;
  logic [1:0]          pair_elem;

  logic                cfo_phase;
  logic [2:0]          cfo_count;

  assign pilot_fire = tag_d2 == T_PILOT;
  assign spec_word  = spec_rdata[pilot_elem_d2];
  assign est_word   = est_rdata[pilot_elem_d2[1]];
  assign y          = slot ? spec_word[63:32] : spec_word[31:0];
  assign h          = pilot_elem_d2[0] ? est_word[63:32] : est_word[31:0];
  assign l_value    = ls_value(y, pilot);

  orx_pilot_rom u_pilot (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(ls_start || (pilot_fire && pilot_last_d2)),
    .advance(pilot_fire),
    .pilot  (pilot)
  );

  // CFO products reuse the first multiplier once the four angles are in
  logic signed [15:0] cfo_phi;

  assign cfo_phi = phi[cfo_count[1:0]];

  assign accumulate_in  = pair_first ? 40'sd0 : (pair_real ? c0_real : c0_imag);
  assign accumulate_sum = accumulate_in + 40'(pair_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_l1         <= '0;
      op_l2         <= '0;
      op_h1         <= '0;
      op_h2         <= '0;
      op_real       <= 1'b0;
      op_imag       <= 1'b0;
      op_last       <= 1'b0;
      op_first      <= 1'b0;
      op_elem       <= '0;
      product1      <= '0;
      product2      <= '0;
      product_real  <= 1'b0;
      product_imag  <= 1'b0;
      product_last  <= 1'b0;
      product_first <= 1'b0;
      product_elem  <= '0;
      pair_elem     <= '0;
      pair_sum      <= '0;
      pair_real     <= 1'b0;
      pair_imag     <= 1'b0;
      pair_first    <= 1'b0;
      pair_last     <= 1'b0;
      c0_real       <= '0;
      c0_imag       <= '0;
      element_ready <= 1'b0;
      element_index <= '0;
    end else begin
      // L.H = Lr Hr + Li Hi, then L.conj(H) imag = Li Hr - Lr Hi after a swap
      op_real <= 1'b0;
      op_imag <= op_real;
      if (pilot_fire) begin
        op_l1    <= signed'(l_value[31:16]);
        op_l2    <= signed'(l_value[15:0]);
        op_h1    <= signed'(h[31:16]);
        op_h2    <= signed'(h[15:0]);
        op_real  <= 1'b1;
        op_last  <= pilot_last_d2;
        op_first <= pilot_first_d2;
        op_elem  <= pilot_elem_d2;
      end else if (op_real) begin
        op_l1 <= op_l2;
        op_l2 <= op_l1;
      end else if (cfo_phase) begin
        op_l1 <= cfo_phi;
        op_h1 <= 16'sd6523;
      end

      product1      <= mul16(op_l1, op_h1);
      product2      <= mul16(op_l2, op_h2);
      product_real  <= op_real;
      product_imag  <= op_imag;
      product_last  <= op_last;
      product_first <= op_first;
      product_elem  <= op_elem;

      pair_real  <= product_real;
      pair_imag  <= product_imag;
      pair_first <= product_first;
      pair_last  <= product_last;
      pair_elem  <= product_elem;
      if (product_real) begin
        pair_sum <= 33'(product1) + 33'(product2);
      end else begin
        pair_sum <= 33'(product1) - 33'(product2);
      end

      element_ready <= 1'b0;
      if (pair_real) begin
        c0_real <= accumulate_sum;
      end
      if (pair_imag) begin
        c0_imag <= accumulate_sum;
        if (pair_last) begin
          element_ready <= 1'b1;
          element_index <= pair_elem;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Angle per element, then the CFO update of all four
  // ----------------------------------------------------------------------
  logic [15:0] angle;
  logic [1:0]  cordic_elem;
  logic        cordic_busy;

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

  logic signed [31:0] cfo_product;
  logic signed [31:0] cfo_value;

  assign cfo_product = product1;
  assign cfo_value   = first_block ? cfo_product >>> 6
                                   : signed'(cfo[cfo_count[1:0] - 2'd2]) + (cfo_product >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi         <= '0;
      cfo         <= '0;
      cordic_elem <= '0;
      cfo_phase   <= 1'b0;
      cfo_count   <= '0;
      cfo_done    <= 1'b0;
      ls_done     <= 1'b0;
    end else begin
      cfo_done <= 1'b0;
      ls_done  <= 1'b0;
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

      // Operand load at count n, product at n+1, update of element n-2 at n+2
      if (cfo_phase) begin
        cfo_count <= cfo_count + 3'd1;
        if (cfo_count >= 3'd2) begin
          cfo[cfo_count[1:0] - 2'd2] <= cfo_value;
        end
        if (cfo_count == 3'd5) begin
          cfo_phase <= 1'b0;
          cfo_done  <= 1'b1;
          ls_done   <= 1'b1;
        end
      end
    end
  end

endmodule
