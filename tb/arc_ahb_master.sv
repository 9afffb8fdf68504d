`ifndef ARC_AHB_MASTER_SV
`define ARC_AHB_MASTER_SV

`timescale 1ns/1ps

module arc_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int HANG_CYCLES = 2000;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } request_t;

  // REQUESTS AND REPLIES
  request_t    request_q[$];
  logic [31:0] reply_rdata[$];
  logic        reply_resp[$];
  int          reply_waits[$];
  bit          reply_shape[$];  // an ERROR had its first cycle with hready low
  bit          reply_lost[$];   // hresetn cut the transfer
  realtime     reply_start[$];  // edge that ended the address phase
  realtime     reply_end[$];    // edge that ended the data phase

  // PIPELINE STATE
  request_t ap;
  bit       ap_valid;
  request_t dp;
  bit       dp_valid;
  int       dp_waits;
  realtime  dp_start;
  bit       last_error_first;   // previous edge showed hready low with hresp high
  bit       release_pending;
  bit       lock;               // the bus belongs to one process at a time
  int       errors;
  event     accepted;           // an address phase was taken

  initial begin
    hresetn          = 1'b0;
    hsel             = 1'b0;
    haddr            = '0;
    htrans           = IDLE;
    hwrite           = 1'b0;
    hsize            = 3'd2;
    hwdata           = '0;
    ap               = '0;
    ap_valid         = 0;
    dp               = '0;
    dp_valid         = 0;
    dp_waits         = 0;
    dp_start         = 0.0;
    last_error_first = 0;
    release_pending  = 0;
    lock             = 0;
    errors           = 0;
  end

  function automatic void complain(input string text);
    errors++;
    $display("ERROR %0t ahb: %s", $realtime, text);
  endfunction

  // BUS OWNERSHIP
  task automatic acquire();
    while (lock) @(posedge hclk);
    lock = 1;
  endtask

  task automatic release_bus();
    lock = 0;
  endtask

  // RESET
  // The release is left to the next cycle() when keep_for_access is set, so
  // that an address phase can be presented in the first cycle with hresetn high.
  task automatic bus_reset(input int cycles, input bit keep_for_access);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
    repeat (cycles) @(posedge hclk);
    if (keep_for_access) begin
      release_pending = 1;
    end else begin
      @(negedge hclk);
      hresetn = 1'b1;
    end
  endtask

  // Asserts hresetn at once, between clock edges, as AHB-Lite allows.
  task automatic assert_reset();
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
  endtask

  task automatic hold_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
  endtask

  // QUEUEING
  task automatic push(input logic sel, input logic [1:0] trans, input logic write,
                      input logic [2:0] size, input logic [11:0] addr, input logic [31:0] wdata);
    request_t r;
    r.sel   = sel;
    r.trans = trans;
    r.write = write;
    r.size  = size;
    r.addr  = addr;
    r.wdata = wdata;
    request_q.push_back(r);
  endtask

  task automatic push_read(input logic [11:0] addr);
    push(1'b1, NONSEQ, 1'b0, 3'd2, addr, 32'h0);
  endtask

  task automatic push_write(input logic [11:0] addr, input logic [31:0] wdata);
    push(1'b1, NONSEQ, 1'b1, 3'd2, addr, wdata);
  endtask

  function automatic void clear_replies();
    reply_rdata.delete();
    reply_resp.delete();
    reply_waits.delete();
    reply_shape.delete();
    reply_lost.delete();
    reply_start.delete();
    reply_end.delete();
  endfunction

  function automatic void drop_reply();
    void'(reply_rdata.pop_front());
    void'(reply_resp.pop_front());
    void'(reply_waits.pop_front());
    void'(reply_shape.pop_front());
    void'(reply_lost.pop_front());
    void'(reply_start.pop_front());
    void'(reply_end.pop_front());
  endfunction

  function automatic int replies();
    return reply_rdata.size();
  endfunction

  function automatic bit busy();
    return ap_valid || dp_valid || request_q.size() != 0;
  endfunction

  // ONE CLOCK OF THE BUS
  // Inputs are driven on the falling edge and the slave is sampled on the
  // rising edge. Every request presented gets one reply, unselected and
  // IDLE ones included, so that their zero-wait OKAY can be checked.
  task automatic cycle();
    @(negedge hclk);
    if (release_pending) begin
      hresetn         = 1'b1;
      release_pending = 0;
    end
    if (!ap_valid && request_q.size() != 0) begin
      ap       = request_q.pop_front();
      ap_valid = 1;
    end
    if (ap_valid) begin
      hsel   = ap.sel;
      haddr  = ap.addr;
      htrans = ap.trans;
      hwrite = ap.write;
      hsize  = ap.size;
    end else begin
      hsel   = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
    hwdata = (dp_valid && dp.write) ? dp.wdata : 32'h0;

    @(posedge hclk);
    if (hresetn !== 1'b1) begin
      if (dp_valid) record(32'hx, 1'bx, dp_waits, 0, 1);
      dp_start = $realtime;
      if (ap_valid) record(32'hx, 1'bx, 0, 0, 1);
      dp_valid = 0;
      ap_valid = 0;
      last_error_first = 0;
      return;
    end

    if (hready !== 1'b0 && hready !== 1'b1 || hresp !== 1'b0 && hresp !== 1'b1)
      complain($sformatf("hreadyout or hresp unknown (%b %b)", hready, hresp));
    if (last_error_first && !(hready === 1'b1 && hresp === 1'b1))
      complain("ERROR response not completed in its second cycle");
    if (!dp_valid && !(hready === 1'b1 && hresp === 1'b0))
      complain("slave not ready and OKAY with no transfer in its data phase");

    if (hready === 1'b1) begin
      if (dp_valid) record(hrdata, hresp, dp_waits, last_error_first, 0);
      dp_valid = ap_valid;
      dp       = ap;
      ap_valid = 0;
      dp_waits = 0;
      dp_start = $realtime;
      if (dp_valid) -> accepted;
    end else begin
      dp_waits++;
      if (dp_waits > HANG_CYCLES) begin
        complain($sformatf("transfer to 0x%03h hangs", dp.addr));
        $display("BENCH FAIL");
        $error("AHB transfer hangs");
        $finish;
      end
    end
    last_error_first = (hready === 1'b0 && hresp === 1'b1);
  endtask

  function automatic void record(input logic [31:0] rdata, input logic resp, input int waits,
                                 input bit shape, input bit lost);
    reply_rdata.push_back(rdata);
    reply_resp.push_back(resp);
    reply_waits.push_back(waits);
    reply_shape.push_back(shape);
    reply_lost.push_back(lost);
    reply_start.push_back(dp_start);
    reply_end.push_back($realtime);
  endfunction

  // Runs every queued request back to back, then drives IDLE once the last
  // data phase has ended.
  task automatic run();
    while (busy()) cycle();
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = 32'h0;
  endtask

  // SINGLE ACCESSES
  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output logic resp);
    clear_replies();
    push_read(addr);
    run();
    rdata = reply_rdata[0];
    resp  = reply_resp[0];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output logic resp);
    clear_replies();
    push_write(addr, wdata);
    run();
    resp = reply_resp[0];
  endtask

endmodule

`endif
