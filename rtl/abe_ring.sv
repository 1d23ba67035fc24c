module abe_ring #(
    parameter int LANES = abe_pkg::LANES,
    parameter int RING = 0,
    localparam int RT_WIDTH = (LANES == 1) ? 64 : 128,
    localparam int FEED_WIDTH = 32 * LANES
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_mode,
    input  logic                     test_enable,
    input  logic                     rt_valid,
    input  logic                     rt_stage,
    input  logic [RT_WIDTH-1:0]      rt_data,
    input  logic                     command_tree,
    input  logic                     command_dq,
    input  logic [2:0]               command_ring,
    input  logic [5:0]               command_address,
    output logic [FEED_WIDTH-1:0]    feed_data,
    input  logic                     chain_in_valid,
    input  logic [255:0]             chain_in_data,
    output logic                     chain_valid,
    output logic [255:0]             chain_data,
    output logic                     tap_valid,
    output logic                     tap_stage
);

  localparam int FEED_CYCLES = 8 / LANES;
  localparam int FEED_BITS = $clog2(FEED_CYCLES);
  localparam int KEY_QUARTERS = RT_WIDTH / 64;

  // return capture
  logic                return_valid;
  logic                return_stage;
  logic [RT_WIDTH-1:0] return_data;
  logic                return_clk;

  abe_clock_gate u_return_gate (
      .clk        (clk),
      .enable     (rt_valid),
      .test_enable(test_enable),
      .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= rt_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      return_stage <= 1'b0;
    end else begin
      return_valid <= rt_valid;
      return_stage <= rt_stage;
    end
  end

  assign tap_valid = return_valid;
  assign tap_stage = return_stage;

  // read command
  logic       read;
  logic       read_tree;
  logic [5:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read <= 1'b0;
      read_tree <= 1'b0;
    end else begin
      read <= command_tree | (command_dq & (command_ring == 3'(RING)));
      read_tree <= command_tree;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= command_address;
  end

  // packer
  // a key's beats fill two quarters of a word each (one at LANES 1), staging beats one
  logic [1:0]  quarter;
  logic [3:0]  fill_word;
  logic [1:0]  fill_slot;
  logic [2:0]  beat_quarters;
  logic        complete;
  logic [63:0] beat_part [4];
  logic [3:0]  in_beat;
  logic [63:0] assembly [4];

  assign beat_quarters = return_stage ? 3'd1 : 3'(KEY_QUARTERS);
  assign complete = return_valid & ((3'(quarter) + beat_quarters) == 3'd4);

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic        quarter_clk;
    logic [63:0] part;

    if (KEY_QUARTERS == 2) begin : g_wide
      assign beat_part[q] = (return_stage | (q % 2 == 0)) ? return_data[63:0] : return_data[127:64];
    end else begin : g_narrow
      assign beat_part[q] = return_data[63:0];
    end

    assign in_beat[q] = return_valid & (3'(q) >= 3'(quarter)) & (3'(q) < 3'(quarter) + beat_quarters);

    abe_clock_gate u_quarter_gate (
        .clk        (clk),
        .enable     (in_beat[q]),
        .test_enable(test_enable),
        .gated_clk  (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      part <= beat_part[q];
    end

    assign assembly[q] = part;
  end

  logic position_clk;

  abe_clock_gate u_position_gate (
      .clk        (clk),
      .enable     (rst | return_valid),
      .test_enable(test_enable),
      .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      quarter <= 2'd0;
      fill_word <= 4'd0;
      fill_slot <= 2'd0;
    end else begin
      quarter <= quarter + 2'(beat_quarters);
      if (complete) begin
        if (fill_word == (return_stage ? 4'd7 : 4'd15)) begin
          fill_word <= 4'd0;
          fill_slot <= fill_slot + 2'd1;
        end else begin
          fill_word <= fill_word + 4'd1;
        end
      end
    end
  end

  // a finished word goes straight to the macro, or waits one cycle in the assembly register
  // when a read holds the port. reads never come in two cycles running.
  logic         held;
  logic [5:0]   held_address;
  logic         write;
  logic [5:0]   write_address;
  logic [255:0] write_data;

  assign write = held | (complete & ~read);
  assign write_address = held ? held_address : {fill_slot, fill_word};

  for (genvar q = 0; q < 4; q++) begin : g_write_data
    assign write_data[64 * q +: 64] = (in_beat[q] & ~held) ? beat_part[q] : assembly[q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= complete & read;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      held_address <= {fill_slot, fill_word};
    end
  end

  // memory
  logic [255:0] read_data;

  abe_sram_ring u_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (read | write),
      .write     (write & ~read),
      .address   (read ? read_address : write_address),
      .write_data(write_data),
      .read_data (read_data)
  );

  // read capture
  logic tree_load;
  logic dq_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_load <= 1'b0;
      dq_load <= 1'b0;
    end else begin
      tree_load <= read & read_tree;
      dq_load <= read & ~read_tree;
    end
  end

  // tree feed, one slice a cycle
  // slice 0 goes straight from the macro to the feed register, and the capture keeps the rest
  localparam int CAPTURE_WIDTH = 256 - FEED_WIDTH;

  logic [CAPTURE_WIDTH-1:0] capture;
  logic                     capture_clk;
  logic                     feed_run;
  logic [FEED_BITS-1:0]     feed_count;
  logic [FEED_BITS-1:0]     feed_slice;
  logic                     feed_clk;

  assign feed_slice = feed_count - 1'b1;

  abe_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (tree_load),
      .test_enable(test_enable),
      .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data[255:FEED_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_run <= 1'b0;
      feed_count <= '0;
    end else if (tree_load) begin
      feed_run <= 1'b1;
      feed_count <= FEED_BITS'(1);
    end else if (feed_run) begin
      feed_count <= feed_count + 1'b1;
      if (feed_count == FEED_BITS'(FEED_CYCLES - 1)) begin
        feed_run <= 1'b0;
      end
    end
  end

  abe_clock_gate u_feed_gate (
      .clk        (clk),
      .enable     (tree_load | feed_run),
      .test_enable(test_enable),
      .gated_clk  (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (tree_load) begin
      feed_data <= read_data[FEED_WIDTH-1:0];
    end else begin
      feed_data <= capture[FEED_WIDTH * feed_slice +: FEED_WIDTH];
    end
  end

  // dq chain toward the output stream
  logic chain_clk;

  abe_clock_gate u_chain_gate (
      .clk        (clk),
      .enable     (dq_load | chain_in_valid),
      .test_enable(test_enable),
      .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_data <= dq_load ? read_data : chain_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= dq_load | chain_in_valid;
    end
  end

endmodule
