// Offsets of the three references from a sector's sums, smallest sum then a parabola.
module arc_offset_estimator
  import arc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 start,        // the sums hold a finished sector
  input  logic [2:0]                           start_valid,  // and rest on stored data
  input  logic [SHIFTS-1:0][SUM_BITS-1:0]      sums,         // reference 1, read on start only
  input  logic [2:0][SHIFTS-1:0][SUM_BITS-1:0] snapshot,     // stable from start on
  input  logic                                 kill,
  input  logic [2:0]                           take,
  output logic [2:0]                           ready,
  output logic [2:0][OFFSET_BITS-1:0]          result,
  output logic [2:0]                           result_valid
);

  localparam int GROUP = 3;
  localparam int GROUPS = (SHIFTS + GROUP - 1) / GROUP;
  localparam int SHIFT_BITS = $clog2(HALO + 1) + 1;
  localparam int WIDE = SUM_BITS + 4;

  typedef logic signed [SHIFT_BITS-1:0] shift_t;
  typedef logic [SUM_BITS-1:0]          sum_t;

  // Candidates in order of preference on equal sums: 0, -1, +1, -2, +2, ...
  function automatic shift_t preferred_shift(int c);
    if (c == 0) return shift_t'(0);
    else if (c % 2 == 1) return shift_t'(-((c + 1) / 2));
    else return shift_t'(c / 2);
  endfunction

  function automatic int sum_index(int c);
    return int'(preferred_shift(c)) + HALO;
  endfunction

  // REFERENCE SEQUENCE
  // One reference enters a clock. Reference 1 is taken from the accumulators on
  // the restart edge and the others from the snapshot, so reference 3 still
  // finishes within five clocks, before line 1 reaches the window stage.
  logic [2:1] launch;
  logic [2:1] launch_ok;
  logic [1:0] enter_reference;
  logic       enter_ok;
  logic       enter;
  logic [SHIFTS-1:0][SUM_BITS-1:0] enter_sums;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= '0;
      launch_ok <= '0;
    end else if (kill) begin
      launch <= '0;
      launch_ok <= '0;
    end else begin
      launch <= {launch[1], start};
      if (start) launch_ok <= start_valid[2:1];
    end
  end

  always_comb begin
    enter = start | launch[1] | launch[2];
    if (launch[2]) begin
      enter_reference = 2'd2;
      enter_ok = launch_ok[2];
      enter_sums = snapshot[2];
    end else if (launch[1]) begin
      enter_reference = 2'd1;
      enter_ok = launch_ok[1];
      enter_sums = snapshot[1];
    end else begin
      enter_reference = 2'd0;
      enter_ok = start_valid[0];
      enter_sums = start ? sums : '0;
    end
  end

  // PIPELINE TAGS
  logic [3:1] stage_valid;
  logic [3:1] stage_ok;
  logic [1:0] stage_reference [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_ok <= '0;
      for (int s = 1; s <= 3; s++) stage_reference[s] <= '0;
    end else begin
      stage_valid <= kill ? 3'b000 : {stage_valid[2:1], enter};
      stage_ok <= {stage_ok[2:1], enter_ok};
      stage_reference[1] <= enter_reference;
      for (int s = 2; s <= 3; s++) stage_reference[s] <= stage_reference[s-1];
    end
  end

  // STAGE CLOCKS
  // Each stage loads only while it takes a reference, and the live sums are held off the
  // stage 1 compares between launches, so the pipeline is still for all but five clocks a sector.
  logic [3:1] stage_clk;

  arc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  arc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  arc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[3])
  );

  // STAGE 1: BEST OF EACH GROUP
  // Equal sums go to the earlier candidate, which keeps the preference order.
  sum_t   group_sum_next   [GROUPS];
  shift_t group_shift_next [GROUPS];
  sum_t   group_sum        [GROUPS];
  shift_t group_shift      [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_next[g] = '0;
      group_shift_next[g] = '0;
      for (int c = g * GROUP; c < (g + 1) * GROUP && c < SHIFTS; c++) begin
        logic wins;
        wins = 1'b1;
        for (int d = g * GROUP; d < (g + 1) * GROUP && d < SHIFTS; d++) begin
          if (d > c) wins = wins & (enter_sums[sum_index(c)] <= enter_sums[sum_index(d)]);
          if (d < c) wins = wins & (enter_sums[sum_index(c)] < enter_sums[sum_index(d)]);
        end
        if (wins) begin
          group_sum_next[g] = group_sum_next[g] | enter_sums[sum_index(c)];
          group_shift_next[g] = group_shift_next[g] | preferred_shift(c);
        end
      end
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= '0;
        group_shift[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= group_sum_next[g];
        group_shift[g] <= group_shift_next[g];
      end
    end
  end

  // STAGE 2: BEST SHIFT
  sum_t   best_sum_next;
  shift_t best_shift_next;
  sum_t   best_sum;
  shift_t best_shift;

  always_comb begin
    best_sum_next = '0;
    best_shift_next = '0;
    for (int c = 0; c < GROUPS; c++) begin
      logic wins;
      wins = 1'b1;
      for (int d = 0; d < GROUPS; d++) begin
        if (d > c) wins = wins & (group_sum[c] <= group_sum[d]);
        if (d < c) wins = wins & (group_sum[c] < group_sum[d]);
      end
      if (wins) begin
        best_sum_next = best_sum_next | group_sum[c];
        best_shift_next = best_shift_next | group_shift[c];
      end
    end
  end

  // Stage 3 selects the neighbours by a one-hot pick of reference and best shift. A shift at
  // the end of the range has no neighbour on that side, and the best sum stands in for it.
  logic [2:0][SHIFTS-1:0] pick_next;
  logic [2:0][SHIFTS-1:0] best_pick;
  logic                   below_at_best;
  logic                   above_at_best;

  // Reference index 3 never reaches stage 3, and it picks reference 1 so that no read passes the array's end.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int s = -HALO; s <= HALO; s++) begin
        pick_next[r][s + HALO] = best_shift_next == shift_t'(s)
            && (r == 0 ? stage_reference[1] inside {2'd0, 2'd3} : stage_reference[1] == 2'(r));
      end
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_shift <= '0;
      best_pick <= '0;
      below_at_best <= 1'b1;
      above_at_best <= 1'b1;
    end else begin
      best_sum <= best_sum_next;
      best_shift <= best_shift_next;
      best_pick <= pick_next;
      below_at_best <= ~|{pick_next[2][SHIFTS-1:1], pick_next[1][SHIFTS-1:1], pick_next[0][SHIFTS-1:1]};
      above_at_best <= ~|{pick_next[2][SHIFTS-2:0], pick_next[1][SHIFTS-2:0], pick_next[0][SHIFTS-2:0]};
    end
  end

  // STAGE 3: RISE TO EACH SIDE
  // The larger rise is passed on as rise_high and the smaller as rise_low, so stage 4 needs
  // only one set of compares. The rises are 17-bit differences and wrap where a neighbour is
  // below the best sum (a snapshot taken while the reference is in flight), so their order is
  // taken from the borrows of the two subtractions as well, to match the wrapped values.
  sum_t   below;
  sum_t   above;
  sum_t   below_rise;
  sum_t   above_rise;
  logic   below_wraps;
  logic   above_wraps;
  logic   greater;
  logic   less;
  sum_t   rise_high;
  sum_t   rise_low;
  logic   rise_greater;
  logic   rise_less;
  shift_t rise_shift;

  always_comb begin
    below = below_at_best ? best_sum : '0;
    above = above_at_best ? best_sum : '0;
    for (int r = 0; r < 3; r++) begin
      for (int i = 1; i < SHIFTS; i++) begin
        if (best_pick[r][i]) below = below | snapshot[r][i - 1];
      end
      for (int i = 0; i < SHIFTS - 1; i++) begin
        if (best_pick[r][i]) above = above | snapshot[r][i + 1];
      end
    end
  end

  assign below_rise = below - best_sum;
  assign above_rise = above - best_sum;
  assign below_wraps = below < best_sum;
  assign above_wraps = above < best_sum;
  assign greater = (below_wraps == above_wraps) ? below > above : below_wraps;
  assign less = (below_wraps == above_wraps) ? below < above : above_wraps;

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      rise_high <= '0;
      rise_low <= '0;
      rise_greater <= 1'b0;
      rise_less <= 1'b0;
      rise_shift <= '0;
    end else begin
      rise_high <= greater ? below_rise : above_rise;
      rise_low <= greater ? above_rise : below_rise;
      rise_greater <= greater;
      rise_less <= less;
      rise_shift <= best_shift;
    end
  end

  // STAGE 4: FRACTION
  // With num = below - above and den = below + above (both rises), the
  // fraction counts the k in 1..4 with 8 |num| >= (2k - 1) den. For the
  // larger rise high and the smaller low that is (9 - 2k) high >= (7 + 2k) low,
  // so no subtraction or division is needed. A test that passes for k passes
  // for every smaller k, so the count is read from them as a thermometer.
  logic [WIDE-1:0] high_wide;
  logic [WIDE-1:0] low_wide;
  logic [4:1]      pass;
  logic [2:0]      count;

  assign high_wide = WIDE'(rise_high);
  assign low_wide = WIDE'(rise_low);

  always_comb begin
    for (int k = 1; k <= 4; k++) pass[k] = high_wide * WIDE'(9 - 2 * k) >= low_wide * WIDE'(7 + 2 * k);
  end

  assign count = {pass[4], pass[2] & ~pass[4], (pass[1] & ~pass[2]) | (pass[3] & ~pass[4])};

  // RESULTS
  logic [2:0]             final_ok;
  logic [2:0]             final_positive;
  logic [2:0]             final_negative;
  logic [2:0][2:0]        final_count;
  shift_t                 final_shift [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      final_ok <= '0;
      final_positive <= '0;
      final_negative <= '0;
      final_count <= '0;
      for (int r = 0; r < 3; r++) final_shift[r] <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (kill) begin
          ready[r] <= 1'b0;
          final_ok[r] <= 1'b0;
        end else if (stage_valid[3] && stage_reference[3] == 2'(r)) begin
          ready[r] <= 1'b1;
          final_ok[r] <= stage_ok[3];
          final_positive[r] <= rise_greater;
          final_negative[r] <= rise_less;
          final_count[r] <= count;
          final_shift[r] <= rise_shift;
        end else if (take[r]) begin
          ready[r] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [OFFSET_BITS-1:0] coarse;
      coarse = OFFSET_BITS'(final_shift[r]) << 3;
      if (!final_ok[r]) begin
        result[r] = '0;
      end else if (final_shift[r] == shift_t'(HALO) || final_shift[r] == shift_t'(-HALO)) begin
        result[r] = coarse;
      end else if (final_positive[r]) begin
        result[r] = coarse + OFFSET_BITS'(final_count[r]);
      end else if (final_negative[r]) begin
        result[r] = coarse - OFFSET_BITS'(final_count[r]);
      end else begin
        result[r] = coarse;
      end
    end
  end

  assign result_valid = final_ok;

endmodule
