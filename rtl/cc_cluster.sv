// Pixel clustering

module cc_cluster
  import cc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 head_valid,
  input  logic [3:0]           head_slot,
  input  logic [4:0]           head_count,
  input  logic                 head_cancel,
  output logic                 slot_release,

  input  logic                 line_sent,

  input  logic [4:0]           cfg_control,
  input  logic [9:0]           cfg_cluster_thr,
  input  logic [9:0]           cfg_part_t1,
  input  logic [9:0]           cfg_part_t2,

  output logic [1:0]           raw_re,
  output logic [6:0]           raw_raddr,
  input  logic [1:0][127:0]    raw_rdata,

  output logic                 r1_we,
  output logic [5:0]           r1_waddr,
  output logic [63:0]          r1_wdata,

  output logic                 px_valid,
  output logic [3:0]           px_index,
  output logic [31:0]          px_c0,
  output logic [31:0]          px_c1,
  output logic [3:0]           px_mask,
  output logic                 tile_start,
  output logic                 tile_abort,
  output logic                 tile_end,
  output ctx_t                 tile_ctx
);

  // Sample pairs in distance order
  localparam logic [1:0] PAIR_A [6] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
  localparam logic [1:0] PAIR_B [6] = '{2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};

  // Pair number of two different samples
  function automatic int pair_of(input int x, input int y);
    int lo;
    int hi;
    lo = (x < y) ? x : y;
    hi = (x < y) ? y : x;
    if (lo == 0) begin
      return hi - 1;
    end
    if (lo == 1) begin
      return hi + 1;
    end
    return 5;
  endfunction

  function automatic logic [7:0] abs_diff(input logic [7:0] x, input logic [7:0] y);
    return (x > y) ? x - y : y - x;
  endfunction

  // Launch and read control
  logic       busy;
  logic [3:0] read_pixel;
  logic [5:0] credits;
  logic [4:0] next_tag;
  logic [4:0] work_tag;
  logic       launch;
  logic       abort;
  logic       issue;
  logic       last_issue;
  logic       issue_bank;

  assign launch = ~busy & head_valid & ~head_cancel & (credits != 6'd0);
  assign abort = busy & head_cancel;
  assign issue = launch | (busy & ~head_cancel & ({1'b0, read_pixel} < head_count));
  assign last_issue = issue & (read_pixel == 4'd15);
  assign issue_bank = launch ? next_tag[0] : work_tag[0];

  // Release the slot in the cycle the last read is decided, so that the next
  // tile's first read can be decided in the following cycle.
  assign slot_release = last_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      read_pixel <= 4'd0;
      credits <= 6'd32;
      next_tag <= 5'd0;
      work_tag <= 5'd0;
      raw_re <= 2'b00;
    end else begin
      busy <= launch | (busy & ~abort & ~last_issue);
      if (abort) begin
        read_pixel <= 4'd0;
      end else if (issue) begin
        read_pixel <= read_pixel + 4'd1;
      end
      credits <= credits - {5'd0, launch} + {5'd0, line_sent} + {5'd0, abort};
      if (launch) begin
        next_tag <= next_tag + 5'd1;
        work_tag <= next_tag;
      end else if (abort) begin
        next_tag <= work_tag;
      end
      raw_re[0] <= issue & ~read_pixel[0];
      raw_re[1] <= issue & read_pixel[0];
    end
  end

  always_ff @(posedge clk) begin
    raw_raddr <= {head_slot, read_pixel[3:1]};
  end

  // Stage valid bits and pixel numbers. Every pixel carries its tag's low bit,
  // which picks a settings bank, because two tiles can overlap in the pipeline.
  // An abort flushes only the stages of the aborted tile's bank.
  logic       r_valid;
  logic       d_valid;
  logic       a_valid;
  logic       b_valid;
  logic       e_valid;
  logic [3:0] r_index;
  logic [3:0] d_index;
  logic [3:0] a_index;
  logic [3:0] b_index;
  logic [3:0] e_index;
  logic       r_bank;
  logic       d_bank;
  logic       a_bank;
  logic       b_bank;
  logic       e_bank;
  logic       out_valid;
  logic       started;
  logic [4:0] start_tag;
  logic       abort_bank;
  logic       emit;
  ctx_t       ctx_bank [2];

  assign abort_bank = work_tag[0];
  assign emit = e_valid & ~(abort & (e_bank == abort_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      e_valid <= 1'b0;
      out_valid <= 1'b0;
      started <= 1'b0;
      start_tag <= 5'd0;
      tile_start <= 1'b0;
      tile_abort <= 1'b0;
      tile_end <= 1'b0;
    end else begin
      r_valid <= issue;
      d_valid <= r_valid & ~(abort & (r_bank == abort_bank));
      a_valid <= d_valid & ~(abort & (d_bank == abort_bank));
      b_valid <= a_valid & ~(abort & (a_bank == abort_bank));
      e_valid <= b_valid & ~(abort & (b_bank == abort_bank));
      out_valid <= emit;
      tile_start <= emit & (e_index == 4'd0);
      tile_end <= out_valid & (px_index == 4'd15);
      tile_abort <= abort & started & (start_tag == work_tag);
      if (emit & (e_index == 4'd0)) begin
        started <= 1'b1;
        start_tag <= ctx_bank[e_bank].tag;
      end else if (abort) begin
        started <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    r_index <= read_pixel;
    d_index <= r_index;
    a_index <= d_index;
    b_index <= a_index;
    e_index <= b_index;
    r_bank <= issue_bank;
    d_bank <= r_bank;
    a_bank <= d_bank;
    b_bank <= a_bank;
    e_bank <= b_bank;
  end

  assign r1_we = out_valid;
  assign px_valid = out_valid;

  // Datapath clock gate
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = rst | busy | launch | r_valid | d_valid | a_valid | b_valid | e_valid;

  cc_icg u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Settings snapshot
  always_ff @(posedge gated_clk) begin
    if (launch) begin
      ctx_bank[next_tag[0]] <= '{
        tag:         next_tag,
        cluster_thr: cfg_cluster_thr,
        part_t1:     cfg_part_t1,
        part_t2:     cfg_part_t2,
        lane_en:     cfg_control
      };
    end
  end

  // Raw read data, one register per macro pair
  logic [1:0][127:0] raw_hold;

  always_ff @(posedge gated_clk) begin
    if (d_valid & ~d_index[0]) begin
      raw_hold[0] <= raw_rdata[0];
    end
    if (d_valid & d_index[0]) begin
      raw_hold[1] <= raw_rdata[1];
    end
  end

  // Stage a: six sample distances
  logic [3:0][3:0][7:0] a_sample;
  logic [5:0][9:0]      a_dist;

  assign a_sample = raw_hold[a_index[0]];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      a_dist[k] = 10'd0;
      for (int ch = 0; ch < 4; ch++) begin
        a_dist[k] = a_dist[k] + {2'd0, abs_diff(a_sample[PAIR_A[k]][ch], a_sample[PAIR_B[k]][ch])};
      end
    end
  end

  logic [3:0][3:0][7:0] b_sample;
  logic [5:0][9:0]      b_dist;

  always_ff @(posedge gated_clk) begin
    if (a_valid) begin
      b_sample <= a_sample;
      b_dist <= a_dist;
    end
  end

  // Stage b: farthest pair, lowest pair number on a tie
  logic [5:0] b_win;
  logic [5:0] b_near;
  logic       b_single;
  logic [9:0] b_thr;

  assign b_thr = ctx_bank[b_bank].cluster_thr;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      b_win[k] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j < k && b_dist[k] <= b_dist[j]) begin
          b_win[k] = 1'b0;
        end
        if (j > k && b_dist[k] < b_dist[j]) begin
          b_win[k] = 1'b0;
        end
      end
      b_near[k] = b_dist[k] <= b_thr;
    end
  end

  assign b_single = |(b_win & b_near);

  // Stage b: assign samples to the nearer end of every candidate pair
  logic [5:0][3:0] b_pair_mask;
  logic [3:0]      b_mask;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (s == int'(PAIR_A[k])) begin
          b_pair_mask[k][s] = 1'b0;
        end else if (s == int'(PAIR_B[k])) begin
          b_pair_mask[k][s] = 1'b1;
        end else begin
          b_pair_mask[k][s] = b_dist[pair_of(s, int'(PAIR_B[k]))] < b_dist[pair_of(s, int'(PAIR_A[k]))];
        end
      end
    end
    b_mask = 4'd0;
    for (int k = 0; k < 6; k++) begin
      if (b_win[k] & ~b_single) begin
        b_mask = b_mask | b_pair_mask[k];
      end
    end
  end

  // Stage b: group sums for every possible split
  logic [5:0][3:0][7:0] b_pair_avg;
  logic [3:0][3:0][9:0] b_triple;
  logic [3:0][7:0]      b_quad_avg;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      logic [9:0] total;
      total = {2'd0, b_sample[0][ch]} + {2'd0, b_sample[1][ch]} + {2'd0, b_sample[2][ch]} + {2'd0, b_sample[3][ch]};
      b_quad_avg[ch] = 8'((total + 10'd2) >> 2);
      for (int k = 0; k < 6; k++) begin
        b_pair_avg[k][ch] = 8'(({1'b0, b_sample[PAIR_A[k]][ch]} + {1'b0, b_sample[PAIR_B[k]][ch]} + 9'd1) >> 1);
      end
      for (int s = 0; s < 4; s++) begin
        b_triple[s][ch] = total - {2'd0, b_sample[s][ch]} + 10'd1;
      end
    end
  end

  logic [3:0][3:0][7:0] e_sample;
  logic [3:0]           e_mask;
  logic [5:0][3:0][7:0] e_pair_avg;
  logic [3:0][3:0][9:0] e_triple;
  logic [3:0][7:0]      e_quad_avg;

  always_ff @(posedge gated_clk) begin
    if (b_valid) begin
      e_sample <= b_sample;
      e_mask <= b_mask;
      e_pair_avg <= b_pair_avg;
      e_triple <= b_triple;
      e_quad_avg <= b_quad_avg;
    end
  end

  // Stage e: one sample alone against three
  logic [2:0]      e_ones;
  logic [3:0]      e_lone;
  logic [3:0][9:0] e_triple_sum;
  logic [3:0][7:0] e_triple_avg;
  logic [3:0][7:0] e_lone_color;

  assign e_ones = {2'd0, e_mask[0]} + {2'd0, e_mask[1]} + {2'd0, e_mask[2]} + {2'd0, e_mask[3]};
  assign e_lone = (e_ones == 3'd1) ? e_mask : ~e_mask;

  always_comb begin
    e_triple_sum = '0;
    e_lone_color = '0;
    for (int s = 0; s < 4; s++) begin
      if (e_lone[s]) begin
        e_triple_sum = e_triple_sum | e_triple[s];
        e_lone_color = e_lone_color | e_sample[s];
      end
    end
  end

  // Divide by three as a multiply, exact for sums up to 766.
  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      e_triple_avg[ch] = 8'(({10'd0, e_triple_sum[ch]} * 20'd683) >> 11);
    end
  end

  // Stage e: two samples against two
  logic [3:0][7:0] e_ones_avg;
  logic [3:0][7:0] e_zeros_avg;

  always_comb begin
    e_ones_avg = '0;
    e_zeros_avg = '0;
    for (int k = 0; k < 6; k++) begin
      if (e_mask == ((4'd1 << PAIR_A[k]) | (4'd1 << PAIR_B[k]))) begin
        e_ones_avg = e_ones_avg | e_pair_avg[k];
        e_zeros_avg = e_zeros_avg | e_pair_avg[5 - k];
      end
    end
  end

  // Stage e: pick both colors
  logic [31:0] e_color0;
  logic [31:0] e_color1;

  always_comb begin
    if (e_mask == 4'd0) begin
      e_color0 = e_quad_avg;
      e_color1 = e_quad_avg;
    end else if (e_ones == 3'd1) begin
      e_color0 = e_triple_avg;
      e_color1 = e_lone_color;
    end else if (e_ones == 3'd3) begin
      e_color0 = e_lone_color;
      e_color1 = e_triple_avg;
    end else begin
      e_color0 = e_zeros_avg;
      e_color1 = e_ones_avg;
    end
  end

  // Output registers
  always_ff @(posedge gated_clk) begin
    if (e_valid) begin
      r1_waddr <= {ctx_bank[e_bank].tag[1:0], e_index};
      r1_wdata <= {e_color1, e_color0};
      px_index <= e_index;
      px_mask <= e_mask;
    end
    if (emit & (e_index == 4'd0)) begin
      tile_ctx <= ctx_bank[e_bank];
    end
  end

  assign px_c0 = r1_wdata[31:0];
  assign px_c1 = r1_wdata[63:32];

endmodule
