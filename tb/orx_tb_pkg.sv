// ----------------------------------------------------------------------
// orx_tb_pkg.sv  Constants and settings helpers of the chip testbench
// ----------------------------------------------------------------------
package orx_tb_pkg;

  // Packet framing
  localparam int BLOCK_SAMPLES   = 643;
  localparam int WORDS_PER_BLOCK = 384;
  localparam int ELEMENTS        = 4;

  // Host pacing, core cycles
  localparam int CANDIDATE_LIMIT  = 21000;
  localparam int BLOCK_LIMIT      = 24000;
  localparam int SEARCH_EXTRA     = 360;
  localparam int BIST_RUN_CYCLES  = 10265;
  localparam int BIST_IDLE_CYCLES = 10289;
  localparam int DRAIN_LINES      = 8;

  // Pass lengths of the workload run as the specification gives them
  localparam int WORKLOAD_CANDIDATE_CYCLES = 20703;
  localparam int WORKLOAD_BLOCK_CYCLES     = 22965;

  // Minimum reset lengths, ns
  localparam real CORE_RESET_NS = 160.0;
  localparam real SMP_RESET_NS  = 160.0;
  localparam real RING_RESET_NS = 400.0;

  // Settings fields
  localparam logic [39:0] SETTINGS_DEFAULT = {8'd4, 3'd0, 1'b0, 3'd2, 8'd16, 13'd2048, 4'd15};
  localparam int          BIST_BIT         = 28;

  function automatic int search_count(input logic [39:0] settings);
    return int'(settings[3:0]) + 1;
  endfunction

  function automatic int data_blocks(input logic [39:0] settings);
    return settings[39:32] == 8'd0 ? 256 : int'(settings[39:32]);
  endfunction

  // Status fields
  localparam int ST_BIST_DONE  = 0;
  localparam int ST_BIST_FAIL  = 1;
  localparam int ST_SEARCH     = 2;
  localparam int ST_BLOCK      = 3;
  localparam int ST_OVERRUN    = 4;
  localparam int ST_OVERFLOW   = 5;
  localparam int ST_SOP_ABORT  = 6;
  localparam int ST_DROPPED    = 7;

  function automatic int candidate_cycles(input logic [55:0] status);
    return int'(status[39:24]);
  endfunction

  function automatic int block_cycles(input logic [55:0] status);
    return int'(status[55:40]);
  endfunction

endpackage
