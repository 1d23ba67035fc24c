module abe_tree_adder #(
    parameter int LANES = abe_pkg::LANES,
    localparam int FEED_WIDTH = 32 * LANES
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  test_enable,
    input  logic                  command_tree,
    input  logic [3:0]            command_word,
    input  logic [4:0]            command_key,
    input  logic                  command_first,
    input  logic                  command_last,
    input  logic [FEED_WIDTH-1:0] feed_data [8],
    output logic                  sum_valid,
    output logic [FEED_WIDTH-1:0] sums,
    output logic [4:0]            sum_key,
    output logic [3:0]            sum_word,
    output logic [2:0]            sum_index,
    output logic                  sum_first,
    output logic                  sum_last,
    output logic                  early_valid,
    output logic [4:0]            early_key,
    output logic [3:0]            early_word,
    output logic [2:0]            early_index,
    output logic                  early_first
);

  localparam int FEED_CYCLES = 8 / LANES;

  // the ring's feed register holds slice 0 three cycles after the command
  localparam int COMMAND_DELAY = 3;

  // stage 0 is the input register, stage 6 the output register
  localparam int STAGES = 7;
  // the accumulators read the old word from this stage's token, to have it three cycles
  // before the sums
  localparam int EARLY_STAGE = STAGES - 4;

  logic       delay_valid [COMMAND_DELAY];
  logic [3:0] delay_word [COMMAND_DELAY];
  logic [4:0] delay_key [COMMAND_DELAY];
  logic       delay_first [COMMAND_DELAY];
  logic       delay_last [COMMAND_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < COMMAND_DELAY; d++) begin
        delay_valid[d] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= command_tree;
      for (int d = 1; d < COMMAND_DELAY; d++) begin
        delay_valid[d] <= delay_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_word[0] <= command_word;
    delay_key[0] <= command_key;
    delay_first[0] <= command_first;
    delay_last[0] <= command_last;
    for (int d = 1; d < COMMAND_DELAY; d++) begin
      delay_word[d] <= delay_word[d-1];
      delay_key[d] <= delay_key[d-1];
      delay_first[d] <= delay_first[d-1];
      delay_last[d] <= delay_last[d-1];
    end
  end

  // one token for each slice of the word
  localparam int LAST_DELAY = COMMAND_DELAY - 1;

  logic       expand_active;
  logic [2:0] expand_index;
  logic [3:0] expand_word;
  logic [4:0] expand_key;
  logic       expand_first;
  logic       expand_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      expand_active <= 1'b0;
      expand_index <= 3'd0;
    end else if (delay_valid[LAST_DELAY]) begin
      expand_active <= 1'b1;
      expand_index <= 3'd1;
    end else if (expand_active) begin
      expand_index <= expand_index + 3'd1;
      if (expand_index == 3'(FEED_CYCLES - 1)) begin
        expand_active <= 1'b0;
      end
    end
  end

  logic expand_clk;

  abe_clock_gate u_expand_gate (
      .clk        (clk),
      .enable     (delay_valid[LAST_DELAY]),
      .test_enable(test_enable),
      .gated_clk  (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    expand_word <= delay_word[LAST_DELAY];
    expand_key <= delay_key[LAST_DELAY];
    expand_first <= delay_first[LAST_DELAY];
    expand_last <= delay_last[LAST_DELAY];
  end

  logic       load_valid;
  logic [2:0] load_index;
  logic [3:0] load_word;
  logic [4:0] load_key;
  logic       load_first;
  logic       load_last;

  assign load_valid = delay_valid[LAST_DELAY] | expand_active;
  assign load_index = delay_valid[LAST_DELAY] ? 3'd0 : expand_index;
  assign load_word = delay_valid[LAST_DELAY] ? delay_word[LAST_DELAY] : expand_word;
  assign load_key = delay_valid[LAST_DELAY] ? delay_key[LAST_DELAY] : expand_key;
  assign load_first = delay_valid[LAST_DELAY] ? delay_first[LAST_DELAY] : expand_first;
  assign load_last = delay_valid[LAST_DELAY] ? delay_last[LAST_DELAY] : expand_last;

  // input register
  logic [FEED_WIDTH-1:0] operands [8];
  logic                  input_clk;

  abe_clock_gate u_input_gate (
      .clk        (clk),
      .enable     (load_valid),
      .test_enable(test_enable),
      .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int t = 0; t < 8; t++) begin
      operands[t] <= feed_data[t];
    end
  end

  // tokens along the lanes
  logic       valid [STAGES];
  logic [2:0] index [STAGES];
  logic [3:0] word [STAGES];
  logic [4:0] key [STAGES];
  logic       first [STAGES];
  logic       last [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= load_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    index[0] <= load_index;
    word[0] <= load_word;
    key[0] <= load_key;
    first[0] <= load_first;
    last[0] <= load_last;
    for (int s = 1; s < STAGES; s++) begin
      index[s] <= index[s-1];
      word[s] <= word[s-1];
      key[s] <= key[s-1];
      first[s] <= first[s-1];
      last[s] <= last[s-1];
    end
  end

  // lanes
  logic [5:0] stage_valid;

  assign stage_valid = {valid[5], valid[4], valid[3], valid[2], valid[1], valid[0]};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] lane_operands [8];

    for (genvar t = 0; t < 8; t++) begin : g_ring
      assign lane_operands[t] = operands[t][32 * l +: 32];
    end

    abe_tree_lane u_lane (
        .clk        (clk),
        .test_enable(test_enable),
        .stage_valid(stage_valid),
        .operands   (lane_operands),
        .sum        (sums[32 * l +: 32])
    );
  end

  localparam int LAST = STAGES - 1;

  assign sum_valid = valid[LAST];
  assign sum_key = key[LAST];
  assign sum_word = word[LAST];
  assign sum_index = index[LAST];
  assign sum_first = first[LAST];
  assign sum_last = last[LAST];

  assign early_valid = valid[EARLY_STAGE];
  assign early_key = key[EARLY_STAGE];
  assign early_word = word[EARLY_STAGE];
  assign early_index = index[EARLY_STAGE];
  assign early_first = first[EARLY_STAGE];

endmodule
