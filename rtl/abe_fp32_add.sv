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

  // special results
  logic        special;
  logic [31:0] special_result;

  assign special = a_nan | b_nan | a_infinite | b_infinite | a_zero | b_zero;

  always_comb begin
    if (a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]))) begin
      special_result = 32'h7fc0_0000;
    end else if (a_infinite) begin
      special_result = {a[31], 8'hff, 23'h0};
    end else if (b_infinite) begin
      special_result = {b[31], 8'hff, 23'h0};
    end else if (a_zero & b_zero) begin
      special_result = {a[31] & b[31], 31'h0};
    end else if (a_zero) begin
      special_result = b;
    end else begin
      special_result = a;
    end
  end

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
  logic [22:0] smaller_fraction;

  assign larger = a_larger ? a : b;
  assign smaller_fraction = a_larger ? b[22:0] : a[22:0];

  // align the smaller operand with three extra bits, the last one sticky
  logic [4:0]  shift;
  logic [57:0] shifted;
  logic [26:0] aligned;

  assign shift = (|difference[7:5]) ? 5'd31 : difference[4:0];
  assign shifted = {1'b1, smaller_fraction, 3'b000, 31'h0} >> shift;
  assign aligned = {shifted[57:32], shifted[31] | (|shifted[30:0])};

  // stage 1 registers
  logic        special_1;
  logic [31:0] special_result_1;
  logic        sign_1;
  logic        subtract_1;
  logic [7:0]  exponent_1;
  logic [26:0] larger_1;
  logic [26:0] aligned_1;

  always_ff @(posedge clk) begin
    special_1 <= special;
    special_result_1 <= special_result;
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
  logic [31:0] special_result_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic [27:0] total_2;
  logic [4:0]  count_2;

  always_ff @(posedge clk) begin
    special_2 <= special_1;
    special_result_2 <= special_result_1;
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
    sum <= special_2 ? special_result_2 : rounded;
  end

endmodule
