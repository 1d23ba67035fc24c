module abe_out_stream #(
    parameter int OUT_DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_enable,
    input  logic         west_valid,
    input  logic [255:0] west_data,
    input  logic         east_valid,
    input  logic [255:0] east_data,
    input  logic         drained_valid,
    input  logic [255:0] drained_data,
    input  logic         drained_last,
    output logic         fifo_write,
    output logic         fifo_pop,
    output logic         job_done,
    output logic         out_valid,
    output logic [255:0] out_data,
    input  logic         out_ready
);

  localparam int POINTER_BITS = $clog2(OUT_DEPTH);

  // fifo, written straight from the dq chains and the accumulators, one source at a time
  logic                    arrive;
  logic [255:0]            arrive_data;
  logic                    arrive_last;
  logic [255:0]            entry_data [OUT_DEPTH];
  logic                    entry_last [OUT_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign arrive = west_valid | east_valid | drained_valid;
  assign arrive_last = drained_valid & drained_last;
  assign fifo_write = arrive;

  always_comb begin
    if (drained_valid) begin
      arrive_data = drained_data;
    end else if (east_valid) begin
      arrive_data = east_data;
    end else begin
      arrive_data = west_data;
    end
  end

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic         last;

    abe_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (arrive & (write_pointer == POINTER_BITS'(e))),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= arrive_data;
      last <= arrive_last;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  // output register
  // out_ready only opens the clock gate and steps the pointer, so the wide data never waits
  // on it
  logic full;
  logic take;
  logic load;
  logic out_last;
  logic out_clk;

  assign full = count != '0;
  assign take = out_valid & out_ready;
  assign load = ~out_valid | out_ready;
  assign fifo_pop = load & full;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (arrive) begin
        write_pointer <= (write_pointer == POINTER_BITS'(OUT_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(OUT_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(arrive) - (POINTER_BITS + 1)'(fifo_pop);
    end
  end

  abe_clock_gate u_out_gate (
      .clk        (clk),
      .enable     (rst | take | fifo_pop),
      .test_enable(test_enable),
      .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst | ~full) begin
      out_data <= 256'h0;
    end else begin
      out_data <= entry_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      job_done <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= full;
        out_last <= full & entry_last[read_pointer];
      end
      job_done <= take & out_last;
    end
  end

endmodule
