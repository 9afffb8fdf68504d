// Pixel side of the register handshake: control, status, counters, offsets and thresholds.
module arc_pix_regs (
  input  logic              clk,
  input  logic              rst_n,            // west strip
  input  logic              east_rst_n,       // east strip: offsets, drop and align counters
  input  logic              north_rst_n,      // north strip: read data load
  input  logic              scan_en,

  input  logic              request,          // from the hclk side
  input  logic [6:0]        request_address,  // held with the request
  input  logic              request_write,
  input  logic [31:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       rdata,            // reset by nothing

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
  logic        abandoned;
  logic [6:0]  address;
  logic        write;
  logic        take;
  logic        copy_clk;
  logic        read_load;
  logic        read_clk;
  logic [1:0]  lane;
  logic        threshold;
  logic        group_clk;
  logic [3:0][30:0] offset_read;
  logic        west_clk;
  logic        east_clk;
  logic [6:0]  east_address;
  logic        east_load;
  logic [31:0] threshold_word;
  logic [31:0] west_word;
  logic [31:0] east_word;
  logic [4:0]  clear_decode;
  logic        clear_all;
  logic        framing_clear;
  logic        line_clear;
  logic        miss_clear;
  logic        drop_clear;
  logic        align_clear;
  logic [15:0] framing_count;
  logic [15:0] line_count;
  logic [15:0] miss_count;
  logic [15:0] drop_count;
  logic [15:0] align_count;
  logic        west_count_clk;
  logic        east_count_clk;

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
  // The offsets are taken into registers by the lanes' stat_ pins on the east edge. Each lane's threshold
  // word already leaves a flop inside the lane, one clock after cfg_address changes.
  arc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (state == EXECUTE && !write),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      offset_read <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        offset_read[l] <= {stat_saturated[l], 1'b0, stat_offset_valid[l],
                           1'b0, stat_offset[l][20:14],
                           1'b0, stat_offset[l][13:7],
                           1'b0, stat_offset[l][6:0]};
      end
    end
  end

  // PRE-SELECT
  // One word is chosen beside its sources: the threshold among the lanes' cfg_rdata and the status and
  // counters of the west strip, and the offsets with the drop and align counters in the east strip.
  arc_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (state == READ),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_word <= 32'd0;
      west_word <= 32'd0;
    end else begin
      threshold_word <= cfg_rdata[lane];
      case (address)
        7'h09: west_word <= {18'd0, memory, 1'b0, complete, armed, period};
        7'h0a: west_word <= {16'd0, framing_count};
        7'h0b: west_word <= {16'd0, line_count};
        7'h0c: west_word <= {16'd0, miss_count};
        default: west_word <= 32'd0;
      endcase
    end
  end

  // The east word takes its select and its load strobe from copies one clock behind the west ones, so that
  // the 3.4 mm run to the east strip is a plain register-to-register path and the mux stays with its data.
  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      east_address <= 7'd0;
      east_load <= 1'b0;
    end else begin
      east_address <= address;
      east_load <= state == EXECUTE && !write;
    end
  end

  arc_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      east_word <= 32'd0;
    end else begin
      case (east_address)
        7'h0d: east_word <= {16'd0, drop_count};
        7'h0e: east_word <= {16'd0, align_count};
        7'h10, 7'h11, 7'h12, 7'h13: east_word <= {1'b0, offset_read[east_address[1:0]]};
        default: east_word <= 32'd0;
      endcase
    end
  end

  // FINAL SELECT
  // rdata changes on the edge at which acknowledge rises. The hclk side takes it only after acknowledge has
  // passed its two-flop synchronizer, at least two hclk periods later, and the crossing is bounded by one
  // pixel period, so the word has settled by then and no wait state is added.
  // rdata takes no reset, so a pixel reset cannot change it while the hclk side takes it. Its gate's enable is
  // one flop, which a reset can only clear, and a reset that meets the load edge is answered with ERROR.
  always_ff @(posedge clk or negedge north_rst_n) begin
    if (!north_rst_n) read_load <= 1'b0;
    else read_load <= state == READ;
  end

  arc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= threshold ? threshold_word : west_word | east_word;
  end

  // ACCESS SEQUENCE
  // A request that falls before the access ends was abandoned by a reset of the hclk side, so the access stops.
  // A CONTROL write that has already zeroed the counters still waits for its history clear, so that it takes
  // both effects, and it is not acknowledged to a request that rises again meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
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
          if (clear_taken || (!request_seen && !clear_all)) begin
            clear_request <= 1'b0;
            abandoned <= 1'b0;
            state <= (request_seen && !abandoned) ? DONE : IDLE;
          end else if (!request_seen) begin
            abandoned <= 1'b1;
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

  // COUNTER CLEARS
  // A write zeroes the counter that it addresses, and a write of 1 to bit 1 of CONTROL zeroes all five at
  // the same edge. Each clear is registered beside its counter, because the decode here is up to 3.4 mm
  // from the far counters, so a counter is zero from the edge at which the write's acknowledge rises.
  assign clear_all = address == 7'h08 && cfg_wdata[1];
  assign clear_decode = (state == EXECUTE && write) ?
                        {address == 7'h0e, address == 7'h0d, address == 7'h0c,
                         address == 7'h0b, address == 7'h0a} | {5{clear_all}} : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_clear <= 1'b0;
      line_clear <= 1'b0;
      miss_clear <= 1'b0;
    end else begin
      framing_clear <= clear_decode[0];
      line_clear <= clear_decode[1];
      miss_clear <= clear_decode[2];
    end
  end

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      drop_clear <= 1'b0;
      align_clear <= 1'b0;
    end else begin
      drop_clear <= clear_decode[3];
      align_clear <= clear_decode[4];
    end
  end

  // COUNTERS
  // The counters of each strip share a gate that opens when one of them counts or clears. A counter
  // that it clocks with neither keeps its value.
  arc_clock_gate u_west_count_gate (
    .clk         (clk),
    .enable      (framing_clear | line_clear | miss_clear | framing_error | line_error | history_miss),
    .test_enable (scan_en),
    .gated_clk   (west_count_clk)
  );

  always_ff @(posedge west_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= 16'd0;
      line_count <= 16'd0;
      miss_count <= 16'd0;
    end else begin
      framing_count <= framing_clear ? 16'd0 : saturate(framing_count, {2'd0, framing_error});
      line_count <= line_clear ? 16'd0 : saturate(line_count, {2'd0, line_error});
      miss_count <= miss_clear ? 16'd0 : saturate(miss_count, {2'd0, history_miss});
    end
  end

  arc_clock_gate u_east_count_gate (
    .clk         (clk),
    .enable      (drop_clear | align_clear | (|summary_drops) | align_error),
    .test_enable (scan_en),
    .gated_clk   (east_count_clk)
  );

  always_ff @(posedge east_count_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      drop_count <= 16'd0;
      align_count <= 16'd0;
    end else begin
      drop_count <= drop_clear ? 16'd0 : saturate(drop_count, summary_drops);
      align_count <= align_clear ? 16'd0 : saturate(align_count, {2'd0, align_error});
    end
  end

endmodule
