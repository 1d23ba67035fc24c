module abe_row_store #(
    parameter int LANES = 2,
    parameter int UPDATE_LANES = 2
) (
    input  logic                        clk,
    input  logic                        test_enable,
    input  logic                        write_row,
    input  logic                        write_pair,
    input  logic                        write_scale,
    input  logic [2:0]                  beat,
    input  logic [1:0]                  pair_position,
    input  logic [255:0]                data,
    input  logic [5:0]                  dot_index,
    input  logic [5:0]                  update_index,
    output logic [16*LANES-1:0]         dot_query,
    output logic [16*LANES-1:0]         dot_output_gradient,
    output logic [16*UPDATE_LANES-1:0]  update_query,
    output logic [16*UPDATE_LANES-1:0]  update_output_gradient,
    output logic [31:0]                 scale,
    output logic [31:0]                 lse,
    output logic [31:0]                 d
);

  // q and dO, one clock gate per row beat
  logic [255:0] word [8];

  for (genvar index = 0; index < 8; index++) begin : g_word
    logic         word_clk;
    logic [255:0] value;

    abe_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_row & (beat == 3'(index))),
        .test_enable(test_enable),
        .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= data;
    end

    assign word[index] = value;
  end

  // pair and SCALE
  logic pair_clk;
  logic scale_clk;

  abe_clock_gate u_pair_gate (
      .clk        (clk),
      .enable     (write_pair),
      .test_enable(test_enable),
      .gated_clk  (pair_clk)
  );

  abe_clock_gate u_scale_gate (
      .clk        (clk),
      .enable     (write_scale),
      .test_enable(test_enable),
      .gated_clk  (scale_clk)
  );

  always_ff @(posedge pair_clk) begin
    lse <= data[64*pair_position +: 32];
    d <= data[64*pair_position+32 +: 32];
  end

  always_ff @(posedge scale_clk) begin
    scale <= data[31:0];
  end

  // reads in the same stage as the writes
  logic [1023:0] query;
  logic [1023:0] output_gradient;

  assign query = {word[3], word[2], word[1], word[0]};
  assign output_gradient = {word[7], word[6], word[5], word[4]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dot
    logic [5:0] element;

    assign element = 6'(dot_index * LANES + lane);
    assign dot_query[16*lane +: 16] = query[16*element +: 16];
    assign dot_output_gradient[16*lane +: 16] = output_gradient[16*element +: 16];
  end

  for (genvar lane = 0; lane < UPDATE_LANES; lane++) begin : g_update
    logic [5:0] element;

    assign element = 6'(update_index * UPDATE_LANES + lane);
    assign update_query[16*lane +: 16] = query[16*element +: 16];
    assign update_output_gradient[16*lane +: 16] = output_gradient[16*element +: 16];
  end

endmodule
