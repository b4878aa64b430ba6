// Endpoint seeding

module cc_seed
  import cc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         px_valid,
  input  logic [3:0]   px_index,
  input  logic [31:0]  px_c0,
  input  logic [31:0]  px_c1,
  input  logic [3:0]   px_mask,
  input  logic         tile_start,
  input  logic         tile_abort,
  input  logic         tile_end,
  input  ctx_t         tile_ctx,

  output logic         seed_valid,
  output ctx_t         seed_ctx,
  output logic [1:0]   seed_part,
  output masks_t       seed_masks,
  output ep_t          seed_ep
);

  // Regions: whole, left, right, top, bottom
  localparam int WHOLE = 0;
  localparam int LEFT = 1;
  localparam int RIGHT = 2;
  localparam int TOP = 3;
  localparam int BOTTOM = 4;

  // Projection of a color on axis X0..X3
  function automatic logic signed [10:0] project(input logic [31:0] color, input int axis);
    logic signed [10:0] r;
    logic signed [10:0] g;
    logic signed [10:0] b;
    logic signed [10:0] a;
    r = signed'({3'd0, color[7:0]});
    g = signed'({3'd0, color[15:8]});
    b = signed'({3'd0, color[23:16]});
    a = signed'({3'd0, color[31:24]});
    case (axis)
      0: return r + g + b;
      1: return r - b;
      2: return (g <<< 1) - r - b;
      default: return a;
    endcase
  endfunction

  // Axis of the largest spread, lowest axis on a tie
  function automatic logic [1:0] widest(input logic [3:0][9:0] spread);
    if (spread[0] >= spread[1] && spread[0] >= spread[2] && spread[0] >= spread[3]) begin
      return 2'd0;
    end
    if (spread[1] >= spread[2] && spread[1] >= spread[3]) begin
      return 2'd1;
    end
    if (spread[2] >= spread[3]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // Clock gate
  logic gated_clk;
  logic gate_enable;
  logic a_valid;
  logic b_valid;
  logic tile_open;

  assign gate_enable = rst | px_valid | tile_start | tile_end | a_valid | b_valid;

  cc_icg u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Quadrant cells: running min and max per axis with their colors
  logic signed [10:0] min_value [4][4];
  logic signed [10:0] max_value [4][4];
  logic [31:0]        min_color [4][4];
  logic [31:0]        max_color [4][4];

  // Pixel quadrant; pixels 0, 2, 8 and 10 open their quadrants
  logic [1:0] quadrant;
  logic       first;

  assign quadrant = {px_index[3], px_index[1]};
  assign first = ~px_index[2] & ~px_index[0];

  // Compare-exchange of both colors against the quadrant's extremes
  logic signed [10:0] next_min_value [4];
  logic signed [10:0] next_max_value [4];
  logic [31:0]        next_min_color [4];
  logic [31:0]        next_max_color [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      logic signed [10:0] v0;
      logic signed [10:0] v1;
      logic               lower0;
      logic               lower1;
      logic               lower10;
      logic               higher0;
      logic               higher1;
      logic               higher10;
      v0 = project(px_c0, x);
      v1 = project(px_c1, x);
      lower0 = first | (v0 < min_value[quadrant][x]);
      lower1 = v1 < min_value[quadrant][x];
      lower10 = v1 < v0;
      higher0 = first | (v0 > max_value[quadrant][x]);
      higher1 = v1 > max_value[quadrant][x];
      higher10 = v1 > v0;
      if (lower0 ? lower10 : lower1) begin
        next_min_value[x] = v1;
        next_min_color[x] = px_c1;
      end else if (lower0) begin
        next_min_value[x] = v0;
        next_min_color[x] = px_c0;
      end else begin
        next_min_value[x] = min_value[quadrant][x];
        next_min_color[x] = min_color[quadrant][x];
      end
      if (higher0 ? higher10 : higher1) begin
        next_max_value[x] = v1;
        next_max_color[x] = px_c1;
      end else if (higher0) begin
        next_max_value[x] = v0;
        next_max_color[x] = px_c0;
      end else begin
        next_max_value[x] = max_value[quadrant][x];
        next_max_color[x] = max_color[quadrant][x];
      end
    end
  end

  masks_t mask_acc;
  ctx_t   open_ctx;

  always_ff @(posedge gated_clk) begin
    if (px_valid) begin
      for (int x = 0; x < 4; x++) begin
        min_value[quadrant][x] <= next_min_value[x];
        max_value[quadrant][x] <= next_max_value[x];
        min_color[quadrant][x] <= next_min_color[x];
        max_color[quadrant][x] <= next_max_color[x];
      end
      mask_acc[px_index] <= px_mask;
    end
    if (tile_start) begin
      open_ctx <= tile_ctx;
    end
  end

  // Stage a: extremes of the halves and the whole tile, and their spreads
  logic [4:0][3:0][1:0] region_min_quadrant;
  logic [4:0][3:0][1:0] region_max_quadrant;
  logic [4:0][3:0][9:0] region_spread;
  logic [3:0][1:0]      quadrant_axis;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      logic [1:0] top_min;
      logic [1:0] bottom_min;
      logic [1:0] top_max;
      logic [1:0] bottom_max;
      top_min = (min_value[1][x] < min_value[0][x]) ? 2'd1 : 2'd0;
      bottom_min = (min_value[3][x] < min_value[2][x]) ? 2'd3 : 2'd2;
      top_max = (max_value[1][x] > max_value[0][x]) ? 2'd1 : 2'd0;
      bottom_max = (max_value[3][x] > max_value[2][x]) ? 2'd3 : 2'd2;
      region_min_quadrant[TOP][x] = top_min;
      region_min_quadrant[BOTTOM][x] = bottom_min;
      region_max_quadrant[TOP][x] = top_max;
      region_max_quadrant[BOTTOM][x] = bottom_max;
      region_min_quadrant[LEFT][x] = (min_value[2][x] < min_value[0][x]) ? 2'd2 : 2'd0;
      region_min_quadrant[RIGHT][x] = (min_value[3][x] < min_value[1][x]) ? 2'd3 : 2'd1;
      region_max_quadrant[LEFT][x] = (max_value[2][x] > max_value[0][x]) ? 2'd2 : 2'd0;
      region_max_quadrant[RIGHT][x] = (max_value[3][x] > max_value[1][x]) ? 2'd3 : 2'd1;
      region_min_quadrant[WHOLE][x] = (min_value[bottom_min][x] < min_value[top_min][x]) ? bottom_min : top_min;
      region_max_quadrant[WHOLE][x] = (max_value[bottom_max][x] > max_value[top_max][x]) ? bottom_max : top_max;
      for (int r = 0; r < 5; r++) begin
        region_spread[r][x] = 10'(max_value[region_max_quadrant[r][x]][x] - min_value[region_min_quadrant[r][x]][x]);
      end
    end
    for (int q = 0; q < 4; q++) begin
      logic [3:0][9:0] spread;
      for (int x = 0; x < 4; x++) begin
        spread[x] = 10'(max_value[q][x] - min_value[q][x]);
      end
      quadrant_axis[q] = widest(spread);
    end
  end

  // The next tile's first pixels overwrite quadrant 0 right after tile_end,
  // so its colors are copied here. Quadrants 1 to 3 stay valid until stage c.
  logic [4:0][3:0][1:0] a_min_quadrant;
  logic [4:0][3:0][1:0] a_max_quadrant;
  logic [4:0][3:0][9:0] a_spread;
  logic [3:0][1:0]      a_quadrant_axis;
  logic [3:0][31:0]     a_q0_min_color;
  logic [3:0][31:0]     a_q0_max_color;
  masks_t               a_masks;
  ctx_t                 a_ctx;

  always_ff @(posedge gated_clk) begin
    if (tile_end) begin
      a_min_quadrant <= region_min_quadrant;
      a_max_quadrant <= region_max_quadrant;
      a_spread <= region_spread;
      a_quadrant_axis <= quadrant_axis;
      for (int x = 0; x < 4; x++) begin
        a_q0_min_color[x] <= min_color[0][x];
        a_q0_max_color[x] <= max_color[0][x];
      end
      a_masks <= mask_acc;
      a_ctx <= open_ctx;
    end
  end

  // Stage b: region axes and the partition choice
  logic [4:0][1:0] region_axis;
  logic            one_fits;
  logic            halves_lr_fit;
  logic            halves_tb_fit;
  logic            lr_not_wider;
  logic [1:0]      choice;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      region_axis[r] = widest(a_spread[r]);
    end
    one_fits = 1'b1;
    halves_lr_fit = 1'b1;
    halves_tb_fit = 1'b1;
    for (int x = 0; x < 4; x++) begin
      one_fits = one_fits & (a_spread[WHOLE][x] <= a_ctx.part_t1);
      halves_lr_fit = halves_lr_fit & (a_spread[LEFT][x] <= a_ctx.part_t2) & (a_spread[RIGHT][x] <= a_ctx.part_t2);
      halves_tb_fit = halves_tb_fit & (a_spread[TOP][x] <= a_ctx.part_t2) & (a_spread[BOTTOM][x] <= a_ctx.part_t2);
    end

    // The left and right halves are not wider when the widest of their eight
    // spreads is at most the widest of the top and bottom ones. Every pair is
    // compared at once, so the choice does not wait for the widest axes.
    lr_not_wider = 1'b1;
    for (int x = 0; x < 4; x++) begin
      logic left_covered;
      logic right_covered;
      left_covered = 1'b0;
      right_covered = 1'b0;
      for (int y = 0; y < 4; y++) begin
        left_covered = left_covered | (a_spread[LEFT][x] <= a_spread[TOP][y]) | (a_spread[LEFT][x] <= a_spread[BOTTOM][y]);
        right_covered = right_covered | (a_spread[RIGHT][x] <= a_spread[TOP][y]) | (a_spread[RIGHT][x] <= a_spread[BOTTOM][y]);
      end
      lr_not_wider = lr_not_wider & left_covered & right_covered;
    end

    if (one_fits) begin
      choice = 2'd0;
    end else if (lr_not_wider) begin
      choice = halves_lr_fit ? 2'd1 : 2'd3;
    end else begin
      choice = halves_tb_fit ? 2'd2 : 2'd3;
    end
  end

  logic [4:0][1:0] b_region_axis;
  logic [1:0]      b_choice;

  always_ff @(posedge gated_clk) begin
    if (a_valid) begin
      b_region_axis <= region_axis;
      b_choice <= choice;
    end
  end

  // Stage c: partitions 0 and 1 take a region's extremes, or a quadrant's
  ep_t endpoints;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      int         region;
      logic [1:0] axis;
      logic [1:0] low_quadrant;
      logic [1:0] high_quadrant;
      case (b_choice)
        2'd1: region = (j == 0) ? LEFT : RIGHT;
        2'd2: region = (j == 0) ? TOP : BOTTOM;
        default: region = WHOLE;
      endcase
      if (b_choice == 2'd3) begin
        axis = a_quadrant_axis[j];
        low_quadrant = 2'(j);
        high_quadrant = 2'(j);
      end else begin
        axis = b_region_axis[region];
        low_quadrant = a_min_quadrant[region][axis];
        high_quadrant = a_max_quadrant[region][axis];
      end
      endpoints[j][0] = (low_quadrant == 2'd0) ? a_q0_min_color[axis] : min_color[low_quadrant][axis];
      endpoints[j][1] = (high_quadrant == 2'd0) ? a_q0_max_color[axis] : max_color[high_quadrant][axis];
    end
    if (b_choice == 2'd0) begin
      endpoints[1] = '0;
    end

    // Partitions 2 and 3 exist only as quadrants
    for (int j = 2; j < 4; j++) begin
      if (b_choice == 2'd3) begin
        endpoints[j][0] = min_color[j][a_quadrant_axis[j]];
        endpoints[j][1] = max_color[j][a_quadrant_axis[j]];
      end else begin
        endpoints[j] = '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (b_valid) begin
      seed_ep <= endpoints;
      seed_part <= b_choice;
      seed_masks <= a_masks;
      seed_ctx <= a_ctx;
    end
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      seed_valid <= 1'b0;
    end else begin
      if (tile_start) begin
        tile_open <= 1'b1;
      end else if (tile_abort | tile_end) begin
        tile_open <= 1'b0;
      end
      a_valid <= tile_end & tile_open;
      b_valid <= a_valid;
      seed_valid <= b_valid;
    end
  end

endmodule
