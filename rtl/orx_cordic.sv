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
  output logic [15:0]        angle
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
  logic [39:0]        magnitude;
  logic [3:0]         step;

  logic signed [23:0] x_n;
  logic signed [23:0] y_n;
  logic signed [23:0] x_shift;
  logic signed [23:0] y_shift;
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

  // After normalization both parts stay within 22 bits
  assign x_n     = x_q[23:0];
  assign y_n     = y_q[23:0];
  assign x_shift = x_n >>> step;
  assign y_shift = y_n >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      x_q       <= '0;
      y_q       <= '0;
      magnitude <= '0;
      step      <= '0;
      angle     <= '0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            x_q       <= x;
            y_q       <= y;
            magnitude <= (x[39] ? -x : x) | (y[39] ? -y : y);
            angle     <= '0;
            busy      <= 1'b1;
            if (x == '0 && y == '0) begin
              busy <= 1'b0;
              done <= 1'b1;
            end else begin
              state <= NORMALIZE;
            end
          end
        end

        // Shift until max(|x|, |y|) fits 20 bits, counted on the original magnitudes
        NORMALIZE: begin
          if (magnitude[39:20] != '0) begin
            magnitude <= magnitude >> 1;
            x_q       <= x_q >>> 1;
            y_q       <= y_q >>> 1;
          end else begin
            state <= FOLD;
          end
        end

        FOLD: begin
          step  <= '0;
          state <= ROTATE;
          if (x_q[39]) begin
            x_q   <= -x_q;
            y_q   <= -y_q;
            angle <= 16'h8000;
          end
        end

        default: begin
          if (!y_n[23]) begin
            x_q   <= 40'(x_n + y_shift);
            y_q   <= 40'(y_n - x_shift);
            angle <= angle + table_angle;
          end else begin
            x_q   <= 40'(x_n - y_shift);
            y_q   <= 40'(y_n + x_shift);
            angle <= angle - table_angle;
          end
          step <= step + 4'd1;
          if (step == 4'd13) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
