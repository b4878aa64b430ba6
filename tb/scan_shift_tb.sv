// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 10.0;
  // Both reset synchronizers are two plain flops off the chains, and scan_mode
  // does not bypass them, so the released pass waits out their latency with margin.
  localparam int RELEASE_EDGES = 8;

  // Clocks and ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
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

  // Functional inputs stay low, and scan_en and scan_mode stay high, in both passes
  nautical_cc dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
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
  int unsigned failed_chains;
  int unsigned clk_ports_open;
  int unsigned cfg_ports_open;
  int unsigned bench_errors;

  // Shift one pattern through every chain and report each chain
  // Drive scan_in on the falling edge and compare scan_out on the next one.
  // After rising edge t the last flop shows bit t - length + 1.
  task automatic shift_pass(input string resets);
    int unsigned cycle_count;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int unsigned t = 0; t < shifts; t++) begin
        pattern[chain][t] = 1'($urandom);
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("scan_shift: resets %s, rst_n %b, cfg_rst_n %b, %0d shifts", resets, rst_n, cfg_rst_n, shifts);

    cycle_count = 0;
    clk_ports_open = 0;
    cfg_ports_open = 0;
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
              $display("ERROR [%0t] resets %s, chain %0d shift %0d: scan_out %b, expected %b", $time, resets,
                       chain, t, scan_out[chain], expected);
            end
          end
        end
      end
      if (t >= RELEASE_EDGES && (tile_ready === 1'b1 || line_valid === 1'b1)) begin
        clk_ports_open++;
      end
      if (t >= RELEASE_EDGES && (|cfg_rdata) === 1'b1) begin
        cfg_ports_open++;
      end
      cycle_count++;
      if (cycle_count % 1000 == 0) begin
        $display("scan_shift: %0d of %0d shifts", cycle_count, shifts);
      end
    end

    // Check the reset masks of the ports
    // tile_ready and line_valid pass chain data only once the clk reset is
    // released, and cfg_rdata only once both cfg_clk resets are, which tells
    // that the synchronizers really followed the pins.
    $display("scan_shift: resets %s, tile_ready or line_valid open on %0d shifts, cfg_rdata on %0d", resets,
             clk_ports_open, cfg_ports_open);
    if (resets == "held" && (clk_ports_open != 0 || cfg_ports_open != 0)) begin
      bench_errors++;
      $display("ERROR ports open with the resets held");
    end
    if (resets != "held" && (clk_ports_open == 0 || cfg_ports_open == 0)) begin
      bench_errors++;
      $display("ERROR ports still masked with the resets released");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || errors[chain] != 0) begin
        failed_chains++;
      end
      $display("chain %0d, resets %s: %0d flops, %0d bits checked, %0d errors, %s", chain, resets, length[chain],
               checked[chain], errors[chain], (checked[chain] != 0 && errors[chain] == 0) ? "PASS" : "FAIL");
    end
  endtask

  initial begin
    string name;
    int unsigned value;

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
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
    end
    $display("scan_shift: %0d shifts a pass at %.1f ns on clk and cfg_clk, seed %0d", shifts, PERIOD_NS, seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d expects %0d flops, %s", chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted");
    end

    // Shift with both resets held from time zero
    void'($urandom(seed));
    failed_chains = 0;
    bench_errors = 0;
    shift_pass("held");

    // Release both resets on a falling edge and wait out the synchronizers
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fork
      repeat (RELEASE_EDGES) @(posedge clk);
      repeat (RELEASE_EDGES) @(posedge cfg_clk);
    join
    @(negedge clk);

    // Shift with both resets released
    shift_pass("released");

    if (failed_chains == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
