// One 64-pixel band of the comparator, hardened as its own partition.
module arc_lane
  import arc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [63:0]                   in_data,
  input  logic                          in_valid,
  input  logic                          in_line,
  input  logic                          in_sector,
  input  logic [2:0]                    in_word,
  input  logic [5:0]                    in_index,
  input  logic [1:0]                    in_memory,
  input  logic                          in_store,
  input  logic [2:0]                    in_ref_ok,
  input  logic                          in_arm,
  input  logic                          in_clear,

  output logic [63:0]                   out_data,
  output logic                          out_valid,
  output logic                          out_line,
  output logic                          out_sector,
  output logic [3:0]                    out_defects,

  input  logic [HALO_BITS-1:0]          halo_n_in,
  input  logic [HALO_BITS-1:0]          halo_s_in,
  output logic [HALO_BITS-1:0]          halo_n_out,
  output logic [HALO_BITS-1:0]          halo_s_out,
  input  logic                          edge_north,
  input  logic                          edge_south,

  input  logic                          cfg_write,
  input  logic [3:0]                    cfg_address,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_busy,

  output logic [3*OFFSET_BITS-1:0]      stat_offset,
  output logic [2:0]                    stat_offset_valid,
  output logic [2:0]                    stat_saturated,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [LANE_CHAINS-1:0]        scan_in,
  output logic [LANE_CHAINS-1:0]        scan_out
);

  localparam int WINDOW = 8 + 2 * HALO;  // reference pixels around one word

  // STAGE CONTROL
  // Stage s is the register at lane edge s, counted from 1 at the lane input
  // register, so a word sampled at edge m sits in stage s after edge m + s - 1.
  logic [12:0] valid_q;                  // valid_q[0] is the port
  logic [12:1] line_q;                   // valid word 0 of a line
  logic [12:1] sector_q;                 // valid word 0 of a sector
  logic [2:0]  word_q   [1:10];
  logic [2:0]  sample_q [1:7];           // line index mod 8
  logic [2:0]  ref_ok_q [1:8];
  logic [10:1] arm_q;
  logic [8:1]  clear_q;                  // history clear ahead of this stage's word
  logic [1:0]  memory_q [1:3];
  logic [6:1]  toggle_q;                 // line parity, never restarted

  assign valid_q[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[12:1] <= '0;
      line_q <= '0;
      sector_q <= '0;
      arm_q <= '0;
      clear_q <= '0;
      toggle_q <= '0;
      for (int s = 1; s <= 10; s++) word_q[s] <= '0;
      for (int s = 1; s <= 7; s++) sample_q[s] <= '0;
      for (int s = 1; s <= 8; s++) ref_ok_q[s] <= '0;
      for (int s = 1; s <= 3; s++) memory_q[s] <= '0;
    end else begin
      valid_q[1] <= in_valid;
      line_q[1] <= in_valid & in_line;
      sector_q[1] <= in_valid & in_line & in_sector;
      word_q[1] <= in_word;
      sample_q[1] <= in_index[2:0];
      ref_ok_q[1] <= in_ref_ok;
      arm_q[1] <= in_arm;
      clear_q[1] <= in_clear;
      memory_q[1] <= in_memory;
      toggle_q[1] <= toggle_q[1] ^ (in_valid & in_line);

      valid_q[12:2] <= valid_q[11:1];
      line_q[12:2] <= line_q[11:1];
      sector_q[12:2] <= sector_q[11:1];
      arm_q[10:2] <= arm_q[9:1];
      clear_q[8:2] <= clear_q[7:1];
      toggle_q[6:2] <= toggle_q[5:1];
      for (int s = 2; s <= 10; s++) word_q[s] <= word_q[s-1];
      for (int s = 2; s <= 7; s++) sample_q[s] <= sample_q[s-1];
      for (int s = 2; s <= 8; s++) ref_ok_q[s] <= ref_ok_q[s-1];
      for (int s = 2; s <= 3; s++) memory_q[s] <= memory_q[s-1];
    end
  end

  // STAGE CLOCKS
  logic [12:1] stage_clk;

  for (genvar s = 1; s <= 12; s++) begin : g_stage_gate
    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // CURRENT WORD
  // Stage 1 is the lane input register. Stages 2 to 10 are nine slots written in turn, so
  // a word is clocked once on its way to the residual instead of nine times. The pointer
  // steps on every clock, valid or not, and nine edges after a slot is written it points
  // there again, which is stage 10. The SAD bank's pixel is picked at stage 1 and delayed
  // on its own.
  localparam int SLOTS = 9;

  logic [63:0]      current_q1;
  logic [SLOTS-1:0] slot_pointer;            // one-hot, the slot that the next edge writes
  logic [SLOTS-1:0] slot_clk;
  logic [63:0]      slot [SLOTS];
  logic [63:0]      current_q10;
  logic [7:0]       pixel_q [2:7];

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      current_q1 <= '0;
    end else begin
      current_q1 <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pointer <= SLOTS'(1);
    end else begin
      slot_pointer <= {slot_pointer[SLOTS-2:0], slot_pointer[SLOTS-1]};
    end
  end

  // Each slot sees the word only in the clock it is written, so its data pins stay still
  // while it holds.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_write;
    logic [63:0] slot_data;

    assign slot_write = valid_q[1] & slot_pointer[i];
    assign slot_data = current_q1 & {64{slot_write}};

    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        slot[i] <= '0;
      end else begin
        slot[i] <= slot_data;
      end
    end
  end

  always_comb begin
    current_q10 = '0;
    for (int i = 0; i < SLOTS; i++) current_q10 = current_q10 | (slot[i] & {64{slot_pointer[i]}});
  end

  for (genvar s = 2; s <= 7; s++) begin : g_pixel
    always_ff @(posedge stage_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        pixel_q[s] <= '0;
      end else begin
        pixel_q[s] <= (s == 2) ? current_q1[8*sample_q[1] +: 8] : pixel_q[s-1];
      end
    end
  end

  // MEMORY ADDRESSES
  // Reference word k-1 is read with current word k, so word 7 comes first.
  logic [3:0] memory_enable;
  logic [3:0] memory_write;
  logic [8:0] memory_address [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      for (int j = 0; j < 4; j++) memory_address[j] <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        memory_write[j] <= (in_memory == 2'(j));
        memory_enable[j] <= in_valid & ((in_memory == 2'(j)) ? in_store : 1'b1);
        memory_address[j] <= {in_index, (in_memory == 2'(j)) ? in_word : in_word - 3'd1};
      end
    end
  end

  logic [3:0][63:0] read_data;

  arc_lane_memories u_memories (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (current_q1),
    .read_data  (read_data)
  );

  // ROLE ROTATION
  logic [2:0][63:0] rotation;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      for (int r = 1; r <= 3; r++) rotation[r-1] <= read_data[memory_q[3] - 2'(r)];
    end
  end

  // WINDOWS
  logic [2:0][WINDOW-1:0][7:0] window;

  arc_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .delay1_clk     (stage_clk[5]),
    .delay2_clk     (stage_clk[6]),
    .window_clk     (stage_clk[7]),
    .rotation       (rotation),
    .start_rotation (line_q[4]),
    .toggle_rotation(toggle_q[4]),
    .start_delay1   (line_q[5]),
    .start_delay2   (line_q[6]),
    .toggle_delay2  (toggle_q[6]),
    .word_delay2    (word_q[6]),
    .halo_n_in      (halo_n_in),
    .halo_s_in      (halo_s_in),
    .edge_north     (edge_north),
    .edge_south     (edge_south),
    .halo_n_out     (halo_n_out),
    .halo_s_out     (halo_s_out),
    .window         (window)
  );

  // SUMS OF ABSOLUTE DIFFERENCES
  logic [2:0][SHIFTS-1:0][SUM_BITS-1:0] sums;
  logic [2:0][SHIFTS-1:0][SUM_BITS-1:0] snapshot;
  logic [2:0]                           snapshot_valid;
  logic [2:0]                           snapshot_saturated;

  arc_sad_bank u_sad_bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .diff_clk           (stage_clk[8]),
    .sum_clk            (stage_clk[9]),
    .window             (window),
    .pixel              (pixel_q[7]),
    .sample             (sample_q[7]),
    .valid              (valid_q[8]),
    .restart            (sector_q[8]),
    .ref_ok             (ref_ok_q[8]),
    .clear              (clear_q[8]),
    .sums               (sums),
    .snapshot           (snapshot),
    .snapshot_valid     (snapshot_valid),
    .snapshot_saturated (snapshot_saturated)
  );

  // OFFSET ESTIMATES
  // The clear travels down the stages with the word after it, so that it acts on the marks and line
  // starts in word order. At stage 6 it zeroes the offsets at its own or the next line start, and the
  // estimator is killed one edge later, which also catches the starts of marks still in stages 7 and 8.
  logic                              clear_pending;
  logic                              clear_seen;
  logic                              kill;
  logic                              line_start;
  logic [2:0]                        estimate_ready;
  logic [2:0]                        estimate_take;
  logic [2:0][OFFSET_BITS-1:0]       estimate;
  logic [2:0]                        estimate_valid;
  logic [2:0][OFFSET_BITS-1:0]       offset;
  logic [2:0]                        offset_valid;
  logic [2:0]                        saturated;

  assign line_start = line_q[6];
  assign clear_seen = clear_pending | clear_q[6];

  arc_offset_estimator u_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (sector_q[8]),
    .start_valid  (snapshot_valid),
    .sums         (sums[0]),
    .snapshot     (snapshot),
    .kill         (kill),
    .take         (estimate_take),
    .ready        (estimate_ready),
    .result       (estimate),
    .result_valid (estimate_valid)
  );

  assign estimate_take = {3{line_start & ~clear_seen & ~kill}} & estimate_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      kill <= 1'b0;
      offset <= '0;
      offset_valid <= '0;
      saturated <= '0;
    end else begin
      clear_pending <= clear_seen & ~line_start;
      kill <= clear_seen;

      for (int r = 0; r < 3; r++) begin
        if (line_start && clear_seen) begin
          offset[r] <= '0;
          offset_valid[r] <= 1'b0;
        end else if (estimate_take[r]) begin
          offset[r] <= estimate[r];
          offset_valid[r] <= estimate_valid[r];
          saturated[r] <= snapshot_saturated[r];
        end
      end
    end
  end

  assign stat_offset = offset;
  assign stat_offset_valid = offset_valid;
  assign stat_saturated = saturated;

  // INTERPOLATION
  logic [2:0][63:0] aligned;

  for (genvar r = 0; r < 3; r++) begin : g_interpolator
    arc_interpolator u_interpolator (
      .rst_n      (rst_n),
      .select_clk (stage_clk[8]),
      .blend_clk  (stage_clk[9]),
      .window     (window[r]),
      .offset     (offset[r]),
      .aligned    (aligned[r])
    );
  end

  // MEDIAN
  logic [63:0] median;
  logic [63:0] median_q;

  for (genvar i = 0; i < 8; i++) begin : g_median
    arc_median3 u_median (
      .a      (aligned[0][8*i +: 8]),
      .b      (aligned[1][8*i +: 8]),
      .c      (aligned[2][8*i +: 8]),
      .median (median[8*i +: 8])
    );
  end

  always_ff @(posedge stage_clk[10] or negedge rst_n) begin
    if (!rst_n) begin
      median_q <= '0;
    end else begin
      median_q <= median;
    end
  end

  // THRESHOLDS
  logic [63:0] word_threshold;

  arc_thresholds u_thresholds (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_busy       (cfg_busy),
    .word           (word_q[10]),
    .word_threshold (word_threshold)
  );

  // RESIDUAL AND FLAGS
  logic [63:0] result;
  logic [7:0]  flags;
  logic [63:0] result_q;
  logic [7:0]  flags_q;
  logic [3:0]  flag_count;

  arc_residual u_residual (
    .current   (current_q10),
    .median    (median_q),
    .threshold (word_threshold),
    .arm       (arm_q[10]),
    .result    (result),
    .flags     (flags)
  );

  always_ff @(posedge stage_clk[11] or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
      flags_q <= '0;
    end else begin
      result_q <= result;
      flags_q <= flags;
    end
  end

  always_comb begin
    flag_count = '0;
    for (int i = 0; i < 8; i++) flag_count = flag_count + 4'(flags_q[i]);
  end

  // OUTPUT REGISTER
  always_ff @(posedge stage_clk[12] or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_defects <= '0;
    end else begin
      out_data <= result_q;
      out_defects <= flag_count;
    end
  end

  assign out_valid = valid_q[12];
  assign out_line = line_q[12];
  assign out_sector = sector_q[12];

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
