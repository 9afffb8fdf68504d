// Sums of absolute differences for every reference and shift, with their snapshot.
module arc_sad_bank
  import arc_pkg::*;
#(
  parameter int WINDOW = 8 + 2 * HALO
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 diff_clk,   // stage 8, gated on valid
  input  logic                                 sum_clk,    // stage 9
  input  logic [2:0][WINDOW-1:0][7:0]          window,     // stage 7
  input  logic [7:0]                           pixel,      // stage 7, the current word's byte at sample
  input  logic [2:0]                           sample,     // stage 7
  input  logic                                 valid,      // stage 8
  input  logic                                 restart,    // stage 8, word 0 of a sector
  input  logic [2:0]                           ref_ok,     // stage 8
  input  logic                                 clear,      // stage 8, ahead of this stage's word
  output logic [2:0][SHIFTS-1:0][SUM_BITS-1:0] sums,
  output logic [2:0][SHIFTS-1:0][SUM_BITS-1:0] snapshot,
  output logic [2:0]                           snapshot_valid,  // at restart
  output logic [2:0]                           snapshot_saturated
);

  localparam logic [SUM_BITS-1:0] SUM_MAX = '1;

  // DIFFERENCES
  logic [2:0][SHIFTS-1:0][7:0]  reference;
  logic [2:0][SHIFTS-1:0][8:0]  difference;

  // One shifter a reference serves all shifts.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [WINDOW-1:0][7:0] aligned;
      aligned = window[r] >> (8 * sample);
      for (int s = 0; s < SHIFTS; s++) reference[r][s] = aligned[s];
    end
  end

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int s = 0; s < SHIFTS; s++) difference[r][s] <= {1'b0, pixel} - {1'b0, reference[r][s]};
      end
    end
  end

  // ACCUMULATORS
  // The magnitude is taken by inverting a negative difference and adding its
  // sign as the carry, to keep the negation out of the adder path.
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        for (int s = 0; s < SHIFTS; s++) begin
          logic [7:0]          magnitude;
          logic [SUM_BITS-1:0] base;
          logic [SUM_BITS:0]   total;
          magnitude = difference[r][s][7:0] ^ {8{difference[r][s][8]}};
          base = restart ? '0 : sums[r][s];
          total = {1'b0, base} + (SUM_BITS+1)'(magnitude) + (SUM_BITS+1)'(difference[r][s][8]);
          sums[r][s] <= total[SUM_BITS-1:0] | {SUM_BITS{total[SUM_BITS]}};
        end
      end
    end
  end

  // SNAPSHOT
  logic snapshot_clk;

  arc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (restart),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) snapshot <= '0;
    else snapshot <= sums;
  end

  // VALIDITY
  // A clear with a mark's word falls in the sector that the mark ends, not in the one it starts.
  logic [2:0] dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '1;
    end else if (valid && restart) begin
      dirty <= ~ref_ok;
    end else if (clear) begin
      dirty <= '1;
    end else if (valid) begin
      dirty <= dirty | ~ref_ok;
    end
  end

  assign snapshot_valid = ~(dirty | {3{clear}});

  // SATURATION
  // No run of 512 summed words or fewer can reach the limit, so the flag also
  // waits for the 513th word. This keeps sums over unwritten memory, which are
  // unknown in simulation, off stat_saturated.
  logic [9:0] word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      snapshot_saturated <= '0;
    end else if (valid) begin
      if (restart) begin
        word_count <= 10'd1;
        for (int r = 0; r < 3; r++) begin
          logic at_limit;
          at_limit = 1'b0;
          for (int s = 0; s < SHIFTS; s++) at_limit = at_limit | (sums[r][s] == SUM_MAX);
          snapshot_saturated[r] <= (word_count == 10'd513) & at_limit;
        end
      end else if (word_count != 10'd513) begin
        word_count <= word_count + 10'd1;
      end
    end
  end

endmodule
