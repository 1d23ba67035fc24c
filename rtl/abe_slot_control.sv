module abe_slot_control #(
    parameter int LANES = abe_pkg::LANES
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_enable,
    input  logic        alloc_key,
    input  logic [4:0]  alloc_index,
    input  logic        alloc_first,
    input  logic        alloc_last,
    input  logic        alloc_dq,
    output logic        key_slot_free,
    output logic        dq_slot_free,
    input  logic        tap_valid,
    input  logic        tap_stage,
    input  logic [31:0] owner,
    input  logic        dq_allow,
    output logic        dq_issue,
    output logic        dq_done,
    output logic        command_tree,
    output logic        command_dq,
    output logic [2:0]  command_ring,
    output logic [5:0]  command_address,
    output logic [4:0]  command_key,
    output logic        command_first,
    output logic        command_last
);

  localparam int FEED_CYCLES = 8 / LANES;
  localparam int GRID_BITS = $clog2(FEED_CYCLES);
  localparam int KEY_QUARTERS = (LANES == 1) ? 1 : 2;

  // the dq chain has one to four stages, so a ring's first read waits four cycles after the
  // last read of the ring before it, to keep the beats in order
  localparam logic [1:0] RING_GAP = 2'd3;

  // slots, taken in order
  logic [1:0] alloc_pointer;
  logic [3:0] busy;
  logic [4:0] slot_key [4];
  logic       slot_first [4];
  logic       slot_last [4];
  logic [4:0] written [4];

  assign key_slot_free = ~busy[alloc_pointer];

  // key slots in tree order
  logic [1:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [3:0] tree_word;
  logic [1:0] tree_slot;

  assign tree_slot = queue[queue_head];

  // dq read-out
  logic       dq_pending;
  logic [1:0] dq_slot;
  logic [2:0] dq_ring;
  logic [2:0] dq_word;
  logic [1:0] dq_gap;

  assign dq_slot_free = ~busy[alloc_pointer] & ~dq_pending;

  // packer mirror, from the return beats of one ring
  logic       mirror_valid;
  logic       mirror_stage;
  logic [1:0] mirror_quarter;
  logic [3:0] mirror_word;
  logic [1:0] mirror_slot;
  logic [2:0] mirror_quarters;
  logic       mirror_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_valid <= 1'b0;
      mirror_stage <= 1'b0;
    end else begin
      mirror_valid <= tap_valid;
      mirror_stage <= tap_stage;
    end
  end

  assign mirror_quarters = mirror_stage ? 3'd1 : 3'(KEY_QUARTERS);
  assign mirror_complete = mirror_valid & ((3'(mirror_quarter) + mirror_quarters) == 3'd4);

  logic mirror_clk;

  abe_clock_gate u_mirror_gate (
      .clk        (clk),
      .enable     (rst | mirror_valid),
      .test_enable(test_enable),
      .gated_clk  (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (rst) begin
      mirror_quarter <= 2'd0;
      mirror_word <= 4'd0;
      mirror_slot <= 2'd0;
    end else begin
      mirror_quarter <= mirror_quarter + 2'(mirror_quarters);
      if (mirror_complete) begin
        if (mirror_word == (mirror_stage ? 4'd7 : 4'd15)) begin
          mirror_word <= 4'd0;
          mirror_slot <= mirror_slot + 2'd1;
        end else begin
          mirror_word <= mirror_word + 4'd1;
        end
      end
    end
  end

  // tree reads on a fixed grid, decided a cycle ahead so that the read-out can keep clear
  logic [GRID_BITS-1:0] grid;
  logic                 grid_now;
  logic                 grid_next;
  logic                 eligible;
  logic                 tree_ready;
  logic                 tree_go;

  assign grid_now = grid == '0;
  assign grid_next = grid == GRID_BITS'(FEED_CYCLES - 1);
  assign eligible = (queue_count != 3'd0) & (written[tree_slot] > {1'b0, tree_word})
      & ((tree_word != 4'd0) | ~slot_first[tree_slot] | ~owner[slot_key[tree_slot]]);
  assign tree_go = grid_now & tree_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid <= '0;
      tree_ready <= 1'b0;
    end else begin
      grid <= grid + 1'b1;
      tree_ready <= eligible;
    end
  end

  // a ring takes no reads in two cycles running, so its packer waits at most one cycle
  logic read_previous;
  logic dq_go;

  assign dq_go = dq_allow & dq_pending & (written[dq_slot] > {2'b00, dq_word}) & ~tree_go
      & ~(grid_next & eligible) & ~read_previous & (dq_gap == 2'd0);
  assign dq_issue = dq_go;
  assign dq_done = dq_go & (dq_ring == 3'd7) & (dq_word == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_previous <= 1'b0;
    end else begin
      read_previous <= tree_go | dq_go;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 2'd0;
      busy <= 4'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      tree_word <= 4'd0;
      dq_pending <= 1'b0;
      dq_ring <= 3'd0;
      dq_word <= 3'd0;
      dq_gap <= 2'd0;
      for (int s = 0; s < 4; s++) begin
        written[s] <= 5'd0;
      end
    end else begin
      if (alloc_key | alloc_dq) begin
        alloc_pointer <= alloc_pointer + 2'd1;
      end

      if (mirror_complete) begin
        written[mirror_slot] <= written[mirror_slot] + 5'd1;
      end
      if (alloc_key | alloc_dq) begin
        written[alloc_pointer] <= 5'd0;
      end

      if (alloc_key) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_count <= queue_count + 3'(alloc_key) - 3'(tree_go & (tree_word == 4'd15));

      if (tree_go) begin
        tree_word <= tree_word + 4'd1;
        if (tree_word == 4'd15) begin
          queue_head <= queue_head + 2'd1;
        end
      end

      if (alloc_dq) begin
        dq_pending <= 1'b1;
        dq_ring <= 3'd0;
        dq_word <= 3'd0;
      end else if (dq_done) begin
        dq_pending <= 1'b0;
      end

      if (dq_go) begin
        dq_word <= dq_word + 3'd1;
        if (dq_word == 3'd7) begin
          dq_ring <= dq_ring + 3'd1;
        end
      end

      if (dq_go & (dq_word == 3'd7)) begin
        dq_gap <= RING_GAP;
      end else if (dq_gap != 2'd0) begin
        dq_gap <= dq_gap - 2'd1;
      end

      for (int s = 0; s < 4; s++) begin
        if ((alloc_key | alloc_dq) & (alloc_pointer == 2'(s))) begin
          busy[s] <= 1'b1;
        end else if (tree_go & (tree_word == 4'd15) & (tree_slot == 2'(s))) begin
          busy[s] <= 1'b0;
        end else if (dq_done & (dq_slot == 2'(s))) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_key) begin
      queue[queue_tail] <= alloc_pointer;
      slot_key[alloc_pointer] <= alloc_index;
      slot_first[alloc_pointer] <= alloc_first;
      slot_last[alloc_pointer] <= alloc_last;
    end
    if (alloc_dq) begin
      dq_slot <= alloc_pointer;
    end
  end

  // commands to the rings and the tree
  always_ff @(posedge clk) begin
    if (rst) begin
      command_tree <= 1'b0;
      command_dq <= 1'b0;
    end else begin
      command_tree <= tree_go;
      command_dq <= dq_go;
    end
  end

  always_ff @(posedge clk) begin
    command_ring <= dq_ring;
    command_address <= tree_go ? {tree_slot, tree_word} : {dq_slot, 1'b0, dq_word};
    command_key <= slot_key[tree_slot];
    command_first <= slot_first[tree_slot];
    command_last <= slot_last[tree_slot];
  end

endmodule
