// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 10.0;

  // Clocks and ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          tile_ready;
  wire          line_valid;
  wire  [127:0] line_data;
  wire  [33:0]  line_addr;
  wire          line_last;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // Functional inputs stay low, and both resets are held, during the shift
  nautical_cc dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (1'b0),
    .cfg_rst_n  (1'b0),
    .tile_valid (1'b0),
    .tile_ready (tile_ready),
    .tile_data  (128'd0),
    .tile_last  (1'b0),
    .tile_addr  (34'd0),
    .line_valid (line_valid),
    .line_ready (1'b0),
    .line_data  (line_data),
    .line_addr  (line_addr),
    .line_last  (line_last),
    .cfg_req    (1'b0),
    .cfg_ack    (cfg_ack),
    .cfg_write  (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain lengths and the pattern
  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  int unsigned shifts;
  int unsigned seed;
  int unsigned longest;
  bit          pattern [CHAINS][];
  int unsigned checked [CHAINS];
  int unsigned errors [CHAINS];

  initial begin
    string name;
    int unsigned value;
    int unsigned failed_chains;
    int unsigned cycle_count;

    // Read the lengths and the expected polarity
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("ERROR no +length%0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      length[chain] = value;
      inverted[chain] = value[0];
      name = $sformatf("invert%0d=%%d", chain);
      if ($value$plusargs(name, value)) begin
        inverted[chain] = value[0];
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("shifts=%d", shifts)) begin
      shifts = longest + 500;
    end

    // Draw a different pattern for every chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      for (int unsigned t = 0; t < shifts; t++) begin
        pattern[chain][t] = 1'($urandom);
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("scan_shift: %0d shifts at %.1f ns on clk and cfg_clk, seed %0d", shifts, PERIOD_NS, seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d expects %0d flops, %s", chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted");
    end

    // Shift: drive scan_in on the falling edge, compare scan_out on the next one.
    // After rising edge t the last flop shows bit t - length + 1.
    cycle_count = 0;
    for (int unsigned t = 0; t < shifts; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t + 1 >= length[chain]) begin
          logic expected;
          expected = pattern[chain][t + 1 - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("ERROR [%0t] chain %0d shift %0d: scan_out %b, expected %b", $time, chain, t,
                       scan_out[chain], expected);
            end
          end
        end
      end
      cycle_count++;
      if (cycle_count % 1000 == 0) begin
        $display("scan_shift: %0d of %0d shifts", cycle_count, shifts);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || errors[chain] != 0) begin
        failed_chains++;
      end
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors, %s", chain, length[chain],
               checked[chain], errors[chain], (checked[chain] != 0 && errors[chain] == 0) ? "PASS" : "FAIL");
    end
    if (failed_chains == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
