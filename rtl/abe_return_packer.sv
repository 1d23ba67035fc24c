module abe_return_packer #(
    parameter int UPDATE_LANES = 2,
    parameter int RETURN_WIDTH = 128
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_enable,
    input  logic                     update_valid,
    input  logic                     stage_valid,
    input  logic [31:0]              dk_partial [UPDATE_LANES],
    input  logic [31:0]              dv_partial [UPDATE_LANES],
    input  logic [31:0]              dq_value [2],
    output logic                     rt_valid,
    output logic                     rt_stage,
    output logic [RETURN_WIDTH-1:0]  rt_data
);

  // partials of each element in pairs, dK first
  logic [RETURN_WIDTH-1:0] partials;
  logic [RETURN_WIDTH-1:0] staged;

  for (genvar lane = 0; lane < UPDATE_LANES; lane++) begin : g_lane
    assign partials[64*lane +: 64] = {dv_partial[lane], dk_partial[lane]};
  end

  if (RETURN_WIDTH > 64) begin : g_wide
    assign staged = {(RETURN_WIDTH - 64)'(0), dq_value[1], dq_value[0]};
  end else begin : g_narrow
    assign staged = {dq_value[1], dq_value[0]};
  end

  // output flops
  logic data_clk;

  abe_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (update_valid | stage_valid),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rt_data <= stage_valid ? staged : partials;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid <= 1'b0;
      rt_stage <= 1'b0;
    end else begin
      rt_valid <= update_valid | stage_valid;
      rt_stage <= stage_valid;
    end
  end

endmodule
