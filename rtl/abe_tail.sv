module abe_tail (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_enable,
    input  logic        in_done,
    input  logic [39:0] score_accumulator,
    input  logic [8:0]  score_exponent,
    input  logic [2:0]  score_flags,
    input  logic [39:0] gradient_accumulator,
    input  logic [8:0]  gradient_exponent,
    input  logic [2:0]  gradient_flags,
    input  logic [31:0] scale,
    input  logic [31:0] lse,
    input  logic [31:0] d,
    output logic [15:0] p16,
    output logic [15:0] ds16
);

  localparam int MUL_LATENCY = 3;
  localparam int EXP2_LATENCY = 4;
  localparam int LOAD = 1 + MUL_LATENCY + abe_pkg::FP32_ADD_LATENCY + EXP2_LATENCY;
  localparam int ADD_SWITCH = MUL_LATENCY + 3;
  localparam int DELAY = LOAD + 1 + MUL_LATENCY;

  // S and dP, flags are {nan, +inf, -inf}
  logic [39:0] accumulator [2];
  logic [8:0]  exponent [2];
  logic [2:0]  flags [2];
  logic [31:0] rounded [2];
  logic [31:0] gradient;

  assign accumulator[0] = score_accumulator;
  assign accumulator[1] = gradient_accumulator;
  assign exponent[0] = score_exponent;
  assign exponent[1] = gradient_exponent;
  assign flags[0] = score_flags;
  assign flags[1] = gradient_flags;

  // the capture and the operand registers are clock gated, and every other stage runs
  // free, because its inputs hold from one capture to the next and the top spaces the
  // last dot cycles of two keys by more than the tail's latency
  logic           capture_clk;
  logic           round_clk;
  logic [DELAY:0] pending;

  abe_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (in_done),
      .test_enable(test_enable),
      .gated_clk  (capture_clk)
  );

  abe_clock_gate u_round_gate (
      .clk        (clk),
      .enable     (pending[0]),
      .test_enable(test_enable),
      .gated_clk  (round_clk)
  );

  for (genvar index = 0; index < 2; index++) begin : g_round
    logic [39:0] magnitude;
    logic [5:0]  count;

    assign magnitude = accumulator[index][39] ? -accumulator[index] : accumulator[index];

    abe_leading_zeros #(.WIDTH(40)) u_leading_zeros (
        .value(magnitude),
        .count(count)
    );

    // capture
    logic        sign_1;
    logic [39:0] magnitude_1;
    logic [5:0]  count_1;
    logic [8:0]  exponent_1;
    logic [2:0]  flags_1;

    always_ff @(posedge capture_clk) begin
      sign_1 <= accumulator[index][39];
      magnitude_1 <= magnitude;
      count_1 <= count;
      exponent_1 <= exponent[index];
      flags_1 <= flags[index];
    end

    // round |A| * 2^(M - 285)
    logic [39:0]        normalized;
    logic signed [13:0] biased;
    logic [31:0]        packed_value;

    assign normalized = magnitude_1 << count_1;
    assign biased = 14'(exponent_1) - 14'sd119 - 14'(count_1);

    abe_fp32_pack u_pack (
        .sign       (sign_1),
        .zero       (magnitude_1 == 40'h0),
        .significand({normalized[39:15], |normalized[14:0]}),
        .exponent   (biased),
        .result     (packed_value)
    );

    always_comb begin
      if (flags_1[2] | (flags_1[1] & flags_1[0])) begin
        rounded[index] = 32'h7fc0_0000;
      end else if (flags_1[1]) begin
        rounded[index] = 32'h7f80_0000;
      end else if (flags_1[0]) begin
        rounded[index] = 32'hff80_0000;
      end else begin
        rounded[index] = packed_value;
      end
    end
  end

  always_ff @(posedge round_clk) begin
    gradient <= rounded[1];
  end

  // one multiplier and one adder serve both steps of the tail, counted in cycles after
  // the capture (cycle 0)
  //   multiplier: SCALE * S from cycle 1, P * (dP - D) from cycle 12
  //   adder: scaled - LSE from cycle 4, dP - D from cycle 6
  //   exp2: x from cycle 7, P from cycle 11
  logic        add_second;
  logic        operand_clk;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] product;
  logic [31:0] sum;
  logic [31:0] p;

  always_ff @(posedge clk) begin
    if (rst | in_done) begin
      add_second <= 1'b0;
    end else begin
      add_second <= add_second | pending[ADD_SWITCH-1];
    end
  end

  abe_clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (pending[0] | pending[LOAD]),
      .test_enable(test_enable),
      .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= pending[LOAD] ? p : scale;
    operand_b <= pending[LOAD] ? sum : rounded[0];
  end

  abe_fp32_mul u_mul (
      .clk    (clk),
      .a      (operand_a),
      .b      (operand_b),
      .product(product)
  );

  abe_fp32_add u_add (
      .clk(clk),
      .a  (add_second ? gradient : product),
      .b  (add_second ? {~d[31], d[30:0]} : {~lse[31], lse[30:0]}),
      .sum(sum)
  );

  abe_exp2 u_exp2 (
      .clk   (clk),
      .x     (sum),
      .result(p)
  );

  // result register, written once per key
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= {pending[DELAY-1:0], in_done};
    end
  end

  logic        result_clk;
  logic [15:0] p_rounded;
  logic [15:0] ds_rounded;

  abe_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (pending[DELAY]),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
  );

  abe_bf16_round u_round_p (
      .value (operand_a),
      .result(p_rounded)
  );

  abe_bf16_round u_round_ds (
      .value (product),
      .result(ds_rounded)
  );

  always_ff @(posedge result_clk) begin
    p16 <= p_rounded;
    ds16 <= ds_rounded;
  end

endmodule
