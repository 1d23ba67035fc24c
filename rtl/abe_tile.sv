module abe_tile #(
    parameter int LANES = abe_pkg::LANES
) (
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,
    input  logic                                 test_mode,
    input  logic [abe_pkg::TILE_CHAINS-1:0]      scan_in,
    output logic [abe_pkg::TILE_CHAINS-1:0]      scan_out,
    input  logic                                 ld_load,
    input  logic [1:0]                           ld_pair,
    input  logic [1:0]                           bc_kind,
    input  logic [2:0]                           bc_beat,
    input  logic                                 bc_dot,
    input  logic [5:0]                           bc_dot_index,
    input  logic                                 bc_upd,
    input  logic [5:0]                           bc_upd_index,
    input  logic                                 bc_first,
    input  logic                                 bc_stage,
    input  logic [4:0]                           bc_stage_index,
    input  logic [255:0]                         bc_data,
    output logic                                 rt_valid,
    output logic                                 rt_stage,
    output logic [(LANES == 1 ? 64 : 128)-1:0]   rt_data
);

  localparam int UPDATE_LANES = (LANES == 1) ? 1 : 2;
  localparam int RETURN_WIDTH = 64 * UPDATE_LANES;
  localparam int DOT_CYCLES = 64 / LANES;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // input flops
  logic         reset;
  logic         load;
  logic [1:0]   pair_position;
  logic [1:0]   kind;
  logic [2:0]   beat;
  logic         dot;
  logic [5:0]   dot_index;
  logic         update;
  logic [5:0]   update_index;
  logic         first;
  logic         stage;
  logic [4:0]   stage_index;
  logic [255:0] data;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load <= 1'b0;
      kind <= abe_pkg::KIND_COMPUTE;
      dot <= 1'b0;
      update <= 1'b0;
      stage <= 1'b0;
    end else begin
      load <= ld_load;
      kind <= bc_kind;
      dot <= bc_dot;
      update <= bc_upd;
      stage <= bc_stage;
    end
  end

  always_ff @(posedge clk) begin
    pair_position <= ld_pair;
    beat <= bc_beat;
    dot_index <= bc_dot_index;
    update_index <= bc_upd_index;
    first <= bc_first;
    stage_index <= bc_stage_index;
    data <= bc_data;
  end

  // row store
  logic [16*LANES-1:0]        dot_query;
  logic [16*LANES-1:0]        dot_output_gradient;
  logic [16*UPDATE_LANES-1:0] update_query;
  logic [16*UPDATE_LANES-1:0] update_output_gradient;
  logic [31:0]                scale;
  logic [31:0]                lse;
  logic [31:0]                d;

  abe_row_store #(
      .LANES       (LANES),
      .UPDATE_LANES(UPDATE_LANES)
  ) u_row_store (
      .clk                   (clk),
      .test_enable           (test_enable),
      .write_row             (load & (kind == abe_pkg::KIND_ROW)),
      .write_pair            (load & (kind == abe_pkg::KIND_PAIR)),
      .write_scale           (kind == abe_pkg::KIND_SCALE),
      .beat                  (beat),
      .pair_position         (pair_position),
      .data                  (data),
      .dot_index             (dot_index),
      .update_index          (update_index),
      .dot_query             (dot_query),
      .dot_output_gradient   (dot_output_gradient),
      .update_query          (update_query),
      .update_output_gradient(update_output_gradient),
      .scale                 (scale),
      .lse                   (lse),
      .d                     (d)
  );

  // dot phase, S = q . k and dP = dO . v
  logic        dot_first;
  logic        dot_last;
  logic        score_valid;
  logic        score_first;
  logic        score_last;
  logic [39:0] score_sum;
  logic [8:0]  score_largest;
  logic [2:0]  score_term_flags;
  logic        gradient_valid;
  logic        gradient_first;
  logic        gradient_last;
  logic [39:0] gradient_sum;
  logic [8:0]  gradient_largest;
  logic [2:0]  gradient_term_flags;

  assign dot_first = dot_index == 6'd0;
  assign dot_last = dot_index == 6'(DOT_CYCLES - 1);

  abe_dot_lane #(
      .LANES(LANES)
  ) u_score_lane (
      .clk                  (clk),
      .rst                  (reset),
      .test_enable          (test_enable),
      .in_valid             (dot),
      .in_first             (dot_first),
      .in_last              (dot_last),
      .in_row               (dot_query),
      .in_column            (data[16*LANES-1:0]),
      .out_valid            (score_valid),
      .out_first            (score_first),
      .out_last             (score_last),
      .out_sum              (score_sum),
      .out_exponent         (score_largest),
      .out_nan              (score_term_flags[2]),
      .out_positive_infinity(score_term_flags[1]),
      .out_negative_infinity(score_term_flags[0])
  );

  abe_dot_lane #(
      .LANES(LANES)
  ) u_gradient_lane (
      .clk                  (clk),
      .rst                  (reset),
      .test_enable          (test_enable),
      .in_valid             (dot),
      .in_first             (dot_first),
      .in_last              (dot_last),
      .in_row               (dot_output_gradient),
      .in_column            (data[64 +: 16*LANES]),
      .out_valid            (gradient_valid),
      .out_first            (gradient_first),
      .out_last             (gradient_last),
      .out_sum              (gradient_sum),
      .out_exponent         (gradient_largest),
      .out_nan              (gradient_term_flags[2]),
      .out_positive_infinity(gradient_term_flags[1]),
      .out_negative_infinity(gradient_term_flags[0])
  );

  logic        score_done;
  logic [39:0] score_accumulator;
  logic [8:0]  score_exponent;
  logic [2:0]  score_flags;
  logic        gradient_done;
  logic [39:0] gradient_accumulator;
  logic [8:0]  gradient_exponent;
  logic [2:0]  gradient_flags;

  abe_dot_accumulator u_score_accumulator (
      .clk                 (clk),
      .rst                 (reset),
      .test_enable         (test_enable),
      .in_valid            (score_valid),
      .in_first            (score_first),
      .in_last             (score_last),
      .in_sum              (score_sum),
      .in_exponent         (score_largest),
      .in_nan              (score_term_flags[2]),
      .in_positive_infinity(score_term_flags[1]),
      .in_negative_infinity(score_term_flags[0]),
      .done                (score_done),
      .accumulator         (score_accumulator),
      .exponent            (score_exponent),
      .nan                 (score_flags[2]),
      .positive_infinity   (score_flags[1]),
      .negative_infinity   (score_flags[0])
  );

  abe_dot_accumulator u_gradient_accumulator (
      .clk                 (clk),
      .rst                 (reset),
      .test_enable         (test_enable),
      .in_valid            (gradient_valid),
      .in_first            (gradient_first),
      .in_last             (gradient_last),
      .in_sum              (gradient_sum),
      .in_exponent         (gradient_largest),
      .in_nan              (gradient_term_flags[2]),
      .in_positive_infinity(gradient_term_flags[1]),
      .in_negative_infinity(gradient_term_flags[0]),
      .done                (gradient_done),
      .accumulator         (gradient_accumulator),
      .exponent            (gradient_exponent),
      .nan                 (gradient_flags[2]),
      .positive_infinity   (gradient_flags[1]),
      .negative_infinity   (gradient_flags[0])
  );

  // tail
  logic [15:0] p16;
  logic [15:0] ds16;

  abe_tail u_tail (
      .clk                 (clk),
      .rst                 (reset),
      .test_enable         (test_enable),
      .in_done             (score_done),
      .score_accumulator   (score_accumulator),
      .score_exponent      (score_exponent),
      .score_flags         (score_flags),
      .gradient_accumulator(gradient_accumulator),
      .gradient_exponent   (gradient_exponent),
      .gradient_flags      (gradient_flags),
      .scale               (scale),
      .lse                 (lse),
      .d                   (d),
      .p16                 (p16),
      .ds16                (ds16)
  );

  // P16 and dS16 for the whole update phase, taken by its first cycle
  logic        phase_clk;
  logic [15:0] phase_p16;
  logic [15:0] phase_ds16;

  abe_clock_gate u_phase_gate (
      .clk        (clk),
      .enable     (update & (update_index == 6'd0)),
      .test_enable(test_enable),
      .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_p16 <= p16;
    phase_ds16 <= ds16;
  end

  // update and staging control, numbered by the cycle that uses it
  logic [7:2] update_valid;
  logic [5:0] update_index_at [2:7];
  logic [3:2] update_first;
  logic [4:2] stage_valid;
  logic [4:0] stage_index_at [2:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
      stage_valid <= '0;
    end else begin
      update_valid <= {update_valid[6:2], update};
      stage_valid <= {stage_valid[3:2], stage};
    end
  end

  always_ff @(posedge clk) begin
    update_index_at[2] <= update_index;
    for (int cycle = 3; cycle <= 7; cycle++) begin
      update_index_at[cycle] <= update_index_at[cycle-1];
    end
    update_first <= {update_first[2], first};
    stage_index_at[2] <= stage_index;
    stage_index_at[3] <= stage_index_at[2];
  end

  // update lanes
  logic [31:0] dk_partial [UPDATE_LANES];
  logic [31:0] dv_partial [UPDATE_LANES];
  logic [31:0] dq_sum [UPDATE_LANES];
  logic [31:0] dq_value [2];

  for (genvar lane = 0; lane < UPDATE_LANES; lane++) begin : g_update
    abe_update_lane u_lane (
        .clk               (clk),
        .test_enable       (test_enable),
        .in_valid          (update),
        .in_key            (data[128+16*lane +: 16]),
        .in_query          (update_query[16*lane +: 16]),
        .in_output_gradient(update_output_gradient[16*lane +: 16]),
        .p16               (phase_p16),
        .ds16              (phase_ds16),
        .dq_value          (dq_value[lane]),
        .dk_partial        (dk_partial[lane]),
        .dv_partial        (dv_partial[lane]),
        .dq_sum            (dq_sum[lane])
    );
  end

  // dQ file, read in cycle 3 and written back in cycle 7
  logic [1:0]  write_enable;
  logic [5:0]  write_address [2];
  logic [31:0] write_data [2];
  logic [5:0]  read_address [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    if (port < UPDATE_LANES) begin : g_used
      assign write_enable[port] = update_valid[7];
      assign write_data[port] = dq_sum[port];
    end else begin : g_unused
      assign write_enable[port] = 1'b0;
      assign write_data[port] = 32'h0;
    end
    assign write_address[port] = 6'(update_index_at[7] * UPDATE_LANES + port);
    assign read_address[port] = stage_valid[3] ? {stage_index_at[3], 1'(port)}
                                               : 6'(update_index_at[3] * UPDATE_LANES + port);
  end

  abe_dq_file u_dq_file (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .read_enable  (update_valid[3] | stage_valid[3]),
      .read_zero    (update_valid[3] & update_first[3]),
      .read_address (read_address),
      .read_data    (dq_value)
  );

  // return beats
  abe_return_packer #(
      .UPDATE_LANES(UPDATE_LANES),
      .RETURN_WIDTH(RETURN_WIDTH)
  ) u_return_packer (
      .clk         (clk),
      .rst         (reset),
      .test_enable (test_enable),
      .update_valid(update_valid[4]),
      .stage_valid (stage_valid[4]),
      .dk_partial  (dk_partial),
      .dv_partial  (dv_partial),
      .dq_value    (dq_value),
      .rt_valid    (rt_valid),
      .rt_stage    (rt_stage),
      .rt_data     (rt_data)
  );

endmodule
