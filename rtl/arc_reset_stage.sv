// One stage of a reset synchronizer: asserts at once, releases on the clock edge after its input rises.
module arc_reset_stage (
  input  logic clk,
  input  logic rst_in_n,      // asynchronous, active low
  input  logic stage_in,      // 1, or the stage before
  input  logic test_mode,     // takes the reset straight from rst_in_n
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) stage <= 1'b0;
    else stage <= stage_in;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
