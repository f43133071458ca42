// ----------------------------------------------------------------------
// orx_outport.sv  Output FIFO and forwarded quarter-rate port
// ----------------------------------------------------------------------
module orx_outport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_start,
  input  logic [15:0] word_data,

  output logic        out_clk,
  output logic        out_valid,
  output logic        out_start,
  output logic [15:0] out_data,
  output logic        overflow
);

  localparam int DEPTH = 8;

  logic [1:0]             phase;
  logic                   load;
  logic [DEPTH-1:0][16:0] entry;
  logic [3:0]             wr_ptr;
  logic [3:0]             rd_ptr;
  logic                   empty;
  logic                   full;
  logic                   push;
  logic                   pop;
  logic [16:0]            head;

  // Divider, out_clk high for phases 0 and 1
  // The count leaves reset at phase 2, so the first high phase after reset is two cycles long
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= 2'd2;
      out_clk <= 1'b0;
    end else begin
      phase   <= phase + 2'd1;
      out_clk <= (phase == 2'd3) | (phase == 2'd0);
    end
  end

  // Outputs move only on the phase 0 to 1 edge, one core cycle after out_clk rises
  assign load = (phase == 2'd0);

  // Word FIFO
  assign empty = (wr_ptr == rd_ptr);
  assign full  = (wr_ptr[2:0] == rd_ptr[2:0]) & (wr_ptr[3] != rd_ptr[3]);
  assign push  = word_valid & ~full;
  assign pop   = load & ~empty;
  assign head  = entry[rd_ptr[2:0]];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [16:0] data;

    orx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (wr_ptr[2:0] == 3'(k))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {word_start, word_data};
    end

    assign entry[k] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 4'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 4'd1;
      end
      overflow <= word_valid & full;
    end
  end

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data  <= '0;
    end else if (load) begin
      out_valid <= ~empty;
      out_start <= ~empty & head[16];
      out_data  <= empty ? 16'd0 : head[15:0];
    end
  end

endmodule
