module abe_drain #(
    parameter int OUT_DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_enable,
    input  logic        job_start,
    input  logic [15:0] job_qblocks,
    input  logic [15:0] job_chunks,
    input  logic        dq_issue,
    input  logic        dq_done,
    input  logic        written_valid,
    input  logic [4:0]  written_key,
    input  logic        fifo_write,
    input  logic        fifo_pop,
    output logic        dq_allow,
    output logic [31:0] owner,
    output logic        drain_valid,
    output logic        drain_select,
    output logic [7:0]  drain_address,
    output logic        drain_last
);

  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 1);

  // dq of each block, then the drain after a chunk's last block
  logic        active;
  logic        draining;
  logic        fresh;
  logic [15:0] blocks_left;
  logic [15:0] chunks_left;
  logic [4:0]  key;
  logic [3:0]  word;
  logic        last_block;
  logic        last_chunk;

  assign last_block = blocks_left == 16'd0;
  assign last_chunk = chunks_left == 16'd0;

  // beats issued and not yet in the fifo, and beats not yet past it
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] outstanding;
  logic                  credit;
  logic                  ordered;

  assign credit = outstanding < COUNT_BITS'(OUT_DEPTH);
  assign ordered = ~fresh | (in_flight == '0);

  assign dq_allow = active & ~draining & credit & ordered;

  // accumulator words wait for the tree's last block, and the tree waits for the drain
  logic written_seen;
  logic [4:0] written_index;
  logic drain_go;
  logic drain_previous;

  assign drain_go = active & draining & owner[key] & credit & ordered & ~drain_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_seen <= 1'b0;
    end else begin
      written_seen <= written_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_index <= written_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 32'h0;
    end else begin
      for (int j = 0; j < 32; j++) begin
        if (written_seen & (written_index == 5'(j))) begin
          owner[j] <= 1'b1;
        end else if (drain_go & (word == 4'd15) & (key == 5'(j))) begin
          owner[j] <= 1'b0;
        end
      end
    end
  end

  // credits
  logic issue;

  assign issue = dq_issue | drain_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      outstanding <= '0;
      drain_previous <= 1'b0;
    end else begin
      in_flight <= in_flight + COUNT_BITS'(issue) - COUNT_BITS'(fifo_write);
      outstanding <= outstanding + COUNT_BITS'(issue) - COUNT_BITS'(fifo_pop);
      drain_previous <= drain_go;
    end
  end

  // sequence
  logic position_clk;

  abe_clock_gate u_position_gate (
      .clk        (clk),
      .enable     (rst | job_start | dq_done | drain_go | issue),
      .test_enable(test_enable),
      .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      active <= 1'b0;
      draining <= 1'b0;
      fresh <= 1'b0;
      blocks_left <= 16'd0;
      chunks_left <= 16'd0;
      key <= 5'd0;
      word <= 4'd0;
    end else if (job_start) begin
      active <= 1'b1;
      draining <= 1'b0;
      fresh <= 1'b1;
      blocks_left <= job_qblocks - 16'd1;
      chunks_left <= job_chunks - 16'd1;
      key <= 5'd0;
      word <= 4'd0;
    end else begin
      if (issue) begin
        fresh <= 1'b0;
      end
      if (dq_done) begin
        fresh <= 1'b1;
        if (last_block) begin
          blocks_left <= job_qblocks - 16'd1;
          draining <= 1'b1;
        end else begin
          blocks_left <= blocks_left - 16'd1;
        end
      end
      if (drain_go) begin
        word <= word + 4'd1;
        if (word == 4'd15) begin
          key <= key + 5'd1;
          if (key == 5'd31) begin
            draining <= 1'b0;
            fresh <= 1'b1;
            if (last_chunk) begin
              active <= 1'b0;
            end else begin
              chunks_left <= chunks_left - 16'd1;
            end
          end
        end
      end
    end
  end

  // drain request, re-registered beside the accumulators
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    drain_select <= word[3];
    drain_address <= {key, word[2:0]};
    drain_last <= last_chunk & (key == 5'd31) & (word == 4'd15);
  end

endmodule
