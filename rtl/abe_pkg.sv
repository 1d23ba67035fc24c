`ifndef ABE_LANES
`define ABE_LANES 2
`endif

package abe_pkg;

  // dot lanes and tree lanes of each key, 1, 2 or 4
  localparam int LANES = `ABE_LANES;

  // broadcast beat kinds
  localparam logic [1:0] KIND_COMPUTE = 2'd0;
  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_PAIR = 2'd2;
  localparam logic [1:0] KIND_SCALE = 2'd3;

  // beats from a key's last dot cycle to its first update cycle
  localparam int TAIL_GAP = 24;

  // latency of the free-running floating-point pipelines
  localparam int FP32_ADD_LATENCY = 3;

  // tile scan chains
  localparam int TILE_CHAINS = 6;

  // top scan chains, the tiles' first
  localparam int TOP_OWN_CHAINS = 12;
  localparam int SCAN_CHAINS = 8 * TILE_CHAINS + TOP_OWN_CHAINS;

  localparam logic [31:0] ENGINE_ID = 32'h41424501;

endpackage
