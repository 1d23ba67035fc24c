module abe_status_mirror (
    input  logic       hclk,
    input  logic       rst_n,
    input  logic [2:0] status_word,
    input  logic       status_toggle,
    output logic       status_seen,
    output logic       core_in_reset,
    output logic       core_ack,
    output logic       core_done,
    output logic       core_busy
);

  logic core_released;
  logic toggle;

  abe_sync u_reset_sync (
      .clk(hclk),
      .d  (rst_n),
      .q  (core_released)
  );

  abe_sync u_toggle_sync (
      .clk(hclk),
      .d  (status_toggle),
      .q  (toggle)
  );

  assign core_in_reset = ~core_released;

  // only the core reset clears the mirror, to keep a running job visible across a fabric reset
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      core_ack <= 1'b0;
      core_done <= 1'b0;
      core_busy <= 1'b0;
      status_seen <= 1'b0;
    end else if (toggle != status_seen) begin
      core_ack <= status_word[2];
      core_done <= status_word[1];
      core_busy <= status_word[0];
      status_seen <= toggle;
    end
  end

endmodule
