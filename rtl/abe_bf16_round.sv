module abe_bf16_round (
    input  logic [31:0] value,
    output logic [15:0] result
);

  logic round_up;

  assign round_up = value[15] & ((|value[14:0]) | value[16]);

  always_comb begin
    if ((&value[30:23]) & (|value[22:0])) begin
      result = 16'h7fc0;
    end else if (~(|value[30:23])) begin
      result = {value[31], 15'h0};
    end else begin
      result = value[31:16] + 16'(round_up);
    end
  end

endmodule
