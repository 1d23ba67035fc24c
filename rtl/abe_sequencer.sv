module abe_sequencer #(
    parameter int LANES = abe_pkg::LANES
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_enable,
    input  logic        job_start,
    input  logic [15:0] job_qblocks,
    input  logic [15:0] job_chunks,
    input  logic [3:0]  row_ahead,
    input  logic        key_slot_free,
    input  logic        dq_slot_free,
    output logic [1:0]  issue_kind,
    output logic [7:0]  issue_load,
    output logic [2:0]  issue_beat,
    output logic        issue_dot,
    output logic [5:0]  issue_dot_index,
    output logic [2:0]  issue_dot_lane,
    output logic        issue_dot_read,
    output logic [7:0]  issue_dot_address,
    output logic        issue_upd,
    output logic [5:0]  issue_upd_index,
    output logic [2:0]  issue_upd_lane,
    output logic        issue_upd_read,
    output logic [7:0]  issue_upd_address,
    output logic        issue_first,
    output logic        issue_stage,
    output logic [4:0]  issue_stage_index,
    output logic        issue_row,
    output logic        issue_last_block,
    output logic        issue_kv_reset,
    output logic        alloc_key,
    output logic [4:0]  alloc_index,
    output logic        alloc_first,
    output logic        alloc_last,
    output logic        alloc_dq
);

  import abe_pkg::*;

  localparam int DOT_CYCLES = 64 / LANES;
  localparam int UPD_ELEMENTS = (LANES == 1) ? 1 : 2;
  localparam int UPD_CYCLES = 64 / UPD_ELEMENTS;
  localparam int CADENCE = 128 / LANES;
  localparam int CADENCE_BITS = $clog2(CADENCE);
  localparam int UPD_OFFSET = DOT_CYCLES + TAIL_GAP;
  localparam int LAST_SLOT = 31 * CADENCE + UPD_OFFSET + UPD_CYCLES - 1;
  localparam int KEYS_SPAN = 32 * CADENCE;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_SCALE = 2'd1;
  localparam logic [1:0] PHASE_ROWS = 2'd2;
  localparam logic [1:0] PHASE_COMPUTE = 2'd3;

  logic [1:0]  phase;
  logic [6:0]  row;
  logic [12:0] slot;
  logic [15:0] blocks_left;
  logic [15:0] chunks_left;
  logic        first_block;
  logic        last_block;
  logic        last_chunk;

  assign last_block = blocks_left == 16'd0;
  assign last_chunk = chunks_left == 16'd0;

  // dot phase of the slot
  logic [4:0]              dot_key;
  logic [CADENCE_BITS-1:0] dot_cycle;
  logic                    slot_dot;
  logic [5:0]              dot_element;

  assign dot_key = 5'(slot >> CADENCE_BITS);
  assign dot_cycle = slot[CADENCE_BITS-1:0];
  assign slot_dot = (slot < 13'(KEYS_SPAN)) & (32'(dot_cycle) < DOT_CYCLES);
  assign dot_element = 6'(dot_cycle) * 6'(LANES);

  // update phase of the slot
  logic                    upd_started;
  logic [12:0]             upd_time;
  logic [12:0]             upd_key;
  logic [CADENCE_BITS-1:0] upd_cycle;
  logic                    slot_upd;
  logic [2:0]              upd_element;

  assign upd_started = slot >= 13'(UPD_OFFSET);
  assign upd_time = slot - 13'(UPD_OFFSET);
  assign upd_key = upd_time >> CADENCE_BITS;
  assign upd_cycle = upd_time[CADENCE_BITS-1:0];
  assign slot_upd = upd_started & (upd_key < 13'd32) & (32'(upd_cycle) < UPD_CYCLES);
  assign upd_element = 3'(upd_cycle) * 3'(UPD_ELEMENTS);

  // update word for the next slot
  // it is read one slot ahead of its first use, so that it never meets a dot read
  logic                    next_started;
  logic [12:0]             next_time;
  logic [12:0]             next_key;
  logic [CADENCE_BITS-1:0] next_cycle;
  logic                    next_read;
  logic [5:0]              next_element;

  assign next_started = slot >= 13'(UPD_OFFSET - 1);
  assign next_time = slot + 13'd1 - 13'(UPD_OFFSET);
  assign next_key = next_time >> CADENCE_BITS;
  assign next_cycle = next_time[CADENCE_BITS-1:0];
  assign next_element = 6'(next_cycle) * 6'(UPD_ELEMENTS);
  assign next_read = next_started & (next_key < 13'd32) & (32'(next_cycle) < UPD_CYCLES)
      & (next_element[2:0] == 3'd0);

  // staging
  logic       stage_pending;
  logic       stage_active;
  logic [4:0] stage_count;
  logic       stage_go;

  assign stage_go = stage_pending & ~stage_active & dq_slot_free;

  // freeze before the first update cycle of a key
  // the timeline waits for a free ring slot, and at key 0 also for the last block's staging
  // no other phase is under way in this slot at LANES 1 and 2, but at LANES 4 it falls
  // inside the next key's dot phase
  logic update_start;
  logic hold;
  logic advance;
  logic block_done;

  assign update_start = (phase == PHASE_COMPUTE) & slot_upd & (upd_cycle == '0);
  assign hold = update_start
      & ~(key_slot_free & ((upd_key != 13'd0) | ~(stage_pending | stage_active)));
  assign advance = (phase == PHASE_COMPUTE) & ~hold;
  assign block_done = advance & (slot == 13'(LAST_SLOT));

  // row beats on their way to the fifo pop, three stages on
  logic       row_delay_2;
  logic       row_delay_3;
  logic [1:0] reserved;
  logic       take_row;

  assign reserved = 2'(issue_row) + 2'(row_delay_2) + 2'(row_delay_3);
  assign take_row = (phase == PHASE_ROWS) & row_ahead[reserved];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_delay_2 <= 1'b0;
      row_delay_3 <= 1'b0;
    end else begin
      row_delay_2 <= issue_row;
      row_delay_3 <= row_delay_2;
    end
  end

  // phase and row count
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      row <= 7'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (job_start) begin
            phase <= PHASE_SCALE;
          end
        end
        PHASE_SCALE: begin
          phase <= PHASE_ROWS;
          row <= 7'd0;
        end
        PHASE_ROWS: begin
          if (take_row) begin
            row <= row + 7'd1;
            if (row == 7'd65) begin
              phase <= PHASE_COMPUTE;
            end
          end
        end
        default: begin
          if (block_done) begin
            row <= 7'd0;
            phase <= (last_block & last_chunk) ? PHASE_IDLE : PHASE_ROWS;
          end
        end
      endcase
    end
  end

  // compute timeline
  logic slot_clk;

  abe_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (rst | advance | job_start),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst | job_start | block_done) begin
      slot <= 13'd0;
    end else begin
      slot <= slot + 13'd1;
    end
  end

  // block and chunk
  logic position_clk;

  abe_clock_gate u_position_gate (
      .clk        (clk),
      .enable     (rst | job_start | block_done),
      .test_enable(test_enable),
      .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst | job_start) begin
      blocks_left <= job_qblocks - 16'd1;
      chunks_left <= job_chunks - 16'd1;
      first_block <= 1'b1;
    end else if (last_block) begin
      blocks_left <= job_qblocks - 16'd1;
      chunks_left <= chunks_left - 16'd1;
      first_block <= 1'b1;
    end else begin
      blocks_left <= blocks_left - 16'd1;
      first_block <= 1'b0;
    end
  end

  // staging cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pending <= 1'b0;
      stage_active <= 1'b0;
      stage_count <= 5'd0;
    end else begin
      if (block_done) begin
        stage_pending <= 1'b1;
      end else if (stage_go) begin
        stage_pending <= 1'b0;
      end
      if (stage_go) begin
        stage_active <= 1'b1;
        stage_count <= 5'd1;
      end else if (stage_active) begin
        stage_count <= stage_count + 5'd1;
        if (stage_count == 5'd31) begin
          stage_active <= 1'b0;
        end
      end
    end
  end

  // slot allocation
  assign alloc_key = advance & update_start;
  assign alloc_index = upd_key[4:0];
  assign alloc_first = first_block;
  assign alloc_last = last_block;
  assign alloc_dq = stage_go;

  // issued beat
  logic [1:0] kind_next;
  logic [7:0] load_next;

  always_comb begin
    kind_next = KIND_COMPUTE;
    load_next = 8'h00;
    if (phase == PHASE_SCALE) begin
      kind_next = KIND_SCALE;
    end else if (take_row & (row < 7'd64)) begin
      kind_next = KIND_ROW;
      load_next = 8'h01 << row[5:3];
    end else if (take_row) begin
      kind_next = KIND_PAIR;
      load_next = row[0] ? 8'hf0 : 8'h0f;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_kind <= KIND_COMPUTE;
      issue_load <= 8'h00;
      issue_dot <= 1'b0;
      issue_dot_read <= 1'b0;
      issue_upd <= 1'b0;
      issue_upd_read <= 1'b0;
      issue_first <= 1'b0;
      issue_stage <= 1'b0;
      issue_row <= 1'b0;
      issue_kv_reset <= 1'b0;
    end else begin
      issue_kind <= kind_next;
      issue_load <= load_next;
      issue_dot <= advance & slot_dot;
      issue_dot_read <= advance & slot_dot & (dot_element[2:0] == 3'd0);
      issue_upd <= advance & slot_upd;
      issue_upd_read <= advance & next_read;
      issue_first <= advance & slot_upd & (upd_key == 13'd0);
      issue_stage <= stage_go | stage_active;
      issue_row <= take_row;
      issue_kv_reset <= take_row & (row == 7'd0) & last_block;
    end
  end

  always_ff @(posedge clk) begin
    issue_beat <= row[2:0];
    issue_dot_index <= 6'(dot_cycle);
    issue_dot_lane <= dot_element[2:0];
    issue_dot_address <= {dot_key, dot_element[5:3]};
    issue_upd_index <= 6'(upd_cycle);
    issue_upd_lane <= upd_element[2:0];
    issue_upd_address <= {next_key[4:0], next_element[5:3]};
    issue_stage_index <= stage_active ? stage_count : 5'd0;
    issue_last_block <= last_block;
  end

endmodule
