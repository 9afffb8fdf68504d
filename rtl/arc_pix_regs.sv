// Pixel side of the register handshake: control, status, counters, offsets and thresholds.
module arc_pix_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,          // from the hclk side
  input  logic [6:0]        request_address,  // held with the request
  input  logic              request_write,
  input  logic [31:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       rdata,

  input  logic [6:0]        period,
  input  logic              armed,
  input  logic [2:0]        complete,
  input  logic [1:0]        memory,
  output logic              clear_request,
  input  logic              clear_taken,
  input  logic              boundary_next,

  input  logic              framing_error,
  input  logic              line_error,
  input  logic              history_miss,
  input  logic [2:0]        summary_drops,
  input  logic              align_error,

  input  logic [3:0][20:0]  stat_offset,
  input  logic [3:0][2:0]   stat_offset_valid,
  input  logic [3:0][2:0]   stat_saturated,
  input  logic [3:0][31:0]  cfg_rdata,
  input  logic [3:0]        cfg_busy,
  output logic [3:0]        cfg_write,
  output logic [3:0]        cfg_address,
  output logic [31:0]       cfg_wdata
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ,
    CLEAR_WAIT,
    BOUNDARY_WAIT,
    WRITE_SETTLE,
    BUSY_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic [6:0]  address;
  logic        write;
  logic        take;
  logic        copy_clk;
  logic        read_clk;
  logic [1:0]  lane;
  logic        threshold;
  logic [31:0] read_value;
  logic        group_clk;
  logic [3:0][31:0] cfg_read;
  logic [3:0][30:0] offset_read;
  logic [4:0]  counter_clear;
  logic        clear_all;
  logic [15:0] framing_count;
  logic [15:0] line_count;
  logic [15:0] miss_count;
  logic [15:0] drop_count;
  logic [15:0] align_count;

  function automatic logic [15:0] saturate(logic [15:0] value, logic [2:0] step);
    logic [16:0] total;
    total = {1'b0, value} + {14'd0, step};
    return total[16] ? 16'hffff : total[15:0];
  endfunction

  // REQUEST CROSSING
  arc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // COPY OF THE HELD REQUEST
  assign take = (state == IDLE) & request_seen & ~acknowledge;

  arc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 7'd0;
      write <= 1'b0;
      cfg_wdata <= 32'd0;
    end else begin
      address <= request_address;
      write <= request_write;
      cfg_wdata <= request_wdata;
    end
  end

  assign lane = address[5:4];
  assign threshold = address[6];
  assign cfg_address = address[3:0];

  // READ GROUPS
  // Each lane's threshold word and offsets are taken into registers of their own first, because the
  // lanes' cfg_ and stat_ pins lie on opposite edges of a 3 mm lane and one mux over all of them
  // cannot settle in one pixel clock.
  arc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (state == EXECUTE && !write),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_read <= '0;
      offset_read <= '0;
    end else begin
      cfg_read <= cfg_rdata;
      for (int l = 0; l < 4; l++) begin
        offset_read[l] <= {stat_saturated[l], 1'b0, stat_offset_valid[l],
                           1'b0, stat_offset[l][20:14],
                           1'b0, stat_offset[l][13:7],
                           1'b0, stat_offset[l][6:0]};
      end
    end
  end

  // READ SELECT
  always_comb begin
    read_value = 32'd0;
    if (threshold) begin
      read_value = cfg_read[lane];
    end else begin
      case (address)
        7'h09: read_value = {18'd0, memory, 1'b0, complete, armed, period};
        7'h0a: read_value = {16'd0, framing_count};
        7'h0b: read_value = {16'd0, line_count};
        7'h0c: read_value = {16'd0, miss_count};
        7'h0d: read_value = {16'd0, drop_count};
        7'h0e: read_value = {16'd0, align_count};
        7'h10, 7'h11, 7'h12, 7'h13: read_value = {1'b0, offset_read[address[1:0]]};
        default: read_value = 32'd0;
      endcase
    end
  end

  arc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == READ),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) rdata <= 32'd0;
    else rdata <= read_value;
  end

  // ACCESS SEQUENCE
  // A request that falls before the access ends was abandoned by a reset of the hclk side, so the access stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      clear_request <= 1'b0;
      cfg_write <= 4'd0;
    end else begin
      cfg_write <= 4'd0;
      case (state)
        IDLE: begin
          if (take) state <= EXECUTE;
        end
        EXECUTE: begin
          state <= write ? DONE : READ;
          if (write && threshold) begin
            state <= BOUNDARY_WAIT;
          end else if (write && address == 7'h08 && cfg_wdata[0]) begin
            state <= CLEAR_WAIT;
            clear_request <= 1'b1;
          end
        end
        READ: begin
          state <= DONE;
        end
        CLEAR_WAIT: begin
          if (clear_taken || !request_seen) begin
            clear_request <= 1'b0;
            state <= request_seen ? DONE : IDLE;
          end
        end
        BOUNDARY_WAIT: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (boundary_next) begin
            cfg_write[lane] <= 1'b1;
            state <= WRITE_SETTLE;
          end
        end
        WRITE_SETTLE: begin
          state <= BUSY_WAIT;
        end
        BUSY_WAIT: begin
          if (!request_seen) state <= IDLE;
          else if (!cfg_busy[lane]) state <= DONE;
        end
        default: begin
          if (!request_seen) state <= IDLE;
        end
      endcase
      acknowledge <= (state == DONE) & request_seen;
    end
  end

  // COUNTERS
  // A write zeroes the counter that it addresses; a write of 1 to bit 1 of CONTROL zeroes all five in the
  // same cycle (since release 1.2).
  assign clear_all = address == 7'h08 && cfg_wdata[1];
  assign counter_clear = (state == EXECUTE && write) ?
                         {address == 7'h0e, address == 7'h0d, address == 7'h0c,
                          address == 7'h0b, address == 7'h0a} | {5{clear_all}} : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= 16'd0;
      line_count <= 16'd0;
      miss_count <= 16'd0;
      drop_count <= 16'd0;
      align_count <= 16'd0;
    end else begin
      framing_count <= counter_clear[0] ? 16'd0 : saturate(framing_count, {2'd0, framing_error});
      line_count <= counter_clear[1] ? 16'd0 : saturate(line_count, {2'd0, line_error});
      miss_count <= counter_clear[2] ? 16'd0 : saturate(miss_count, {2'd0, history_miss});
      drop_count <= counter_clear[3] ? 16'd0 : saturate(drop_count, summary_drops);
      align_count <= counter_clear[4] ? 16'd0 : saturate(align_count, {2'd0, align_error});
    end
  end

endmodule
