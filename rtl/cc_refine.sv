// Refinement pass

module cc_refine
  import cc_pkg::*;
#(
  parameter bit FIRST = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  ctx_t        in_ctx,
  input  logic [1:0]  in_part,
  input  masks_t      in_masks,
  input  ep_t         in_ep,
  output logic        rd_re,
  output logic [5:0]  rd_raddr,
  input  logic [63:0] rd_rdata,
  output logic        wr_we,
  output logic [5:0]  wr_waddr,
  output logic [63:0] wr_wdata,
  output logic        done,
  output ctx_t        out_ctx,
  output logic [1:0]  out_part,
  output masks_t      out_masks,
  output ep_t         out_ep
);

  // Map read position j to its pixel in partition order
  function automatic logic [3:0] pixel_of(input logic [1:0] choice, input logic [3:0] j);
    case (choice)
      2'd1: return {j[2:1], j[3], j[0]};
      2'd3: return {j[3], j[1], j[2], j[0]};
      default: return j;
    endcase
  endfunction

  // Mask the position bits that count inside one partition
  function automatic logic [3:0] span_of(input logic [1:0] choice);
    case (choice)
      2'd0: return 4'b1111;
      2'd3: return 4'b0011;
      default: return 4'b0111;
    endcase
  endfunction

  // Find the partition of a read position from its top two bits
  function automatic logic [1:0] part_of(input logic [1:0] choice, input logic [1:0] quarter);
    case (choice)
      2'd0: return 2'd0;
      2'd3: return quarter;
      default: return {1'b0, quarter[1]};
    endcase
  endfunction

  // Gate the datapath clock
  logic busy;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst | start | busy;

  cc_icg u_icg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count tiles in flight and alternate the banks
  logic      bank_next;
  logic      finish;
  logic [1:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_next <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      if (start) begin
        bank_next <= ~bank_next;
      end
      in_flight <= in_flight + {1'b0, start} - {1'b0, finish};
    end
  end

  assign busy = in_flight != 2'd0;

  // Bank the side data of two tiles
  ctx_t   [1:0] bank_ctx;
  logic   [1:0][1:0] bank_part;
  masks_t [1:0] bank_masks;
  ep_t    [1:0] bank_ep;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      bank_ctx[bank_next] <= in_ctx;
      bank_part[bank_next] <= in_part;
      bank_masks[bank_next] <= in_masks;
    end
  end

  // Step through the partitions after start
  logic       setup_valid;
  logic [1:0] setup_part;
  logic       setup_bank;
  logic       square_valid;
  logic [1:0] square_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
      setup_part <= 2'd0;
      setup_bank <= 1'b0;
      square_valid <= 1'b0;
      square_part <= 2'd0;
    end else begin
      if (start) begin
        setup_valid <= 1'b1;
        setup_part <= 2'd0;
        setup_bank <= bank_next;
      end else begin
        setup_valid <= setup_valid && setup_part != 2'd3;
        setup_part <= setup_part + 2'd1;
      end
      square_valid <= setup_valid;
      square_part <= setup_part;
    end
  end

  logic [3:0][15:0] square;
  logic [3:0][15:0] square_q;

  // Square the segment of one partition
  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      logic [8:0] span;
      logic [7:0] magnitude;
      span = {1'b0, bank_ep[setup_bank][setup_part][1][8*ch +: 8]} - {1'b0, bank_ep[setup_bank][setup_part][0][8*ch +: 8]};
      magnitude = span[8] ? 8'(-span) : span[7:0];
      square[ch] = magnitude * magnitude;
    end
  end

  // Keep one length table for both tiles in flight. With starts at least 16
  // cycles apart, the next tile rewrites entry s at the end of cycle 18 + s
  // of this tile, after this tile's last read of it (cycle 18 at the latest).
  logic [3:0][17:0] length_table;

  always_ff @(posedge gated_clk) begin
    square_q <= square;
    if (square_valid) begin
      length_table[square_part] <= 18'(square_q[0]) + 18'(square_q[1]) + 18'(square_q[2]) + 18'(square_q[3]);
    end
  end

  // Issue the reads
  logic [3:0] read_index;
  logic [3:0] read_next;
  logic [1:0] read_choice;
  logic [1:0] read_tag;
  logic       read_bank;

  assign read_next = read_index + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_re <= 1'b0;
      rd_raddr <= 6'd0;
      read_index <= 4'd0;
      read_choice <= 2'd0;
      read_tag <= 2'd0;
      read_bank <= 1'b0;
    end else if (start) begin
      rd_re <= 1'b1;
      rd_raddr <= {in_ctx.tag[1:0], 4'd0};
      read_index <= 4'd0;
      read_choice <= in_part;
      read_tag <= in_ctx.tag[1:0];
      read_bank <= bank_next;
    end else if (rd_re && read_index != 4'd15) begin
      rd_raddr <= {read_tag, FIRST ? pixel_of(read_choice, read_next) : read_next};
      read_index <= read_next;
    end else begin
      rd_re <= 1'b0;
    end
  end

  // Tag the arriving word
  logic       arrive_valid;
  logic [3:0] arrive_index;
  logic [1:0] arrive_choice;
  logic [1:0] arrive_tag;
  logic       arrive_bank;
  logic [1:0] arrive_part;
  logic [3:0] arrive_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
      arrive_index <= 4'd0;
      arrive_choice <= 2'd0;
      arrive_tag <= 2'd0;
      arrive_bank <= 1'b0;
    end else begin
      arrive_valid <= rd_re;
      arrive_index <= read_index;
      arrive_choice <= read_choice;
      arrive_tag <= read_tag;
      arrive_bank <= read_bank;
    end
  end

  assign arrive_part = part_of(arrive_choice, arrive_index[3:2]);
  assign arrive_span = span_of(arrive_choice);

  // Forward the word
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_we <= 1'b0;
      wr_waddr <= 6'd0;
    end else begin
      wr_we <= arrive_valid;
      wr_waddr <= {arrive_tag, arrive_index};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_wdata <= 64'd0;
    end else begin
      wr_wdata <= rd_rdata;
    end
  end

  // Look up the segment of the word's partition
  logic [31:0] low_next;
  logic [47:0] scale_next;
  logic [31:0] low;
  logic [47:0] scale;

  always_comb begin
    low_next = bank_ep[arrive_bank][arrive_part][0];
    for (int ch = 0; ch < 4; ch++) begin
      logic [11:0] span;
      span = {4'd0, bank_ep[arrive_bank][arrive_part][1][8*ch +: 8]} - {4'd0, low_next[8*ch +: 8]};
      scale_next[12*ch +: 12] = (span << 2) + (span << 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    low <= low_next;
    scale <= scale_next;
  end

  // Carry the word's tags
  logic [4:2] stage_valid;
  logic [4:2] stage_first;
  logic [4:2] stage_last;
  logic [4:2] stage_final;
  logic [4:2] stage_bank;
  logic [1:0] stage_part [4:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_final <= '0;
      stage_bank <= '0;
      stage_part <= '{default: 2'd0};
    end else begin
      stage_valid <= {stage_valid[3:2], arrive_valid};
      stage_first <= {stage_first[3:2], (arrive_index & arrive_span) == 4'd0};
      stage_last <= {stage_last[3:2], (arrive_index & arrive_span) == arrive_span};
      stage_final <= {stage_final[3:2], arrive_index == 4'd15};
      stage_bank <= {stage_bank[3:2], arrive_bank};
      stage_part[2] <= arrive_part;
      stage_part[3] <= stage_part[2];
      stage_part[4] <= stage_part[3];
    end
  end

  // Form the index thresholds L, 3L and 5L
  logic [17:0] length;
  logic [20:0] limit1;
  logic [20:0] limit3;
  logic [20:0] limit5;
  logic        flat;

  assign length = length_table[stage_part[2]];

  always_ff @(posedge gated_clk) begin
    limit1 <= 21'(length);
    limit3 <= 21'(length) + 21'({length, 1'b0});
    limit5 <= 21'(length) + 21'({length, 2'b00});
    flat <= length == 18'd0;
  end

  // Index both colors
  logic [1:0]  index0;
  logic [1:0]  index1;
  logic [63:0] word3;
  logic [63:0] word4;

  cc_refine_index u_index0 (
    .clk    (gated_clk),
    .color  (wr_wdata[31:0]),
    .low    (low),
    .scale  (scale),
    .limit1 (limit1),
    .limit3 (limit3),
    .limit5 (limit5),
    .flat   (flat),
    .index  (index0)
  );

  cc_refine_index u_index1 (
    .clk    (gated_clk),
    .color  (wr_wdata[63:32]),
    .low    (low),
    .scale  (scale),
    .limit1 (limit1),
    .limit3 (limit3),
    .limit5 (limit5),
    .flat   (flat),
    .index  (index1)
  );

  always_ff @(posedge gated_clk) begin
    word3 <= wr_wdata;
    word4 <= word3;
  end

  // Accumulate the weighted sums
  logic [1:0]  weight0;
  logic [1:0]  weight1;
  logic [8:0]  add_a;
  logic [8:0]  add_b;
  logic [8:0]  add_c;
  logic [14:0] add_x [4];
  logic [14:0] add_y [4];
  logic [8:0]  sum_a;
  logic [8:0]  sum_b;
  logic [8:0]  sum_c;
  logic [14:0] sum_x [4];
  logic [14:0] sum_y [4];
  logic [8:0]  next_a;
  logic [8:0]  next_b;
  logic [8:0]  next_c;
  logic [14:0] next_x [4];
  logic [14:0] next_y [4];

  assign weight0 = 2'd3 - index0;
  assign weight1 = 2'd3 - index1;

  always_comb begin
    add_a = 9'(weight0 * weight0) + 9'(weight1 * weight1);
    add_b = 9'(weight0 * index0) + 9'(weight1 * index1);
    add_c = 9'(index0 * index0) + 9'(index1 * index1);
    for (int ch = 0; ch < 4; ch++) begin
      add_x[ch] = 15'(weight0 * word4[8*ch +: 8]) + 15'(weight1 * word4[32 + 8*ch +: 8]);
      add_y[ch] = 15'(index0 * word4[8*ch +: 8]) + 15'(index1 * word4[32 + 8*ch +: 8]);
    end
    next_a = (stage_first[4] ? 9'd0 : sum_a) + add_a;
    next_b = (stage_first[4] ? 9'd0 : sum_b) + add_b;
    next_c = (stage_first[4] ? 9'd0 : sum_c) + add_c;
    for (int ch = 0; ch < 4; ch++) begin
      next_x[ch] = (stage_first[4] ? 15'd0 : sum_x[ch]) + add_x[ch];
      next_y[ch] = (stage_first[4] ? 15'd0 : sum_y[ch]) + add_y[ch];
    end
  end

  // Hold a finished partition for the solver
  logic [8:0]  hold_a;
  logic [8:0]  hold_b;
  logic [8:0]  hold_c;
  logic [14:0] hold_x [4];
  logic [14:0] hold_y [4];

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      sum_a <= next_a;
      sum_b <= next_b;
      sum_c <= next_c;
      sum_x <= next_x;
      sum_y <= next_y;
    end
    if (stage_valid[4] && stage_last[4]) begin
      hold_a <= next_a;
      hold_b <= next_b;
      hold_c <= next_c;
      hold_x <= next_x;
      hold_y <= next_y;
    end
  end

  logic       hold_fresh;
  logic       hold_bank;
  logic [1:0] hold_part;
  logic       hold_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_fresh <= 1'b0;
      hold_bank <= 1'b0;
      hold_part <= 2'd0;
      hold_final <= 1'b0;
    end else begin
      hold_fresh <= stage_valid[4] && stage_last[4];
      if (stage_valid[4] && stage_last[4]) begin
        hold_bank <= stage_bank[4];
        hold_part <= stage_part[4];
        hold_final <= stage_final[4];
      end
    end
  end

  // Solve one channel a cycle
  logic       solve_more;
  logic [1:0] solve_count;
  logic       solve_valid;
  logic [1:0] solve_channel;

  assign solve_valid = hold_fresh | solve_more;
  assign solve_channel = hold_fresh ? 2'd0 : solve_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_more <= 1'b0;
      solve_count <= 2'd0;
    end else begin
      solve_more <= solve_valid && solve_channel != 2'd3;
      solve_count <= solve_channel + 2'd1;
    end
  end

  logic [7:0] value0;
  logic [7:0] value1;
  logic       keep;

  cc_refine_solver u_solver (
    .clk    (gated_clk),
    .sum_a  (hold_a),
    .sum_b  (hold_b),
    .sum_c  (hold_c),
    .sum_x  (hold_x[solve_channel]),
    .sum_y  (hold_y[solve_channel]),
    .value0 (value0),
    .value1 (value1),
    .keep   (keep)
  );

  // Tag the four solver stages
  logic [4:1] solve_valid_q;
  logic [4:1] solve_final_q;
  logic [4:1] solve_bank_q;
  logic [1:0] solve_part_q [4:1];
  logic [1:0] solve_channel_q [4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_valid_q <= '0;
      solve_final_q <= '0;
      solve_bank_q <= '0;
      solve_part_q <= '{default: 2'd0};
      solve_channel_q <= '{default: 2'd0};
    end else begin
      solve_valid_q <= {solve_valid_q[3:1], solve_valid};
      solve_final_q <= {solve_final_q[3:1], hold_final && solve_channel == 2'd3};
      solve_bank_q <= {solve_bank_q[3:1], hold_bank};
      solve_part_q[1] <= hold_part;
      solve_channel_q[1] <= solve_channel;
      for (int stage = 2; stage <= 4; stage++) begin
        solve_part_q[stage] <= solve_part_q[stage - 1];
        solve_channel_q[stage] <= solve_channel_q[stage - 1];
      end
    end
  end

  // Write the new endpoints
  logic       result_valid;
  logic       result_bank;
  logic [1:0] result_part;
  logic [1:0] result_channel;
  logic [7:0] result0;
  logic [7:0] result1;
  ep_t        tile_ep;

  assign result_valid = solve_valid_q[4];
  assign result_bank = solve_bank_q[4];
  assign result_part = solve_part_q[4];
  assign result_channel = solve_channel_q[4];
  assign finish = result_valid && solve_final_q[4];

  // Keep the incoming endpoints when the determinant is zero
  assign result0 = keep ? bank_ep[result_bank][result_part][0][8*result_channel +: 8] : value0;
  assign result1 = keep ? bank_ep[result_bank][result_part][1][8*result_channel +: 8] : value1;

  // Write the solved byte at a constant offset. A write at a variable bit
  // offset reads in Yosys as a shift by a negative amount, which its Verilog
  // output turns into a part-select that Verilator evaluates as unshifted.
  always_comb begin
    tile_ep = bank_ep[result_bank];
    for (int ch = 0; ch < 4; ch++) begin
      if (result_channel == 2'(ch)) begin
        tile_ep[result_part][0][8*ch +: 8] = result0;
        tile_ep[result_part][1][8*ch +: 8] = result1;
      end
    end
  end

  // Overwrite the incoming endpoints in place. A partition is solved only after
  // its last word has left the index stage, and unused partitions pass through.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      bank_ep[bank_next] <= in_ep;
    end
    if (result_valid) begin
      bank_ep[result_bank] <= tile_ep;
    end
  end

  // Publish the finished tile
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_ctx <= '0;
      out_part <= 2'd0;
      out_masks <= '0;
      out_ep <= '0;
    end else if (finish) begin
      out_ctx <= bank_ctx[result_bank];
      out_part <= bank_part[result_bank];
      out_masks <= bank_masks[result_bank];
      out_ep <= tile_ep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

endmodule
