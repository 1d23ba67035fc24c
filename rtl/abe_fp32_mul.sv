module abe_fp32_mul (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] product
);

  // operand classes
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;
  logic a_zero;
  logic b_zero;
  logic sign;

  assign a_nan = (&a[30:23]) & (|a[22:0]);
  assign b_nan = (&b[30:23]) & (|b[22:0]);
  assign a_infinite = (&a[30:23]) & ~(|a[22:0]);
  assign b_infinite = (&b[30:23]) & ~(|b[22:0]);
  assign a_zero = ~(|a[30:23]);
  assign b_zero = ~(|b[30:23]);
  assign sign = a[31] ^ b[31];

  // special results
  logic special;
  logic special_nan;

  assign special = a_nan | b_nan | a_infinite | b_infinite | a_zero | b_zero;
  assign special_nan = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);

  // stage 1, two half products
  logic        special_1;
  logic [1:0]  special_class_1;
  logic        sign_1;
  logic [9:0]  exponent_1;
  logic [35:0] low_1;
  logic [35:0] high_1;

  always_ff @(posedge clk) begin
    special_1 <= special;
    special_class_1 <= {special_nan, a_infinite | b_infinite};
    sign_1 <= sign;
    exponent_1 <= {2'b00, a[30:23]} + {2'b00, b[30:23]};
    low_1 <= {1'b1, a[22:0]} * b[11:0];
    high_1 <= {1'b1, a[22:0]} * {1'b1, b[22:12]};
  end

  // stage 2, full product
  logic        special_2;
  logic [1:0]  special_class_2;
  logic        sign_2;
  logic [9:0]  exponent_2;
  logic [47:0] full_2;

  always_ff @(posedge clk) begin
    special_2 <= special_1;
    special_class_2 <= special_class_1;
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    full_2 <= {12'h0, low_1} + {high_1, 12'h0};
  end

  // round, the leading one is at bit 47 or 46
  logic [25:0]        significand;
  logic signed [13:0] exponent;
  logic [31:0]        rounded;

  assign significand = full_2[47] ? {full_2[47:23], |full_2[22:0]} : {full_2[46:22], |full_2[21:0]};
  assign exponent = 14'(exponent_2) - 14'sd127 + 14'(full_2[47]);

  abe_fp32_pack u_pack (
      .sign       (sign_2),
      .zero       (1'b0),
      .significand(significand),
      .exponent   (exponent),
      .result     (rounded)
  );

  // stage 3 register
  always_ff @(posedge clk) begin
    if (!special_2) begin
      product <= rounded;
    end else if (special_class_2[1]) begin
      product <= 32'h7fc0_0000;
    end else begin
      product <= {sign_2, {8{special_class_2[0]}}, 23'h0};
    end
  end

endmodule
