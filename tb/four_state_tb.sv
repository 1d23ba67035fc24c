`timescale 1ns / 10fs

module four_state_tb;

  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 500;

  logic                            clk = 1'b0;
  logic                            hclk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            hresetn = 1'b0;
  logic                            hsel = 1'b0;
  logic [31:0]                     haddr = '0;
  logic [1:0]                      htrans = 2'b00;
  logic                            hwrite = 1'b0;
  logic [2:0]                      hsize = 3'b010;
  logic [2:0]                      hburst = 3'b000;
  logic [3:0]                      hprot = 4'b0011;
  logic [31:0]                     hwdata = '0;
  logic                            hready = 1'b1;
  logic                            hreadyout;
  logic [31:0]                     hrdata;
  logic                            hresp;
  logic                            in_valid = 1'b0;
  logic [255:0]                    in_data = '0;
  logic                            in_ready;
  logic                            out_valid;
  logic [255:0]                    out_data;
  logic                            out_ready = 1'b1;
  logic                            scan_en = 1'b0;
  logic                            test_mode = 1'b0;
  logic [abe_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [abe_pkg::SCAN_CHAINS-1:0] scan_out;

  abe_top dut (.*);

  // clocks
  always #(1.1765 / 2) clk = ~clk;
  always #(2.5 / 2) hclk = ~hclk;

  // checks
  bit checking = 1'b0;
  int failures = 0;

  task automatic report(input string name, input string problem);
    failures++;
    $display("four-state: %0t %s %s", $realtime, name, problem);
  endtask

  task automatic check_bit(input string name, input logic value);
    if (value === 1'bx) report(name, "is X");
    else if (value === 1'bz) report(name, "is Z");
  endtask

  task automatic check_zero(input string name, input logic [255:0] value);
    if (^value === 1'bx) report(name, "has X or Z bits");
    else if (value !== '0) report(name, $sformatf("is %0h, not zero", value));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_bit("in_ready", in_ready);
      check_bit("out_valid", out_valid);
      check_zero("out_data", out_data);
      if (^scan_out === 1'bx) report("scan_out", $sformatf("is %b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_bit("hreadyout", hreadyout);
      check_bit("hresp", hresp);
      check_zero("hrdata", 256'(hrdata));
    end
  end

  // reset, settle, check
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    if (failures == 0) $display("four-state: PASS");
    else $display("four-state: FAIL %0d checks", failures);
    $finish(0);
  end

endmodule
