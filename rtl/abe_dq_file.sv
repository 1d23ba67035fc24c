module abe_dq_file (
    input  logic        clk,
    input  logic        test_enable,
    input  logic [1:0]  write_enable,
    input  logic [5:0]  write_address [2],
    input  logic [31:0] write_data [2],
    input  logic        read_enable,
    input  logic        read_zero,
    input  logic [5:0]  read_address [2],
    output logic [31:0] read_data [2]
);

  // storage, one clock gate per word
  logic [31:0] word [64];

  for (genvar index = 0; index < 64; index++) begin : g_word
    logic        select_0;
    logic        select_1;
    logic        word_clk;
    logic [31:0] value;

    assign select_0 = write_enable[0] & (write_address[0] == 6'(index));
    assign select_1 = write_enable[1] & (write_address[1] == 6'(index));

    abe_clock_gate u_gate (
        .clk        (clk),
        .enable     (select_0 | select_1),
        .test_enable(test_enable),
        .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= select_0 ? write_data[0] : write_data[1];
    end

    assign word[index] = value;
  end

  // registered read ports, zero for the first key of a block
  logic read_clk;

  abe_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_enable),
      .test_enable(test_enable),
      .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int port = 0; port < 2; port++) begin
      read_data[port] <= read_zero ? 32'h0 : word[read_address[port]];
    end
  end

endmodule
