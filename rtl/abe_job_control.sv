module abe_job_control (
    input  logic        clk,
    input  logic        rst,
    input  logic        start_request,
    input  logic [31:0] cfg_scale,
    input  logic [15:0] cfg_qblocks,
    input  logic [15:0] cfg_chunks,
    input  logic        status_seen,
    output logic [2:0]  status_word,
    output logic        status_toggle,
    output logic        job_start,
    output logic [31:0] job_scale,
    output logic [15:0] job_qblocks,
    output logic [15:0] job_chunks,
    input  logic        job_done,
    output logic        job_busy,
    input  logic        test_enable
);

  logic request;
  logic seen;
  logic start;
  logic ack;
  logic done;
  logic [2:0] status_next;
  logic copy_clk;

  abe_sync u_request_sync (
      .clk(clk),
      .d  (start_request),
      .q  (request)
  );

  abe_sync u_seen_sync (
      .clk(clk),
      .d  (status_seen),
      .q  (seen)
  );

  assign start = request & ~job_busy & ~ack;

  // job state
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
      job_busy <= 1'b0;
      done <= 1'b0;
      ack <= 1'b0;
    end else begin
      job_start <= start;
      if (start) begin
        job_busy <= 1'b1;
        done <= 1'b0;
        ack <= 1'b1;
      end else begin
        if (job_done) begin
          job_busy <= 1'b0;
          done <= 1'b1;
        end
        if (~request) begin
          ack <= 1'b0;
        end
      end
    end
  end

  // configuration copy
  // the hclk words hold still while the request is up and are qualified by its synchronizer
  abe_clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (start | rst),
      .test_enable(test_enable),
      .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      job_scale <= 32'd0;
      job_qblocks <= 16'd0;
      job_chunks <= 16'd0;
    end else begin
      job_scale <= cfg_scale;
      job_qblocks <= cfg_qblocks;
      job_chunks <= cfg_chunks;
    end
  end

  // status word to hclk
  // a new word goes out only after hclk has taken the last one, to keep the word still while it is captured
  assign status_next = {ack, done, job_busy};

  always_ff @(posedge clk) begin
    if (rst) begin
      status_word <= 3'd0;
      status_toggle <= 1'b0;
    end else if ((seen == status_toggle) & (status_next != status_word)) begin
      status_word <= status_next;
      status_toggle <= ~status_toggle;
    end
  end

endmodule
