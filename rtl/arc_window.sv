// Reference windows of words k-1, k and k+1 with the neighbours' halos.
module arc_window
  import arc_pkg::*;
#(
  parameter int WINDOW = 8 + 2 * HALO
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        delay1_clk,       // stage 5, gated on valid
  input  logic                        delay2_clk,       // stage 6
  input  logic                        window_clk,       // stage 7
  input  logic [2:0][63:0]            rotation,         // stage 4
  input  logic                        start_rotation,   // word 0 in stage 4
  input  logic                        toggle_rotation,
  input  logic                        start_delay1,     // word 0 in stage 5
  input  logic                        start_delay2,     // word 0 in stage 6
  input  logic                        toggle_delay2,
  input  logic [2:0]                  word_delay2,
  input  logic [HALO_BITS-1:0]        halo_n_in,
  input  logic [HALO_BITS-1:0]        halo_s_in,
  input  logic                        edge_north,
  input  logic                        edge_south,
  output logic [HALO_BITS-1:0]        halo_n_out,
  output logic [HALO_BITS-1:0]        halo_s_out,
  output logic [2:0][WINDOW-1:0][7:0] window
);

  localparam int REF_HALO = 8 * HALO;  // bits of one reference in a halo word

  // ROTATION DELAY
  logic [2:0][63:0] delay1;
  logic [2:0][63:0] delay2;

  always_ff @(posedge delay1_clk or negedge rst_n) begin
    if (!rst_n) delay1 <= '0;
    else delay1 <= rotation;
  end

  always_ff @(posedge delay2_clk or negedge rst_n) begin
    if (!rst_n) delay2 <= '0;
    else delay2 <= delay1;
  end

  // WORD 7 HOLD
  // Word 7 is read first and used about ten clocks later, past the next line
  // start, so two registers alternate on the line parity.
  // The words reach the hold registers only on a line start, so their data pins stay still
  // for the other seven words.
  logic [1:0]       hold_clk;
  logic [2:0][63:0] hold [2];
  logic [2:0][63:0] hold_data;

  assign hold_data = rotation & {3{{64{start_rotation}}}};

  for (genvar p = 0; p < 2; p++) begin : g_hold
    arc_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_rotation & (toggle_rotation == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[p])
    );

    always_ff @(posedge hold_clk[p] or negedge rst_n) begin
      if (!rst_n) hold[p] <= '0;
      else hold[p] <= hold_data;
    end
  end

  // HALO REGISTERS
  logic south_out_clk;
  logic north_clk;
  logic south_in_clk;
  logic [HALO_BITS-1:0] halo_n_q;
  logic [HALO_BITS-1:0] halo_s_q;

  arc_clock_gate u_south_out_gate (
    .clk         (clk),
    .enable      (start_rotation),
    .test_enable (scan_en),
    .gated_clk   (south_out_clk)
  );

  arc_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (start_delay1),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  arc_clock_gate u_south_in_gate (
    .clk         (clk),
    .enable      (start_delay2),
    .test_enable (scan_en),
    .gated_clk   (south_in_clk)
  );

  // Word 7 sits in the rotation register while word 0 does, word 0 while word 1 does.
  always_ff @(posedge south_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_s_out <= '0;
    end else begin
      for (int r = 0; r < 3; r++) halo_s_out[REF_HALO*r +: REF_HALO] <= rotation[r][63 -: REF_HALO];
    end
  end

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_n_out <= '0;
      halo_n_q <= '0;
    end else begin
      for (int r = 0; r < 3; r++) halo_n_out[REF_HALO*r +: REF_HALO] <= rotation[r][REF_HALO-1:0];
      halo_n_q <= halo_n_in;
    end
  end

  always_ff @(posedge south_in_clk or negedge rst_n) begin
    if (!rst_n) halo_s_q <= '0;
    else halo_s_q <= halo_s_in;
  end

  // WINDOW
  // delay2, delay1 and rotation hold reference words k-1, k and k+1 of the
  // word that enters the window.
  logic [2:0][63:0]            word7;
  logic [2:0][WINDOW-1:0][7:0] window_next;

  assign word7 = hold[toggle_delay2];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < HALO; i++) begin
        if (word_delay2 != 3'd0) begin
          window_next[r][i] = delay2[r][8*(8-HALO+i) +: 8];
        end else if (edge_north) begin
          window_next[r][i] = delay1[r][7:0];
        end else begin
          window_next[r][i] = halo_n_q[REF_HALO*r + 8*i +: 8];
        end
      end

      for (int i = 0; i < 8; i++) begin
        window_next[r][HALO+i] = (word_delay2 == 3'd7) ? word7[r][8*i +: 8] : delay1[r][8*i +: 8];
      end

      for (int i = 0; i < HALO; i++) begin
        if (word_delay2 == 3'd7) begin
          window_next[r][HALO+8+i] = edge_south ? word7[r][63:56] : halo_s_q[REF_HALO*r + 8*i +: 8];
        end else if (word_delay2 == 3'd6) begin
          window_next[r][HALO+8+i] = word7[r][8*i +: 8];
        end else begin
          window_next[r][HALO+8+i] = rotation[r][8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) window <= '0;
    else window <= window_next;
  end

endmodule
