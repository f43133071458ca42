// ----------------------------------------------------------------------
// orx_ring.sv  Register ring with settings and status capture
// ----------------------------------------------------------------------
module orx_ring
  import orx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ring_in,
  input  logic                     ring_update,
  output logic                     ring_out,

  input  logic [STATUS_BITS-1:0]   status,
  output logic [SETTINGS_BITS-1:0] held,
  output logic                     update_toggle,
  output logic                     bist_toggle
);

  localparam int BIST_BIT = 28;

  logic [RING_BITS-1:0]     sr;
  logic [STATUS_BITS-1:0]   status_sync;
  logic [SETTINGS_BITS-1:0] held_next;

  // Status into the ring clock
  orx_sync #(
    .STAGES (2),
    .WIDTH  (STATUS_BITS)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status),
    .q     (status_sync)
  );

  // The start command is a pulse and never held
  always_comb begin
    held_next           = sr[SETTINGS_BITS-1:0];
    held_next[BIST_BIT] = 1'b0;
  end

  // Shift and update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr            <= '0;
      held          <= SETTINGS_DEFAULT;
      update_toggle <= 1'b0;
      bist_toggle   <= 1'b0;
    end else if (ring_update) begin
      held          <= held_next;
      update_toggle <= ~update_toggle;
      bist_toggle   <= bist_toggle ^ sr[BIST_BIT];
      sr            <= {status_sync, held_next};
    end else begin
      sr <= {ring_in, sr[RING_BITS-1:1]};
    end
  end

  assign ring_out = sr[0];

endmodule
