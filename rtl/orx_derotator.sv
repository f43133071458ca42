// ----------------------------------------------------------------------
// orx_derotator.sv  Phase derotation of resampled outputs
// ----------------------------------------------------------------------
module orx_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early,
  input  logic               first,
  input  logic signed [15:0] y,
  input  logic [31:0]        phase,
  output logic               phase_step,
  output logic               mul_load,
  output logic [63:0]        mul_operands,
  input  logic [31:0]        mul_product,
  output logic               out_valid,
  output logic [31:0]        z
);

  // ----------------------------------------------------------------------
  // Twiddle
  // ----------------------------------------------------------------------
  // p = ((th + 2^22) >> 23) mod 512, cosine looked up one cycle before the
  // I value arrives, sine with it
  logic [8:0]         angle;
  logic               look;
  logic               second;
  logic signed [15:0] table_value;
  logic signed [15:0] unused_sine;
  logic signed [15:0] cos_held;
  logic signed [15:0] sin_held;
  logic signed [15:0] y_re;

  assign phase_step = early;

  orx_sincos u_sincos (
    .angle  (first ? angle + 9'd384 : angle),
    .cosine (table_value),
    .sine   (unused_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= 9'd0;
      look <= 1'b0;
      second <= 1'b0;
      cos_held <= 16'sd0;
      sin_held <= 16'sd0;
      y_re <= 16'sd0;
    end else begin
      if (early) begin
        angle <= phase[31:23] + 9'(phase[22]);
      end
      look <= early;
      second <= first;
      if (look) begin
        cos_held <= table_value;
      end
      if (first) begin
        sin_held <= table_value;
        y_re <= y;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Complex multiply
  // ----------------------------------------------------------------------
  // The shared multiplier returns (yr C + yi S) two cycles after the load
  // and (yi C - yr S) one cycle later.
  logic [2:0]         valid;
  logic signed [15:0] z_re;

  assign mul_load = second;
  assign mul_operands = {y_re, cos_held, y, sin_held};

  function automatic logic signed [15:0] scale_sat(input logic signed [31:0] value);
    logic signed [16:0] scaled;
    scaled = value[31:15];
    if (scaled > 17'sd32767) begin
      scale_sat = 16'sd32767;
    end else if (scaled < -17'sd32768) begin
      scale_sat = -16'sd32768;
    end else begin
      scale_sat = 16'(scaled);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'd0;
      z_re <= 16'sd0;
    end else begin
      valid <= {valid[1:0], second};
      if (valid[1]) begin
        z_re <= scale_sat(mul_product);
      end
    end
  end

  assign out_valid = valid[2];
  assign z = {z_re, scale_sat(mul_product)};

endmodule
