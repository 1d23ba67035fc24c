module abe_round_fp32 #(
    parameter int WIDTH = 40
) (
    input  logic                    sign,
    input  logic [WIDTH-1:0]        magnitude,
    input  logic signed [11:0]      lsb_exponent,
    output logic [31:0]             result
);

  localparam int COUNT_BITS = $clog2(WIDTH);

  logic [COUNT_BITS-1:0] count;
  logic [WIDTH+25:0]     normalized;
  logic [25:0]           significand;
  logic signed [13:0]    exponent;

  abe_leading_zeros #(.WIDTH(WIDTH)) u_leading_zeros (
      .value(magnitude),
      .count(count)
  );

  // leading one to the top, guard below the 24 kept bits, the rest sticky
  assign normalized = {magnitude, 26'h0} << count;
  assign significand = {normalized[WIDTH+25 -: 25], |normalized[WIDTH:0]};
  assign exponent = 14'(lsb_exponent) + 14'(WIDTH - 1) - 14'(count);

  abe_fp32_pack u_pack (
      .sign       (sign),
      .zero       (magnitude == '0),
      .significand(significand),
      .exponent   (exponent),
      .result     (result)
  );

endmodule
