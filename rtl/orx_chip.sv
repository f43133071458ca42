// ----------------------------------------------------------------------
// orx_chip.sv  Chip level: pad ring around the receiver core
// ----------------------------------------------------------------------
module orx_chip #(
  parameter int FFT_LANES = 2
) (
  input  wire         core_clk,
  input  wire         rst_core_n,
  input  wire         rst_smp_n,
  input  wire         rst_ring_n,
  input  wire         smp_clk,
  input  wire         smp_valid,
  input  wire         smp_sop,
  input  wire  [1:0]  smp_elem,
  input  wire         smp_q,
  input  wire  [15:0] smp_data,
  input  wire         ring_clk,
  input  wire         ring_in,
  input  wire         ring_update,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [7:0]  scan_in,
  output wire         bist_done,
  output wire         bist_fail,
  output wire         out_clk,
  output wire         out_valid,
  output wire         out_start,
  output wire  [15:0] out_data,
  output wire         ring_out,
  output wire  [3:0]  scan_out
);

  // Core side of the signal pads
  logic        core_clk_core;
  logic        rst_core_n_core;
  logic        rst_smp_n_core;
  logic        rst_ring_n_core;
  logic        smp_clk_core;
  logic        smp_valid_core;
  logic        smp_sop_core;
  logic [1:0]  smp_elem_core;
  logic        smp_q_core;
  logic [15:0] smp_data_core;
  logic        ring_clk_core;
  logic        ring_in_core;
  logic        ring_update_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [7:0]  scan_in_core;
  logic        bist_done_core;
  logic        bist_fail_core;
  logic        out_clk_core;
  logic        out_valid_core;
  logic        out_start_core;
  logic [15:0] out_data_core;
  logic        ring_out_core;
  logic [3:0]  scan_out_core;

  // ----------------------------------------------------------------------
  // Signal pads
  // ----------------------------------------------------------------------
  // North
  sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn pad_rst_core_n (.pad(rst_core_n), .p2c(rst_core_n_core));
  sg13g2_IOPadIn pad_rst_smp_n (.pad(rst_smp_n), .p2c(rst_smp_n_core));
  sg13g2_IOPadIn pad_rst_ring_n (.pad(rst_ring_n), .p2c(rst_ring_n_core));

  // North outputs
  sg13g2_IOPadOut16mA pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut16mA pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

  // East
  sg13g2_IOPadOut30mA pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
  sg13g2_IOPadOut16mA pad_out_start (.pad(out_start), .c2p(out_start_core));
  sg13g2_IOPadOut16mA pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_core[0]));
  sg13g2_IOPadOut16mA pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_core[1]));
  sg13g2_IOPadOut16mA pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_core[2]));
  sg13g2_IOPadOut16mA pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_core[3]));
  sg13g2_IOPadOut16mA pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_core[4]));
  sg13g2_IOPadOut16mA pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_core[5]));
  sg13g2_IOPadOut16mA pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_core[6]));
  sg13g2_IOPadOut16mA pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_core[7]));
  sg13g2_IOPadOut16mA pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_core[8]));
  sg13g2_IOPadOut16mA pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_core[9]));
  sg13g2_IOPadOut16mA pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_core[10]));
  sg13g2_IOPadOut16mA pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_core[11]));
  sg13g2_IOPadOut16mA pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_core[12]));
  sg13g2_IOPadOut16mA pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_core[13]));
  sg13g2_IOPadOut16mA pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_core[14]));
  sg13g2_IOPadOut16mA pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_core[15]));

  // South inputs
  sg13g2_IOPadIn pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
  sg13g2_IOPadIn pad_ring_update (.pad(ring_update), .p2c(ring_update_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_core[4]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_core[5]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_6 (.pad(scan_in[6]), .p2c(scan_in_core[6]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_7 (.pad(scan_in[7]), .p2c(scan_in_core[7]));

  // South outputs
  sg13g2_IOPadOut16mA pad_ring_out (.pad(ring_out), .c2p(ring_out_core));
  sg13g2_IOPadOut16mA pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));

  // West
  sg13g2_IOPadIn pad_smp_clk (.pad(smp_clk), .p2c(smp_clk_core));
  sg13g2_IOPadIn pad_smp_valid (.pad(smp_valid), .p2c(smp_valid_core));
  sg13g2_IOPadIn pad_smp_sop (.pad(smp_sop), .p2c(smp_sop_core));
  sg13g2_IOPadIn pad_smp_elem_0 (.pad(smp_elem[0]), .p2c(smp_elem_core[0]));
  sg13g2_IOPadIn pad_smp_elem_1 (.pad(smp_elem[1]), .p2c(smp_elem_core[1]));
  sg13g2_IOPadIn pad_smp_q (.pad(smp_q), .p2c(smp_q_core));
  sg13g2_IOPadIn pad_smp_data_0 (.pad(smp_data[0]), .p2c(smp_data_core[0]));
  sg13g2_IOPadIn pad_smp_data_1 (.pad(smp_data[1]), .p2c(smp_data_core[1]));
  sg13g2_IOPadIn pad_smp_data_2 (.pad(smp_data[2]), .p2c(smp_data_core[2]));
  sg13g2_IOPadIn pad_smp_data_3 (.pad(smp_data[3]), .p2c(smp_data_core[3]));
  sg13g2_IOPadIn pad_smp_data_4 (.pad(smp_data[4]), .p2c(smp_data_core[4]));
  sg13g2_IOPadIn pad_smp_data_5 (.pad(smp_data[5]), .p2c(smp_data_core[5]));
  sg13g2_IOPadIn pad_smp_data_6 (.pad(smp_data[6]), .p2c(smp_data_core[6]));
  sg13g2_IOPadIn pad_smp_data_7 (.pad(smp_data[7]), .p2c(smp_data_core[7]));
  sg13g2_IOPadIn pad_smp_data_8 (.pad(smp_data[8]), .p2c(smp_data_core[8]));
  sg13g2_IOPadIn pad_smp_data_9 (.pad(smp_data[9]), .p2c(smp_data_core[9]));
  sg13g2_IOPadIn pad_smp_data_10 (.pad(smp_data[10]), .p2c(smp_data_core[10]));
  sg13g2_IOPadIn pad_smp_data_11 (.pad(smp_data[11]), .p2c(smp_data_core[11]));
  sg13g2_IOPadIn pad_smp_data_12 (.pad(smp_data[12]), .p2c(smp_data_core[12]));
  sg13g2_IOPadIn pad_smp_data_13 (.pad(smp_data[13]), .p2c(smp_data_core[13]));
  sg13g2_IOPadIn pad_smp_data_14 (.pad(smp_data[14]), .p2c(smp_data_core[14]));
  sg13g2_IOPadIn pad_smp_data_15 (.pad(smp_data[15]), .p2c(smp_data_core[15]));

  // ----------------------------------------------------------------------
  // Supply pads
  // ----------------------------------------------------------------------
  // Supply pads have no signal pins, so keep stops synthesis from removing
  // them. Their rails are joined by the flow.
  (* keep *) sg13g2_IOPadVdd    pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd    pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss    pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss    pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd  pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd  pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss  pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss  pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadVdd    pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd    pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss    pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss    pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd  pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss  pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd    pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss    pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd  pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss  pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd    pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss    pad_vss_w0 ();

  // ----------------------------------------------------------------------
  // Core
  // ----------------------------------------------------------------------
  orx_core #(
    .FFT_LANES(FFT_LANES)
  ) u_core (
    .core_clk    (core_clk_core),
    .rst_core_n  (rst_core_n_core),
    .rst_smp_n   (rst_smp_n_core),
    .rst_ring_n  (rst_ring_n_core),
    .smp_clk     (smp_clk_core),
    .smp_valid   (smp_valid_core),
    .smp_sop     (smp_sop_core),
    .smp_elem    (smp_elem_core),
    .smp_q       (smp_q_core),
    .smp_data    (smp_data_core),
    .ring_clk    (ring_clk_core),
    .ring_in     (ring_in_core),
    .ring_update (ring_update_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core),
    .bist_done   (bist_done_core),
    .bist_fail   (bist_fail_core),
    .out_clk     (out_clk_core),
    .out_valid   (out_valid_core),
    .out_start   (out_start_core),
    .out_data    (out_data_core),
    .ring_out    (ring_out_core),
    .scan_out    (scan_out_core)
  );

endmodule
