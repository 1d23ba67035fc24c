module abe_fp32_pack (
    input  logic              sign,
    input  logic              zero,
    input  logic [25:0]       significand,
    input  logic signed [13:0] exponent,
    output logic [31:0]       result
);

  logic        round_up;
  logic [24:0] rounded;
  logic signed [13:0] final_exponent;

  // significand holds the hidden one at bit 25, then guard and sticky
  assign round_up = significand[1] & (significand[0] | significand[2]);
  assign rounded = {1'b0, significand[25:2]} + 25'(round_up);
  assign final_exponent = exponent + 14'(rounded[24]);

  always_comb begin
    if (zero) begin
      result = 32'h0000_0000;
    end else if (final_exponent >= 14'sd255) begin
      result = {sign, 8'hff, 23'h0};
    end else if (final_exponent <= 14'sd0) begin
      result = {sign, 31'h0};
    end else begin
      result = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
