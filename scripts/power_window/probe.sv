// Bound into the bench, this prints the time of every pixel clock edge of the stimulus playback,
// numbered as the bench numbers its stimulus lines, so that the power window can be given in ns.
module power_window_probe (
  input logic pix_clk,
  input int   cyc,
  input bit   playing
);
  realtime edge_time;
  always @(posedge pix_clk) edge_time = $realtime;
  // The bench counts an edge at the edge itself; read the count half a clock later.
  always @(negedge pix_clk) if (playing) $display("power_window edge %0d at %0.3f ns", cyc, edge_time);
endmodule

bind arc_tb power_window_probe u_power_window_probe (
  .pix_clk (pix_clk),
  .cyc     (cyc),
  .playing (playing)
);
