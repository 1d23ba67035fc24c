module abe_dot_lane #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  test_enable,
    input  logic                  in_valid,
    input  logic                  in_first,
    input  logic                  in_last,
    input  logic [16*LANES-1:0]   in_row,
    input  logic [16*LANES-1:0]   in_column,
    output logic                  out_valid,
    output logic                  out_first,
    output logic                  out_last,
    output logic [39:0]           out_sum,
    output logic [8:0]            out_exponent,
    output logic                  out_nan,
    output logic                  out_positive_infinity,
    output logic                  out_negative_infinity
);

  // valid, first and last along the stages
  logic [3:0] valid;
  logic [3:0] first;
  logic [3:0] last;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[2:0], in_first};
    last <= {last[2:0], in_last};
  end

  // operand registers, held while the dot phase is idle
  logic              operand_clk;
  logic [15:0]       row [LANES];
  logic [15:0]       column [LANES];

  abe_clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(test_enable),
      .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row[lane] <= in_row[16*lane +: 16];
      column[lane] <= in_column[16*lane +: 16];
    end
  end

  // products
  logic              product_clk;
  logic [15:0]       product [LANES];
  logic              product_sign [LANES];
  logic [8:0]        product_exponent [LANES];
  logic [LANES-1:0]  product_nan;
  logic [LANES-1:0]  product_positive;
  logic [LANES-1:0]  product_negative;

  abe_clock_gate u_product_gate (
      .clk        (clk),
      .enable     (valid[0]),
      .test_enable(test_enable),
      .gated_clk  (product_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic [15:0] a;
    logic [15:0] b;
    logic a_nan;
    logic b_nan;
    logic a_infinite;
    logic b_infinite;
    logic a_zero;
    logic b_zero;
    logic nan;
    logic infinite;
    logic sign;

    assign a = row[lane];
    assign b = column[lane];
    assign a_nan = (&a[14:7]) & (|a[6:0]);
    assign b_nan = (&b[14:7]) & (|b[6:0]);
    assign a_infinite = (&a[14:7]) & ~(|a[6:0]);
    assign b_infinite = (&b[14:7]) & ~(|b[6:0]);
    assign a_zero = ~(|a[14:7]);
    assign b_zero = ~(|b[14:7]);
    assign nan = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
    assign infinite = ~nan & (a_infinite | b_infinite);
    assign sign = a[15] ^ b[15];

    // special and zero products enter as t = 0, e = 0
    always_ff @(posedge product_clk) begin
      if (nan | a_infinite | b_infinite | a_zero | b_zero) begin
        product[lane] <= '0;
        product_exponent[lane] <= '0;
      end else begin
        product[lane] <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
        product_exponent[lane] <= {1'b0, a[14:7]} + {1'b0, b[14:7]};
      end
      product_sign[lane] <= sign;
      product_nan[lane] <= nan;
      product_positive[lane] <= infinite & ~sign;
      product_negative[lane] <= infinite & sign;
    end
  end

  // largest exponent of the cycle
  logic [8:0] largest;

  always_comb begin
    largest = product_exponent[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (product_exponent[lane] > largest) begin
        largest = product_exponent[lane];
      end
    end
  end

  // terms and their alignment shifts
  logic        term_clk;
  logic [39:0] term [LANES];
  logic [5:0]  term_shift [LANES];
  logic [8:0]  term_exponent;
  logic        term_nan;
  logic        term_positive;
  logic        term_negative;

  abe_clock_gate u_term_gate (
      .clk        (clk),
      .enable     (valid[1]),
      .test_enable(test_enable),
      .gated_clk  (term_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    logic [39:0] magnitude;
    logic [8:0]  distance;

    assign magnitude = {7'h0, product[lane], 17'h0};
    assign distance = largest - product_exponent[lane];

    always_ff @(posedge term_clk) begin
      term[lane] <= product_sign[lane] ? -magnitude : magnitude;
      term_shift[lane] <= (|distance[8:6]) ? 6'd63 : distance[5:0];
    end
  end

  always_ff @(posedge term_clk) begin
    term_exponent <= largest;
    term_nan <= |product_nan;
    term_positive <= |product_positive;
    term_negative <= |product_negative;
  end

  // lane sum
  logic        sum_clk;
  logic [39:0] aligned [LANES];
  logic [39:0] lane_sum;

  abe_clock_gate u_sum_gate (
      .clk        (clk),
      .enable     (valid[2]),
      .test_enable(test_enable),
      .gated_clk  (sum_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    assign aligned[lane] = signed'(term[lane]) >>> term_shift[lane];
  end

  if (LANES == 4) begin : g_sum4
    assign lane_sum = (aligned[0] + aligned[1]) + (aligned[2] + aligned[3]);
  end else if (LANES == 2) begin : g_sum2
    assign lane_sum = aligned[0] + aligned[1];
  end else begin : g_sum1
    assign lane_sum = aligned[0];
  end

  always_ff @(posedge sum_clk) begin
    out_sum <= lane_sum;
    out_exponent <= term_exponent;
    out_nan <= term_nan;
    out_positive_infinity <= term_positive;
    out_negative_infinity <= term_negative;
  end

  assign out_valid = valid[3];
  assign out_first = first[3];
  assign out_last = last[3];

endmodule
