module abe_in_stream (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_enable,
    input  logic         in_valid,
    input  logic [255:0] in_data,
    output logic         in_ready,
    input  logic         job_start,
    input  logic [15:0]  job_qblocks,
    input  logic [15:0]  job_chunks,
    output logic [3:0]   row_ahead,
    output logic         head_kv,
    output logic [255:0] head_data,
    input  logic         pop,
    input  logic         next_row_pop
);

  // four entries cover the three row beats on their way to the pop and one more
  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic transfer;

  assign transfer = in_valid & in_ready;

  // job framing at the port
  logic        open;
  logic        kv_phase;
  logic [7:0]  beat;
  logic [15:0] blocks_left;
  logic [15:0] chunks_left;
  logic        last_block;
  logic        last_chunk;
  logic        at_last;
  logic        framing_clk;

  assign last_block = blocks_left == 16'd0;
  assign last_chunk = chunks_left == 16'd0;
  assign at_last = ~kv_phase & (beat == 8'd65) & last_block & last_chunk;

  abe_clock_gate u_framing_gate (
      .clk        (clk),
      .enable     (rst | job_start | transfer),
      .test_enable(test_enable),
      .gated_clk  (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      open <= 1'b0;
      kv_phase <= 1'b0;
      beat <= 8'd0;
      blocks_left <= 16'd0;
      chunks_left <= 16'd0;
    end else if (job_start) begin
      open <= 1'b1;
      kv_phase <= 1'b1;
      beat <= 8'd0;
      blocks_left <= job_qblocks - 16'd1;
      chunks_left <= job_chunks - 16'd1;
    end else if (kv_phase) begin
      beat <= beat + 8'd1;
      if (beat == 8'd255) begin
        kv_phase <= 1'b0;
      end
    end else if (beat != 8'd65) begin
      beat <= beat + 8'd1;
    end else begin
      beat <= 8'd0;
      if (~last_block) begin
        blocks_left <= blocks_left - 16'd1;
      end else begin
        blocks_left <= job_qblocks - 16'd1;
        kv_phase <= 1'b1;
        if (last_chunk) begin
          open <= 1'b0;
        end else begin
          chunks_left <= chunks_left - 16'd1;
        end
      end
    end
  end

  // fifo, written straight from the port
  logic [255:0]            entry_data [DEPTH];
  logic                    entry_kv [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;

  assign count_next = count + (POINTER_BITS + 1)'(transfer) - (POINTER_BITS + 1)'(pop);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic         kv;

    abe_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (transfer & (write_pointer == POINTER_BITS'(e))),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      kv <= kv_phase;
    end

    assign entry_data[e] = data;
    assign entry_kv[e] = kv;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (transfer) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // head tag and row look-ahead, registered from the next state
  logic [POINTER_BITS-1:0] read_next;
  logic                    kv_next [DEPTH];

  assign read_next = read_pointer + POINTER_BITS'(pop);

  for (genvar e = 0; e < DEPTH; e++) begin : g_next
    assign kv_next[e] = (transfer & (write_pointer == POINTER_BITS'(e))) ? kv_phase : entry_kv[e];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_kv <= 1'b0;
      row_ahead <= 4'h0;
    end else begin
      head_kv <= (count_next != '0) & kv_next[read_next];
      for (int k = 0; k < 4; k++) begin
        row_ahead[k] <= (count_next > (POINTER_BITS + 1)'(k)) & ~kv_next[read_next + POINTER_BITS'(k)];
      end
    end
  end

  assign head_data = entry_data[read_pointer];

  // ready
  // the flop assumes a beat in every cycle that it is high, and counts this cycle's pop and
  // the row pop already known for the next cycle
  logic [POINTER_BITS+1:0] demand;

  assign demand = (POINTER_BITS + 2)'(count) + (POINTER_BITS + 2)'(in_ready) + (POINTER_BITS + 2)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open & ~(transfer & at_last)
          & (demand <= (POINTER_BITS + 2)'(DEPTH) + (POINTER_BITS + 2)'(pop) + (POINTER_BITS + 2)'(next_row_pop));
    end
  end

endmodule
