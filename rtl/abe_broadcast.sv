module abe_broadcast #(
    parameter int LANES = abe_pkg::LANES
) (
    input  logic         clk,
    input  logic         rst,
    input  logic [31:0]  job_scale,
    input  logic [1:0]   issue_kind,
    input  logic [7:0]   issue_load,
    input  logic [2:0]   issue_beat,
    input  logic         issue_dot,
    input  logic [5:0]   issue_dot_index,
    input  logic [2:0]   issue_dot_lane,
    input  logic         issue_upd,
    input  logic [5:0]   issue_upd_index,
    input  logic         issue_first,
    input  logic         issue_stage,
    input  logic [4:0]   issue_stage_index,
    input  logic [127:0] key_word,
    input  logic [127:0] value_word,
    input  logic [31:0]  upd_elements,
    output logic [7:0]   ld_load,
    output logic [1:0]   bc_kind,
    output logic [2:0]   bc_beat,
    output logic         bc_dot,
    output logic [5:0]   bc_dot_index,
    output logic         bc_upd,
    output logic [5:0]   bc_upd_index,
    output logic         bc_first,
    output logic         bc_stage,
    output logic [4:0]   bc_stage_index,
    output logic [255:0] bc_data
);

  import abe_pkg::*;

  localparam int DOT_WIDTH = 16 * LANES;
  localparam int STAGES = 3;

  // control follows the k/v words through the read, capture and select stages
  logic [1:0] kind [STAGES];
  logic [7:0] load [STAGES];
  logic [2:0] beat [STAGES];
  logic       dot [STAGES];
  logic [5:0] dot_index [STAGES];
  logic [2:0] dot_lane [STAGES];
  logic       upd [STAGES];
  logic [5:0] upd_index [STAGES];
  logic       first [STAGES];
  logic       stage [STAGES];
  logic [4:0] stage_index [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        kind[s] <= KIND_COMPUTE;
        load[s] <= 8'h00;
        dot[s] <= 1'b0;
        upd[s] <= 1'b0;
        first[s] <= 1'b0;
        stage[s] <= 1'b0;
      end
    end else begin
      kind[0] <= issue_kind;
      load[0] <= issue_load;
      dot[0] <= issue_dot;
      upd[0] <= issue_upd;
      first[0] <= issue_first;
      stage[0] <= issue_stage;
      for (int s = 1; s < STAGES; s++) begin
        kind[s] <= kind[s-1];
        load[s] <= load[s-1];
        dot[s] <= dot[s-1];
        upd[s] <= upd[s-1];
        first[s] <= first[s-1];
        stage[s] <= stage[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat[0] <= issue_beat;
    dot_index[0] <= issue_dot_index;
    dot_lane[0] <= issue_dot_lane;
    upd_index[0] <= issue_upd_index;
    stage_index[0] <= issue_stage_index;
    for (int s = 1; s < STAGES; s++) begin
      beat[s] <= beat[s-1];
      dot_index[s] <= dot_index[s-1];
      dot_lane[s] <= dot_lane[s-1];
      upd_index[s] <= upd_index[s-1];
      stage_index[s] <= stage_index[s-1];
    end
  end

  // beat data
  localparam int LAST = STAGES - 1;

  logic [63:0]  dot_keys;
  logic [63:0]  dot_values;
  logic [255:0] data_next;

  assign dot_keys = dot[LAST] ? 64'(key_word[16 * dot_lane[LAST] +: DOT_WIDTH]) : 64'h0;
  assign dot_values = dot[LAST] ? 64'(value_word[16 * dot_lane[LAST] +: DOT_WIDTH]) : 64'h0;

  always_comb begin
    case (kind[LAST])
      KIND_ROW,
      KIND_PAIR: data_next = {value_word, key_word};
      KIND_SCALE: data_next = 256'(job_scale);
      default: data_next = {96'h0, upd[LAST] ? upd_elements : 32'h0, dot_values, dot_keys};
    endcase
  end

  // every broadcast output leaves from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_load <= 8'h00;
      bc_kind <= KIND_COMPUTE;
      bc_dot <= 1'b0;
      bc_upd <= 1'b0;
      bc_first <= 1'b0;
      bc_stage <= 1'b0;
    end else begin
      ld_load <= load[LAST];
      bc_kind <= kind[LAST];
      bc_dot <= dot[LAST];
      bc_upd <= upd[LAST];
      bc_first <= first[LAST];
      bc_stage <= stage[LAST];
    end
  end

  always_ff @(posedge clk) begin
    bc_beat <= beat[LAST];
    bc_dot_index <= dot_index[LAST];
    bc_upd_index <= upd_index[LAST];
    bc_stage_index <= stage_index[LAST];
    bc_data <= data_next;
  end

endmodule
