// Summary FIFO across the clocks, 16 entries with Gray-coded pointers.
module arc_summary_fifo #(
  parameter int WIDTH = 49
) (
  input  logic             write_rst_n,    // either reset, synchronized to write_clk
  input  logic             read_rst_in_n,  // pixel reset, asynchronous
  input  logic             read_host_rst_n, // hresetn, released synchronously to read_clk
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data,
  output logic [4:0]       read_level,
  output logic             read_ready      // read side out of reset, falls at once when either reset asserts
);

  logic             read_rst_n;
  logic             read_pixel_rst_n;
  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       write_gray_seen;   // in the read clock
  logic [4:0]       read_gray_seen;    // in the write clock
  logic [4:0]       write_binary_seen;
  logic             pop;
  logic [4:0]       next_binary;
  logic [4:0]       next_level;
  logic             head_load;
  logic             head_clk;
  logic             full;
  logic             accept;
  logic [WIDTH-1:0] entry [16];

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // READ SIDE RESET
  // hresetn clears the read side directly, as it clears the register port, so both leave reset on the same
  // hclk edge; only the pixel reset needs a synchronizer here.
  arc_reset_sync u_read_reset (
    .clk       (read_clk),
    .rst_in_n  (read_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (read_pixel_rst_n)
  );

  assign read_rst_n = read_pixel_rst_n & read_host_rst_n;

  assign read_ready = read_rst_n;

  // POINTER CROSSINGS
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    arc_sync u_write_to_read (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );

    arc_sync u_read_to_write (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  // WRITE SIDE
  assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign write_ready = write_rst_n & ~full;
  assign accept = write_enable & write_ready;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (accept) begin
      write_binary <= write_binary + 5'd1;
      write_gray <= to_gray(write_binary + 5'd1);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    arc_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (accept && write_binary[3:0] == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) value <= '0;
      else value <= write_data;
    end

    assign entry[e] = value;
  end

  // READ SIDE
  // The bus reads the head from hclk registers, loaded once the synchronized write pointer shows the entry
  // and again on the popping edge, and a pop acts on the registered empty flag that its read returned.
  // The level runs one hclk ahead, but every read after the SUM_LEVEL that counted an entry finds it there.
  assign write_binary_seen = from_gray(write_gray_seen);
  assign read_level = write_binary_seen - read_binary;
  assign pop = read_pop & ~read_empty;
  assign next_binary = read_binary + {4'd0, pop};
  assign next_level = write_binary_seen - next_binary;
  assign head_load = (next_level != 5'd0) & (pop | read_empty);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      read_empty <= 1'b1;
    end else begin
      read_binary <= next_binary;
      read_gray <= to_gray(next_binary);
      read_empty <= next_level == 5'd0;
    end
  end

  arc_clock_gate u_head_gate (
    .clk         (read_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge read_rst_n) begin
    if (!read_rst_n) read_data <= '0;
    else read_data <= entry[next_binary[3:0]];
  end

endmodule
