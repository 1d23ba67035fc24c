module abe_bf16_mul (
    input  logic        clk,
    input  logic [15:0] a,
    input  logic [15:0] b,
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

  assign a_nan = (&a[14:7]) & (|a[6:0]);
  assign b_nan = (&b[14:7]) & (|b[6:0]);
  assign a_infinite = (&a[14:7]) & ~(|a[6:0]);
  assign b_infinite = (&b[14:7]) & ~(|b[6:0]);
  assign a_zero = ~(|a[14:7]);
  assign b_zero = ~(|b[14:7]);
  assign sign = a[15] ^ b[15];

  // special results
  logic special;
  logic special_nan;

  assign special = a_nan | b_nan | a_infinite | b_infinite | a_zero | b_zero;
  assign special_nan = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);

  // stage 1 registers
  logic        special_1;
  logic [1:0]  special_class_1;
  logic        sign_1;
  logic [8:0]  exponent_1;
  logic [15:0] significand_1;

  always_ff @(posedge clk) begin
    special_1 <= special;
    special_class_1 <= {special_nan, a_infinite | b_infinite};
    sign_1 <= sign;
    exponent_1 <= {1'b0, a[14:7]} + {1'b0, b[14:7]};
    significand_1 <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
  end

  // the exact product needs no rounding, only the range check
  logic signed [10:0] exponent;
  logic [22:0]        fraction;
  logic [31:0]        result;

  assign exponent = 11'(exponent_1) - 11'sd127 + 11'(significand_1[15]);
  assign fraction = significand_1[15] ? {significand_1[14:0], 8'h0} : {significand_1[13:0], 9'h0};

  always_comb begin
    if (special_1 & special_class_1[1]) begin
      result = 32'h7fc0_0000;
    end else if (special_1) begin
      result = {sign_1, {8{special_class_1[0]}}, 23'h0};
    end else if (exponent >= 11'sd255) begin
      result = {sign_1, 8'hff, 23'h0};
    end else if (exponent <= 11'sd0) begin
      result = {sign_1, 31'h0};
    end else begin
      result = {sign_1, exponent[7:0], fraction};
    end
  end

  // stage 2 register
  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
