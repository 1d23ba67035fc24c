module abe_dot_accumulator (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [39:0] in_sum,
    input  logic [8:0]  in_exponent,
    input  logic        in_nan,
    input  logic        in_positive_infinity,
    input  logic        in_negative_infinity,
    output logic        done,
    output logic [39:0] accumulator,
    output logic [8:0]  exponent,
    output logic        nan,
    output logic        positive_infinity,
    output logic        negative_infinity
);

  // exponent loop and both shift amounts, one stage ahead of the accumulate loop
  logic       align_valid;
  logic       align_last;
  logic [8:0] running_exponent;
  logic [8:0] current;
  logic [9:0] sum_ahead;
  logic [8:0] accumulator_ahead;
  logic [8:0] next_exponent;
  logic [5:0] accumulator_shift;
  logic [5:0] sum_shift;

  assign current = in_first ? 9'h0 : running_exponent;
  assign sum_ahead = {1'b0, in_exponent} - {1'b0, current};
  assign accumulator_ahead = current - in_exponent;
  assign next_exponent = sum_ahead[9] ? current : in_exponent;
  assign accumulator_shift = sum_ahead[9] ? 6'd0 : ((|sum_ahead[8:6]) ? 6'd63 : sum_ahead[5:0]);
  assign sum_shift = sum_ahead[9] ? ((|accumulator_ahead[8:6]) ? 6'd63 : accumulator_ahead[5:0]) : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= in_valid;
    end
  end

  // align stage registers
  logic        align_clk;
  logic [39:0] aligned_sum;
  logic [5:0]  shift;
  logic        clear;
  logic        align_nan;
  logic        align_positive;
  logic        align_negative;

  abe_clock_gate u_align_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(test_enable),
      .gated_clk  (align_clk)
  );

  // the first cycle of a key shifts the old accumulator out completely (shift 63,
  // fill 0) rather than masking it, to keep the clear off the loop's path
  always_ff @(posedge align_clk) begin
    running_exponent <= next_exponent;
    aligned_sum <= signed'(in_sum) >>> sum_shift;
    shift <= in_first ? 6'd63 : accumulator_shift;
    clear <= in_first;
    align_last <= in_last;
    align_nan <= in_nan | (~in_first & align_nan);
    align_positive <= in_positive_infinity | (~in_first & align_positive);
    align_negative <= in_negative_infinity | (~in_first & align_negative);
  end

  // accumulate loop, a log shifter and a Kogge-Stone adder
  logic fill;

  assign fill = accumulator[39] & ~clear;

  for (genvar level = 0; level <= 6; level++) begin : g_shifter
    logic [39:0] value;

    if (level == 0) begin : g_input
      assign value = accumulator;
    end else begin : g_stage
      localparam int DISTANCE = 64 >> level;

      for (genvar bit_index = 0; bit_index < 40; bit_index++) begin : g_bit
        if (bit_index + DISTANCE < 40) begin : g_move
          assign value[bit_index] = shift[6-level] ? g_shifter[level-1].value[bit_index+DISTANCE]
                                                  : g_shifter[level-1].value[bit_index];
        end else begin : g_fill
          assign value[bit_index] = shift[6-level] ? fill : g_shifter[level-1].value[bit_index];
        end
      end
    end
  end

  logic [39:0] propagate;
  logic [39:0] generate_bit;

  assign propagate = g_shifter[6].value ^ aligned_sum;
  assign generate_bit = g_shifter[6].value & aligned_sum;

  for (genvar level = 0; level <= 6; level++) begin : g_prefix
    logic [39:0] group_generate;
    logic [39:0] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate = generate_bit;
      assign group_propagate = propagate;
    end else begin : g_node
      localparam int SPAN = 1 << (level - 1);

      for (genvar bit_index = 0; bit_index < 40; bit_index++) begin : g_bit
        if (bit_index >= SPAN) begin : g_merge
          assign group_generate[bit_index] = g_prefix[level-1].group_generate[bit_index]
              | (g_prefix[level-1].group_propagate[bit_index] & g_prefix[level-1].group_generate[bit_index-SPAN]);
          assign group_propagate[bit_index] = g_prefix[level-1].group_propagate[bit_index]
              & g_prefix[level-1].group_propagate[bit_index-SPAN];
        end else begin : g_pass
          assign group_generate[bit_index] = g_prefix[level-1].group_generate[bit_index];
          assign group_propagate[bit_index] = g_prefix[level-1].group_propagate[bit_index];
        end
      end
    end
  end

  logic [39:0] carry;
  logic [39:0] next_accumulator;

  assign carry = {g_prefix[6].group_generate[38:0], 1'b0};
  assign next_accumulator = propagate ^ carry;

  // loop registers, with the exponent and flags of the same cycle
  logic loop_clk;

  abe_clock_gate u_loop_gate (
      .clk        (clk),
      .enable     (align_valid),
      .test_enable(test_enable),
      .gated_clk  (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    accumulator <= next_accumulator;
    exponent <= running_exponent;
    nan <= align_nan;
    positive_infinity <= align_positive;
    negative_infinity <= align_negative;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= align_valid & align_last;
    end
  end

endmodule
