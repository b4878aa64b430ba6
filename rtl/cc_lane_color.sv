// Lane color index and rebuild

module cc_lane_color #(
  parameter int IB = 5
) (
  input  logic                   clk,
  input  logic [31:0]            color,
  input  logic [3:0][7:0]        low_end,
  input  logic [3:0][8:0]        span,
  input  logic [17:0]            length,
  input  logic                   length_zero,
  output logic [IB-1:0]          index,
  output logic [3:0][8:0]        offset,
  output logic [3:0][8:0]        delta
);

  localparam int FIRST_STEPS = IB / 2;

  // One restoring step: shift in a numerator bit, subtract the divisor if it fits.
  // The remainder stays below the divisor, so bit 19 of the difference is the borrow.
  function automatic logic [19:0] divide_step(input logic [18:0] remainder, input logic bit_in,
                                              input logic [18:0] divisor);
    logic [19:0] window;
    logic [19:0] difference;
    window = {remainder, bit_in};
    difference = window - {1'b0, divisor};
    if (difference[19]) begin
      return {1'b0, window[18:0]};
    end
    return {1'b1, difference[18:0]};
  endfunction

  // Projection products
  logic [3:0][8:0]  difference;
  logic [3:0][17:0] product_p;
  logic [3:0][8:0]  delta_p;
  logic [3:0][8:0]  span_p;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      difference[ch] = {1'b0, color[8*ch +: 8]} - {1'b0, low_end[ch]};
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      product_p[ch] <= 18'($signed(difference[ch]) * $signed(span[ch]));
    end
    delta_p <= difference;
    span_p <= span;
  end

  // Scaled numerator 2*proj*M + L
  logic signed [19:0] projection;
  logic signed [27:0] numerator_n;
  logic               zero_n;
  logic [18:0]        divisor_n;
  logic [3:0][8:0]    delta_n;
  logic [3:0][8:0]    span_n;

  always_comb begin
    projection = 20'(signed'(product_p[0])) + 20'(signed'(product_p[1]))
               + 20'(signed'(product_p[2])) + 20'(signed'(product_p[3]));
  end

  always_ff @(posedge clk) begin
    numerator_n <= (28'(projection) <<< (IB + 1)) - (28'(projection) <<< 1) + 28'(length);
    zero_n <= length_zero;
    divisor_n <= {length, 1'b0};
    delta_n <= delta_p;
    span_n <= span_p;
  end

  // Saturation and the first quotient bits
  logic [18:0]     remainder_a;
  logic [IB-1:0]   quotient_a;
  logic            saturate_a;

  always_comb begin
    logic [19:0] step;
    saturate_a = numerator_n[26:IB] >= (27 - IB)'(divisor_n);
    remainder_a = numerator_n[IB +: 19];
    quotient_a = '0;
    for (int s = 1; s < FIRST_STEPS; s++) begin
      step = divide_step(remainder_a, numerator_n[IB - s], divisor_n);
      quotient_a[IB - s] = step[19];
      remainder_a = step[18:0];
    end
  end

  logic [18:0]     remainder_b;
  logic [IB-1:0]   quotient_b;
  logic [IB-1:0]   low_bits_b;
  logic            saturate_b;
  logic            zero_b;
  logic [18:0]     divisor_b;
  logic [3:0][8:0] delta_b;
  logic [3:0][8:0] span_b;

  // A projection at or below 0 leaves the numerator below the divisor, so only
  // a negative numerator needs forcing to index 0.
  always_ff @(posedge clk) begin
    remainder_b <= remainder_a;
    quotient_b <= quotient_a;
    low_bits_b <= numerator_n[IB-1:0];
    saturate_b <= saturate_a;
    zero_b <= zero_n | numerator_n[27];
    divisor_b <= divisor_n;
    delta_b <= delta_n;
    span_b <= span_n;
  end

  // Middle quotient bits
  logic [18:0]   remainder_m;
  logic [IB-1:0] quotient_m;

  always_comb begin
    logic [19:0] step;
    remainder_m = remainder_b;
    quotient_m = quotient_b;
    for (int s = FIRST_STEPS; s <= IB - 2; s++) begin
      step = divide_step(remainder_m, low_bits_b[IB - s], divisor_b);
      quotient_m[IB - s] = step[19];
      remainder_m = step[18:0];
    end
  end

  logic [18:0]     remainder_c;
  logic [IB-1:2]   index_c;
  logic [1:0]      low_bits_c;
  logic            saturate_c;
  logic            zero_c;
  logic [18:0]     divisor_c;
  logic [20:0]     divisor_triple_c;
  logic [3:0][8:0] delta_c;
  logic [3:0][8:0] span_c;

  always_ff @(posedge clk) begin
    remainder_c <= remainder_m;
    low_bits_c <= low_bits_b[1:0];
    saturate_c <= saturate_b;
    zero_c <= zero_b;
    divisor_c <= divisor_b;
    divisor_triple_c <= {2'b00, divisor_b} + {1'b0, divisor_b, 1'b0};
    delta_c <= delta_b;
    span_c <= span_b;
    for (int b = 2; b < IB; b++) begin
      index_c[b] <= ~zero_b & (saturate_b | quotient_m[b]);
    end
  end

  // Last two quotient bits and the rebuild offset
  // The upper index bits are settled at this stage's input, so their share of
  // span * w is formed beside the last two steps and only bits 1..0 follow them.
  logic [20:0]     last_window;
  logic            step_taken;
  logic [1:0]      index_low;
  logic [IB-1:0]   index_final;
  logic [3:0][8:0] offset_final;

  // Both last steps compare the unreduced window, so no subtraction sits
  // between them. With a remainder r below d, the second step after a taken
  // first step asks 2 * (2r + b1 - d) + b0 >= d, which is window >= 3d.
  // Saturated and zero tiles force the index, so the bound need not hold there.
  always_comb begin
    logic signed [17:0] upper;
    logic signed [17:0] total;
    last_window = {remainder_c, low_bits_c};
    step_taken = last_window[20:1] >= {1'b0, divisor_c};
    index_low[1] = ~zero_c & (saturate_c | step_taken);
    if (step_taken) begin
      index_low[0] = ~zero_c & (saturate_c | (last_window >= divisor_triple_c));
    end else begin
      index_low[0] = ~zero_c & (saturate_c | (last_window >= {2'b00, divisor_c}));
    end
    index_final = {index_c, index_low};
    for (int ch = 0; ch < 4; ch++) begin
      upper = 18'($signed(span_c[ch]) * $signed({1'b0, index_c, 2'b00}));
      if (index_c[IB-1]) begin
        upper = upper + 18'($signed(span_c[ch]));
      end
      upper = upper + 18'(1 << (IB - 1));
      total = upper;
      if (index_low[1]) begin
        total = total + (18'($signed(span_c[ch])) <<< 1);
      end
      if (index_low[0]) begin
        total = total + 18'($signed(span_c[ch]));
      end
      offset_final[ch] = 9'(total >>> IB);
    end
  end

  always_ff @(posedge clk) begin
    index <= index_final;
    offset <= offset_final;
    delta <= delta_c;
  end

endmodule
