module abe_exp2 (
    input  logic        clk,
    input  logic [31:0] x,
    output logic [31:0] result
);

  // input classes, |x| >= 128 saturates
  logic nan;
  logic infinite;
  logic zero;
  logic out_of_range;

  assign nan = (&x[30:23]) & (|x[22:0]);
  assign infinite = &x[30:23];
  assign zero = ~(|x[30:23]);
  assign out_of_range = x[30:23] >= 8'd134;

  // fixed = floor(x * 2^23), an arithmetic shift of the signed significand
  logic [30:0]        magnitude;
  logic signed [30:0] signed_significand;
  logic [7:0]         right_shift;
  logic [4:0]         shift;
  logic signed [30:0] fixed;

  assign magnitude = {1'b0, 1'b1, x[22:0], 6'h0};
  assign signed_significand = x[31] ? -magnitude : magnitude;
  assign right_shift = 8'd133 - x[30:23];
  assign shift = (|right_shift[7:5]) ? 5'd31 : right_shift[4:0];
  assign fixed = zero ? 31'sd0 : (signed_significand >>> shift);

  // stage 1 registers
  logic        saturate_1;
  logic [31:0] saturated_1;
  logic [30:0] fixed_1;

  always_ff @(posedge clk) begin
    saturate_1 <= nan | infinite | out_of_range;
    saturated_1 <= nan ? 32'h7fc0_0000 : (x[31] ? 32'h0000_0000 : 32'h7f80_0000);
    fixed_1 <= fixed;
  end

  // table lookup
  logic [23:0] base;
  logic [17:0] slope;

  abe_exp2_rom u_rom (
      .index(fixed_1[22:17]),
      .base (base),
      .slope(slope)
  );

  // stage 2 registers
  logic        saturate_2;
  logic [31:0] saturated_2;
  logic [7:0]  power_2;
  logic [23:0] base_2;
  logic [17:0] slope_2;
  logic [16:0] remainder_2;

  always_ff @(posedge clk) begin
    saturate_2 <= saturate_1;
    saturated_2 <= saturated_1;
    power_2 <= fixed_1[30:23];
    base_2 <= base;
    slope_2 <= slope;
    remainder_2 <= fixed_1[16:0];
  end

  // stage 3, interpolation product
  logic [34:0] step;

  assign step = slope_2 * remainder_2;

  logic        saturate_3;
  logic [31:0] saturated_3;
  logic [7:0]  power_3;
  logic [23:0] base_3;
  logic [17:0] step_3;

  always_ff @(posedge clk) begin
    saturate_3 <= saturate_2;
    saturated_3 <= saturated_2;
    power_3 <= power_2;
    base_3 <= base_2;
    step_3 <= step[34:17];
  end

  // stage 4, significand and exponent
  logic [23:0]       significand;
  logic signed [8:0] exponent;

  assign significand = base_3 + 24'(step_3);
  assign exponent = 9'(signed'(power_3)) + 9'sd127;

  always_ff @(posedge clk) begin
    if (saturate_3) begin
      result <= saturated_3;
    end else if (exponent <= 9'sd0) begin
      result <= 32'h0000_0000;
    end else begin
      result <= {1'b0, exponent[7:0], significand[22:0]};
    end
  end

endmodule
