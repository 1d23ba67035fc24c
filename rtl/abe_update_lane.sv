module abe_update_lane (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic [15:0] in_key,
    input  logic [15:0] in_query,
    input  logic [15:0] in_output_gradient,
    input  logic [15:0] p16,
    input  logic [15:0] ds16,
    input  logic [31:0] dq_value,
    output logic [31:0] dk_partial,
    output logic [31:0] dv_partial,
    output logic [31:0] dq_sum
);

  // operand registers, held while the update phase is idle
  logic        operand_clk;
  logic [15:0] key;
  logic [15:0] query;
  logic [15:0] output_gradient;

  abe_clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(test_enable),
      .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    key <= in_key;
    query <= in_query;
    output_gradient <= in_output_gradient;
  end

  // products
  logic [31:0] dq_term;

  abe_bf16_mul u_dq_product (
      .clk    (clk),
      .a      (ds16),
      .b      (key),
      .product(dq_term)
  );

  abe_bf16_mul u_dk_product (
      .clk    (clk),
      .a      (ds16),
      .b      (query),
      .product(dk_partial)
  );

  abe_bf16_mul u_dv_product (
      .clk    (clk),
      .a      (p16),
      .b      (output_gradient),
      .product(dv_partial)
  );

  // dQ accumulation
  abe_fp32_add u_dq_add (
      .clk(clk),
      .a  (dq_value),
      .b  (dq_term),
      .sum(dq_sum)
  );

endmodule
