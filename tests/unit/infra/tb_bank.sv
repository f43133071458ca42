// ----------------------------------------------------------------------
// tb_bank.sv  SRAM bank arbiter and BIST port testbench
// ----------------------------------------------------------------------
`timescale 1ns/1ps

// ----------------------------------------------------------------------
// One bank configuration under random traffic and BIST hand-over
// ----------------------------------------------------------------------
module bank_check #(
  parameter int               USERS   = 3,
  parameter logic [USERS-1:0] WRITERS = '1,
  parameter int               SEED    = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  logic [USERS-1:0]       req;
  logic [USERS-1:0]       we;
  logic [USERS-1:0][8:0]  addr;
  logic [USERS-1:0][63:0] wdata;
  logic [USERS-1:0][63:0] wmask;
  logic [USERS-1:0]       gnt;
  logic [USERS-1:0]       rvalid;
  logic [63:0]            rdata;
  logic                   bist_mode;
  logic                   bist_ready;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [8:0]             bist_addr;
  logic [1:0]             bist_din;
  logic                   bist_rvalid;

  orx_bank #(
    .USERS   (USERS),
    .WRITERS (WRITERS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         (req),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .wmask       (wmask),
    .gnt         (gnt),
    .rvalid      (rvalid),
    .rdata       (rdata),
    .bist_mode   (bist_mode),
    .bist_ready  (bist_ready),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_rvalid (bist_rvalid)
  );

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) $display("ERROR %0.1f ns (USERS %0d): %s", $realtime, USERS, what);
  endtask

  // ----------------------------------------------------------------------
  // Enable rule around A_BIST_EN changes, sampled at every macro clock edge
  // ----------------------------------------------------------------------

  logic [2:0] history_en;
  logic [2:0] history_men;
  logic [2:0] history_bist_men;
  int         en_changes = 0;

  initial begin
    history_en       = '0;
    history_men      = '0;
    history_bist_men = '0;
  end

  always @(posedge clk) begin
    history_en       = {history_en[1:0], dut.u_sram.A_BIST_EN};
    history_men      = {history_men[1:0], dut.u_sram.A_MEN};
    history_bist_men = {history_bist_men[1:0], dut.u_sram.A_BIST_MEN};

    // Edge 1 is the first edge that sees the new A_BIST_EN
    if (rst_n === 1'b1 && history_en[2] !== history_en[1]) begin
      en_changes = en_changes + 1;
      assert (history_men === 3'b000 && history_bist_men === 3'b000)
      else fail($sformatf("memory enabled around an A_BIST_EN change: MEN %b BIST_MEN %b", history_men, history_bist_men));
    end
    assert (!(dut.u_sram.A_BIST_EN === 1'b1 && dut.u_sram.A_MEN === 1'b1))
    else fail("A_MEN set while A_BIST_EN is set");
    assert (!(dut.u_sram.A_BIST_EN === 1'b0 && dut.u_sram.A_BIST_MEN === 1'b1))
    else fail("A_BIST_MEN set while A_BIST_EN is clear");
  end

  // ----------------------------------------------------------------------
  // Reference memory and read return checks
  // ----------------------------------------------------------------------

  logic [63:0] model [0:511];
  int          pending_user [0:3];
  logic [63:0] pending_data [0:3];
  logic        pending_bist [0:3];
  int          reads_checked = 0;
  int          grants [0:USERS-1];
  int          bist_reads = 0;

  logic [8:0]  addr_of  [0:USERS-1];
  logic [63:0] wdata_of [0:USERS-1];
  logic [63:0] wmask_of [0:USERS-1];

  for (genvar i = 0; i < USERS; i++) begin : g_copy
    assign addr_of[i]  = addr[i];
    assign wdata_of[i] = wdata[i];
    assign wmask_of[i] = wmask[i];
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      pending_user[k] = -1;
      pending_bist[k] = 1'b0;
    end
    for (int i = 0; i < USERS; i++) grants[i] = 0;
  end

  always @(posedge clk) begin
    int winner;

    // Return of the read granted two edges ago
    if (rst_n !== 1'b1) begin
    end else if (pending_user[2] >= 0) begin
      if (rvalid !== (USERS'(1) << pending_user[2])) begin
        fail($sformatf("rvalid %b, expected user %0d", rvalid, pending_user[2]));
      end else if (rdata !== pending_data[2]) begin
        fail($sformatf("rdata %h, expected %h", rdata, pending_data[2]));
      end
      reads_checked = reads_checked + 1;
    end else if (rvalid !== '0) begin
      fail($sformatf("rvalid %b without a read", rvalid));
    end
    if (rst_n !== 1'b1) begin
    end else if (pending_bist[2]) begin
      if (bist_rvalid !== 1'b1) fail("bist_rvalid missing");
      else if (rdata !== pending_data[2]) fail($sformatf("BIST rdata %h, expected %h", rdata, pending_data[2]));
      bist_reads = bist_reads + 1;
    end else if (bist_rvalid !== 1'b0) begin
      fail("bist_rvalid without a BIST read");
    end

    for (int k = 3; k > 0; k--) begin
      pending_user[k] = pending_user[k-1];
      pending_data[k] = pending_data[k-1];
      pending_bist[k] = pending_bist[k-1];
    end
    pending_user[1] = -1;
    pending_bist[1] = 1'b0;

    // Fixed priority, combinational grant
    winner = -1;
    for (int i = USERS - 1; i >= 0; i--) begin
      if (req[i]) winner = i;
    end
    if (rst_n === 1'b1 && dut.open_q === 1'b1) begin
      if (gnt !== ((winner < 0) ? '0 : (USERS'(1) << winner))) begin
        fail($sformatf("gnt %b for req %b", gnt, req));
      end
    end else if (gnt !== '0) begin
      fail("grant while the bank is closed");
    end

    // Apply the granted access to the model
    if (winner >= 0 && gnt[winner] === 1'b1) begin
      grants[winner] = grants[winner] + 1;
      if (we[winner] && WRITERS[winner]) begin
        model[addr_of[winner]] = (model[addr_of[winner]] & ~wmask_of[winner]) | (wdata_of[winner] & wmask_of[winner]);
      end else begin
        pending_user[1] = winner;
        pending_data[1] = model[addr_of[winner]];
      end
    end

    // BIST port access as seen by the macro at this edge
    if (dut.u_sram.A_BIST_EN === 1'b1 && dut.u_sram.A_BIST_MEN === 1'b1) begin
      if (dut.u_sram.A_BIST_WEN === 1'b1) begin
        model[dut.u_sram.A_BIST_ADDR] = dut.u_sram.A_BIST_DIN;
      end else if (dut.u_sram.A_BIST_REN === 1'b1) begin
        pending_bist[1] = 1'b1;
        pending_data[1] = model[dut.u_sram.A_BIST_ADDR];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus, driven just after the rising edge like user registers
  // ----------------------------------------------------------------------

  logic traffic = 1'b0;
  logic [31:0] state = SEED;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic idle_users();
    req   = '0;
    we    = '0;
    addr  = '0;
    wdata = '0;
    wmask = '0;
  endtask

  task automatic random_users();
    for (int i = 0; i < USERS; i++) begin
      req[i]   = next_random() % 3 != 0;
      we[i]    = WRITERS[i] & next_random() % 2;
      addr[i]  = 9'(next_random() % 16);
      wdata[i] = {next_random(), next_random()};
      wmask[i] = next_random() % 2 ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      if (next_random() % 8 == 0) wmask[i] = {next_random(), next_random()};
    end
  endtask

  always @(posedge clk) begin
    #1;
    if (traffic) random_users();
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic bist_op(input logic write, input logic [8:0] address, input logic [63:0] data);
    @(posedge clk);
    #1;
    bist_men  = 1'b1;
    bist_wen  = write;
    bist_ren  = ~write;
    bist_addr = address;
    bist_din  = data[1:0];
    @(posedge clk);
    #1;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  int grants_before;
  int grants_total;

  initial begin
    done      = 1'b0;
    errors    = 0;
    bist_mode = 1'b0;
    bist_men  = 1'b0;
    bist_wen  = 1'b0;
    bist_ren  = 1'b0;
    bist_addr = '0;
    bist_din  = '0;
    idle_users();
    wait (rst_n === 1'b1);
    cycles(2);

    // Initialise the words in use through the highest priority writer
    for (int k = 0; k < 16; k++) begin
      @(posedge clk);
      #1;
      for (int i = 0; i < USERS; i++) begin
        if (WRITERS[i]) begin
          req[i]   = 1'b1;
          we[i]    = 1'b1;
          addr[i]  = 9'(k);
          wdata[i] = {32'(k), 32'(~k)};
          wmask[i] = '1;
          break;
        end
      end
    end
    @(posedge clk);
    #1;
    idle_users();
    cycles(3);

    // Random traffic: priority, read latency and data
    traffic = 1'b1;
    cycles(3000);
    for (int i = 0; i < USERS; i++) begin
      if (grants[i] == 0) fail($sformatf("user %0d never granted", i));
    end

    // BIST entry under traffic
    @(posedge clk);
    #1;
    bist_mode = 1'b1;
    wait (bist_ready === 1'b1);
    grants_before = 0;
    for (int i = 0; i < USERS; i++) grants_before = grants_before + grants[i];
    for (int k = 0; k < 8; k++) bist_op(1'b1, 9'(k + 2), {32'hB157_0000 | 32'(k), 32'h5A5A_0000 | 32'(k)});
    for (int k = 0; k < 8; k++) bist_op(1'b0, 9'(k + 2), '0);
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      #1;
      bist_men  = 1'b1;
      bist_ren  = 1'b1;
      bist_addr = 9'(k);
    end
    @(posedge clk);
    #1;
    bist_men = 1'b0;
    bist_ren = 1'b0;
    cycles(4);
    grants_total = 0;
    for (int i = 0; i < USERS; i++) grants_total = grants_total + grants[i];
    if (grants_total != grants_before) fail("users granted during BIST");

    // BIST exit under traffic
    @(posedge clk);
    #1;
    bist_mode = 1'b0;
    wait (bist_ready === 1'b0);
    cycles(500);
    traffic = 1'b0;
    #1;
    idle_users();
    cycles(4);

    // A second hand-over without traffic
    bist_mode = 1'b1;
    wait (bist_ready === 1'b1);
    bist_op(1'b0, 9'd3, '0);
    cycles(3);
    bist_mode = 1'b0;
    wait (bist_ready === 1'b0);
    cycles(4);

    if (en_changes != 4) fail($sformatf("%0d A_BIST_EN changes, expected 4", en_changes));
    if (bist_reads != 17) fail($sformatf("%0d BIST reads returned, expected 17", bist_reads));
    $display("bank USERS %0d WRITERS %b: %0d reads checked, %0d BIST reads, %0d A_BIST_EN changes, %0d errors",
             USERS, WRITERS, reads_checked, bist_reads, en_changes, errors);
    done = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------
// Top: estimate-like and spectrum-like banks
// ----------------------------------------------------------------------
module tb_bank;

  logic clk       = 1'b0;
  logic rst_raw_n = 1'b1;
  logic rst_n;

  always #4.237 clk = ~clk;

  initial #1 rst_raw_n = 1'b0;

  orx_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  logic done_est;
  logic done_spec;
  logic done_raw;
  int   errors_est;
  int   errors_spec;
  int   errors_raw;

  bank_check #(.USERS(3), .WRITERS(3'b111), .SEED(11)) u_est (
    .clk(clk), .rst_n(rst_n), .done(done_est), .errors(errors_est));
  bank_check #(.USERS(4), .WRITERS(4'b0001), .SEED(23)) u_spec (
    .clk(clk), .rst_n(rst_n), .done(done_spec), .errors(errors_spec));
  bank_check #(.USERS(2), .WRITERS(2'b01), .SEED(37)) u_raw (
    .clk(clk), .rst_n(rst_n), .done(done_raw), .errors(errors_raw));

  initial begin
    #(160.0);
    rst_raw_n = 1'b1;
    wait (done_est && done_spec && done_raw);
    if (errors_est + errors_spec + errors_raw == 0) $display("TEST PASS tb_bank");
    else $display("TEST FAIL tb_bank");
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("TEST FAIL tb_bank timeout");
    $finish;
  end

endmodule
