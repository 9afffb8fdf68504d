// Top of the angular repeat comparator: four lanes, band split, result merge, summaries and register port.
module mekong_arc
  import arc_pkg::*;
(
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  input  logic [63:0]            pix_data_0,
  input  logic [63:0]            pix_data_1,
  input  logic [63:0]            pix_data_2,
  input  logic [63:0]            pix_data_3,
  input  logic                   pix_valid,
  input  logic                   pix_line,
  input  logic                   pix_sector,

  output logic [63:0]            res_data_0,
  output logic [63:0]            res_data_1,
  output logic [63:0]            res_data_2,
  output logic [63:0]            res_data_3,
  output logic                   res_valid,
  output logic                   res_line,
  output logic                   res_sector,

  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // PIXEL RESET
  // Each strip and each lane's rst_n pin has a synchronizer of its own. Their first stages stand together at
  // the pix_rst_n pin and their second stages by the logic they release, so that no release path crosses the die.
  logic       pix_reset_west_n;
  logic       pix_reset_north_n;
  logic       pix_reset_east_n;
  logic [3:0] lane_reset_n;

  arc_reset_sync u_pix_reset_west (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_reset_west_n)
  );

  arc_reset_sync u_pix_reset_north (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_reset_north_n)
  );

  arc_reset_sync u_pix_reset_east (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_reset_east_n)
  );

  arc_reset_sync u_lane0_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[0])
  );

  arc_reset_sync u_lane1_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[1])
  );

  arc_reset_sync u_lane2_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[2])
  );

  arc_reset_sync u_lane3_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n[3])
  );

  // HOST RESET IN THE PIXEL CLOCK
  // Placed at the hresetn pin. It releases the FIFO's write side, so that no path from either reset pin
  // releases a pixel-clock flop in one pixel period.
  logic host_reset_pix_n;

  arc_reset_sync u_host_reset_pix (
    .clk       (pix_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (host_reset_pix_n)
  );

  // BAND SPLIT AND SEQUENCER
  logic [3:0][63:0] in_data;
  logic             in_valid;
  logic             in_line;
  logic             in_sector;
  logic [2:0]       in_word;
  logic [5:0]       in_index;
  logic [1:0]       in_memory;
  logic             in_store;
  logic [2:0]       in_ref_ok;
  logic             in_arm;
  logic             in_clear;
  logic             line_start;
  logic             sector_start;
  logic             line_break;
  logic             inside_line;
  logic             boundary_next;
  logic [3:0]       line_id;
  logic [15:0]      broken;
  logic             line_error;
  logic             clear_request;
  logic             clear_taken;
  logic [6:0]       period;
  logic             armed;
  logic [2:0]       complete;
  logic             framing_error;
  logic             history_miss;

  arc_band_split u_band_split (
    .clk           (pix_clk),
    .rst_n         (pix_reset_west_n),
    .scan_en       (scan_en),
    .pix_data      ({pix_data_3, pix_data_2, pix_data_1, pix_data_0}),
    .pix_valid     (pix_valid),
    .pix_line      (pix_line),
    .pix_sector    (pix_sector),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_line       (in_line),
    .in_sector     (in_sector),
    .in_word       (in_word),
    .line_start    (line_start),
    .sector_start  (sector_start),
    .line_break    (line_break),
    .inside_line   (inside_line),
    .boundary_next (boundary_next),
    .line_id       (line_id),
    .broken        (broken),
    .line_error    (line_error)
  );

  arc_sequencer u_sequencer (
    .clk           (pix_clk),
    .rst_n         (pix_reset_west_n),
    .pix_valid     (pix_valid),
    .line_start    (line_start),
    .sector_start  (sector_start),
    .line_break    (line_break),
    .inside_line   (inside_line),
    .clear_request (clear_request),
    .clear_taken   (clear_taken),
    .in_index      (in_index),
    .in_memory     (in_memory),
    .in_store      (in_store),
    .in_ref_ok     (in_ref_ok),
    .in_arm        (in_arm),
    .in_clear      (in_clear),
    .period        (period),
    .armed         (armed),
    .complete      (complete),
    .framing_error (framing_error),
    .history_miss  (history_miss)
  );

  // LANES
  logic [3:0][63:0]        out_data;
  logic [3:0]              out_valid;
  logic [3:0]              out_line;
  logic [3:0]              out_sector;
  logic [3:0][3:0]         out_defects;
  logic [3:0][HALO_BITS-1:0] halo_n_out;
  logic [3:0][HALO_BITS-1:0] halo_s_out;
  logic [3:0][HALO_BITS-1:0] halo_n_in;
  logic [3:0][HALO_BITS-1:0] halo_s_in;
  logic [3:0]              cfg_write;
  logic [3:0]              cfg_address;
  logic [31:0]             cfg_wdata;
  logic [3:0][31:0]        cfg_rdata;
  logic [3:0]              cfg_busy;
  logic [3:0][20:0]        stat_offset;
  logic [3:0][2:0]         stat_offset_valid;
  logic [3:0][2:0]         stat_saturated;

  assign halo_n_in = {halo_s_out[2:0], {HALO_BITS{1'b0}}};
  assign halo_s_in = {{HALO_BITS{1'b0}}, halo_n_out[3:1]};

  arc_lane u_lane0 (
    .clk               (pix_clk),
    .rst_n             (lane_reset_n[0]),
    .in_data           (in_data[0]),
    .in_valid          (in_valid),
    .in_line           (in_line),
    .in_sector         (in_sector),
    .in_word           (in_word),
    .in_index          (in_index),
    .in_memory         (in_memory),
    .in_store          (in_store),
    .in_ref_ok         (in_ref_ok),
    .in_arm            (in_arm),
    .in_clear          (in_clear),
    .out_data          (out_data[0]),
    .out_valid         (out_valid[0]),
    .out_line          (out_line[0]),
    .out_sector        (out_sector[0]),
    .out_defects       (out_defects[0]),
    .halo_n_in         (halo_n_in[0]),
    .halo_s_in         (halo_s_in[0]),
    .halo_n_out        (halo_n_out[0]),
    .halo_s_out        (halo_s_out[0]),
    .edge_north        (1'b1),
    .edge_south        (1'b0),
    .cfg_write         (cfg_write[0]),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[0]),
    .cfg_busy          (cfg_busy[0]),
    .stat_offset       (stat_offset[0]),
    .stat_offset_valid (stat_offset_valid[0]),
    .stat_saturated    (stat_saturated[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  arc_lane u_lane1 (
    .clk               (pix_clk),
    .rst_n             (lane_reset_n[1]),
    .in_data           (in_data[1]),
    .in_valid          (in_valid),
    .in_line           (in_line),
    .in_sector         (in_sector),
    .in_word           (in_word),
    .in_index          (in_index),
    .in_memory         (in_memory),
    .in_store          (in_store),
    .in_ref_ok         (in_ref_ok),
    .in_arm            (in_arm),
    .in_clear          (in_clear),
    .out_data          (out_data[1]),
    .out_valid         (out_valid[1]),
    .out_line          (out_line[1]),
    .out_sector        (out_sector[1]),
    .out_defects       (out_defects[1]),
    .halo_n_in         (halo_n_in[1]),
    .halo_s_in         (halo_s_in[1]),
    .halo_n_out        (halo_n_out[1]),
    .halo_s_out        (halo_s_out[1]),
    .edge_north        (1'b0),
    .edge_south        (1'b0),
    .cfg_write         (cfg_write[1]),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[1]),
    .cfg_busy          (cfg_busy[1]),
    .stat_offset       (stat_offset[1]),
    .stat_offset_valid (stat_offset_valid[1]),
    .stat_saturated    (stat_saturated[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  arc_lane u_lane2 (
    .clk               (pix_clk),
    .rst_n             (lane_reset_n[2]),
    .in_data           (in_data[2]),
    .in_valid          (in_valid),
    .in_line           (in_line),
    .in_sector         (in_sector),
    .in_word           (in_word),
    .in_index          (in_index),
    .in_memory         (in_memory),
    .in_store          (in_store),
    .in_ref_ok         (in_ref_ok),
    .in_arm            (in_arm),
    .in_clear          (in_clear),
    .out_data          (out_data[2]),
    .out_valid         (out_valid[2]),
    .out_line          (out_line[2]),
    .out_sector        (out_sector[2]),
    .out_defects       (out_defects[2]),
    .halo_n_in         (halo_n_in[2]),
    .halo_s_in         (halo_s_in[2]),
    .halo_n_out        (halo_n_out[2]),
    .halo_s_out        (halo_s_out[2]),
    .edge_north        (1'b0),
    .edge_south        (1'b0),
    .cfg_write         (cfg_write[2]),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[2]),
    .cfg_busy          (cfg_busy[2]),
    .stat_offset       (stat_offset[2]),
    .stat_offset_valid (stat_offset_valid[2]),
    .stat_saturated    (stat_saturated[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  arc_lane u_lane3 (
    .clk               (pix_clk),
    .rst_n             (lane_reset_n[3]),
    .in_data           (in_data[3]),
    .in_valid          (in_valid),
    .in_line           (in_line),
    .in_sector         (in_sector),
    .in_word           (in_word),
    .in_index          (in_index),
    .in_memory         (in_memory),
    .in_store          (in_store),
    .in_ref_ok         (in_ref_ok),
    .in_arm            (in_arm),
    .in_clear          (in_clear),
    .out_data          (out_data[3]),
    .out_valid         (out_valid[3]),
    .out_line          (out_line[3]),
    .out_sector        (out_sector[3]),
    .out_defects       (out_defects[3]),
    .halo_n_in         (halo_n_in[3]),
    .halo_s_in         (halo_s_in[3]),
    .halo_n_out        (halo_n_out[3]),
    .halo_s_out        (halo_s_out[3]),
    .edge_north        (1'b0),
    .edge_south        (1'b1),
    .cfg_write         (cfg_write[3]),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[3]),
    .cfg_busy          (cfg_busy[3]),
    .stat_offset       (stat_offset[3]),
    .stat_offset_valid (stat_offset_valid[3]),
    .stat_saturated    (stat_saturated[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out          (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // Chains of the top are stitched after placement, so their outputs are tied here.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // RESULT MERGE AND SUMMARIES
  logic [3:0][63:0] res_data;
  logic [3:0][3:0]  res_defects;
  logic             align_error;
  logic             fifo_ready;
  logic             fifo_write;
  logic [48:0]      fifo_wdata;
  logic [2:0]       summary_drops;

  arc_result_merge u_result_merge (
    .clk         (pix_clk),
    .rst_n       (pix_reset_east_n),
    .west_rst_n  (pix_reset_west_n),
    .scan_en     (scan_en),
    .line_id     (line_id),
    .broken      (broken),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_line    (out_line),
    .out_sector  (out_sector),
    .out_defects (out_defects),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_line    (res_line),
    .res_sector  (res_sector),
    .res_defects (res_defects),
    .align_error (align_error)
  );

  assign res_data_0 = res_data[0];
  assign res_data_1 = res_data[1];
  assign res_data_2 = res_data[2];
  assign res_data_3 = res_data[3];

  arc_summary u_summary (
    .clk         (pix_clk),
    .rst_n       (pix_reset_east_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_line    (res_line),
    .res_sector  (res_sector),
    .res_data    (res_data),
    .res_defects (res_defects),
    .fifo_ready  (fifo_ready),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_wdata),
    .drops       (summary_drops)
  );

  // SUMMARY FIFO
  logic        fifo_pop;
  logic        fifo_empty;
  logic [48:0] fifo_rdata;
  logic [4:0]  fifo_level;
  logic        fifo_read_ready;
  logic        fifo_write_rst_n;

  // Both inputs are flop outputs of pix_clk that rise only on its edges and fall only when a reset is
  // asserted, so the AND releases on a clock edge with no glitch.
  assign fifo_write_rst_n = pix_reset_north_n & host_reset_pix_n;

  arc_summary_fifo u_summary_fifo (
    .write_rst_n     (fifo_write_rst_n),
    .read_rst_in_n   (pix_rst_n),
    .read_host_rst_n (hresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .write_clk       (pix_clk),
    .write_enable    (fifo_write),
    .write_data      (fifo_wdata),
    .write_ready     (fifo_ready),
    .read_clk        (hclk),
    .read_pop        (fifo_pop),
    .read_empty      (fifo_empty),
    .read_data       (fifo_rdata),
    .read_level      (fifo_level),
    .read_ready      (fifo_read_ready)
  );

  // REGISTER PORT
  logic        pix_ready;
  logic        request;
  logic [6:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] pixel_rdata;

  arc_reset_sync u_pix_ready (
    .clk       (hclk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_ready)
  );

  arc_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .pix_ready       (pix_ready),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_rdata),
    .fifo_level      (fifo_level),
    .fifo_ready      (fifo_read_ready),
    .fifo_pop        (fifo_pop),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .pixel_rdata     (pixel_rdata)
  );

  arc_pix_regs u_pix_regs (
    .clk               (pix_clk),
    .rst_n             (pix_reset_west_n),
    .east_rst_n        (pix_reset_east_n),
    .north_rst_n       (pix_reset_north_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .rdata             (pixel_rdata),
    .period            (period),
    .armed             (armed),
    .complete          (complete),
    .memory            (in_memory),
    .clear_request     (clear_request),
    .clear_taken       (clear_taken),
    .boundary_next     (boundary_next),
    .framing_error     (framing_error),
    .line_error        (line_error),
    .history_miss      (history_miss),
    .summary_drops     (summary_drops),
    .align_error       (align_error),
    .stat_offset       (stat_offset),
    .stat_offset_valid (stat_offset_valid),
    .stat_saturated    (stat_saturated),
    .cfg_rdata         (cfg_rdata),
    .cfg_busy          (cfg_busy),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata)
  );

endmodule
