// Per-lane sector summaries and their push into the summary FIFO.
module arc_summary (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              res_valid,
  input  logic              res_line,
  input  logic              res_sector,
  input  logic [3:0][63:0]  res_data,
  input  logic [3:0][3:0]   res_defects,

  input  logic              fifo_ready,    // not full and out of reset
  output logic              fifo_write,
  output logic [48:0]       fifo_data,
  output logic [2:0]        drops
);

  typedef struct packed {
    logic [12:0] defects;
    logic [5:0]  peak_line;
    logic [5:0]  peak_position;
    logic [6:0]  peak;
  } summary_t;

  summary_t    running [4];
  summary_t    captured [4];
  logic [14:0] sector;
  logic [14:0] captured_sector;
  logic        started;
  logic [5:0]  line_index;
  logic [2:0]  word_index;
  logic [5:0]  line_now;
  logic [2:0]  word_now;
  logic        restart;
  logic        capture;
  logic        pushing;
  logic [1:0]  push_lane;
  logic        drop_taken;
  logic [1:0]  abandoned;
  logic [3:0]  running_clk;
  logic        capture_clk;

  logic [6:0]  word_peak [4];
  logic [2:0]  word_place [4];
  logic [3:0][7:0] word_flags;
  logic        stage_valid;
  logic        stage_line;
  logic        stage_sector;
  logic [3:0]  stage_defects [4];
  logic [6:0]  stage_peak [4];
  logic [2:0]  stage_place [4];
  logic [3:0]  stage_clk;

  // EAST POSITION
  assign restart = stage_valid & stage_sector;
  assign capture = restart & started;
  assign line_now = stage_sector ? 6'd0 : stage_line ? line_index + 6'd1 : line_index;
  assign word_now = (stage_line | stage_sector) ? 3'd0 : word_index + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_index <= 6'd0;
      word_index <= 3'd0;
      started <= 1'b0;
    end else if (stage_valid) begin
      line_index <= line_now;
      word_index <= word_now;
      if (restart) started <= 1'b1;
    end
  end

  // WORD PEAKS
  // A pairwise tree keeps the depth at three compares, and a tie keeps the lower byte.
  always_comb begin
    logic [6:0] magnitude [8];
    logic [6:0] peak_a [4];
    logic [2:0] place_a [4];
    logic [6:0] peak_b [2];
    logic [2:0] place_b [2];
    logic [6:0] residual;
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 8; j++) begin
        residual = res_data[l][8*j +: 7];
        if (!res_data[l][8*j+7]) magnitude[j] = 7'd0;
        else if (residual[6]) magnitude[j] = ~residual + 7'd1;
        else magnitude[j] = residual;
      end
      for (int p = 0; p < 4; p++) begin
        if (magnitude[2*p+1] > magnitude[2*p]) begin
          peak_a[p] = magnitude[2*p+1];
          place_a[p] = 3'(2*p+1);
        end else begin
          peak_a[p] = magnitude[2*p];
          place_a[p] = 3'(2*p);
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (peak_a[2*p+1] > peak_a[2*p]) begin
          peak_b[p] = peak_a[2*p+1];
          place_b[p] = place_a[2*p+1];
        end else begin
          peak_b[p] = peak_a[2*p];
          place_b[p] = place_a[2*p];
        end
      end
      if (peak_b[1] > peak_b[0]) begin
        word_peak[l] = peak_b[1];
        word_place[l] = place_b[1];
      end else begin
        word_peak[l] = peak_b[0];
        word_place[l] = place_b[0];
      end
    end
  end

  // PEAK STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_line <= 1'b0;
      stage_sector <= 1'b0;
    end else begin
      stage_valid <= res_valid;
      stage_line <= res_line;
      stage_sector <= res_sector;
    end
  end

  // A word without flags has a peak and place of zero, so a lane's stage is clocked only while its word has
  // a flag or a count, or while the stage itself is not zero. The flags stand in for the peak tree, which is
  // too deep to feed a gate.
  always_comb begin
    for (int l = 0; l < 4; l++)
      for (int j = 0; j < 8; j++) word_flags[l][j] = res_data[l][8*j+7];
  end

  for (genvar l = 0; l < 4; l++) begin : g_stage
    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|word_flags[l]) | (|res_defects[l]) | (|stage_defects[l]) | (|stage_peak[l])),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[l])
    );

    always_ff @(posedge stage_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        stage_defects[l] <= 4'd0;
        stage_peak[l] <= 7'd0;
        stage_place[l] <= 3'd0;
      end else begin
        stage_defects[l] <= res_defects[l];
        stage_peak[l] <= word_peak[l];
        stage_place[l] <= word_place[l];
      end
    end
  end

  // RUNNING SUMMARIES
  // A valid word that is not a mark and whose stage holds no count and no peak leaves a summary as it is,
  // so each lane's summary is clocked only at a mark or when its stage holds something.
  for (genvar l = 0; l < 4; l++) begin : g_running
    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (restart | (stage_valid & ((|stage_defects[l]) | (|stage_peak[l])))),
      .test_enable (scan_en),
      .gated_clk   (running_clk[l])
    );

    always_ff @(posedge running_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        running[l] <= '0;
      end else begin
        logic [13:0] total;
        logic [6:0]  base_peak;
        total = (restart ? 14'd0 : {1'b0, running[l].defects}) + {10'd0, stage_defects[l]};
        running[l].defects <= total[13] ? 13'h1fff : total[12:0];
        base_peak = restart ? 7'd0 : running[l].peak;
        if (stage_peak[l] > base_peak) begin
          running[l].peak <= stage_peak[l];
          running[l].peak_line <= line_now;
          running[l].peak_position <= {word_now, stage_place[l]};
        end else if (restart) begin
          running[l].peak <= 7'd0;
          running[l].peak_line <= 6'd0;
          running[l].peak_position <= 6'd0;
        end
      end
    end
  end

  // CAPTURE AND SECTOR COUNT AT THE MARK
  arc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) captured[l] <= '0;
      captured_sector <= 15'd0;
      sector <= 15'd0;
    end else begin
      for (int l = 0; l < 4; l++) captured[l] <= running[l];
      captured_sector <= sector;
      sector <= sector + 15'd1;
    end
  end

  // PUSH, ONE LANE A CLOCK
  // A mark that comes before the last push abandons the rest of the set, and those summaries count as dropped.
  // The FIFO's readiness falls at once when either reset asserts its write side, so only drop_taken samples it,
  // and the count adds the drop a clock later with the abandoned summaries.
  assign fifo_write = pushing & fifo_ready;
  assign fifo_data = {captured_sector, push_lane, captured[push_lane]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushing <= 1'b0;
      push_lane <= 2'd0;
      drop_taken <= 1'b0;
      abandoned <= 2'd0;
      drops <= 3'd0;
    end else begin
      drop_taken <= pushing & ~fifo_ready;
      abandoned <= (capture & pushing) ? ~push_lane : 2'd0;
      drops <= {2'b00, drop_taken} + {1'b0, abandoned};
      if (capture) begin
        pushing <= 1'b1;
        push_lane <= 2'd0;
      end else if (pushing) begin
        push_lane <= push_lane + 2'd1;
        if (push_lane == 2'd3) pushing <= 1'b0;
      end
    end
  end

endmodule
