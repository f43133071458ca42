// ----------------------------------------------------------------------
// tb_outport.sv  Output port FIFO and forwarded clock testbench
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_outport;

  logic clk       = 1'b0;
  logic rst_raw_n = 1'b1;
  logic rst_n;

  always #4.237 clk = ~clk;

  orx_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  logic        word_valid = 1'b0;
  logic        word_start = 1'b0;
  logic [15:0] word_data  = '0;
  logic        out_clk;
  logic        out_valid;
  logic        out_start;
  logic [15:0] out_data;
  logic        overflow;

  orx_outport dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .word_valid (word_valid),
    .word_start (word_start),
    .word_data  (word_data),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_data   (out_data),
    .overflow   (overflow)
  );

  integer errors = 0;

  task automatic report(input string what);
    errors = errors + 1;
    if (errors < 20) $display("ERROR %0.1f ns: %s", $realtime, what);
  endtask

  // ----------------------------------------------------------------------
  // Board side: outputs may change only one core cycle after out_clk rises,
  // and are taken on the rising edge of out_clk
  // ----------------------------------------------------------------------

  logic [17:0] port_prev;
  logic        clk_prev;
  logic        clk_prev2;
  integer      high_run = 0;
  integer      received = 0;
  integer      overflows = 0;
  integer      sent = 0;
  logic [15:0] expect_data [0:4095];
  logic        expect_start [0:4095];

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown({out_clk, out_valid, out_start, out_data, overflow})) report("unknown output");
      if ({out_valid, out_start, out_data} !== port_prev && !(clk_prev === 1'b1 && clk_prev2 === 1'b0)) begin
        report("port outputs changed outside the cycle after out_clk rose");
      end
      if (out_valid !== 1'b1 && (out_start !== 1'b0 || out_data !== 16'd0)) report("idle word not zero");
    end
    if (overflow === 1'b1) overflows = overflows + 1;
    port_prev = {out_valid, out_start, out_data};
    clk_prev2 = clk_prev;
    clk_prev  = out_clk;
  end

  logic checking = 1'b1;

  always @(posedge out_clk) begin
    if (out_valid === 1'b1 && checking) begin
      if (out_data !== expect_data[received] || out_start !== expect_start[received]) begin
        report($sformatf("word %0d: %h start %b, expected %h start %b", received, out_data, out_start,
                         expect_data[received], expect_start[received]));
      end
      received = received + 1;
    end
  end

  // Divider shape: two cycles high, two low
  always @(posedge clk) begin
    if (rst_n === 1'b1 && dut.phase !== 2'd0) begin
      if (out_clk !== (dut.phase < 2'd2)) report("out_clk does not follow the divider count");
    end
  end

  // ----------------------------------------------------------------------
  // Producer: one word every four cycles on average, in bursts
  // ----------------------------------------------------------------------

  task automatic produce(input integer count, input integer spacing);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      word_valid = 1'b1;
      word_start = (sent % 384 == 0);
      word_data  = 16'(sent * 40503);
      expect_data[sent]  = word_data;
      expect_start[sent] = word_start;
      sent = sent + 1;
      @(posedge clk);
      #1;
      word_valid = 1'b0;
      repeat (spacing - 1) @(posedge clk);
    end
  endtask

  initial begin
    port_prev = '0;
    clk_prev  = 1'b0;
    clk_prev2 = 1'b0;
    #1 rst_raw_n = 1'b0;
    #(160.0);
    rst_raw_n = 1'b1;

    // A word in the first cycle after reset
    wait (rst_n === 1'b1);
    #1;
    produce(1, 3);

    // Steady rate and bursts within the FIFO
    produce(400, 3);
    produce(8, 1);
    repeat (200) @(posedge clk);
    if (received != sent) report($sformatf("%0d words out, %0d in", received, sent));
    if (overflows != 0) report("overflow without a full FIFO");

    // Overflow beyond the FIFO
    checking = 1'b0;
    @(posedge clk);
    #1;
    word_valid = 1'b1;
    word_data  = 16'hDEAD;
    repeat (40) @(posedge clk);
    #1;
    word_valid = 1'b0;
    if (overflows == 0) report("no overflow pulse");

    // Reset mid-stream, at minimum length
    #2.5 rst_raw_n = 1'b0;
    #(160.0);
    rst_raw_n = 1'b1;
    #(100.0);
    received = sent;
    checking = 1'b1;
    @(posedge clk);
    produce(20, 4);
    repeat (100) @(posedge clk);
    if (received != sent) report($sformatf("after reset %0d words out, %0d in", received, sent));

    $display("tb_outport: %0d words sent, %0d received, %0d overflow pulses, %0d errors", sent, received, overflows, errors);
    if (errors == 0) $display("TEST PASS tb_outport");
    else $display("TEST FAIL tb_outport");
    $finish;
  end

endmodule
