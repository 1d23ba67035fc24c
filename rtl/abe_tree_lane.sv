module abe_tree_lane (
    input  logic        clk,
    input  logic        test_enable,
    input  logic [5:0]  stage_valid,
    input  logic [31:0] operands [8],
    output logic [31:0] sum
);

  // terms and the largest exponent
  logic [31:0] term [8];
  logic [7:0]  exponent [8];
  logic [7:0]  largest;
  logic        nan;
  logic        positive_infinity;
  logic        negative_infinity;

  always_comb begin
    nan = 1'b0;
    positive_infinity = 1'b0;
    negative_infinity = 1'b0;
    for (int t = 0; t < 8; t++) begin
      if (operands[t][30:23] == 8'hff) begin
        term[t] = 32'h0;
        exponent[t] = 8'h00;
        nan = nan | (operands[t][22:0] != 23'h0);
        positive_infinity = positive_infinity | ((operands[t][22:0] == 23'h0) & ~operands[t][31]);
        negative_infinity = negative_infinity | ((operands[t][22:0] == 23'h0) & operands[t][31]);
      end else if (operands[t][30:23] == 8'h00) begin
        term[t] = 32'h0;
        exponent[t] = 8'h00;
      end else begin
        term[t] = {4'h0, 1'b1, operands[t][22:0], 4'h0};
        if (operands[t][31]) begin
          term[t] = -term[t];
        end
        exponent[t] = operands[t][30:23];
      end
    end
  end

  // largest exponent from all pairwise compares at once, ties going to the lower input
  always_comb begin
    logic [7:0] wins;

    for (int t = 0; t < 8; t++) begin
      wins[t] = 1'b1;
      for (int u = 0; u < 8; u++) begin
        if (u < t) begin
          wins[t] = wins[t] & (exponent[t] > exponent[u]);
        end else if (u > t) begin
          wins[t] = wins[t] & (exponent[t] >= exponent[u]);
        end
      end
    end

    largest = 8'h00;
    for (int t = 0; t < 8; t++) begin
      largest = largest | (wins[t] ? exponent[t] : 8'h00);
    end
  end

  logic        decode_clk;
  logic [31:0] term_1 [8];
  logic [7:0]  exponent_1 [8];
  logic [7:0]  largest_1;
  logic [2:0]  special_1;

  abe_clock_gate u_decode_gate (
      .clk        (clk),
      .enable     (stage_valid[0]),
      .test_enable(test_enable),
      .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int t = 0; t < 8; t++) begin
      term_1[t] <= term[t];
      exponent_1[t] <= exponent[t];
    end
    largest_1 <= largest;
    special_1 <= {nan | (positive_infinity & negative_infinity), positive_infinity, negative_infinity};
  end

  // alignment, and a first carry-save level that brings the eight terms to six
  logic [31:0] aligned [8];
  logic [31:0] level_1 [6];

  always_comb begin
    logic [7:0] distance;

    for (int t = 0; t < 8; t++) begin
      distance = largest_1 - exponent_1[t];
      if (distance > 8'd31) begin
        aligned[t] = {32{term_1[t][31]}};
      end else begin
        aligned[t] = 32'($signed(term_1[t]) >>> distance[4:0]);
      end
    end

    for (int g = 0; g < 2; g++) begin
      level_1[2*g] = aligned[3*g] ^ aligned[3*g+1] ^ aligned[3*g+2];
      level_1[2*g+1] = ((aligned[3*g] & aligned[3*g+1]) | (aligned[3*g] & aligned[3*g+2])
          | (aligned[3*g+1] & aligned[3*g+2])) << 1;
    end
    level_1[4] = aligned[6];
    level_1[5] = aligned[7];
  end

  logic        align_clk;
  logic [31:0] level_2_in [6];
  logic [7:0]  largest_2;
  logic [2:0]  special_2;

  abe_clock_gate u_align_gate (
      .clk        (clk),
      .enable     (stage_valid[1]),
      .test_enable(test_enable),
      .gated_clk  (align_clk)
  );

  always_ff @(posedge align_clk) begin
    for (int t = 0; t < 6; t++) begin
      level_2_in[t] <= level_1[t];
    end
    largest_2 <= largest_1;
    special_2 <= special_1;
  end

  // exact sum, below 2^31 in magnitude
  // three more carry-save levels leave two terms for the one carry adder
  logic [31:0] level_2 [4];
  logic [31:0] level_3 [3];
  logic [31:0] level_4 [2];
  logic [31:0] total;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level_2[2*g] = level_2_in[3*g] ^ level_2_in[3*g+1] ^ level_2_in[3*g+2];
      level_2[2*g+1] = ((level_2_in[3*g] & level_2_in[3*g+1]) | (level_2_in[3*g] & level_2_in[3*g+2])
          | (level_2_in[3*g+1] & level_2_in[3*g+2])) << 1;
    end

    level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    level_3[1] = ((level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2])) << 1;
    level_3[2] = level_2[3];

    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;

    total = level_4[0] + level_4[1];
  end

  logic        total_clk;
  logic [31:0] total_3;
  logic [7:0]  largest_3;
  logic [2:0]  special_3;

  abe_clock_gate u_total_gate (
      .clk        (clk),
      .enable     (stage_valid[2]),
      .test_enable(test_enable),
      .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_3 <= total;
    largest_3 <= largest_2;
    special_3 <= special_2;
  end

  // sign and magnitude
  logic        magnitude_clk;
  logic        sign_4;
  logic [31:0] magnitude_4;
  logic [7:0]  largest_4;
  logic [2:0]  special_4;

  abe_clock_gate u_magnitude_gate (
      .clk        (clk),
      .enable     (stage_valid[3]),
      .test_enable(test_enable),
      .gated_clk  (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    sign_4 <= total_3[31];
    magnitude_4 <= total_3[31] ? -total_3 : total_3;
    largest_4 <= largest_3;
    special_4 <= special_3;
  end

  // one rounding of |U| * 2^(X - 154), over two stages
  // the rounding of abe_round_fp32 is split here after the normalization, because the
  // whole of it does not fit one cycle
  logic [4:0]  count;
  logic [57:0] normalized;
  logic        normalize_clk;
  logic        sign_5;
  logic        zero_5;
  logic [25:0] significand_5;
  logic signed [13:0] exponent_5;
  logic [2:0]  special_5;

  abe_leading_zeros #(
      .WIDTH(32)
  ) u_leading_zeros (
      .value(magnitude_4),
      .count(count)
  );

  assign normalized = {magnitude_4, 26'h0} << count;

  abe_clock_gate u_normalize_gate (
      .clk        (clk),
      .enable     (stage_valid[4]),
      .test_enable(test_enable),
      .gated_clk  (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    sign_5 <= sign_4;
    zero_5 <= magnitude_4 == 32'h0;
    significand_5 <= {normalized[57:33], |normalized[32:0]};
    exponent_5 <= 14'(largest_4) + 14'd4 - 14'(count);
    special_5 <= special_4;
  end

  logic [31:0] rounded;

  abe_fp32_pack u_pack (
      .sign       (sign_5),
      .zero       (zero_5),
      .significand(significand_5),
      .exponent   (exponent_5),
      .result     (rounded)
  );

  logic result_clk;

  abe_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (stage_valid[5]),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (special_5[2]) begin
      sum <= 32'h7fc0_0000;
    end else if (special_5[1]) begin
      sum <= 32'h7f80_0000;
    end else if (special_5[0]) begin
      sum <= 32'hff80_0000;
    end else begin
      sum <= rounded;
    end
  end

endmodule
