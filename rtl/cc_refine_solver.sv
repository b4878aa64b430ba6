// Least-squares endpoint solver

module cc_refine_solver (
  input  logic        clk,
  input  logic [8:0]  sum_a,
  input  logic [8:0]  sum_b,
  input  logic [8:0]  sum_c,
  input  logic [14:0] sum_x,
  input  logic [14:0] sum_y,
  output logic [7:0]  value0,
  output logic [7:0]  value1,
  output logic        keep
);

  // Form the products
  logic [22:0] product_cx;
  logic [22:0] product_by;
  logic [22:0] product_ay;
  logic [22:0] product_bx;
  logic [16:0] product_ac;
  logic [16:0] product_bb;

  always_ff @(posedge clk) begin
    product_cx <= sum_c * sum_x;
    product_by <= sum_b * sum_y;
    product_ay <= sum_a * sum_y;
    product_bx <= sum_b * sum_x;
    product_ac <= sum_a * sum_c;
    product_bb <= sum_b * sum_b;
  end

  // Form the numerators 2N + D and the determinant
  logic [23:0] delta0;
  logic [23:0] delta1;
  logic [25:0] numerator0;
  logic [25:0] numerator1;
  logic [16:0] determinant;

  always_comb begin
    delta0 = {1'b0, product_cx} - {1'b0, product_by};
    delta1 = {1'b0, product_ay} - {1'b0, product_bx};
    determinant = product_ac - product_bb;
    numerator0 = {delta0, 2'b00} + {delta0[23], delta0, 1'b0} + 26'(determinant);
    numerator1 = {delta1, 2'b00} + {delta1[23], delta1, 1'b0} + 26'(determinant);
  end

  logic [25:0] numerator0_q;
  logic [25:0] numerator1_q;
  logic [17:0] divisor_q;
  logic [2:0]  negative0_q;
  logic [2:0]  negative1_q;
  logic [2:0]  keep_q;

  always_ff @(posedge clk) begin
    numerator0_q <= numerator0;
    numerator1_q <= numerator1;
    divisor_q <= {determinant, 1'b0};
    negative0_q <= {negative0_q[1:0], delta0[23]};
    negative1_q <= {negative1_q[1:0], delta1[23]};
    keep_q <= {keep_q[1:0], product_ac == product_bb};
  end

  // Divide
  logic [7:0] quotient0;
  logic [7:0] quotient1;

  cc_divider u_divider0 (
    .clk       (clk),
    .numerator (numerator0_q),
    .divisor   (divisor_q),
    .quotient  (quotient0)
  );

  cc_divider u_divider1 (
    .clk       (clk),
    .numerator (numerator1_q),
    .divisor   (divisor_q),
    .quotient  (quotient1)
  );

  // Clamp negative numerators, four cycles after the sums
  assign value0 = negative0_q[2] ? 8'd0 : quotient0;
  assign value1 = negative1_q[2] ? 8'd0 : quotient1;
  assign keep = keep_q[2];

endmodule
