module abe_accumulator #(
    parameter int LANES = abe_pkg::LANES,
    localparam int FEED_WIDTH = 32 * LANES
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  test_mode,
    input  logic                  test_enable,
    input  logic                  sum_valid,
    input  logic [FEED_WIDTH-1:0] sums,
    input  logic [4:0]            sum_key,
    input  logic [3:0]            sum_word,
    input  logic [2:0]            sum_index,
    input  logic                  sum_first,
    input  logic                  sum_last,
    input  logic                  early_valid,
    input  logic [4:0]            early_key,
    input  logic [3:0]            early_word,
    input  logic [2:0]            early_index,
    input  logic                  early_first,
    input  logic                  drain_valid,
    input  logic                  drain_select,
    input  logic [7:0]            drain_address,
    input  logic                  drain_last,
    output logic                  drained_valid,
    output logic [255:0]          drained_data,
    output logic                  drained_last,
    output logic                  written_valid,
    output logic [4:0]            written_key
);

  localparam int FEED_CYCLES = 8 / LANES;
  localparam int ADD_LATENCY = abe_pkg::FP32_ADD_LATENCY;

  // a word's read comes three cycles plus the adder latency before the write of the word
  // ahead of it. where that puts both on the same grid slot, the write takes a buffer stage.
  localparam bit WRITE_STAGE = ((3 + ADD_LATENCY) % FEED_CYCLES) == 0;

  // early token, beside the macros
  logic       early_read;
  logic [7:0] early_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_read <= 1'b0;
    end else begin
      early_read <= early_valid & ~early_word[0] & (early_index == 3'd0) & ~early_first;
    end
  end

  always_ff @(posedge clk) begin
    early_address <= {early_key, early_word[3:1]};
  end

  // old words for the read-modify-write
  logic [255:0] key_read;
  logic [255:0] value_read;
  logic         old_load;
  logic         old_clk;
  logic [255:0] old_key;
  logic [255:0] old_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      old_load <= 1'b0;
    end else begin
      old_load <= early_read;
    end
  end

  abe_clock_gate u_old_gate (
      .clk        (clk),
      .enable     (old_load),
      .test_enable(test_enable),
      .gated_clk  (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_key <= key_read;
    old_value <= value_read;
  end

  // operands
  // the first block of a chunk adds -0, which returns the sum unchanged, so it needs no read
  logic [31:0] operand_old [LANES];
  logic [31:0] operand_sum [LANES];
  logic        operand_clk;

  abe_clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (sum_valid),
      .test_enable(test_enable),
      .gated_clk  (operand_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic [2:0] position;
    logic       value_kind;
    logic [2:0] slice;

    assign slice = 3'(sum_index) * 3'(LANES) + 3'(l);
    assign position = {sum_word[0], slice[2:1]};
    assign value_kind = slice[0];

    always_ff @(posedge operand_clk) begin
      if (sum_first) begin
        operand_old[l] <= 32'h8000_0000;
      end else if (value_kind) begin
        operand_old[l] <= old_value[32 * position +: 32];
      end else begin
        operand_old[l] <= old_key[32 * position +: 32];
      end
      operand_sum[l] <= sums[32 * l +: 32];
    end
  end

  // adders, with the token alongside
  logic [31:0] result [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_adder
    abe_fp32_add u_add (
        .clk(clk),
        .a  (operand_old[l]),
        .b  (operand_sum[l]),
        .sum(result[l])
    );
  end

  localparam int DELAY = ADD_LATENCY + 1;

  logic       delay_valid [DELAY];
  logic [4:0] delay_key [DELAY];
  logic [3:0] delay_word [DELAY];
  logic [2:0] delay_index [DELAY];
  logic       delay_last [DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < DELAY; d++) begin
        delay_valid[d] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= sum_valid;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_key[0] <= sum_key;
    delay_word[0] <= sum_word;
    delay_index[0] <= sum_index;
    delay_last[0] <= sum_last;
    for (int d = 1; d < DELAY; d++) begin
      delay_key[d] <= delay_key[d-1];
      delay_word[d] <= delay_word[d-1];
      delay_index[d] <= delay_index[d-1];
      delay_last[d] <= delay_last[d-1];
    end
  end

  localparam int RESULT = DELAY - 1;

  // new words, one gate for each element
  logic [255:0] new_key;
  logic [255:0] new_value;

  for (genvar e = 0; e < 16; e++) begin : g_element
    logic [LANES-1:0] match;
    logic [31:0]      element;
    logic             element_clk;
    logic [31:0]      stored;

    always_comb begin
      logic [2:0] slice;

      element = 32'h0;
      for (int l = 0; l < LANES; l++) begin
        slice = 3'(delay_index[RESULT]) * 3'(LANES) + 3'(l);
        match[l] = delay_valid[RESULT] & (slice[0] == 1'(e / 8))
            & ({delay_word[RESULT][0], slice[2:1]} == 3'(e % 8));
        if (match[l]) begin
          element = element | result[l];
        end
      end
    end

    abe_clock_gate u_element_gate (
        .clk        (clk),
        .enable     (|match),
        .test_enable(test_enable),
        .gated_clk  (element_clk)
    );

    always_ff @(posedge element_clk) begin
      stored <= element;
    end

    if (e < 8) begin : g_key
      assign new_key[32 * e +: 32] = stored;
    end else begin : g_value
      assign new_value[32 * (e - 8) +: 32] = stored;
    end
  end

  // write after the last element of the word
  logic       word_done;
  logic       write_request;
  logic [7:0] request_address;
  logic       request_report;
  logic [4:0] request_key;

  assign word_done = delay_valid[RESULT] & delay_word[RESULT][0]
      & (delay_index[RESULT] == 3'(FEED_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_request <= 1'b0;
    end else begin
      write_request <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= {delay_key[RESULT], delay_word[RESULT][3:1]};
    request_report <= delay_last[RESULT] & (delay_word[RESULT] == 4'd15);
    request_key <= delay_key[RESULT];
  end

  logic         write;
  logic [7:0]   write_address;
  logic         write_report;
  logic [4:0]   write_key;
  logic [255:0] write_key_data;
  logic [255:0] write_value_data;

  if (WRITE_STAGE) begin : g_write_stage
    logic buffer_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        write <= 1'b0;
      end else begin
        write <= write_request;
      end
    end

    always_ff @(posedge clk) begin
      write_address <= request_address;
      write_report <= request_report;
      write_key <= request_key;
    end

    abe_clock_gate u_buffer_gate (
        .clk        (clk),
        .enable     (write_request),
        .test_enable(test_enable),
        .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      write_key_data <= new_key;
      write_value_data <= new_value;
    end
  end else begin : g_write_direct
    assign write = write_request;
    assign write_address = request_address;
    assign write_report = request_report;
    assign write_key = request_key;
    assign write_key_data = new_key;
    assign write_value_data = new_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write & write_report;
    end
  end

  always_ff @(posedge clk) begin
    written_key <= write_key;
  end

  // drain requests wait here while the tree holds the macros
  logic       head_select;
  logic [7:0] head_address;
  logic       head_last;
  logic       tail_select;
  logic [7:0] tail_address;
  logic       tail_last;
  logic [1:0] queue_count;
  logic       tree_busy;
  logic       serve;
  logic       head_load;
  logic       tail_load;
  logic       head_clk;
  logic       tail_clk;

  assign tree_busy = early_read | write;
  assign serve = (queue_count != 2'd0) & ~tree_busy;
  assign head_load = (drain_valid & ((queue_count == 2'd0) | ((queue_count == 2'd1) & serve)))
      | (serve & (queue_count == 2'd2));
  assign tail_load = drain_valid & (((queue_count == 2'd1) & ~serve) | ((queue_count == 2'd2) & serve));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(drain_valid) - 2'(serve);
    end
  end

  abe_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load),
      .test_enable(test_enable),
      .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (serve & (queue_count == 2'd2)) begin
      head_select <= tail_select;
      head_address <= tail_address;
      head_last <= tail_last;
    end else begin
      head_select <= drain_select;
      head_address <= drain_address;
      head_last <= drain_last;
    end
  end

  abe_clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (tail_load),
      .test_enable(test_enable),
      .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_select <= drain_select;
    tail_address <= drain_address;
    tail_last <= drain_last;
  end

  // memories
  logic [7:0] tree_address;

  assign tree_address = early_read ? early_address : write_address;

  abe_sram_acc u_key_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (tree_busy | (serve & ~head_select)),
      .write     (write),
      .address   (tree_busy ? tree_address : head_address),
      .write_data(write_key_data),
      .read_data (key_read)
  );

  abe_sram_acc u_value_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (tree_busy | (serve & head_select)),
      .write     (write),
      .address   (tree_busy ? tree_address : head_address),
      .write_data(write_value_data),
      .read_data (value_read)
  );

  // drained words
  // a chunk's drain can overlap the read-modify-write of the last block's later keys, so it
  // has a capture of its own
  logic drain_load;
  logic drain_select_read;
  logic drain_last_read;
  logic drained_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_load <= 1'b0;
      drained_valid <= 1'b0;
    end else begin
      drain_load <= serve;
      drained_valid <= drain_load;
    end
  end

  always_ff @(posedge clk) begin
    drain_select_read <= head_select;
    drain_last_read <= head_last;
    drained_last <= drain_last_read;
  end

  abe_clock_gate u_drained_gate (
      .clk        (clk),
      .enable     (drain_load),
      .test_enable(test_enable),
      .gated_clk  (drained_clk)
  );

  always_ff @(posedge drained_clk) begin
    drained_data <= drain_select_read ? value_read : key_read;
  end

endmodule
