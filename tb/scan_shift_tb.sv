`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 6,
  parameter int DEPTH = 4096,
  parameter int MARGIN = 64
);

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // Functional inputs are tied low. In shift mode every scan flop takes SI and
  // test_mode holds the clock gates open and the SRAMs disabled.
`ifdef SCAN_SHIFT_TOP
  abe_top dut (
    .clk(clk), .hclk(clk), .rst_n(1'b0), .hresetn(1'b0),
    .hsel(1'b0), .hwrite(1'b0), .hready(1'b1), .haddr(32'd0), .hburst(3'd0), .hprot(4'd0),
    .hsize(3'd0), .htrans(2'd0), .hwdata(32'd0), .hrdata(), .hreadyout(), .hresp(),
    .in_valid(1'b0), .in_data(256'd0), .in_ready(), .out_valid(), .out_data(), .out_ready(1'b0),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  abe_tile dut (
    .clk(clk), .rst(1'b0), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out),
    .ld_load(1'b0), .ld_pair(2'd0), .bc_kind(2'd0), .bc_beat(3'd0), .bc_dot(1'b0),
    .bc_dot_index(6'd0), .bc_upd(1'b0), .bc_upd_index(6'd0), .bc_first(1'b0),
    .bc_stage(1'b0), .bc_stage_index(5'd0), .bc_data(256'd0), .rt_valid(), .rt_stage(), .rt_data()
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int first [CHAINS];
  bit sent [CHAINS][DEPTH];

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int polarity;
    int longest;
    int seed;

    // chain, length and polarity, one chain a line
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "no +expected file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, polarity) != 3 || chain != index)
        $fatal(1, "%s: no entry for chain %0d", path, index);
      if (flops < 1 || flops >= DEPTH) $fatal(1, "chain %0d: length %0d out of range", chain, flops);
      length[chain] = flops;
      invert[chain] = polarity[0];
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) longest = length[index] > longest ? length[index] : longest;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Cycle n puts bit n on scan_in before the rising edge. A chain of length L shows
    // bit n - L + 1 on scan_out after edge n, sampled at the following falling edge.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        sent[index][cycle % DEPTH] = 1'($urandom);
        scan_in[index] = sent[index][cycle % DEPTH];
      end
      @(posedge clk);
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle + 1 >= length[index]) begin
          compared[index]++;
          if (scan_out[index] !== (sent[index][(cycle + 1 - length[index]) % DEPTH] ^ invert[index])) begin
            if (errors[index] == 0) first[index] = cycle;
            errors[index]++;
          end
        end
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      if (errors[index] != 0)
        $display("chain %0d length %0d invert %0d compared %0d errors %0d first %0d",
                 index, length[index], invert[index], compared[index], errors[index], first[index]);
      else
        $display("chain %0d length %0d invert %0d compared %0d errors 0",
                 index, length[index], invert[index], compared[index]);
    end
    $display("shifted %0d cycles", longest + MARGIN);
    $finish;
  end

endmodule
