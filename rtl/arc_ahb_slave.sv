// AHB-Lite register port: decode, hclk registers and the requester of the pixel handshake.
module arc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        pix_ready,      // pixel domain out of reset, falls at once when pix_rst_n asserts

  input  logic        fifo_empty,
  input  logic [48:0] fifo_data,
  input  logic [4:0]  fifo_level,
  input  logic        fifo_ready,     // FIFO read side out of reset, falls at once when either reset asserts
  output logic        fifo_pop,

  output logic        request,
  output logic [6:0]  request_address,  // haddr[8:2], held with the request and reset by nothing
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,      // from the pixel clock
  input  logic [31:0] pixel_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D41_5243;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    PIX_DATA,
    PIX_REQUEST,
    PIX_WAIT,
    PIX_DONE
  } state_t;

  typedef enum logic [2:0] {
    SEL_NONE,
    SEL_ID,
    SEL_LEVEL,
    SEL_HEAD,
    SEL_POP,
    SEL_PIXEL
  } select_t;

  state_t      state;
  select_t     select;
  select_t     decoded;
  logic        transfer;
  logic        word_access;
  logic        pixel_register;
  logic [9:0]  word_address;
  logic        acknowledge_seen;
  logic        pix_alive;
  logic        fifo_alive;
  logic        fifo_register;
  logic [6:0]  access_address;
  logic        access_write;
  logic        hold_load;
  logic        hold_clk;
  logic [31:0] pixel_rdata_held;

  // ADDRESS PHASE DECODE
  assign transfer = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign word_address = haddr[11:2];

  always_comb begin
    pixel_register = 1'b0;
    decoded = SEL_NONE;
    if (word_address >= 10'h008 && word_address <= 10'h00e) pixel_register = 1'b1;
    if (word_address >= 10'h010 && word_address <= 10'h013) pixel_register = 1'b1;
    if (word_address[9:6] == 4'h1) pixel_register = 1'b1;
    case (word_address)
      10'h000: decoded = SEL_ID;
      10'h001: decoded = SEL_LEVEL;
      10'h004: decoded = SEL_HEAD;
      10'h005: decoded = SEL_POP;
      default: decoded = pixel_register ? SEL_PIXEL : SEL_NONE;
    endcase
    if (!word_access) decoded = SEL_NONE;
  end

  // ACKNOWLEDGE CROSSING
  arc_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // PIXEL DOMAIN ALIVE
  // pix_ready falls at once when pix_rst_n asserts, so it is sampled by this one flop and nothing else reads it.
  // hresetn sets the flop, so that an access in the first cycle after hresetn is taken.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) pix_alive <= 1'b1;
    else pix_alive <= pix_ready;
  end

  // FIFO READ SIDE ALIVE
  // The read side's reset also falls at once, so it is sampled by this one flop, which refuses the FIFO registers
  // while the read side is in reset. hresetn clears the flop, so that the FIFO registers are refused in the first
  // cycle after hresetn, when this flop has not yet seen whether pix_rst_n still holds the read side.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) fifo_alive <= 1'b0;
    else fifo_alive <= fifo_ready;
  end

  assign fifo_register = (decoded == SEL_LEVEL) || (decoded == SEL_HEAD) || (decoded == SEL_POP);

  // TRANSFER STATE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      select <= SEL_NONE;
      request <= 1'b0;
      access_address <= 7'd0;
      access_write <= 1'b0;
      hold_load <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hold_load <= 1'b0;
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          hreadyout <= 1'b1;
        end
        PIX_DATA: begin
          if (!pix_alive) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= PIX_REQUEST;
          end
        end
        PIX_REQUEST: begin
          if (!pix_alive) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= PIX_WAIT;
            request <= 1'b1;
          end
        end
        PIX_WAIT: begin
          if (!pix_alive) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            hresp <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= PIX_DONE;
            request <= 1'b0;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          hresp <= 1'b0;
          hreadyout <= 1'b1;
          select <= SEL_NONE;
          state <= IDLE;
          if (transfer) begin
            access_write <= hwrite;
            if (decoded == SEL_NONE || (decoded == SEL_PIXEL && !pix_alive) || (fifo_register && !fifo_alive)) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (decoded == SEL_PIXEL) begin
              state <= PIX_DATA;
              select <= SEL_PIXEL;
              access_address <= haddr[8:2];
              hold_load <= 1'b1;
              hreadyout <= 1'b0;
            end else begin
              select <= decoded;
            end
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // No reset reaches these registers, because the pixel side may still copy them for two edges after hresetn
  // drops the request. They load in PIX_DATA, before the request rises, through a gate whose enable a reset can only clear.
  arc_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_address <= access_address;
    request_write <= access_write;
    request_wdata <= hwdata;
  end

  // PIXEL READ DATA HOLD
  // The pixel side's read data takes no reset, so a pixel reset cannot change it while it is taken here. A reset
  // that tore its load has cleared pix_alive one hclk before this edge, and the access ends with ERROR instead.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pixel_rdata_held <= 32'd0;
    end else if (state == PIX_WAIT && pix_alive && acknowledge_seen) begin
      pixel_rdata_held <= pixel_rdata;
    end
  end

  // READ DATA
  assign fifo_pop = (state == IDLE) && (select == SEL_POP) && !access_write;

  always_comb begin
    case (select)
      SEL_ID:    hrdata = ID_VALUE;
      SEL_LEVEL: hrdata = {27'd0, fifo_level};
      SEL_HEAD:  hrdata = fifo_empty ? 32'd0 : {1'b1, fifo_data[48:32], 1'b0, fifo_data[31:19]};
      SEL_POP:   hrdata = fifo_empty ? 32'd0 : {13'd0, fifo_data[18:0]};
      SEL_PIXEL: hrdata = pixel_rdata_held;
      default:   hrdata = 32'd0;
    endcase
  end

endmodule
