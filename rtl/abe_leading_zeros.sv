module abe_leading_zeros #(
    parameter int WIDTH = 40
) (
    input  logic [WIDTH-1:0]         value,
    output logic [$clog2(WIDTH)-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // zero fill below the value keeps the count of a nonzero value
  logic [PADDED-1:0] padded;

  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // pairwise merge of groups, level k holds groups of 2^k bits
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int GROUPS = PADDED >> level;

    logic [GROUPS-1:0] found;
    logic [level-1:0]  zeros [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (level == 1) begin : g_pair
        assign found[group] = padded[2*group+1] | padded[2*group];
        assign zeros[group] = ~padded[2*group+1];
      end else begin : g_merge
        logic upper_found;

        assign upper_found = g_level[level-1].found[2*group+1];
        assign found[group] = upper_found | g_level[level-1].found[2*group];
        assign zeros[group] = upper_found ? {1'b0, g_level[level-1].zeros[2*group+1]}
                                          : {1'b1, g_level[level-1].zeros[2*group]};
      end
    end
  end

  assign count = g_level[LEVELS].zeros[0];

endmodule
