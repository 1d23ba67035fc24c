module abe_top #(
    parameter int LANES = abe_pkg::LANES
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            hclk,
    input  logic                            hresetn,
    input  logic                            hsel,
    input  logic [31:0]                     haddr,
    input  logic [1:0]                      htrans,
    input  logic                            hwrite,
    input  logic [2:0]                      hsize,
    input  logic [2:0]                      hburst,
    input  logic [3:0]                      hprot,
    input  logic [31:0]                     hwdata,
    input  logic                            hready,
    output logic                            hreadyout,
    output logic [31:0]                     hrdata,
    output logic                            hresp,
    input  logic                            in_valid,
    input  logic [255:0]                    in_data,
    output logic                            in_ready,
    output logic                            out_valid,
    output logic [255:0]                    out_data,
    input  logic                            out_ready,
    input  logic                            scan_en,
    input  logic                            test_mode,
    // the top's own chains are stitched after synthesis
    // verilator lint_off UNUSEDSIGNAL
    input  logic [abe_pkg::SCAN_CHAINS-1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [abe_pkg::SCAN_CHAINS-1:0] scan_out
);

  import abe_pkg::*;

  localparam int RT_WIDTH = (LANES == 1) ? 64 : 128;
  localparam int FEED_WIDTH = 32 * LANES;
  localparam int OUT_DEPTH = 3;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // core reset
  logic rst_sync;
  logic rst;

  abe_sync #(
      .STAGES(2)
  ) u_reset_sync (
      .clk(clk),
      .d  (rst_n),
      .q  (rst_sync)
  );

  assign rst = ~rst_sync;

  // Each unit takes the core reset from a register of its own, which placement puts
  // beside the unit, so that no reset path crosses the die within one cycle: with one
  // synchronizer driving every unit, the reset's repeaters missed setup by up to 227 ps.
  // Synthesis would merge the equal registers into one, so each is kept by its
  // attribute. The copies add one cycle to the reset's entry and release.
  localparam int RST_JOB = 0;
  localparam int RST_IN = 1;
  localparam int RST_SEQUENCER = 2;
  localparam int RST_KV = 3;
  localparam int RST_BROADCAST = 4;
  localparam int RST_SLOTS = 5;
  localparam int RST_TREE = 6;
  localparam int RST_ACCUMULATOR = 7;
  localparam int RST_DRAIN = 8;
  localparam int RST_OUT = 9;
  localparam int RST_TILE = 10;
  localparam int RST_RING = 18;
  localparam int RST_COPIES = 26;

  logic [RST_COPIES-1:0] rst_unit;

  for (genvar u = 0; u < RST_COPIES; u++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      rst_unit[u] <= rst;
    end
  end

  // registers and job control
  logic [31:0] cfg_scale;
  logic [15:0] cfg_qblocks;
  logic [15:0] cfg_chunks;
  logic        start_request;
  logic [2:0]  status_word;
  logic        status_toggle;
  logic        status_seen;
  logic        job_start;
  logic [31:0] job_scale;
  logic [15:0] job_qblocks;
  logic [15:0] job_chunks;
  logic        job_done;

  abe_ahb_regs u_regs (
      .hclk         (hclk),
      .hresetn      (hresetn),
      .hsel         (hsel),
      .haddr        (haddr),
      .htrans       (htrans),
      .hwrite       (hwrite),
      .hsize        (hsize),
      .hburst       (hburst),
      .hprot        (hprot),
      .hwdata       (hwdata),
      .hready       (hready),
      .hreadyout    (hreadyout),
      .hrdata       (hrdata),
      .hresp        (hresp),
      .rst_n        (rst_n),
      .cfg_scale    (cfg_scale),
      .cfg_qblocks  (cfg_qblocks),
      .cfg_chunks   (cfg_chunks),
      .start_request(start_request),
      .status_word  (status_word),
      .status_toggle(status_toggle),
      .status_seen  (status_seen),
      .test_enable  (test_enable)
  );

  // verilator lint_off PINCONNECTEMPTY
  abe_job_control u_job (
      .clk          (clk),
      .rst          (rst_unit[RST_JOB]),
      .start_request(start_request),
      .cfg_scale    (cfg_scale),
      .cfg_qblocks  (cfg_qblocks),
      .cfg_chunks   (cfg_chunks),
      .status_seen  (status_seen),
      .status_word  (status_word),
      .status_toggle(status_toggle),
      .job_start    (job_start),
      .job_scale    (job_scale),
      .job_qblocks  (job_qblocks),
      .job_chunks   (job_chunks),
      .job_done     (job_done),
      .job_busy     (),
      .test_enable  (test_enable)
  );
  // verilator lint_on PINCONNECTEMPTY

  // input stream
  logic [3:0]   row_ahead;
  logic         head_kv;
  logic [255:0] head_data;
  logic         pop;
  logic         next_row_pop;

  abe_in_stream u_in (
      .clk        (clk),
      .rst        (rst_unit[RST_IN]),
      .test_enable(test_enable),
      .in_valid   (in_valid),
      .in_data    (in_data),
      .in_ready   (in_ready),
      .job_start  (job_start),
      .job_qblocks(job_qblocks),
      .job_chunks (job_chunks),
      .row_ahead  (row_ahead),
      .head_kv    (head_kv),
      .head_data  (head_data),
      .pop        (pop),
      .next_row_pop(next_row_pop)
  );

  // sequencer
  logic [1:0] issue_kind;
  logic [7:0] issue_load;
  logic [2:0] issue_beat;
  logic       issue_dot;
  logic [5:0] issue_dot_index;
  logic [2:0] issue_dot_lane;
  logic       issue_dot_read;
  logic [7:0] issue_dot_address;
  logic       issue_upd;
  logic [5:0] issue_upd_index;
  logic [2:0] issue_upd_lane;
  logic       issue_upd_read;
  logic [7:0] issue_upd_address;
  logic       issue_first;
  logic       issue_stage;
  logic [4:0] issue_stage_index;
  logic       issue_row;
  logic       issue_last_block;
  logic       issue_kv_reset;
  logic       alloc_key;
  logic [4:0] alloc_index;
  logic       alloc_first;
  logic       alloc_last;
  logic       alloc_dq;
  logic       key_slot_free;
  logic       dq_slot_free;

  abe_sequencer #(
      .LANES(LANES)
  ) u_sequencer (
      .clk              (clk),
      .rst              (rst_unit[RST_SEQUENCER]),
      .test_enable      (test_enable),
      .job_start        (job_start),
      .job_qblocks      (job_qblocks),
      .job_chunks       (job_chunks),
      .row_ahead        (row_ahead),
      .key_slot_free    (key_slot_free),
      .dq_slot_free     (dq_slot_free),
      .issue_kind       (issue_kind),
      .issue_load       (issue_load),
      .issue_beat       (issue_beat),
      .issue_dot        (issue_dot),
      .issue_dot_index  (issue_dot_index),
      .issue_dot_lane   (issue_dot_lane),
      .issue_dot_read   (issue_dot_read),
      .issue_dot_address(issue_dot_address),
      .issue_upd        (issue_upd),
      .issue_upd_index  (issue_upd_index),
      .issue_upd_lane   (issue_upd_lane),
      .issue_upd_read   (issue_upd_read),
      .issue_upd_address(issue_upd_address),
      .issue_first      (issue_first),
      .issue_stage      (issue_stage),
      .issue_stage_index(issue_stage_index),
      .issue_row        (issue_row),
      .issue_last_block (issue_last_block),
      .issue_kv_reset   (issue_kv_reset),
      .alloc_key        (alloc_key),
      .alloc_index      (alloc_index),
      .alloc_first      (alloc_first),
      .alloc_last       (alloc_last),
      .alloc_dq         (alloc_dq)
  );

  // key and value buffer
  logic [127:0] key_word;
  logic [127:0] value_word;
  logic [31:0]  upd_elements;

  abe_kv_buffer #(
      .LANES(LANES)
  ) u_kv (
      .clk              (clk),
      .rst              (rst_unit[RST_KV]),
      .test_mode        (test_mode),
      .test_enable      (test_enable),
      .job_start        (job_start),
      .issue_dot_read   (issue_dot_read),
      .issue_dot_address(issue_dot_address),
      .issue_upd        (issue_upd),
      .issue_upd_lane   (issue_upd_lane),
      .issue_upd_read   (issue_upd_read),
      .issue_upd_address(issue_upd_address),
      .issue_row        (issue_row),
      .issue_last_block (issue_last_block),
      .issue_kv_reset   (issue_kv_reset),
      .head_kv          (head_kv),
      .head_data        (head_data),
      .pop              (pop),
      .next_row_pop     (next_row_pop),
      .key_word         (key_word),
      .value_word       (value_word),
      .upd_elements     (upd_elements)
  );

  // broadcast
  logic [7:0]   ld_load;
  logic [1:0]   bc_kind;
  logic [2:0]   bc_beat;
  logic         bc_dot;
  logic [5:0]   bc_dot_index;
  logic         bc_upd;
  logic [5:0]   bc_upd_index;
  logic         bc_first;
  logic         bc_stage;
  logic [4:0]   bc_stage_index;
  logic [255:0] bc_data;

  abe_broadcast #(
      .LANES(LANES)
  ) u_broadcast (
      .clk              (clk),
      .rst              (rst_unit[RST_BROADCAST]),
      .job_scale        (job_scale),
      .issue_kind       (issue_kind),
      .issue_load       (issue_load),
      .issue_beat       (issue_beat),
      .issue_dot        (issue_dot),
      .issue_dot_index  (issue_dot_index),
      .issue_dot_lane   (issue_dot_lane),
      .issue_upd        (issue_upd),
      .issue_upd_index  (issue_upd_index),
      .issue_first      (issue_first),
      .issue_stage      (issue_stage),
      .issue_stage_index(issue_stage_index),
      .key_word         (key_word),
      .value_word       (value_word),
      .upd_elements     (upd_elements),
      .ld_load          (ld_load),
      .bc_kind          (bc_kind),
      .bc_beat          (bc_beat),
      .bc_dot           (bc_dot),
      .bc_dot_index     (bc_dot_index),
      .bc_upd           (bc_upd),
      .bc_upd_index     (bc_upd_index),
      .bc_first         (bc_first),
      .bc_stage         (bc_stage),
      .bc_stage_index   (bc_stage_index),
      .bc_data          (bc_data)
  );

  // Each tile chain's scan input is registered beside its port, so that the crossing to
  // the far tiles is a path between two registers with the whole period, and the port
  // keeps its budget of half the period.
  logic [8*TILE_CHAINS-1:0] scan_in_stage;

  always_ff @(posedge clk) scan_in_stage <= scan_in[8*TILE_CHAINS-1:0];

  // tiles
  logic                rt_valid [8];
  logic                rt_stage [8];
  logic [RT_WIDTH-1:0] rt_data [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    abe_tile u_tile (
        .clk           (clk),
        .rst           (rst_unit[RST_TILE + t]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in_stage[TILE_CHAINS * t +: TILE_CHAINS]),
        .scan_out      (scan_out[TILE_CHAINS * t +: TILE_CHAINS]),
        .ld_load       (ld_load[t]),
        .ld_pair       (2'(t % 4)),
        .bc_kind       (bc_kind),
        .bc_beat       (bc_beat),
        .bc_dot        (bc_dot),
        .bc_dot_index  (bc_dot_index),
        .bc_upd        (bc_upd),
        .bc_upd_index  (bc_upd_index),
        .bc_first      (bc_first),
        .bc_stage      (bc_stage),
        .bc_stage_index(bc_stage_index),
        .bc_data       (bc_data),
        .rt_valid      (rt_valid[t]),
        .rt_stage      (rt_stage[t]),
        .rt_data       (rt_data[t])
    );
  end

  assign scan_out[SCAN_CHAINS-1:8*TILE_CHAINS] = '0;

  // slot control
  logic [31:0] owner;
  logic        dq_allow;
  logic        dq_issue;
  logic        dq_done;
  logic        command_tree;
  logic        command_dq;
  logic [2:0]  command_ring;
  logic [5:0]  command_address;
  logic [4:0]  command_key;
  logic        command_first;
  logic        command_last;
  logic        tap_valid [8];
  logic        tap_stage [8];

  abe_slot_control #(
      .LANES(LANES)
  ) u_slots (
      .clk            (clk),
      .rst            (rst_unit[RST_SLOTS]),
      .test_enable    (test_enable),
      .alloc_key      (alloc_key),
      .alloc_index    (alloc_index),
      .alloc_first    (alloc_first),
      .alloc_last     (alloc_last),
      .alloc_dq       (alloc_dq),
      .key_slot_free  (key_slot_free),
      .dq_slot_free   (dq_slot_free),
      .tap_valid      (tap_valid[4]),
      .tap_stage      (tap_stage[4]),
      .owner          (owner),
      .dq_allow       (dq_allow),
      .dq_issue       (dq_issue),
      .dq_done        (dq_done),
      .command_tree   (command_tree),
      .command_dq     (command_dq),
      .command_ring   (command_ring),
      .command_address(command_address),
      .command_key    (command_key),
      .command_first  (command_first),
      .command_last   (command_last)
  );

  // rings, in placement order from west to east
  // each tile column feeds the two rings below it, so eighth p holds the ring of tile
  // 4 * (p mod 2) + p / 2. the dq chains run from both ends toward the middle.
  logic [FEED_WIDTH-1:0] feed_data [8];
  logic                  chain_valid [8];
  logic [255:0]          chain_data [8];

  for (genvar p = 0; p < 8; p++) begin : g_ring
    localparam int TILE = 4 * (p % 2) + p / 2;

    logic         upstream_valid;
    logic [255:0] upstream_data;

    if (p == 0 || p == 7) begin : g_end
      assign upstream_valid = 1'b0;
      assign upstream_data = '0;
    end else if (p < 4) begin : g_west
      assign upstream_valid = chain_valid[p-1];
      assign upstream_data = chain_data[p-1];
    end else begin : g_east
      assign upstream_valid = chain_valid[p+1];
      assign upstream_data = chain_data[p+1];
    end

    abe_ring #(
        .LANES(LANES),
        .RING (TILE)
    ) u_ring (
        .clk            (clk),
        .rst            (rst_unit[RST_RING + p]),
        .test_mode      (test_mode),
        .test_enable    (test_enable),
        .rt_valid       (rt_valid[TILE]),
        .rt_stage       (rt_stage[TILE]),
        .rt_data        (rt_data[TILE]),
        .command_tree   (command_tree),
        .command_dq     (command_dq),
        .command_ring   (command_ring),
        .command_address(command_address),
        .feed_data      (feed_data[TILE]),
        .chain_in_valid (upstream_valid),
        .chain_in_data  (upstream_data),
        .chain_valid    (chain_valid[p]),
        .chain_data     (chain_data[p]),
        .tap_valid      (tap_valid[p]),
        .tap_stage      (tap_stage[p])
    );
  end

  // tree adder
  logic                  sum_valid;
  logic [FEED_WIDTH-1:0] sums;
  logic [4:0]            sum_key;
  logic [3:0]            sum_word;
  logic [2:0]            sum_index;
  logic                  sum_first;
  logic                  sum_last;
  logic                  early_valid;
  logic [4:0]            early_key;
  logic [3:0]            early_word;
  logic [2:0]            early_index;
  logic                  early_first;

  abe_tree_adder #(
      .LANES(LANES)
  ) u_tree (
      .clk          (clk),
      .rst          (rst_unit[RST_TREE]),
      .test_enable  (test_enable),
      .command_tree (command_tree),
      .command_word (command_address[3:0]),
      .command_key  (command_key),
      .command_first(command_first),
      .command_last (command_last),
      .feed_data    (feed_data),
      .sum_valid    (sum_valid),
      .sums         (sums),
      .sum_key      (sum_key),
      .sum_word     (sum_word),
      .sum_index    (sum_index),
      .sum_first    (sum_first),
      .sum_last     (sum_last),
      .early_valid  (early_valid),
      .early_key    (early_key),
      .early_word   (early_word),
      .early_index  (early_index),
      .early_first  (early_first)
  );

  // dK and dV accumulators
  logic         drain_valid;
  logic         drain_select;
  logic [7:0]   drain_address;
  logic         drain_last;
  logic         drained_valid;
  logic [255:0] drained_data;
  logic         drained_last;
  logic         written_valid;
  logic [4:0]   written_key;

  abe_accumulator #(
      .LANES(LANES)
  ) u_accumulator (
      .clk          (clk),
      .rst          (rst_unit[RST_ACCUMULATOR]),
      .test_mode    (test_mode),
      .test_enable  (test_enable),
      .sum_valid    (sum_valid),
      .sums         (sums),
      .sum_key      (sum_key),
      .sum_word     (sum_word),
      .sum_index    (sum_index),
      .sum_first    (sum_first),
      .sum_last     (sum_last),
      .early_valid  (early_valid),
      .early_key    (early_key),
      .early_word   (early_word),
      .early_index  (early_index),
      .early_first  (early_first),
      .drain_valid  (drain_valid),
      .drain_select (drain_select),
      .drain_address(drain_address),
      .drain_last   (drain_last),
      .drained_valid(drained_valid),
      .drained_data (drained_data),
      .drained_last (drained_last),
      .written_valid(written_valid),
      .written_key  (written_key)
  );

  // output order and drain
  logic fifo_write;
  logic fifo_pop;

  abe_drain #(
      .OUT_DEPTH(OUT_DEPTH)
  ) u_drain (
      .clk          (clk),
      .rst          (rst_unit[RST_DRAIN]),
      .test_enable  (test_enable),
      .job_start    (job_start),
      .job_qblocks  (job_qblocks),
      .job_chunks   (job_chunks),
      .dq_issue     (dq_issue),
      .dq_done      (dq_done),
      .written_valid(written_valid),
      .written_key  (written_key),
      .fifo_write   (fifo_write),
      .fifo_pop     (fifo_pop),
      .dq_allow     (dq_allow),
      .owner        (owner),
      .drain_valid  (drain_valid),
      .drain_select (drain_select),
      .drain_address(drain_address),
      .drain_last   (drain_last)
  );

  // output stream
  abe_out_stream #(
      .OUT_DEPTH(OUT_DEPTH)
  ) u_out (
      .clk          (clk),
      .rst          (rst_unit[RST_OUT]),
      .test_enable  (test_enable),
      .west_valid   (chain_valid[3]),
      .west_data    (chain_data[3]),
      .east_valid   (chain_valid[4]),
      .east_data    (chain_data[4]),
      .drained_valid(drained_valid),
      .drained_data (drained_data),
      .drained_last (drained_last),
      .fifo_write   (fifo_write),
      .fifo_pop     (fifo_pop),
      .job_done     (job_done),
      .out_valid    (out_valid),
      .out_data     (out_data),
      .out_ready    (out_ready)
  );

endmodule
