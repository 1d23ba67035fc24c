module abe_fp32_add (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] sum
);

  // operand classes
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;
  logic a_zero;
  logic b_zero;

  assign a_nan = (&a[30:23]) & (|a[22:0]);
  assign b_nan = (&b[30:23]) & (|b[22:0]);
  assign a_infinite = (&a[30:23]) & ~(|a[22:0]);
  assign b_infinite = (&b[30:23]) & ~(|b[22:0]);
  assign a_zero = ~(|a[30:23]);
  assign b_zero = ~(|b[30:23]);

  // special results, a single zero goes through the sum as a zero significand
  logic special;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign special = a_nan | b_nan | a_infinite | b_infinite | (a_zero & b_zero);
  assign special_nan = a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
  assign special_infinite = a_infinite | b_infinite;
  assign special_sign = a_infinite ? a[31] : (b_infinite ? b[31] : (a[31] & b[31]));

  // order by magnitude
  logic       a_larger;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] difference;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign difference = a_larger ? a_minus_b : b_minus_a;

  logic [31:0] larger;
  logic        smaller_zero;
  logic [23:0] smaller_significand;

  assign larger = a_larger ? a : b;
  assign smaller_zero = a_larger ? b_zero : a_zero;
  assign smaller_significand = smaller_zero ? 24'h0 : {1'b1, (a_larger ? b[22:0] : a[22:0])};

  // align the smaller operand with three extra bits, the last one sticky
  logic [4:0]  shift;
  logic [57:0] shifted;
  logic [26:0] aligned;

  assign shift = (|difference[7:5]) ? 5'd31 : difference[4:0];
  assign shifted = {smaller_significand, 3'b000, 31'h0} >> shift;
  assign aligned = {shifted[57:32], shifted[31] | (|shifted[30:0])};

  // stage 1 registers
  logic        special_1;
  logic [2:0]  special_class_1;
  logic        sign_1;
  logic        subtract_1;
  logic [7:0]  exponent_1;
  logic [26:0] larger_1;
  logic [26:0] aligned_1;

  always_ff @(posedge clk) begin
    special_1 <= special;
    special_class_1 <= {special_nan, special_infinite, special_sign};
    sign_1 <= larger[31];
    subtract_1 <= a[31] ^ b[31];
    exponent_1 <= larger[30:23];
    larger_1 <= {1'b1, larger[22:0], 3'b000};
    aligned_1 <= aligned;
  end

  // exact sum, never negative because the larger magnitude comes first
  logic [27:0] total;
  logic [4:0]  count;

  assign total = subtract_1 ? ({1'b0, larger_1} - {1'b0, aligned_1}) : ({1'b0, larger_1} + {1'b0, aligned_1});

  abe_leading_zeros #(.WIDTH(28)) u_leading_zeros (
      .value(total),
      .count(count)
  );

  // stage 2 registers
  logic        special_2;
  logic [2:0]  special_class_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic [27:0] total_2;
  logic [4:0]  count_2;

  always_ff @(posedge clk) begin
    special_2 <= special_1;
    special_class_2 <= special_class_1;
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    total_2 <= total;
    count_2 <= count;
  end

  // normalize and round
  logic [27:0]        normalized;
  logic signed [13:0] exponent;
  logic [31:0]        rounded;

  assign normalized = total_2 << count_2;
  assign exponent = 14'(exponent_2) + 14'sd1 - 14'(count_2);

  abe_fp32_pack u_pack (
      .sign       (sign_2),
      .zero       (total_2 == 28'h0),
      .significand({normalized[27:3], |normalized[2:0]}),
      .exponent   (exponent),
      .result     (rounded)
  );

  // stage 3 register
  always_ff @(posedge clk) begin
    if (!special_2) begin
      sum <= rounded;
    end else if (special_class_2[2]) begin
      sum <= 32'h7fc0_0000;
    end else begin
      sum <= {special_class_2[0], {8{special_class_2[1]}}, 23'h0};
    end
  end

endmodule
