// ----------------------------------------------------------------------
// orx_reciprocal.sv  Restoring division of 2^31 by a 16-bit divisor
// ----------------------------------------------------------------------
module orx_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [31:0] quotient
);

  logic [15:0] remainder;
  logic [15:0] divisor_q;
  logic [4:0]  count;
  logic        first;
  logic [16:0] trial;
  logic [16:0] difference;

  // The dividend has a single one at bit 31, fed in on the first step
  assign trial      = {remainder, first};
  assign difference = trial - {1'b0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      quotient  <= '0;
      remainder <= '0;
      divisor_q <= '0;
      count     <= '0;
      first     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        remainder <= '0;
        divisor_q <= divisor;
        count     <= 5'd31;
        first     <= 1'b1;
      end else if (busy) begin
        first <= 1'b0;
        if (!difference[16]) begin
          remainder <= difference[15:0];
          quotient  <= {quotient[30:0], 1'b1};
        end else begin
          remainder <= trial[15:0];
          quotient  <= {quotient[30:0], 1'b0};
        end
        count <= count - 5'd1;
        if (count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
