// ----------------------------------------------------------------------
// orx_pkg.sv  Shared constants of the receiver
// ----------------------------------------------------------------------
package orx_pkg;

  // OFDM framing
  localparam int NFFT         = 512;
  localparam int CP_LEN       = 131;
  localparam int BLOCK_LEN    = 643;
  localparam int WINDOW_START = 123;
  localparam int PILOTS       = 128;
  localparam int ELEMENTS     = 4;
  localparam int DATA_WORDS   = 384;

  // Raw window
  localparam int WINDOW_BITS  = 10;

  // Fixed point
  localparam logic [31:0] RATIO_ONE = 32'h0040_0000;
  localparam logic [31:0] RATIO_LOW = 32'h003F_5C29;

  // Ring
  localparam int RING_BITS     = 96;
  localparam int SETTINGS_BITS = 40;
  localparam int STATUS_BITS   = 56;

  localparam logic [39:0] SETTINGS_DEFAULT = {8'd4, 3'd0, 1'b0, 3'd2, 8'd16, 13'd2048, 4'd15};

  // Element to lane map: element e runs on lane floor(e * lanes / 4)
  function automatic int lane_of(input int element, input int lanes);
    return (element * lanes) / ELEMENTS;
  endfunction

endpackage
