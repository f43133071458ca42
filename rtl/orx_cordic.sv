// ----------------------------------------------------------------------
// orx_cordic.sv  Sequential vectoring CORDIC, 16-bit angle
// ----------------------------------------------------------------------
module orx_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [39:0] x,
  input  logic signed [39:0] y,
  output logic               busy,
  output logic               done,
  output logic [15:0]        angle,
  output logic [4:0]         scale
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    NORMALIZE = 2'd1,
    FOLD      = 2'd2,
    ROTATE    = 2'd3
  } cordic_state_t;

  cordic_state_t      state;
  logic signed [39:0] x_q;
  logic signed [39:0] y_q;
  logic               x_exact;
  logic               y_exact;
  logic [3:0]         step;
  logic [4:0]         shifts;
  logic [15:0]        table_angle;

  // atan(2^-i) in 2^16 per turn
  always_comb begin
    case (step)
      4'd0:    table_angle = 16'd8192;
      4'd1:    table_angle = 16'd4836;
      4'd2:    table_angle = 16'd2555;
      4'd3:    table_angle = 16'd1297;
      4'd4:    table_angle = 16'd651;
      4'd5:    table_angle = 16'd326;
      4'd6:    table_angle = 16'd163;
      4'd7:    table_angle = 16'd81;
      4'd8:    table_angle = 16'd41;
      4'd9:    table_angle = 16'd20;
      4'd10:   table_angle = 16'd10;
      4'd11:   table_angle = 16'd5;
      4'd12:   table_angle = 16'd3;
      default: table_angle = 16'd1;
    endcase
  end

  // The shift count follows the input magnitude, max(|x|, |y|) >= 2^(20+j)
  // after j floor shifts. A negative value of -2^(20+j) still counts, so the
  // shifted-out bits are tracked as well.
  function automatic logic too_wide(input logic signed [39:0] value, input logic exact);
    if (value[39]) begin
      return value[39:20] != '1 || (value[19:0] == '0 && exact);
    end
    return value[39:20] != '0;
  endfunction

  // Normalized parts stay below 2^20, and 2^22 after the rotations
  logic signed [22:0] x_n;
  logic signed [22:0] y_n;
  logic signed [22:0] x_shift;
  logic signed [22:0] y_shift;

  assign x_n     = x_q[22:0];
  assign y_n     = y_q[22:0];
  assign x_shift = x_n >>> step;
  assign y_shift = y_n >>> step;

  // A negative y is rotated up, any other down
  logic negative_y;

  assign negative_y = y_n[22];

  // Input scale, max(0, bitlen(max(|x|, |y|)) - 15)
  // After j > 0 normalization shifts the input had exactly 20 + j bits,
  // otherwise the unshifted pair below 2^20 is decoded.
  function automatic logic [19:0] magnitude(input logic signed [22:0] value);
    return value[22] ? 20'(-value) : value[19:0];
  endfunction

  logic [19:0] low_bits;
  logic [4:0]  low_scale;

  assign low_bits  = magnitude(x_n) | magnitude(y_n);
  assign low_scale = low_bits[19] ? 5'd5 :
                     low_bits[18] ? 5'd4 :
                     low_bits[17] ? 5'd3 :
                     low_bits[16] ? 5'd2 :
                     low_bits[15] ? 5'd1 : 5'd0;

  // Each rotation takes two cycles: the shifted parts and the direction are
  // registered in the first, the adds use them in the second (run 23a: the
  // shift by step, the 23-bit add and the state select in one cycle were the
  // worst path after the tree, -0.814 ns, 8.1 ns from the clock pin).
  logic               second_half;
  logic signed [22:0] x_shift_q;
  logic signed [22:0] y_shift_q;
  logic               negative_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      x_q     <= '0;
      y_q     <= '0;
      x_exact <= 1'b0;
      y_exact <= 1'b0;
      step    <= '0;
      shifts  <= '0;
      angle   <= '0;
      scale   <= '0;
      busy    <= 1'b0;
      done    <= 1'b0;
      second_half <= 1'b0;
      x_shift_q   <= '0;
      y_shift_q   <= '0;
      negative_q  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            x_q     <= x;
            y_q     <= y;
            x_exact <= 1'b1;
            y_exact <= 1'b1;
            shifts  <= '0;
            busy    <= 1'b1;
            state   <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          if (too_wide(x_q, x_exact) || too_wide(y_q, y_exact)) begin
            x_q     <= x_q >>> 1;
            y_q     <= y_q >>> 1;
            x_exact <= x_exact && !x_q[0];
            y_exact <= y_exact && !y_q[0];
            shifts  <= shifts + 5'd1;
          end else begin
            state <= FOLD;
          end
        end

        // A zero vector only stays zero through the normalization
        FOLD: begin
          step        <= '0;
          angle       <= '0;
          second_half <= 1'b0;
          scale       <= shifts != '0 ? shifts + 5'd5 : low_scale;
          state       <= ROTATE;
          if (x_n == '0 && y_n == '0) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end else if (x_n[22]) begin
            x_q[22:0] <= -x_n;
            y_q[22:0] <= -y_n;
            angle     <= 16'h8000;
          end
        end

        default: begin
          second_half <= !second_half;
          if (!second_half) begin
            x_shift_q  <= x_shift;
            y_shift_q  <= y_shift;
            negative_q <= negative_y;
          end else begin
            x_q[22:0] <= x_n + (y_shift_q ^ {23{negative_q}}) + 23'(negative_q);
            y_q[22:0] <= y_n + (x_shift_q ^ {23{!negative_q}}) + 23'(!negative_q);
            angle     <= angle + (table_angle ^ {16{negative_q}}) + 16'(negative_q);
            step <= step + 4'd1;
            if (step == 4'd13) begin
              state <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
