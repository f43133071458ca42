// ----------------------------------------------------------------------
// orx_fft.sv  In-place 512-point radix-2 FFT engine
// ----------------------------------------------------------------------
module orx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        slot,
  input  logic        abort,
  input  logic        read_b_allowed,
  input  logic        share_load,
  input  logic [63:0] share_operands,
  output logic [31:0] share_product,
  output logic        busy,
  output logic        done,
  output logic        req,
  output logic        we,
  output logic [8:0]  addr,
  output logic [63:0] wdata,
  output logic [63:0] wmask,
  input  logic        gnt,
  input  logic        rvalid,
  input  logic [63:0] rdata
);

  // ----------------------------------------------------------------------
  // Slot sequencer
  // ----------------------------------------------------------------------
  // Each butterfly period is four slots: read b, read a, then write a' and
  // b' of the previous butterfly. Count 1024..1030 ends a stage.
  localparam logic [10:0] STAGE_END = 11'd1030;

  logic        running;
  logic        stopping;
  logic        draining;
  logic [3:0]  stage;
  logic [10:0] count;
  logic [8:0]  butterfly;
  logic [1:0]  phase;
  logic        read_slot;
  logic        write_slot;
  logic        stop_now;
  logic        advance;
  logic        result_full;

  assign butterfly = count[10:2];
  assign phase = count[1:0];
  assign stop_now = stopping && (phase == 2'd0);
  assign read_slot = running && !phase[1] && (butterfly < 9'd256) && !draining && !stop_now;
  assign write_slot = running && phase[1] && (butterfly != 9'd0) && (butterfly <= 9'd256);
  assign req = (read_slot && (phase[0] || read_b_allowed)) || (write_slot && result_full);
  assign we = phase[1];
  assign advance = running && ((!read_slot && !write_slot) || (req && gnt));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      draining <= 1'b0;
      stage <= 4'd0;
      count <= 11'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        stopping <= 1'b0;
        draining <= 1'b0;
        stage <= 4'd0;
        count <= 11'd0;
      end else if (running) begin
        if (abort) begin
          stopping <= 1'b1;
        end
        if (stop_now && butterfly <= 9'd256) begin
          draining <= 1'b1;
        end
        if (advance) begin
          if ((draining || stop_now) && phase == 2'd3) begin
            running <= 1'b0;
          end else if (count == STAGE_END) begin
            count <= 11'd0;
            stage <= stage + 4'd1;
            if (stopping || stage == 4'd8) begin
              running <= 1'b0;
              done <= !stopping;
            end
          end else begin
            count <= count + 11'd1;
          end
        end
      end
    end
  end

  assign busy = running;

  // ----------------------------------------------------------------------
  // Addresses and twiddle index
  // ----------------------------------------------------------------------
  // Butterfly n of stage s takes a = n with a zero inserted at bit s, b = a + 2^s
  function automatic logic [8:0] spread(input logic [7:0] index, input logic [3:0] bit_pos);
    logic [8:0] below;
    below = (9'd1 << bit_pos) - 9'd1;
    spread = ({1'b0, index} & below) | ({index, 1'b0} & ~((below << 1) | 9'd1));
  endfunction

  logic [7:0] read_index;
  logic [7:0] write_index;
  logic [8:0] read_a;
  logic [8:0] write_a;
  logic [8:0] span;
  logic [7:0] twiddle;
  logic [8:0] angle;

  assign read_index = butterfly[7:0];
  assign write_index = butterfly[7:0] - 8'd1;
  assign read_a = spread(read_index, stage);
  assign write_a = spread(write_index, stage);
  assign span = 9'd1 << stage;

  always_comb begin
    case (phase)
      2'd0:    addr = read_a | span;
      2'd1:    addr = read_a;
      2'd2:    addr = write_a;
      default: addr = write_a | span;
    endcase
  end

  // k = j * 256 / 2^s with j the low s bits of n
  assign twiddle = 8'((read_index & 8'(span - 9'd1)) << (4'd8 - stage));

  // Cosine in the read-b slot, sine (angle - 128) in the read-a slot
  assign angle = phase[0] ? {1'b0, twiddle} + 9'd384 : {1'b0, twiddle};

  logic signed [15:0] table_value;
  logic signed [15:0] unused_sine;

  orx_sincos u_sincos (
    .angle  (angle),
    .cosine (table_value),
    .sine   (unused_sine)
  );

  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_cos <= 16'sd0;
      twiddle_sin <= 16'sd0;
    end else if (read_slot) begin
      if (phase[0]) begin
        twiddle_sin <= table_value;
      end else begin
        twiddle_cos <= table_value;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------
  logic [31:0] read_word;
  logic        expect_b;
  logic        b_arrives;
  logic        a_arrives;

  assign read_word = slot ? rdata[63:32] : rdata[31:0];
  assign b_arrives = rvalid && expect_b;
  assign a_arrives = rvalid && !expect_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_b <= 1'b1;
    end else if (start && !running) begin
      expect_b <= 1'b1;
    end else if (rvalid) begin
      expect_b <= !expect_b;
    end
  end

  // ----------------------------------------------------------------------
  // Complex multiply
  // ----------------------------------------------------------------------
  // One product pair per cycle: (br C + bi S) then (bi C - br S) after the
  // operands swap and S changes sign. The derotator loads its own operands
  // in the cycles that the butterflies leave free, so the two loads are
  // always at least two cycles apart.
  logic signed [15:0] mul_x1;
  logic signed [15:0] mul_y1;
  logic signed [15:0] mul_x2;
  logic signed [15:0] mul_y2;
  logic signed [30:0] product_1;
  logic signed [30:0] product_2;
  logic signed [31:0] product;
  logic [2:0]         mac_state;
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im_held;
  logic signed [16:0] rotated_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_x1 <= 16'sd0;
      mul_y1 <= 16'sd0;
      mul_x2 <= 16'sd0;
      mul_y2 <= 16'sd0;
      product_1 <= 31'sd0;
      product_2 <= 31'sd0;
    end else begin
      if (b_arrives) begin
        mul_x1 <= read_word[31:16];
        mul_y1 <= twiddle_cos;
        mul_x2 <= read_word[15:0];
        mul_y2 <= twiddle_sin;
      end else if (share_load) begin
        mul_x1 <= share_operands[63:48];
        mul_y1 <= share_operands[47:32];
        mul_x2 <= share_operands[31:16];
        mul_y2 <= share_operands[15:0];
      end else begin
        mul_x1 <= mul_x2;
        mul_x2 <= mul_x1;
        mul_y2 <= -mul_y2;
      end
      product_1 <= mul_x1 * mul_y1;
      product_2 <= mul_x2 * mul_y2;
    end
  end

  // Products are registered alone; the sum belongs to the next stage, on a
  // kept adder (run 34 after the tree: product_2 to result_a -0.58 ns through
  // the rippled sum and the butterfly add)
  orx_adder #(.WIDTH(32)) u_product_add (
    .a       (32'(product_1)),
    .b       (32'(product_2)),
    .carry_in(1'b0),
    .sum     (product)
  );
  assign share_product = product;

  // ----------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------
  // mac_state: 1 operands for tr, 2 product holds tr, 3 product holds ti,
  // 4 both held and waiting for the result registers.
  logic [31:0] a_word;
  logic        a_held;
  logic        sum_now;
  logic [31:0] result_a;
  logic [31:0] result_b;

  assign rotated_im = (mac_state == 3'd3) ? product[31:15] : rotated_im_held;
  assign sum_now = (mac_state == 3'd3 || mac_state == 3'd4) && a_held && !result_full;

  function automatic logic signed [15:0] half_sat(input logic signed [17:0] value);
    logic signed [16:0] halved;
    halved = 17'(value >>> 1);
    if (halved > 17'sd32767) begin
      half_sat = 16'sd32767;
    end else if (halved < -17'sd32768) begin
      half_sat = -16'sd32768;
    end else begin
      half_sat = 16'(halved);
    end
  endfunction

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic [17:0]        sum_im;
  logic [17:0]        diff_im;

  assign a_re = a_word[31:16];
  assign a_im = a_word[15:0];

  // The imaginary part follows the product sum in the same cycle, so its
  // sum and difference are kept adders too (run 36 after the tree: product_1
  // to result_a -0.495 ns, 4 ns of it in the rippled butterfly add)
  orx_adder #(.WIDTH(18)) u_sum_im_add (
    .a       (18'(a_im)),
    .b       (18'(rotated_im)),
    .carry_in(1'b0),
    .sum     (sum_im)
  );

  orx_adder #(.WIDTH(18)) u_diff_im_add (
    .a       (18'(a_im)),
    .b       (~18'(rotated_im)),
    .carry_in(1'b1),
    .sum     (diff_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_state <= 3'd0;
      rotated_re <= 17'sd0;
      rotated_im_held <= 17'sd0;
      a_word <= 32'd0;
      a_held <= 1'b0;
      result_full <= 1'b0;
      result_a <= 32'd0;
      result_b <= 32'd0;
    end else begin
      if (b_arrives) begin
        mac_state <= 3'd1;
      end else if (sum_now) begin
        mac_state <= 3'd0;
      end else if (mac_state != 3'd0 && mac_state != 3'd4) begin
        mac_state <= mac_state + 3'd1;
      end
      if (mac_state == 3'd2) begin
        rotated_re <= product[31:15];
      end
      if (mac_state == 3'd3) begin
        rotated_im_held <= product[31:15];
      end

      if (a_arrives) begin
        a_word <= read_word;
        a_held <= 1'b1;
      end else if (sum_now) begin
        a_held <= 1'b0;
      end

      if (sum_now) begin
        result_full <= 1'b1;
        result_a <= {half_sat(18'(a_re) + 18'(rotated_re)), half_sat(sum_im)};
        result_b <= {half_sat(18'(a_re) - 18'(rotated_re)), half_sat(diff_im)};
      end else if (write_slot && phase[0] && gnt) begin
        result_full <= 1'b0;
      end

      if (start && !running) begin
        mac_state <= 3'd0;
        a_held <= 1'b0;
        result_full <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write port
  // ----------------------------------------------------------------------
  logic [31:0] write_word;

  assign write_word = phase[0] ? result_b : result_a;
  assign wdata = {write_word, write_word};
  assign wmask = slot ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
