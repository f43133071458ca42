// ----------------------------------------------------------------------
// orx_lane.sv  Resampler, derotator and FFT of one lane
// ----------------------------------------------------------------------
module orx_lane #(
  parameter int ELEM_LO = 0,
  parameter int ELEM_HI = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             load,
  input  logic             slot,
  input  logic             abort,
  input  logic [3:0][31:0] pos_load,
  input  logic [3:0][31:0] phase_load,
  input  logic [3:0][31:0] ratio,
  input  logic [3:0][31:0] step,
  output logic             busy,
  output logic             done,
  output logic             fft_done,
  output logic [1:0]       fft_done_elem,
  output logic             wait_sample,
  output logic [3:0][9:0]  keep_idx,
  input  logic [3:0][9:0]  wr_idx,
  output logic [3:0]       raw_req,
  output logic [3:0][8:0]  raw_addr,
  input  logic [3:0]       raw_gnt,
  input  logic [3:0]       raw_rvalid,
  input  logic [3:0][63:0] raw_rdata,
  output logic [3:0]       spec_req,
  output logic [3:0]       spec_we,
  output logic [3:0][8:0]  spec_addr,
  output logic [3:0][63:0] spec_wdata,
  output logic [3:0][63:0] spec_wmask,
  input  logic [3:0]       spec_gnt,
  input  logic [3:0]       spec_rvalid,
  input  logic [3:0][63:0] spec_rdata
);

  localparam logic [1:0] FIRST = 2'(ELEM_LO);
  localparam logic [1:0] LAST = 2'(ELEM_HI);
  localparam logic [7:0] CONTINUE_STEPS = 8'd131;

  typedef enum logic [2:0] {
    RES_IDLE,
    RES_KEEP,
    RES_CLEAR,
    RES_RUN,
    RES_REWIND
  } res_state_t;

  // ----------------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------------
  logic       lane_busy;
  logic       slot_held;
  logic       stopping;
  logic [7:0] continue_count;
  logic       adding;
  logic       begin_pass;

  assign begin_pass = start && !lane_busy;
  assign adding = (continue_count != 8'd0);

  // ----------------------------------------------------------------------
  // Per element accumulators
  // ----------------------------------------------------------------------
  logic [3:0][31:0] position;
  logic [3:0][31:0] phase;
  logic [3:0]       position_step;
  logic [3:0]       phase_step;
  logic [1:0]       res_elem;
  logic             farrow_issue;
  logic             derotator_step;
  logic             rewinding;
  logic             rewind_begin;
  logic             rewind_end;
  logic             rewind_toggle;

  assign rewind_toggle = rewind_begin || rewind_end;

  // Each accumulator is a single add of registered operands. A rewind
  // subtracts the ratio and the step, by their inverse and a carry in.
  for (genvar e = 0; e < 4; e++) begin : g_element
    if (e >= ELEM_LO && e <= ELEM_HI) begin : g_served
      logic [31:0] ratio_reg;
      logic [31:0] step_reg;
      logic [31:0] position_reg;
      logic [31:0] phase_reg;
      logic [31:0] position_sum;
      logic [31:0] phase_sum;
      logic        reverse;

      orx_adder #(.WIDTH(32)) u_position_add (
        .a       (position_reg),
        .b       (ratio_reg ^ {32{reverse}}),
        .carry_in(reverse),
        .sum     (position_sum)
      );

      orx_adder #(.WIDTH(32)) u_phase_add (
        .a       (phase_reg),
        .b       (step_reg ^ {32{reverse}}),
        .carry_in(reverse),
        .sum     (phase_sum)
      );

      assign position_step[e] = adding || (res_elem == 2'(e) && (farrow_issue || rewinding));
      assign phase_step[e] = adding || (res_elem == 2'(e) && (derotator_step || rewinding));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ratio_reg <= 32'd0;
          step_reg <= 32'd0;
          reverse <= 1'b0;
        end else if (begin_pass) begin
          ratio_reg <= ratio[e];
          step_reg <= step[e];
          reverse <= 1'b0;
        end else if (rewind_toggle) begin
          reverse <= ~reverse;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          position_reg <= 32'd0;
        end else if (begin_pass && load) begin
          position_reg <= pos_load[e];
        end else if (position_step[e]) begin
          position_reg <= position_sum;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          phase_reg <= 32'd0;
        end else if (begin_pass && load) begin
          phase_reg <= phase_load[e];
        end else if (phase_step[e]) begin
          phase_reg <= phase_sum;
        end
      end

      assign position[e] = position_reg;
      assign phase[e] = phase_reg;
      assign keep_idx[e] = position_reg[31:22] - 10'd1;
    end else begin : g_unused
      assign position_step[e] = 1'b0;
      assign phase_step[e] = 1'b0;
      assign position[e] = 32'd0;
      assign phase[e] = 32'd0;
      assign keep_idx[e] = 10'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Resampler
  // ----------------------------------------------------------------------
  res_state_t  res_state;
  logic [9:0]  keep;
  logic [9:0]  issued;
  logic [9:0]  arrived;
  logic [9:0]  lost;
  logic [9:0]  rewind_count;
  logic [3:0]  in_pipe;
  logic        recovering;
  logic [3:0]  resampled;
  logic        farrow_enable;
  logic        farrow_clear;
  logic        farrow_idle;
  logic        farrow_starved;
  logic        farrow_req;
  logic [8:0]  farrow_addr;
  logic        farrow_early;
  logic        farrow_first;
  logic signed [15:0] farrow_y;
  logic        rotated_valid;
  logic [31:0] rotated;
  logic        write_valid;
  logic [31:0] write_word;
  logic [8:0]  write_addr;
  logic        write_go;
  logic        drained;
  logic        share_load;
  logic [63:0] share_operands;
  logic [31:0] share_product;

  // Multiplier sharing: while the FFT runs, outputs start only in beat 1 and
  // b reads only in beat 0, so their loads land in beats 0 and 2.
  logic [1:0] beat;
  logic       farrow_recent;
  logic       read_b_allowed;
  logic       fft_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  assign farrow_enable = (res_state == RES_RUN) && (issued != 10'd512) && !recovering && !stopping
                         && (!fft_busy || beat == 2'd1);
  assign read_b_allowed = (res_state != RES_RUN || beat == 2'd0) && !farrow_recent;
  assign farrow_clear = (res_state == RES_CLEAR);
  assign drained = (in_pipe == 4'd0) && !write_valid && farrow_idle;
  assign wait_sample = farrow_starved;

  orx_farrow u_farrow (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (farrow_clear),
    .enable      (farrow_enable),
    .keep        (keep),
    .write_index (wr_idx[res_elem]),
    .position    (position[res_elem]),
    .issue       (farrow_issue),
    .idle        (farrow_idle),
    .starved     (farrow_starved),
    .raw_req     (farrow_req),
    .raw_addr    (farrow_addr),
    .raw_gnt     (raw_gnt[res_elem]),
    .raw_rvalid  (raw_rvalid[res_elem]),
    .raw_rdata   (raw_rdata[res_elem]),
    .recent      (farrow_recent),
    .early       (farrow_early),
    .first       (farrow_first),
    .y           (farrow_y)
  );

  orx_derotator u_derotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .early      (farrow_early),
    .first      (farrow_first),
    .y          (farrow_y),
    .phase      (phase[res_elem]),
    .phase_step (derotator_step),
    .mul_load     (share_load),
    .mul_operands (share_operands),
    .mul_product  (share_product),
    .out_valid  (rotated_valid),
    .z          (rotated)
  );

  assign rewind_begin = (res_state == RES_RUN) && drained && !stopping && recovering;
  assign rewind_end = (res_state == RES_REWIND) && rewinding && (rewind_count == 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_state <= RES_IDLE;
      res_elem <= FIRST;
      keep <= 10'd0;
      issued <= 10'd0;
      rewind_count <= 10'd0;
      rewinding <= 1'b0;
      resampled <= 4'd0;
    end else begin
      case (res_state)
        RES_IDLE: begin
          if (begin_pass) begin
            res_state <= RES_KEEP;
            res_elem <= FIRST;
            resampled <= 4'd0;
          end
        end
        RES_KEEP: begin
          if (stopping) begin
            res_state <= RES_IDLE;
          end else if (!adding) begin
            keep <= position[res_elem][31:22] - 10'd1;
            issued <= 10'd0;
            res_state <= RES_CLEAR;
          end
        end
        RES_CLEAR: begin
          res_state <= RES_RUN;
        end
        RES_RUN: begin
          if (farrow_issue) begin
            issued <= issued + 10'd1;
          end
          if (drained) begin
            if (stopping) begin
              res_state <= RES_IDLE;
            end else if (rewind_begin) begin
              rewind_count <= issued - lost;
              rewinding <= 1'b1;
              res_state <= RES_REWIND;
            end else if (issued == 10'd512) begin
              resampled[res_elem] <= 1'b1;
              if (res_elem == LAST) begin
                res_state <= RES_IDLE;
              end else begin
                res_elem <= res_elem + 2'd1;
                res_state <= RES_KEEP;
              end
            end
          end
        end
        RES_REWIND: begin
          if (rewinding) begin
            rewind_count <= rewind_count - 10'd1;
            rewinding <= !rewind_end;
          end else begin
            issued <= lost;
            res_state <= RES_CLEAR;
          end
        end
        default: begin
          res_state <= RES_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Spectrum write
  // ----------------------------------------------------------------------
  // A refused write that is still held when the next output arrives loses
  // that output. The lane then drains, steps the accumulators back to the
  // lost output and resamples again from there.
  logic [3:0] fft_select;
  logic [8:0] arrived_reversed;

  for (genvar b = 0; b < 9; b++) begin : g_reverse
    assign arrived_reversed[b] = arrived[8 - b];
  end

  assign write_go = write_valid && spec_gnt[res_elem] && !fft_select[res_elem];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 10'd0;
      lost <= 10'd0;
      in_pipe <= 4'd0;
      recovering <= 1'b0;
      write_valid <= 1'b0;
      write_word <= 32'd0;
      write_addr <= 9'd0;
    end else begin
      in_pipe <= in_pipe + 4'(farrow_issue) - 4'(rotated_valid);
      if (rotated_valid) begin
        arrived <= arrived + 10'd1;
      end
      if (rotated_valid && !recovering && (!write_valid || write_go)) begin
        write_valid <= 1'b1;
        write_word <= rotated;
        write_addr <= arrived_reversed;
      end else begin
        if (rotated_valid && !recovering) begin
          recovering <= 1'b1;
          lost <= arrived;
        end
        if (write_go) begin
          write_valid <= 1'b0;
        end
      end
      if (res_state == RES_KEEP) begin
        arrived <= 10'd0;
      end
      if (res_state == RES_REWIND && !rewinding) begin
        arrived <= lost;
        recovering <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // FFT
  // ----------------------------------------------------------------------
  logic       fft_start;
  logic       fft_finish;
  logic [1:0] fft_elem;
  logic       fft_started;
  logic       fft_req;
  logic       fft_we;
  logic [8:0] fft_addr;
  logic [63:0] fft_wdata;
  logic [63:0] fft_wmask;

  assign fft_start = lane_busy && !stopping && !fft_started && !fft_busy && resampled[fft_elem];

  orx_fft u_fft (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (fft_start),
    .slot   (slot_held),
    .abort  (abort || stopping),
    .read_b_allowed (read_b_allowed),
    .share_load     (share_load),
    .share_operands (share_operands),
    .share_product  (share_product),
    .busy   (fft_busy),
    .done   (fft_finish),
    .req    (fft_req),
    .we     (fft_we),
    .addr   (fft_addr),
    .wdata  (fft_wdata),
    .wmask  (fft_wmask),
    .gnt    (spec_gnt[fft_elem]),
    .rvalid (spec_rvalid[fft_elem]),
    .rdata  (spec_rdata[fft_elem])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
      slot_held <= 1'b0;
      stopping <= 1'b0;
      continue_count <= 8'd0;
      fft_elem <= FIRST;
      fft_started <= 1'b0;
      fft_done <= 1'b0;
      fft_done_elem <= 2'd0;
      done <= 1'b0;
    end else begin
      fft_done <= 1'b0;
      done <= 1'b0;
      if (begin_pass) begin
        lane_busy <= 1'b1;
        slot_held <= slot;
        stopping <= 1'b0;
        continue_count <= load ? 8'd0 : CONTINUE_STEPS;
        fft_elem <= FIRST;
        fft_started <= 1'b0;
      end else if (lane_busy) begin
        if (abort) begin
          stopping <= 1'b1;
          continue_count <= 8'd0;
        end else if (adding) begin
          continue_count <= continue_count - 8'd1;
        end
        if (fft_start) begin
          fft_started <= 1'b1;
        end
        if (fft_finish) begin
          fft_done <= 1'b1;
          fft_done_elem <= fft_elem;
          fft_started <= 1'b0;
          if (fft_elem == LAST) begin
            lane_busy <= 1'b0;
            done <= 1'b1;
          end else begin
            fft_elem <= fft_elem + 2'd1;
          end
        end
        if (stopping && res_state == RES_IDLE && !fft_busy) begin
          lane_busy <= 1'b0;
        end
      end
    end
  end

  assign busy = lane_busy;

  // ----------------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------------
  for (genvar e = 0; e < 4; e++) begin : g_port
    if (e >= ELEM_LO && e <= ELEM_HI) begin : g_served
      assign fft_select[e] = fft_busy && (fft_elem == 2'(e));
      assign raw_req[e] = farrow_req && (res_elem == 2'(e));
      assign raw_addr[e] = farrow_addr;
      assign spec_req[e] = fft_select[e] ? fft_req : (write_valid && res_elem == 2'(e));
      assign spec_we[e] = fft_select[e] ? fft_we : 1'b1;
      assign spec_addr[e] = fft_select[e] ? fft_addr : write_addr;
      assign spec_wdata[e] = fft_select[e] ? fft_wdata : {write_word, write_word};
      assign spec_wmask[e] = fft_wmask;
    end else begin : g_unused
      assign fft_select[e] = 1'b0;
      assign raw_req[e] = 1'b0;
      assign raw_addr[e] = 9'd0;
      assign spec_req[e] = 1'b0;
      assign spec_we[e] = 1'b0;
      assign spec_addr[e] = 9'd0;
      assign spec_wdata[e] = 64'd0;
      assign spec_wmask[e] = 64'd0;
    end
  end

endmodule
