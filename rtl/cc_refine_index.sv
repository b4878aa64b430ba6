// Refinement index of one color

module cc_refine_index (
  input  logic        clk,
  input  logic [31:0] color,
  input  logic [31:0] low,
  input  logic [47:0] scale,
  input  logic [20:0] limit1,
  input  logic [20:0] limit3,
  input  logic [20:0] limit5,
  input  logic        flat,
  output logic [1:0]  index
);

  // Project on the segment, scaled by 6
  logic signed [20:0] product [4];

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      logic signed [8:0]  offset;
      logic signed [11:0] slope;
      offset = {1'b0, color[8*ch +: 8]} - {1'b0, low[8*ch +: 8]};
      slope = scale[12*ch +: 12];
      product[ch] = offset * slope;
    end
  end

  logic signed [21:0] pair_q [2];

  always_ff @(posedge clk) begin
    pair_q[0] <= 22'(product[0]) + 22'(product[1]);
    pair_q[1] <= 22'(product[2]) + 22'(product[3]);
  end

  // Compare with L, 3L and 5L
  logic signed [22:0] projection;
  logic signed [22:0] bound1;
  logic signed [22:0] bound3;
  logic signed [22:0] bound5;
  logic [1:0]         index_next;

  always_comb begin
    projection = 23'(pair_q[0]) + 23'(pair_q[1]);
    bound1 = {2'b00, limit1};
    bound3 = {2'b00, limit3};
    bound5 = {2'b00, limit5};
    index_next = {1'b0, projection >= bound1} + {1'b0, projection >= bound3} + {1'b0, projection >= bound5};
    if (flat) begin
      index_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    index <= index_next;
  end

endmodule
