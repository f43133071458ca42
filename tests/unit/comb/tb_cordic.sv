// ----------------------------------------------------------------------
// tb_cordic.sv  Angle unit testbench on corner and random vectors
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_cordic;
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [39:0] x = '0;
  logic signed [39:0] y = '0;
  logic               busy;
  logic               done;
  logic [15:0]        angle;
  logic [4:0]         scale;

  always #4 clk = ~clk;

  orx_cordic u_cordic (
    .clk  (clk),
    .rst_n(rst_n),
    .start(start),
    .x    (x),
    .y    (y),
    .busy (busy),
    .done (done),
    .angle(angle),
    .scale(scale)
  );

  logic [79:0] vectors [4096];
  string       dir;
  int          count;
  int          out_file;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("count=%d", count)) count = 0;
    $readmemh({dir, "/cordic_in.hex"}, vectors);
    out_file = $fopen({dir, "/cordic_out.txt"}, "w");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int n = 0; n < count; n++) begin
      x     <= vectors[n][79:40];
      y     <= vectors[n][39:0];
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      @(posedge clk);
      while (!done) @(posedge clk);
      $fdisplay(out_file, "%04x:%02x", angle, scale);
    end
    $fclose(out_file);
    $finish;
  end
endmodule
