module abe_sram_kv (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

  // test mode holds the macro disabled so that shifting never writes it
  fakeram_256x128 u_ram (
      .rd_out (read_data),
      .addr_in(address),
      .we_in  (write),
      .wd_in  (write_data),
      .clk    (clk),
      .ce_in  (enable & ~test_mode)
  );

endmodule
