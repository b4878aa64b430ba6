// Nautical-CC reset check in four states

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic tile_valid;
  logic tile_ready;
  logic [127:0] tile_data;
  logic tile_last;
  logic [33:0] tile_addr;
  logic line_valid;
  logic line_ready;
  logic [127:0] line_data;
  logic [33:0] line_addr;
  logic line_last;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  nautical_cc dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_data  (tile_data),
    .tile_last  (tile_last),
    .tile_addr  (tile_addr),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .line_addr  (line_addr),
    .line_last  (line_last),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors;
  int clk_low_edges;
  int cfg_low_edges;
  int checked_edges;
  bit data_unknown_seen;
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // Control outputs must be known from the third edge in reset on
  // A register cleared at the third edge is seen here at the fourth, since the
  // check samples each edge before its own updates.
  always @(posedge clk) begin
    clk_low_edges = (rst_n === 1'b0) ? clk_low_edges + 1 : clk_low_edges;
    if (clk_low_edges >= 4) begin
      checked_edges++;
      if ($isunknown({tile_ready, line_valid, line_last})) begin
        errors++;
        if (errors < 20)
          $display("ERROR %0.3f ns: tile_ready %b line_valid %b line_last %b", $realtime, tile_ready,
                   line_valid, line_last);
      end
      if (rst_n === 1'b1 && $isunknown({line_data, line_addr, scan_out}) && !data_unknown_seen) begin
        data_unknown_seen = 1;
        $display("note %0.3f ns: line_data, line_addr or scan_out holds X after reset", $realtime);
      end
    end
  end

  always @(posedge cfg_clk) begin
    cfg_low_edges = (cfg_rst_n === 1'b0) ? cfg_low_edges + 1 : cfg_low_edges;
    if (cfg_low_edges >= 4 && $isunknown(cfg_ack)) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0.3f ns: cfg_ack %b", $realtime, cfg_ack);
    end
  end

  initial begin
    errors = 0;
    clk_low_edges = 0;
    cfg_low_edges = 0;
    checked_edges = 0;
    data_unknown_seen = 0;

    // Idle inputs, no traffic before, during or after the reset
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tile_valid = 1'b0;
    tile_data = '0;
    tile_last = 1'b0;
    tile_addr = '0;
    line_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    $display("reset_xcheck: both resets low for 60 ns, then 400 ns idle");
    #60.2;
    cfg_rst_n = 1'b1;
    #1.7;
    rst_n = 1'b1;
    #400;

    if (checked_edges < 100) begin
      errors++;
      $display("ERROR only %0d clk edges were checked", checked_edges);
    end
    if (tile_ready !== 1'b1 || line_valid !== 1'b0 || cfg_ack !== 1'b0) begin
      errors++;
      $display("ERROR idle ports after reset: tile_ready %b line_valid %b cfg_ack %b", tile_ready,
               line_valid, cfg_ack);
    end
    $display("reset_xcheck: %0d clk edges checked, %0d errors", checked_edges, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
