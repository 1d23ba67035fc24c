module abe_kv_buffer #(
    parameter int LANES = abe_pkg::LANES
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic         test_enable,
    input  logic         job_start,
    input  logic         issue_dot_read,
    input  logic [7:0]   issue_dot_address,
    input  logic         issue_upd,
    input  logic [2:0]   issue_upd_lane,
    input  logic         issue_upd_read,
    input  logic [7:0]   issue_upd_address,
    input  logic         issue_row,
    input  logic         issue_last_block,
    input  logic         issue_kv_reset,
    input  logic         head_kv,
    input  logic [255:0] head_data,
    output logic         pop,
    output logic         next_row_pop,
    output logic [127:0] key_word,
    output logic [127:0] value_word,
    output logic [31:0]  upd_elements
);

  localparam int UPD_WIDTH = (LANES == 1) ? 16 : 32;

  // read stage, beside the macros
  logic       dot_read;
  logic [7:0] dot_address;
  logic       upd;
  logic [2:0] upd_lane;
  logic       upd_read;
  logic [7:0] upd_address;
  logic       row;
  logic       last_block;
  logic       kv_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      dot_read <= 1'b0;
      upd <= 1'b0;
      upd_read <= 1'b0;
      row <= 1'b0;
      kv_reset <= 1'b0;
    end else begin
      dot_read <= issue_dot_read;
      upd <= issue_upd;
      upd_read <= issue_upd_read;
      row <= issue_row;
      kv_reset <= issue_kv_reset;
    end
  end

  always_ff @(posedge clk) begin
    dot_address <= issue_dot_address;
    upd_lane <= issue_upd_lane;
    upd_address <= issue_upd_address;
    last_block <= issue_last_block;
  end

  // next chunk's beats wait until their words have had the last read of this block, and are
  // written in a cycle with no read
  logic [8:0] kv_limit;
  logic [7:0] kv_count;
  logic [8:0] limit_next;
  logic [7:0] count_next;
  logic       room;
  logic       write;

  assign write = head_kv & room & ~dot_read & ~upd_read;

  always_comb begin
    limit_next = kv_limit;
    if (job_start) begin
      limit_next = 9'd256;
    end else if (kv_reset) begin
      limit_next = 9'd0;
    end else if (upd_read & last_block) begin
      limit_next = {1'b0, upd_address} + 9'd1;
    end
  end

  assign count_next = job_start ? 8'd0 : kv_count + 8'(write);

  logic limit_clk;
  logic count_clk;

  abe_clock_gate u_limit_gate (
      .clk        (clk),
      .enable     (rst | job_start | kv_reset | (upd_read & last_block)),
      .test_enable(test_enable),
      .gated_clk  (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst) begin
      kv_limit <= 9'd0;
    end else begin
      kv_limit <= limit_next;
    end
  end

  abe_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (rst | job_start | write),
      .test_enable(test_enable),
      .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      kv_count <= 8'd0;
    end else begin
      kv_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= {1'b0, count_next} < limit_next;
    end
  end

  // memories
  logic [127:0] key_read;
  logic [127:0] value_read;

  abe_sram_kv u_key_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (dot_read | upd_read | write),
      .write     (write),
      .address   (dot_read ? dot_address : (upd_read ? upd_address : kv_count)),
      .write_data(head_data[127:0]),
      .read_data (key_read)
  );

  abe_sram_kv u_value_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (dot_read | write),
      .write     (write),
      .address   (dot_read ? dot_address : kv_count),
      .write_data(head_data[255:128]),
      .read_data (value_read)
  );

  // capture stage
  logic       dot_load;
  logic       upd_load;
  logic       row_load;
  logic       upd_select;
  logic [2:0] select_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      dot_load <= 1'b0;
      upd_load <= 1'b0;
      row_load <= 1'b0;
      upd_select <= 1'b0;
    end else begin
      dot_load <= dot_read;
      upd_load <= upd_read;
      row_load <= row;
      upd_select <= upd;
    end
  end

  always_ff @(posedge clk) begin
    select_lane <= upd_lane;
  end

  assign pop = write | row_load;
  assign next_row_pop = row;

  // row beats pass through the dot words on their way to the broadcast
  logic dot_clk;

  abe_clock_gate u_dot_gate (
      .clk        (clk),
      .enable     (dot_load | row_load),
      .test_enable(test_enable),
      .gated_clk  (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    key_word <= row_load ? head_data[127:0] : key_read;
    value_word <= row_load ? head_data[255:128] : value_read;
  end

  // update word
  // the slot that reads it still uses the previous word, so its elements are picked here,
  // a stage ahead of the dot elements
  logic [127:0] upd_word;
  logic         upd_clk;
  logic         upd_pick_clk;

  abe_clock_gate u_upd_gate (
      .clk        (clk),
      .enable     (upd_load),
      .test_enable(test_enable),
      .gated_clk  (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_word <= key_read;
  end

  abe_clock_gate u_upd_pick_gate (
      .clk        (clk),
      .enable     (upd_select),
      .test_enable(test_enable),
      .gated_clk  (upd_pick_clk)
  );

  always_ff @(posedge upd_pick_clk) begin
    upd_elements <= 32'(upd_word[16 * select_lane +: UPD_WIDTH]);
  end

endmodule
