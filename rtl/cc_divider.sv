// Endpoint quotient divider

module cc_divider (
  input  logic        clk,
  input  logic [25:0] numerator,
  input  logic [17:0] divisor,
  output logic [7:0]  quotient
);

  // Take one restoring step on a 19-bit window of the remainder. Unless the
  // quotient saturates, the window stays below twice the divisor, so one
  // 19-bit subtract decides the bit.
  function automatic logic [19:0] divide_step(input logic [18:0] window, input logic [17:0] denom);
    logic [19:0] difference;
    difference = {1'b0, window} - {2'b00, denom};
    if (difference[19]) begin
      return {1'b0, window};
    end
    return {1'b1, difference[18:0]};
  endfunction

  // Check saturation and find bits 7..5
  logic        saturate_a;
  logic [25:0] remainder_a;
  logic [7:5]  bits_a;

  always_comb begin
    saturate_a = numerator[25:8] >= divisor;
    remainder_a = numerator;
    for (int k = 7; k >= 5; k--) begin
      {bits_a[k], remainder_a[k +: 19]} = divide_step(remainder_a[k +: 19], divisor);
    end
  end

  logic        saturate_b;
  logic [22:0] remainder_b;
  logic [7:5]  bits_b;
  logic [17:0] divisor_b;

  always_ff @(posedge clk) begin
    saturate_b <= saturate_a;
    remainder_b <= remainder_a[22:0];
    bits_b <= bits_a;
    divisor_b <= divisor;
  end

  // Find bits 4..2
  logic [22:0] remainder_c;
  logic [4:2]  bits_c;

  always_comb begin
    remainder_c = remainder_b;
    for (int k = 4; k >= 2; k--) begin
      {bits_c[k], remainder_c[k +: 19]} = divide_step(remainder_c[k +: 19], divisor_b);
    end
  end

  logic        saturate_d;
  logic [19:0] remainder_d;
  logic [7:2]  bits_d;
  logic [17:0] divisor_d;

  always_ff @(posedge clk) begin
    saturate_d <= saturate_b;
    remainder_d <= remainder_c[19:0];
    bits_d <= {bits_b, bits_c};
    divisor_d <= divisor_b;
  end

  // Find bits 1..0 and leave them unregistered for the caller
  logic [19:0] remainder_e;
  logic [1:0]  bits_e;

  always_comb begin
    remainder_e = remainder_d;
    {bits_e[1], remainder_e[1 +: 19]} = divide_step(remainder_e[1 +: 19], divisor_d);
    bits_e[0] = remainder_e[18:0] >= {1'b0, divisor_d};
    quotient = saturate_d ? 8'hFF : {bits_d, bits_e};
  end

endmodule
