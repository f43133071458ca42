// ----------------------------------------------------------------------
// orx_pilot_rom.sv  Pilot sequence generator, one pilot per advance
// ----------------------------------------------------------------------
module orx_pilot_rom (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  output logic [1:0] pilot
);

  logic [8:0] state;
  logic       bit_re;
  logic       bit_im;

  // Two LFSR bits per pilot, bit 1 set means a negative real part
  assign bit_re = state[8] ^ state[4];
  assign bit_im = state[7] ^ state[3];
  assign pilot  = {bit_re, bit_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 9'h1FF;
    end else if (restart) begin
      state <= 9'h1FF;
    end else if (advance) begin
      state <= {state[6:0], bit_re, bit_im};
    end
  end

endmodule
