`timescale 1ns/1ps

module abe_tb;

  localparam int SLOT_BEATS = 4096;
  localparam int MAX_ERRORS = 10;
  localparam int QUIET_LIMIT = 12000;
  localparam int AHB_WAIT_LIMIT = 1000;
  localparam int TICKETS = 1 << 16;
  localparam int BLOCK_CYCLES_GOAL = 2150;
  localparam int SHORT_HOLD = 55;
  localparam real HCLK_PERIOD = 2.5;
  localparam real SAMPLE_MARGIN = 0.05;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam logic [255:0] UNLOADED = {8{32'hdeadbeef}};

  // register map
  localparam logic [31:0] ID_ADDR = 32'h00;
  localparam logic [31:0] CTRL_ADDR = 32'h04;
  localparam logic [31:0] STATUS_ADDR = 32'h08;
  localparam logic [31:0] SCALE_ADDR = 32'h0c;
  localparam logic [31:0] QBLOCKS_ADDR = 32'h10;
  localparam logic [31:0] CHUNKS_ADDR = 32'h14;
  localparam logic [31:0] ENGINE_ID = 32'h41424501;
  localparam logic [31:0] SCALE_RESET = 32'h3f800000;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] CORE_IN_RESET = 32'h4;

  // traffic profiles
  localparam int STEADY = 0;
  localparam int HEAVY = 1;
  localparam int LIGHT = 2;

  // rst_n alignment
  localparam int AFTER_CLK = 0;
  localparam int AFTER_HCLK_FALL = 1;
  localparam int AT_ONCE = 2;

  typedef enum {
    PHASE_UNKNOWN,
    PHASE_RESET,
    PHASE_IDLE,
    PHASE_RUNNING
  } phase_t;

  typedef struct {
    logic [31:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    bit sel;
    logic [2:0] burst;
    logic [3:0] prot;
    int ticket;
  } ahb_request_t;

  typedef struct {
    ahb_request_t request;
    bit expect_error;
    bit check_data;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
  } ahb_step_t;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic in_valid;
  logic [255:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_ready;
  logic scan_en;
  logic test_mode;
  logic [abe_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [abe_pkg::SCAN_CHAINS-1:0] scan_out;

  abe_top dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .hclk     (hclk),
      .hresetn  (hresetn),
      .hsel     (hsel),
      .haddr    (haddr),
      .htrans   (htrans),
      .hwrite   (hwrite),
      .hsize    (hsize),
      .hburst   (hburst),
      .hprot    (hprot),
      .hwdata   (hwdata),
      .hready   (hready),
      .hreadyout(hreadyout),
      .hrdata   (hrdata),
      .hresp    (hresp),
      .in_valid (in_valid),
      .in_data  (in_data),
      .in_ready (in_ready),
      .out_valid(out_valid),
      .out_data (out_data),
      .out_ready(out_ready),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  // The tile's implementation SDC gives paths from scan_en and test_mode eight cycles,
  // which holds only while each change of them is followed by eight quiet clk cycles.
  logic [1:0] test_pins_last;
  int unsigned test_pins_quiet = 8;

  always @(posedge clk) begin
    if ({scan_en, test_mode} !== test_pins_last) begin
      assert (test_pins_quiet >= 8)
      else $error("scan_en or test_mode changed %0d clk cycles after their last change", test_pins_quiet);
      test_pins_quiet <= 0;
    end else if (test_pins_quiet < 8) begin
      test_pins_quiet <= test_pins_quiet + 1;
    end
    test_pins_last <= {scan_en, test_mode};
  end

  // single slave on the bus
  assign hready = hreadyout;

  // run control
  string test_name;
  string run_name;
  int seed;
  real period_ns;
  bit configured = 1'b0;
  bit stopping = 1'b0;
  int error_count = 0;
  string first_error = "";

  // case files, two slots
  logic [255:0] in_mem[0:2*SLOT_BEATS-1];
  logic [255:0] out_mem[0:2*SLOT_BEATS-1];
  logic [31:0] cfg_mem[0:7];
  string slot_case[0:1];
  logic [31:0] slot_scale[0:1];
  logic [31:0] slot_qblocks[0:1];
  logic [31:0] slot_chunks[0:1];
  int slot_in_beats[0:1];
  int slot_out_beats[0:1];

  // clocks
  bit clk_running = 1'b1;
  longint clk_edges = 0;
  longint hclk_edges = 0;
  realtime next_clk_rise = 0.0;
  realtime next_hclk_rise = 0.0;

  // core reset history, in edges of each clock
  bit rst_low = 1'b1;
  longint rst_fall_clk = 0;
  longint rst_rise_clk = -100;
  longint rst_fall_hclk = 0;
  longint rst_rise_hclk = -100;
  longint dropped_at = -1;
  longint status_clear_edge = 11;
  bit stream_checks = 1'b0;
  bit reset_violation_reported = 1'b0;

  // upstream
  int in_mode = STEADY;
  int in_gap = 0;
  int up_slot = -1;
  int up_index = 0;
  int up_count = 0;
  bit up_live = 1'b0;
  int next_slot = -1;

  // downstream
  int out_mode = STEADY;
  int out_gap = 0;
  int down_slot = -1;
  int down_index = 0;
  int down_count = 0;
  bit down_live = 1'b0;
  bit out_stalled = 1'b0;
  logic [255:0] out_held = '0;
  realtime last_beat_time = 1.0e18;
  bit extra_reported = 1'b0;
  bit extra_in_reported = 1'b0;
  bit zero_reported = 1'b0;
  bit idle_reported = 1'b0;
  bit hold_reported = 1'b0;
  int quiet_cycles = 0;

  // out_ready holds at given output beats
  int hold_beat[$];
  int hold_length[$];
  int hold_next = 0;
  bit hold_active = 1'b0;
  bit hold_started = 1'b0;
  int hold_left = 0;

  // block row loads and the reset trigger
  longint row_ends[$];
  bit overlap_armed = 1'b0;
  bit overlap_seen = 1'b0;

  // job and status model
  bit job_armed = 1'b0;
  bit start_tracking = 1'b0;
  int start_beats = 0;
  phase_t job_phase = PHASE_RESET;
  bit done_expected = 1'b0;
  bit done_either = 1'b0;
  bit done_seen = 1'b0;
  bit transition_seen = 1'b0;
  logic [31:0] previous_status = '0;
  int reset_status_reads = 0;

  // ahb master
  ahb_request_t ahb_queue[$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_valid = 1'b0;
  bit address_held = 1'b0;
  bit data_valid = 1'b0;
  longint data_edge = 0;
  bit error_first = 1'b0;
  int wait_cycles = 0;
  bit ahb_checks = 1'b0;
  bit hresetn_next = 1'b0;
  bit polling = 1'b0;
  int next_ticket = 0;
  bit ticket_done[0:TICKETS-1];
  bit ticket_error[0:TICKETS-1];
  bit ticket_aborted[0:TICKETS-1];
  logic [31:0] ticket_data[0:TICKETS-1];
  ahb_step_t batch[$];

  // verdicts

  function automatic void stop_fail(string reason);
    if (stopping) return;
    stopping = 1'b1;
    $display("BENCH FAIL: %s: %s", run_name, reason);
    $finish;
  endfunction

  function automatic void error(string message);
    if (stopping) return;
    $display("%t ERROR %s: %s", $realtime, run_name, message);
    if (error_count == 0) first_error = message;
    error_count++;
    if (error_count >= MAX_ERRORS) stop_fail($sformatf("%0d errors, the first: %s", error_count, first_error));
  endfunction

  // case files

  task automatic load_case(int slot, string name);
    int base;
    string folder;

    base = slot * SLOT_BEATS;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < SLOT_BEATS; i++) begin
      in_mem[base+i] = UNLOADED;
      out_mem[base+i] = UNLOADED;
    end
    for (int i = 0; i < 4; i++) cfg_mem[4*slot+i] = 32'hdeadbeef;
    $readmemh({folder, "cfg.hex"}, cfg_mem, 4 * slot);
    slot_case[slot] = name;
    slot_scale[slot] = cfg_mem[4*slot];
    slot_qblocks[slot] = cfg_mem[4*slot+1];
    slot_chunks[slot] = cfg_mem[4*slot+2];
    if (cfg_mem[4*slot+3] != 32'hdeadbeef || slot_qblocks[slot] == 0 || slot_qblocks[slot] > 16
        || slot_chunks[slot] == 0 || slot_chunks[slot] > 16)
      stop_fail($sformatf("%scfg.hex does not hold SCALE, QBLOCKS and CHUNKS of a usable case", folder));
    slot_in_beats[slot] = int'(slot_chunks[slot] * (256 + 66 * slot_qblocks[slot]));
    slot_out_beats[slot] = int'(slot_chunks[slot] * (64 * slot_qblocks[slot] + 512));
    if (slot_in_beats[slot] > SLOT_BEATS || slot_out_beats[slot] > SLOT_BEATS)
      stop_fail($sformatf("case %s is larger than the bench holds", name));

    $readmemh({folder, "in.hex"}, in_mem, base);
    if (in_mem[base+slot_in_beats[slot]-1] == UNLOADED
        || (slot_in_beats[slot] < SLOT_BEATS && in_mem[base+slot_in_beats[slot]] != UNLOADED))
      stop_fail($sformatf("%sin.hex does not hold exactly %0d beats", folder, slot_in_beats[slot]));
    $readmemh({folder, "out.hex"}, out_mem, base);
    if (out_mem[base+slot_out_beats[slot]-1] == UNLOADED
        || (slot_out_beats[slot] < SLOT_BEATS && out_mem[base+slot_out_beats[slot]] != UNLOADED))
      stop_fail($sformatf("%sout.hex does not hold exactly %0d beats", folder, slot_out_beats[slot]));
  endtask

  function automatic string describe_beat(int slot, int index);
    int per_chunk;
    int chunk;
    int rest;
    int drain;

    per_chunk = int'(64 * slot_qblocks[slot] + 512);
    chunk = index / per_chunk;
    rest = index % per_chunk;
    if (rest < 64 * slot_qblocks[slot])
      return $sformatf("chunk %0d block %0d dQ row %0d elements %0d to %0d", chunk, rest / 64, (rest % 64) / 8,
                       8 * (rest % 8), 8 * (rest % 8) + 7);
    drain = rest - int'(64 * slot_qblocks[slot]);
    return $sformatf("chunk %0d key %0d %s elements %0d to %0d", chunk, drain / 16, (drain % 16) < 8 ? "dK" : "dV",
                     8 * (drain % 8), 8 * (drain % 8) + 7);
  endfunction

  function automatic void check_beat(int index, logic [255:0] actual);
    logic [255:0] expected;
    int element;

    expected = out_mem[down_slot*SLOT_BEATS+index];
    if (actual == expected) return;
    element = 0;
    for (int i = 7; i >= 0; i--) if (actual[32*i+:32] != expected[32*i+:32]) element = i;
    error($sformatf("output beat %0d of %0d (case %s, %s) mismatch: element %0d expected %08h, actual %08h",
                    index, down_count, slot_case[down_slot], describe_beat(down_slot, index), 8 * (index % 8) + element,
                    expected[32*element+:32], actual[32*element+:32]));
    $display("  expected %064h\n  actual   %064h", expected, actual);
  endfunction

  // the last beat of a row load, since the first ones can sit in an input buffer long before the block starts
  function automatic bit is_row_end(int index);
    int per_chunk;
    int rest;

    per_chunk = int'(256 + 66 * slot_qblocks[up_slot]);
    rest = index % per_chunk;
    return rest >= 256 && (rest - 256) % 66 == 65;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;

    for (int i = 0; i < 8; i++) beat[32*i+:32] = $urandom;
    return beat;
  endfunction

  // jobs on the streams

  function automatic void arm_job(int slot);
    up_slot = slot;
    up_index = 0;
    up_count = slot_in_beats[slot];
    up_live = 1'b0;
    down_slot = slot;
    down_index = 0;
    down_count = slot_out_beats[slot];
    down_live = 1'b0;
    job_armed = 1'b1;
    extra_reported = 1'b0;
    extra_in_reported = 1'b0;
    last_beat_time = 1.0e18;
    row_ends.delete();
  endfunction

  // a core reset ends the job on both streams, and the upstream drops the rest of it
  function automatic void drop_jobs();
    up_live = 1'b0;
    down_live = 1'b0;
    job_armed = 1'b0;
    up_slot = -1;
    down_slot = -1;
    if (next_slot >= 0) begin
      arm_job(next_slot);
      next_slot = -1;
    end
  endfunction

  function automatic bit decide(int mode, inout int gap);
    if (mode == STEADY) return 1'b1;
    if (gap > 0) begin
      gap--;
      return 1'b0;
    end
    if (mode == HEAVY) begin
      if ($urandom_range(99) < 3) gap = $urandom_range(40, 1);
      return $urandom_range(99) < 65;
    end
    if ($urandom_range(199) == 0) gap = $urandom_range(8, 1);
    return $urandom_range(99) < 90;
  endfunction

  function automatic void clk_drive();
    bit valid;
    bit ready;

    valid = decide(in_mode, in_gap);
    in_valid = valid;
    if (valid && up_slot >= 0 && up_index < up_count) in_data = in_mem[up_slot*SLOT_BEATS+up_index];
    else in_data = random_beat();

    ready = decide(out_mode, out_gap);
    if (hold_active) ready = 1'b0;
    out_ready = ready;
  endfunction

  function automatic void clk_sample();
    longint edge_index;
    bit in_reset;
    bit turbulent;
    bit in_taken;
    bit out_taken;

    edge_index = clk_edges + 1;
    in_reset = edge_index >= rst_fall_clk + 5 && (rst_low || edge_index <= rst_rise_clk + 3);
    turbulent = edge_index >= rst_fall_clk + 1 && (rst_low || edge_index <= rst_rise_clk + 4);
    if (in_reset) stream_checks = 1'b1;
    if (in_reset && dropped_at != rst_fall_clk) begin
      dropped_at = rst_fall_clk;
      drop_jobs();
    end
    if (!stream_checks) return;

    in_taken = in_valid && in_ready;
    out_taken = out_valid && out_ready;

    if (in_reset && (in_ready || out_valid) && !reset_violation_reported) begin
      error($sformatf("in_ready %b, out_valid %b while the core is in reset (clk edge %0d after rst_n fell)", in_ready,
                      out_valid, edge_index - rst_fall_clk));
      reset_violation_reported = 1'b1;
    end
    if (!in_reset && !turbulent && !up_live && !down_live && (in_ready || out_valid) && !idle_reported) begin
      error($sformatf("in_ready %b, out_valid %b between jobs", in_ready, out_valid));
      idle_reported = 1'b1;
    end
    if (!out_valid && out_data != '0 && !zero_reported) begin
      error($sformatf("out_data %064h while out_valid is low", out_data));
      zero_reported = 1'b1;
    end
    if (out_stalled && !turbulent && (!out_valid || out_data != out_held) && !hold_reported) begin
      error($sformatf("output beat %0d changed while out_ready was low: out_valid %b, out_data %064h, was %064h",
                      down_index, out_valid, out_data, out_held));
      hold_reported = 1'b1;
    end

    // input
    if (in_taken) begin
      if (!up_live || up_slot < 0 || up_index >= up_count) begin
        if (!extra_in_reported)
          error(up_live && up_slot >= 0 ? $sformatf("an input beat was taken beyond the job's %0d beats", up_count) :
                                          "an input beat was taken while no job was running");
        extra_in_reported = 1'b1;
      end else begin
        if (is_row_end(up_index)) row_ends.push_back(edge_index);
        up_index++;
        start_beats++;
      end
    end

    // output
    if (out_valid) begin
      if (!down_live || down_slot < 0 || down_index >= down_count) begin
        if (!extra_reported)
          error(down_live ? $sformatf("an output beat was offered beyond the job's %0d beats", down_count) :
                            "an output beat was offered while no job was running");
        extra_reported = 1'b1;
      end else if (out_ready) begin
        check_beat(down_index, out_data);
        down_index++;
        if (down_index == down_count) last_beat_time = $realtime + SAMPLE_MARGIN;
      end
    end
    out_stalled = out_valid && !out_ready;
    out_held = out_data;

    // progress
    if ((up_live && up_index < up_count) || (down_live && down_index < down_count)) begin
      quiet_cycles = (in_taken || out_taken) ? 0 : quiet_cycles + 1;
      if (quiet_cycles > QUIET_LIMIT)
        stop_fail($sformatf("watchdog: no beat moved for %0d cycles, input beat %0d of %0d, output beat %0d of %0d",
                            quiet_cycles, up_index, up_count, down_index, down_count));
    end else quiet_cycles = 0;

    // out_ready holds
    if (hold_active) begin
      if (out_valid && !hold_started)
        $display("%t %s: out_ready held low for %0d cycles at output beat %0d, input beat %0d", $realtime, run_name,
                 hold_left, down_index, up_index);
      if (out_valid) hold_started = 1'b1;
      if (hold_started) begin
        hold_left--;
        if (hold_left <= 0) hold_active = 1'b0;
      end
    end else if (hold_next < hold_beat.size() && down_live && down_index == hold_beat[hold_next]) begin
      hold_active = 1'b1;
      hold_started = 1'b0;
      hold_left = hold_length[hold_next];
      hold_next++;
    end

    if (overlap_armed && down_live && ((in_taken && out_taken && down_index > 1) || down_index >= 300)) overlap_seen = 1'b1;
  endfunction

  // status model

  function automatic bit core_reset_synced(longint edge_index);
    if (rst_low) return edge_index >= rst_fall_hclk + 2 || edge_index <= rst_rise_hclk + 1;
    return edge_index >= rst_fall_hclk + 2 && edge_index <= rst_rise_hclk + 1;
  endfunction

  function automatic void check_status(logic [31:0] value, longint edge_index);
    bit early;
    bit late;
    realtime now;

    early = core_reset_synced(edge_index - 1);
    late = core_reset_synced(edge_index);
    now = $realtime + SAMPLE_MARGIN;
    if (value[31:3] != 0) error($sformatf("STATUS %08h has unused bits set", value));
    if (early == late && value[2] != early)
      error($sformatf("STATUS %08h read at hclk edge %0d: CORE_IN_RESET should be %0d (rst_n fell at edge %0d, rose at %0d)",
                      value, edge_index, early, rst_fall_hclk, rst_rise_hclk));
    if (value[2]) reset_status_reads++;
    if (job_phase != PHASE_UNKNOWN && value[0] && value[1]) error($sformatf("STATUS %08h reads BUSY and DONE together", value));

    case (job_phase)
      PHASE_RESET: begin
        if (!rst_low && edge_index >= rst_rise_hclk + 3) begin
          if (value[1:0] != 2'b00) error($sformatf("STATUS %08h after a core reset, BUSY = 0 and DONE = 0 expected", value));
          job_phase = PHASE_IDLE;
          done_expected = 1'b0;
          done_either = 1'b0;
        end else if (edge_index >= status_clear_edge && value[1:0] != 2'b00)
          error($sformatf("STATUS %08h %0d hclk edges into a core reset, BUSY = 0 and DONE = 0 expected", value,
                          edge_index - rst_fall_hclk));
      end
      PHASE_IDLE: begin
        if (value[0] || (!done_either && value[1] != done_expected))
          error($sformatf("STATUS %08h with no job running, BUSY = 0 and DONE = %0d expected", value, done_expected));
      end
      PHASE_RUNNING: begin
        if (down_index < down_count || now <= last_beat_time) begin
          if (value[1:0] != 2'b01)
            error($sformatf("STATUS %08h before the job's last output beat, BUSY = 1 and DONE = 0 expected", value));
        end else if (value[1:0] == 2'b00) error($sformatf("STATUS %08h: BUSY fell without DONE", value));
        else if (value[1:0] == 2'b10) begin
          if (previous_status[1:0] == 2'b01) transition_seen = 1'b1;
          done_seen = 1'b1;
          job_phase = PHASE_IDLE;
          done_expected = 1'b1;
          done_either = 1'b0;
        end
      end
      default: ;
    endcase
    previous_status = value;
  endfunction

  function automatic bit is_start(ahb_request_t request);
    return request.write && request.addr[4:0] == CTRL_ADDR[4:0] && request.size == 3'd2 && request.wdata[0];
  endfunction

  function automatic void start_issued();
    if (!job_armed || start_tracking) return;
    up_live = 1'b1;
    down_live = 1'b1;
    start_tracking = 1'b1;
    start_beats = 0;
  endfunction

  function automatic void start_answered(bit response, longint edge_index);
    if (!response) begin
      if (core_reset_synced(edge_index - 1))
        error($sformatf("START at hclk edge %0d got OKAY while the core was in reset (rst_n fell at edge %0d)", edge_index,
                        rst_fall_hclk));
      if (job_phase == PHASE_IDLE && start_tracking) begin
        job_phase = PHASE_RUNNING;
        done_seen = 1'b0;
        done_either = 1'b0;
      end
    end else if (start_tracking) begin
      // the core may take a START and start its job just before its reset acts,
      // while the reset overtakes the acknowledgement; the reset then ends that job
      if (start_beats > 0)
        $display("%t %s: START at hclk edge %0d got ERROR after the engine took %0d input beats, and the reset ended that job",
                 $realtime, run_name, edge_index, start_beats);
      up_live = 1'b0;
      down_live = 1'b0;
    end
    if (start_tracking) job_armed = 1'b0;
    start_tracking = 1'b0;
  endfunction

  // ahb master

  task automatic issue(ahb_request_t request, output int ticket);
    if (next_ticket >= TICKETS) stop_fail("the bench ran out of AHB tickets");
    ticket = next_ticket;
    next_ticket++;
    ticket_done[ticket] = 1'b0;
    ticket_error[ticket] = 1'b0;
    ticket_aborted[ticket] = 1'b0;
    ticket_data[ticket] = '0;
    request.ticket = ticket;
    ahb_queue.push_back(request);
  endtask

  function automatic ahb_request_t make_request(logic [31:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2);
    ahb_request_t request;

    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    request.sel = 1'b1;
    request.burst = 3'd0;
    request.prot = 4'b0011;
    request.ticket = 0;
    return request;
  endfunction

  function automatic void ahb_drive();
    hresetn = hresetn_next;
    hwdata = (data_valid && data_phase.write) ? data_phase.wdata : $urandom;
    if (!address_held) begin
      address_valid = 1'b0;
      if (hresetn && ahb_queue.size() > 0) begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
    end
    if (address_valid) begin
      hsel = address_phase.sel;
      haddr = address_phase.addr;
      htrans = 2'b10;
      hwrite = address_phase.write;
      hsize = address_phase.size;
      hburst = address_phase.burst;
      hprot = address_phase.prot;
    end else begin
      // idle cycles carry noise that the slave must ignore
      hsel = 1'($urandom_range(1));
      haddr = $urandom;
      htrans = 2'b00;
      hwrite = 1'($urandom_range(1));
      hsize = 3'd2;
      hburst = 3'd0;
      hprot = 4'b0011;
    end
  endfunction

  function automatic void complete(ahb_request_t request, bit response, logic [31:0] data, longint edge_index);
    ticket_error[request.ticket] = response;
    ticket_data[request.ticket] = data;
    ticket_done[request.ticket] = 1'b1;
    if (!request.write && request.addr[4:0] == STATUS_ADDR[4:0] && request.size == 3'd2 && !response)
      check_status(data, edge_index);
    if (is_start(request)) start_answered(response, edge_index);
  endfunction

  function automatic void ahb_sample();
    longint edge_index;

    edge_index = hclk_edges + 1;
    if (ahb_checks) begin
      if (!data_valid && (!hreadyout || hresp))
        error($sformatf("hreadyout %b, hresp %b with no transfer in its data phase", hreadyout, hresp));
      if (!(data_valid && !data_phase.write) && hrdata != '0)
        error($sformatf("hrdata %08h outside a read data phase", hrdata));
      if (data_valid) begin
        if (!hreadyout) begin
          if (hresp) begin
            if (error_first) error("ERROR response held hreadyout low for more than one cycle");
            error_first = 1'b1;
          end else begin
            if (error_first) error("ERROR response dropped hresp before its second cycle");
            error_first = 1'b0;
            wait_cycles++;
            if (wait_cycles > AHB_WAIT_LIMIT)
              stop_fail($sformatf("watchdog: the data phase at %08h waited %0d hclk cycles", data_phase.addr, wait_cycles));
          end
        end else begin
          if (hresp && !error_first) error($sformatf("one-cycle ERROR response at %08h", data_phase.addr));
          if (!hresp && error_first) error($sformatf("ERROR response at %08h ended with OKAY", data_phase.addr));
          complete(data_phase, hresp, hrdata, data_edge);
          data_valid = 1'b0;
        end
      end
    end

    if (!hresetn) begin
      if (data_valid) begin
        ticket_aborted[data_phase.ticket] = 1'b1;
        ticket_done[data_phase.ticket] = 1'b1;
      end
      if (address_valid) begin
        ticket_aborted[address_phase.ticket] = 1'b1;
        ticket_done[address_phase.ticket] = 1'b1;
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      address_held = 1'b0;
      error_first = 1'b0;
      ahb_checks = 1'b1;
    end else if (hreadyout) begin
      if (address_valid) begin
        if (address_phase.sel) begin
          data_phase = address_phase;
          data_valid = 1'b1;
          data_edge = edge_index;
          error_first = 1'b0;
          wait_cycles = 0;
          if (is_start(address_phase)) start_issued();
        end else ticket_done[address_phase.ticket] = 1'b1;
      end
      address_valid = 1'b0;
      address_held = 1'b0;
    end else address_held = address_valid;
  endfunction

  // clocks

  initial begin
    clk = 1'b0;
    wait (configured);
    forever begin
      if (!clk_running) wait (clk_running);
      clk = 1'b0;
      next_clk_rise = $realtime + period_ns / 2.0;
      clk_drive();
      #(period_ns / 2.0 - SAMPLE_MARGIN);
      clk_sample();
      #(SAMPLE_MARGIN);
      clk = 1'b1;
      clk_edges++;
      #(period_ns / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    wait (configured);
    forever begin
      hclk = 1'b0;
      next_hclk_rise = $realtime + HCLK_PERIOD / 2.0;
      ahb_drive();
      #(HCLK_PERIOD / 2.0 - SAMPLE_MARGIN);
      ahb_sample();
      #(SAMPLE_MARGIN);
      hclk = 1'b1;
      hclk_edges++;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // status poller, one read every hclk cycle
  initial begin
    int ticket;

    wait (configured);
    forever begin
      @(posedge hclk);
      if (polling && ahb_queue.size() == 0) issue(make_request(STATUS_ADDR, 1'b0, '0), ticket);
    end
  end

  // bus transfers in steps

  function automatic void add_step(ahb_request_t request, bit expect_error, bit check_data, logic [31:0] expected,
                                   logic [31:0] mask, string what);
    ahb_step_t step;

    step.request = request;
    step.expect_error = expect_error;
    step.check_data = check_data;
    step.expected = expected;
    step.mask = mask;
    step.what = what;
    batch.push_back(step);
  endfunction

  function automatic void read_step(logic [31:0] addr, logic [31:0] expected, string what);
    add_step(make_request(addr, 1'b0, '0), 1'b0, 1'b1, expected, '1, what);
  endfunction

  function automatic void masked_read_step(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    add_step(make_request(addr, 1'b0, '0), 1'b0, 1'b1, expected, mask, what);
  endfunction

  function automatic void write_step(logic [31:0] addr, logic [31:0] data, bit expect_error, string what);
    add_step(make_request(addr, 1'b1, data), expect_error, 1'b0, '0, '0, what);
  endfunction

  function automatic void refused_step(logic [31:0] addr, bit write, logic [2:0] size, string what);
    add_step(make_request(addr, write, 32'h5a5a5a5a, size), 1'b1, 1'b0, '0, '0, what);
  endfunction

  // issues the steps back to back and checks every response
  task automatic run_batch(string what, bit release_fabric_reset = 1'b0);
    int tickets[$];
    int ticket;

    @(posedge hclk);
    #0.1;
    foreach (batch[i]) begin
      issue(batch[i].request, ticket);
      tickets.push_back(ticket);
    end
    if (release_fabric_reset) hresetn_next = 1'b1;
    foreach (tickets[i]) while (!ticket_done[tickets[i]]) @(posedge hclk);
    foreach (batch[i]) begin
      ticket = tickets[i];
      if (ticket_aborted[ticket]) error($sformatf("%s, %s: the transfer was lost to a fabric reset", what, batch[i].what));
      else if (batch[i].request.sel && ticket_error[ticket] != batch[i].expect_error)
        error($sformatf("%s, %s: %s response, %s expected", what, batch[i].what, ticket_error[ticket] ? "ERROR" : "OKAY",
                        batch[i].expect_error ? "ERROR" : "OKAY"));
      else if (batch[i].check_data && !ticket_error[ticket]
               && (ticket_data[ticket] & batch[i].mask) != (batch[i].expected & batch[i].mask))
        error($sformatf("%s, %s: read %08h, expected %08h under mask %08h", what, batch[i].what, ticket_data[ticket],
                        batch[i].expected, batch[i].mask));
    end
    batch.delete();
  endtask

  task automatic read_status(output logic [31:0] value, output bit response);
    int ticket;

    issue(make_request(STATUS_ADDR, 1'b0, '0), ticket);
    while (!ticket_done[ticket]) @(posedge hclk);
    value = ticket_data[ticket];
    response = ticket_error[ticket] || ticket_aborted[ticket];
  endtask

  task automatic wait_bus_idle();
    while (ahb_queue.size() > 0 || address_valid || data_valid) @(posedge hclk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    bit response;

    for (int i = 0; i < 40; i++) begin
      read_status(value, response);
      if (response) error("STATUS read got ERROR");
      else if (!value[2]) return;
    end
    stop_fail("CORE_IN_RESET did not clear after rst_n rose");
  endtask

  task automatic set_rst_n(bit value, int align);
    if (align == AFTER_HCLK_FALL) begin
      @(negedge hclk);
      #0.2;
    end else if (align == AFTER_CLK && clk_running) begin
      @(posedge clk);
      #0.3;
    end
    // never on an edge of either clock, so that the edge counts stay exact
    if (clk_running && next_clk_rise - $realtime < 0.03 && next_clk_rise >= $realtime) #0.08;
    if (align != AFTER_HCLK_FALL && next_hclk_rise - $realtime < 0.03 && next_hclk_rise >= $realtime) #0.08;
    rst_n = value;
    if (!value) begin
      rst_low = 1'b1;
      rst_fall_clk = clk_edges;
      rst_fall_hclk = hclk_edges;
      reset_violation_reported = 1'b0;
      status_clear_edge = clk_running ? hclk_edges + 11 : NEVER;
      if (clk_running) job_phase = PHASE_RESET;
    end else begin
      rst_low = 1'b0;
      rst_rise_clk = clk_edges;
      rst_rise_hclk = hclk_edges;
    end
  endtask

  task automatic fabric_reset_assert();
    wait_bus_idle();
    @(posedge hclk);
    #0.1;
    hresetn_next = 1'b0;
    if (job_phase == PHASE_IDLE && done_expected) done_either = 1'b1;
  endtask

  task automatic power_up();
    repeat (6) @(posedge hclk);
    hresetn_next = 1'b1;
    repeat (2) @(posedge clk);
    set_rst_n(1'b1, AFTER_CLK);
    wait_core_ready();
  endtask

  // job steps

  task automatic configure(int slot);
    write_step(SCALE_ADDR, slot_scale[slot], 1'b0, "SCALE write");
    write_step(QBLOCKS_ADDR, slot_qblocks[slot], 1'b0, "QBLOCKS write");
    write_step(CHUNKS_ADDR, slot_chunks[slot], 1'b0, "CHUNKS write");
    read_step(SCALE_ADDR, slot_scale[slot], "SCALE read");
    read_step(QBLOCKS_ADDR, slot_qblocks[slot], "QBLOCKS read");
    read_step(CHUNKS_ADDR, slot_chunks[slot], "CHUNKS read");
    run_batch($sformatf("configuration of case %s", slot_case[slot]));
  endtask

  task automatic start_job();
    write_step(CTRL_ADDR, 32'h1, 1'b0, "START");
    read_step(STATUS_ADDR, BUSY, "STATUS in the transfer after START");
    run_batch($sformatf("start of case %s", slot_case[up_slot]));
  endtask

  task automatic finish_job();
    logic [31:0] value;
    bit response;
    int reads;

    while (down_live && down_index < down_count) @(posedge clk);
    if (!down_live) stop_fail($sformatf("the job of case %s ended before its output", slot_case[down_slot]));
    reads = 0;
    value = BUSY;
    while (value[0] && reads < 200) begin
      read_status(value, response);
      reads++;
    end
    if (value[1:0] != 2'b10)
      error($sformatf("STATUS %08h after the job of case %s, DONE = 1 and BUSY = 0 expected", value, slot_case[down_slot]));
    if (up_index != up_count)
      error($sformatf("the job of case %s ended after %0d of its %0d input beats", slot_case[up_slot], up_index, up_count));
    up_live = 1'b0;
    down_live = 1'b0;
    $display("%t %s: case %s done, %0d input and %0d output beats", $realtime, run_name, slot_case[down_slot], up_index,
             down_index);
  endtask

  task automatic run_job(int slot);
    configure(slot);
    arm_job(slot);
    start_job();
    finish_job();
  endtask

  // runs

  task automatic test_smoke();
    load_case(0, "smoke");
    power_up();
    run_job(0);
  endtask

  task automatic test_workload();
    longint longest;
    longint mean;
    int blocks;

    load_case(0, "workload");
    power_up();
    run_job(0);
    blocks = row_ends.size();
    if (blocks != int'(slot_qblocks[0] * slot_chunks[0]) || blocks < 2) begin
      error($sformatf("%0d row loads seen, %0d expected", blocks, slot_qblocks[0] * slot_chunks[0]));
      return;
    end
    longest = 0;
    for (int i = 1; i < blocks; i++) if (row_ends[i] - row_ends[i-1] > longest) longest = row_ends[i] - row_ends[i-1];
    mean = (row_ends[blocks-1] - row_ends[0] + (blocks - 1) / 2) / (blocks - 1);
    for (int i = 0; i < blocks; i++)
      $display("%t %s: block %0d row load ends at clk edge %0d", $realtime, run_name, i, row_ends[i]);
    $display("FIGURE block_cycles %0d", mean);
    $display("FIGURE block_cycles_max %0d", longest);
    if (mean > BLOCK_CYCLES_GOAL)
      error($sformatf("consecutive row loads are %0d cycles apart on average, more than %0d", mean, BLOCK_CYCLES_GOAL));
  endtask

  task automatic test_random(string name, int mode);
    in_mode = mode;
    out_mode = mode;
    load_case(0, name);
    power_up();
    run_job(0);
  endtask

  task automatic test_backpressure();
    int per_chunk;
    int dq_beats;

    load_case(0, "chunks");
    load_case(1, "workload");
    per_chunk = slot_out_beats[0] / int'(slot_chunks[0]);
    dq_beats = int'(64 * slot_qblocks[0]);
    for (int c = 0; c < int'(slot_chunks[0]); c++) begin
      for (int b = 0; b < int'(slot_qblocks[0]); b++) begin
        hold_beat.push_back(c * per_chunk + 64 * b);
        hold_length.push_back(300);
      end
      // the drain stopped at its start spans the chunk end
      if (c == 0) begin
        hold_beat.push_back(c * per_chunk + dq_beats);
        hold_length.push_back(1200);
      end
      // the next block's staging must wait for the partials that the tree has not read
      if (c == 1) begin
        hold_beat.push_back(c * per_chunk + dq_beats + 28 * 16);
        hold_length.push_back(2000);
      end
    end
    power_up();
    run_job(0);

    // a hold this short ends before the next block's fourth key needs the dq slot, so no
    // block may fall behind the throughput goal
    for (int b = 0; b < int'(slot_qblocks[1]); b++) begin
      hold_beat.push_back(64 * b);
      hold_length.push_back(SHORT_HOLD);
    end
    run_job(1);
    if (row_ends.size() != int'(slot_qblocks[1] * slot_chunks[1]))
      error($sformatf("%0d row loads seen, %0d expected", row_ends.size(), slot_qblocks[1] * slot_chunks[1]));
    for (int i = 1; i < row_ends.size(); i++)
      if (row_ends[i] - row_ends[i-1] > BLOCK_CYCLES_GOAL)
        error($sformatf("row loads of blocks %0d and %0d are %0d cycles apart after %0d-cycle out_ready holds, more than %0d",
                        i - 1, i, row_ends[i] - row_ends[i-1], SHORT_HOLD, BLOCK_CYCLES_GOAL));
    if (hold_next != hold_beat.size()) error($sformatf("only %0d of %0d out_ready holds were applied", hold_next, hold_beat.size()));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit response;
    int ticket;

    load_case(0, "stalls");
    load_case(1, "reset_tail");
    in_mode = HEAVY;
    out_mode = HEAVY;
    power_up();
    configure(0);
    arm_job(0);
    start_job();

    overlap_armed = 1'b1;
    wait (overlap_seen);
    overlap_armed = 1'b0;
    $display("%t %s: core reset at input beat %0d and output beat %0d", $realtime, run_name, up_index, down_index);
    polling = 1'b1;
    next_slot = 1;
    set_rst_n(1'b0, AFTER_CLK);
    in_mode = STEADY;
    out_mode = STEADY;
    reset_status_reads = 0;
    repeat (30) @(posedge clk);
    polling = 1'b0;
    wait_bus_idle();
    if (reset_status_reads == 0) error("STATUS never showed CORE_IN_RESET during the core reset");

    // STATUS read in the first hclk cycle after the release, with in_valid already high
    @(posedge hclk);
    #0.1;
    issue(make_request(STATUS_ADDR, 1'b0, '0), ticket);
    set_rst_n(1'b1, AFTER_HCLK_FALL);
    while (!ticket_done[ticket]) @(posedge hclk);
    if (ticket_error[ticket] || !ticket_data[ticket][2])
      error($sformatf("STATUS %08h in the first hclk cycle after rst_n rose, CORE_IN_RESET expected", ticket_data[ticket]));
    wait_core_ready();
    read_status(value, response);
    if (value != 0) error($sformatf("STATUS %08h after the core reset, 0 expected", value));

    read_step(SCALE_ADDR, slot_scale[0], "SCALE kept");
    read_step(QBLOCKS_ADDR, slot_qblocks[0], "QBLOCKS kept");
    read_step(CHUNKS_ADDR, slot_chunks[0], "CHUNKS kept");
    read_step(ID_ADDR, ENGINE_ID, "ID");
    run_batch("registers after the core reset");

    if (up_slot != 1 || up_index != 0) error("the upstream did not restart with the next job");
    configure(1);
    arm_job(1);
    start_job();
    finish_job();
  endtask

  task automatic test_fabric_reset();
    load_case(0, "smoke");
    power_up();
    configure(0);
    arm_job(0);
    start_job();

    wait (up_index >= 100);
    polling = 1'b1;
    repeat (5) @(posedge hclk);
    polling = 1'b0;
    // the reset lands while a poll read is in flight
    @(posedge hclk);
    #0.1;
    ahb_queue.delete();
    hresetn_next = 1'b0;
    repeat (4) @(posedge hclk);

    // the running job keeps the flag set, so the configuration write is refused
    write_step(SCALE_ADDR, 32'h40490fdb, 1'b1, "SCALE write in the first cycle after hresetn rose");
    read_step(SCALE_ADDR, SCALE_RESET, "SCALE");
    write_step(CTRL_ADDR, 32'h1, 1'b1, "START while the job runs");
    read_step(STATUS_ADDR, BUSY, "STATUS");
    read_step(ID_ADDR, ENGINE_ID, "ID");
    read_step(CTRL_ADDR, 32'h0, "CTRL");
    read_step(QBLOCKS_ADDR, 32'h1, "QBLOCKS");
    read_step(CHUNKS_ADDR, 32'h1, "CHUNKS");
    run_batch("after a fabric reset during the job", 1'b1);
    finish_job();

    write_step(SCALE_ADDR, 32'h40000000, 1'b0, "SCALE write");
    write_step(QBLOCKS_ADDR, 32'h5, 1'b0, "QBLOCKS write");
    write_step(CHUNKS_ADDR, 32'h7, 1'b0, "CHUNKS write");
    run_batch("registers before an idle fabric reset");
    fabric_reset_assert();
    repeat (3) @(posedge hclk);
    write_step(SCALE_ADDR, 32'h40400000, 1'b0, "SCALE write in the first cycle after hresetn rose");
    read_step(SCALE_ADDR, 32'h40400000, "SCALE");
    read_step(QBLOCKS_ADDR, 32'h1, "QBLOCKS");
    read_step(CHUNKS_ADDR, 32'h1, "CHUNKS");
    read_step(ID_ADDR, ENGINE_ID, "ID");
    read_step(CTRL_ADDR, 32'h0, "CTRL");
    masked_read_step(STATUS_ADDR, 32'h0, BUSY | CORE_IN_RESET, "STATUS");
    run_batch("after an idle fabric reset", 1'b1);
  endtask

  task automatic test_ahb();
    ahb_request_t request;
    logic [31:0] value;
    bit response;

    load_case(0, "smoke");
    power_up();

    // reset values, and haddr[31:5] not decoded
    read_step(ID_ADDR, ENGINE_ID, "ID");
    read_step(CTRL_ADDR, 32'h0, "CTRL");
    read_step(STATUS_ADDR, 32'h0, "STATUS");
    read_step(SCALE_ADDR, SCALE_RESET, "SCALE");
    read_step(QBLOCKS_ADDR, 32'h1, "QBLOCKS");
    read_step(CHUNKS_ADDR, 32'h1, "CHUNKS");
    read_step(32'hffffffe0 | ID_ADDR, ENGINE_ID, "ID at a high alias");
    read_step(32'h5a5a5a40 | SCALE_ADDR, SCALE_RESET, "SCALE at a high alias");
    request = make_request(QBLOCKS_ADDR, 1'b0, '0);
    request.burst = 3'b011;
    request.prot = 4'b1111;
    add_step(request, 1'b0, 1'b1, 32'h1, '1, "QBLOCKS read as an INCR4 beat");
    run_batch("reset values");

    // unmapped offsets and read-only registers
    refused_step(32'h18, 1'b0, 3'd2, "read of 0x18");
    refused_step(32'h1c, 1'b0, 3'd2, "read of 0x1c");
    refused_step(32'h18, 1'b1, 3'd2, "write of 0x18");
    refused_step(32'hffffff1c, 1'b1, 3'd2, "write of 0x1c at a high alias");
    refused_step(ID_ADDR, 1'b1, 3'd2, "write of ID");
    refused_step(STATUS_ADDR, 1'b1, 3'd2, "write of STATUS");
    read_step(ID_ADDR, ENGINE_ID, "ID after the refused write");
    read_step(STATUS_ADDR, 32'h0, "STATUS after the refused write");
    run_batch("refused offsets");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      refused_step(SCALE_ADDR, 1'b1, 3'(size), $sformatf("SCALE write of size %0d", size));
      refused_step(SCALE_ADDR, 1'b0, 3'(size), $sformatf("SCALE read of size %0d", size));
      refused_step(ID_ADDR, 1'b0, 3'(size), $sformatf("ID read of size %0d", size));
    end
    add_step(make_request(CTRL_ADDR, 1'b1, 32'h1, 3'd1), 1'b1, 1'b0, '0, '0, "START of size 1");
    add_step(make_request(CTRL_ADDR, 1'b1, 32'h1, 3'd0), 1'b1, 1'b0, '0, '0, "START of size 0");
    read_step(SCALE_ADDR, SCALE_RESET, "SCALE after the refused writes");
    read_step(STATUS_ADDR, 32'h0, "STATUS after the refused STARTs");
    run_batch("refused sizes");

    // read and write, unused bits
    write_step(SCALE_ADDR, 32'hc0a00001, 1'b0, "SCALE write");
    read_step(SCALE_ADDR, 32'hc0a00001, "SCALE read right after its write");
    write_step(QBLOCKS_ADDR, 32'hffff0003, 1'b0, "QBLOCKS write");
    read_step(QBLOCKS_ADDR, 32'h3, "QBLOCKS read right after its write");
    write_step(CHUNKS_ADDR, 32'h80010002, 1'b0, "CHUNKS write");
    read_step(CHUNKS_ADDR, 32'h2, "CHUNKS read right after its write");
    read_step(SCALE_ADDR, 32'hc0a00001, "SCALE");
    read_step(QBLOCKS_ADDR, 32'h3, "QBLOCKS");
    write_step(CTRL_ADDR, 32'hfffffffe, 1'b0, "CTRL write with bit 0 clear");
    read_step(CTRL_ADDR, 32'h0, "CTRL");
    read_step(STATUS_ADDR, 32'h0, "STATUS after the CTRL write");
    request = make_request(SCALE_ADDR, 1'b1, 32'h12345678);
    request.sel = 1'b0;
    add_step(request, 1'b0, 1'b0, '0, '0, "SCALE write to another slave");
    read_step(SCALE_ADDR, 32'hc0a00001, "SCALE after the write to another slave");
    run_batch("register access");

    // START with a count at zero
    write_step(QBLOCKS_ADDR, 32'h0, 1'b0, "QBLOCKS = 0");
    write_step(CTRL_ADDR, 32'h1, 1'b1, "START with QBLOCKS = 0");
    read_step(STATUS_ADDR, 32'h0, "STATUS");
    write_step(QBLOCKS_ADDR, 32'h1, 1'b0, "QBLOCKS = 1");
    write_step(CHUNKS_ADDR, 32'h0, 1'b0, "CHUNKS = 0");
    write_step(CTRL_ADDR, 32'h1, 1'b1, "START with CHUNKS = 0");
    read_step(STATUS_ADDR, 32'h0, "STATUS");
    read_step(QBLOCKS_ADDR, 32'h1, "QBLOCKS");
    read_step(CHUNKS_ADDR, 32'h0, "CHUNKS");
    run_batch("counts at zero");

    // a full job, every other request refused while it runs
    configure(0);
    arm_job(0);
    write_step(CTRL_ADDR, 32'h1, 1'b0, "START");
    write_step(SCALE_ADDR, 32'h40000000, 1'b1, "SCALE write right after START");
    write_step(QBLOCKS_ADDR, 32'h2, 1'b1, "QBLOCKS write");
    write_step(CHUNKS_ADDR, 32'h2, 1'b1, "CHUNKS write");
    write_step(CTRL_ADDR, 32'h1, 1'b1, "second START");
    write_step(CTRL_ADDR, 32'h0, 1'b0, "CTRL write with bit 0 clear");
    read_step(STATUS_ADDR, BUSY, "STATUS");
    read_step(SCALE_ADDR, slot_scale[0], "SCALE");
    read_step(QBLOCKS_ADDR, slot_qblocks[0], "QBLOCKS");
    read_step(CHUNKS_ADDR, slot_chunks[0], "CHUNKS");
    run_batch("requests while busy");

    // poll STATUS every hclk cycle across the end of the job
    while (down_index < down_count - 4) @(posedge clk);
    transition_seen = 1'b0;
    polling = 1'b1;
    for (int i = 0; i < 2000 && !done_seen; i++) @(posedge hclk);
    if (!done_seen) stop_fail("DONE never rose in the STATUS polls at the end of the job");
    repeat (8) @(posedge hclk);
    polling = 1'b0;
    wait_bus_idle();
    if (!transition_seen) error("the STATUS polls never saw BUSY fall and DONE rise in consecutive reads");
    finish_job();

    // START followed back to back by each request, the job then ended by a core reset
    for (int which = 0; which < 4; which++) begin
      arm_job(0);
      if (which == 0) read_step(STATUS_ADDR, DONE, "STATUS right before START");
      write_step(CTRL_ADDR, 32'h1, 1'b0, "START");
      case (which)
        0: read_step(STATUS_ADDR, BUSY, "STATUS right after START");
        1: write_step(QBLOCKS_ADDR, 32'h4, 1'b1, "QBLOCKS write right after START");
        2: write_step(CHUNKS_ADDR, 32'h4, 1'b1, "CHUNKS write right after START");
        default: write_step(CTRL_ADDR, 32'h1, 1'b1, "START right after START");
      endcase
      read_step(SCALE_ADDR, slot_scale[0], "SCALE");
      read_step(QBLOCKS_ADDR, slot_qblocks[0], "QBLOCKS");
      read_step(CHUNKS_ADDR, slot_chunks[0], "CHUNKS");
      run_batch("back to back after START");
      set_rst_n(1'b0, AFTER_CLK);
      repeat (30) @(posedge clk);
      set_rst_n(1'b1, AFTER_CLK);
      wait_core_ready();
      read_status(value, response);
      if (value != 0) error($sformatf("STATUS %08h after the core reset, 0 expected", value));
    end

    configure(0);
    arm_job(0);
    start_job();
    finish_job();
  endtask

  task automatic test_core_stopped();
    logic [31:0] value;
    bit response;
    int ticket;
    int accepted;
    int refused;

    load_case(0, "smoke");

    // clk stopped, rst_n low
    repeat (6) @(posedge hclk);
    hresetn_next = 1'b1;
    repeat (2) @(posedge hclk);
    masked_read_step(STATUS_ADDR, CORE_IN_RESET, CORE_IN_RESET, "STATUS");
    write_step(CTRL_ADDR, 32'h1, 1'b1, "START");
    masked_read_step(STATUS_ADDR, CORE_IN_RESET, CORE_IN_RESET, "STATUS after the START");
    run_batch("with clk stopped and rst_n low");

    clk_running = 1'b1;
    job_phase = PHASE_RESET;
    status_clear_edge = hclk_edges + 11;
    repeat (12) @(posedge clk);
    set_rst_n(1'b1, AFTER_CLK);
    wait_core_ready();

    // START issued as rst_n falls, at several offsets
    accepted = 0;
    refused = 0;
    for (int k = 0; k < 10; k++) begin
      arm_job(0);
      @(posedge hclk);
      #0.1;
      issue(make_request(CTRL_ADDR, 1'b1, 32'h1), ticket);
      @(negedge hclk);
      #(0.3 + 1.0 * k);
      set_rst_n(1'b0, AT_ONCE);
      while (!ticket_done[ticket]) @(posedge hclk);
      if (ticket_error[ticket]) refused++;
      else accepted++;
      repeat (30) @(posedge clk);
      masked_read_step(STATUS_ADDR, CORE_IN_RESET, '1, "STATUS during the core reset");
      run_batch($sformatf("START %0.1f ns before rst_n fell", 0.3 + 1.0 * k));
      set_rst_n(1'b1, AFTER_CLK);
      wait_core_ready();
      read_status(value, response);
      if (value != 0) error($sformatf("STATUS %08h after START met the core reset, 0 expected", value));
    end
    $display("%t %s: START as rst_n fell: %0d OKAY, %0d ERROR", $realtime, run_name, accepted, refused);

    // START while the core is held in reset with clk running
    set_rst_n(1'b0, AFTER_CLK);
    repeat (8) @(posedge clk);
    write_step(CTRL_ADDR, 32'h1, 1'b1, "START");
    masked_read_step(STATUS_ADDR, CORE_IN_RESET, BUSY | CORE_IN_RESET, "STATUS");
    run_batch("with rst_n low and clk running");
    set_rst_n(1'b1, AFTER_CLK);
    wait_core_ready();

    run_job(0);
  endtask

  // main

  initial begin
    real limit_ns;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1765;
    run_name = $value$plusargs("seed=%d", seed) ? $sformatf("%s seed %0d", test_name, seed) : test_name;
    void'($urandom(seed));

    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 8; i++) cfg_mem[i] = '0;
    for (int i = 0; i < 2; i++) begin
      slot_case[i] = "";
      slot_scale[i] = '0;
      slot_qblocks[i] = 32'h1;
      slot_chunks[i] = 32'h1;
      slot_in_beats[i] = 0;
      slot_out_beats[i] = 0;
    end
    address_phase = make_request('0, 1'b0, '0);
    data_phase = address_phase;
    if (test_name == "core_stopped") begin
      clk_running = 1'b0;
      job_phase = PHASE_UNKNOWN;
      status_clear_edge = NEVER;
    end
    configured = 1'b1;

    case (test_name)
      "workload", "backpressure", "core_reset", "ahb", "stalls", "chunks": limit_ns = 60000.0;
      default: limit_ns = 30000.0;
    endcase
    fork
      begin
        #(limit_ns);
        stop_fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
      end
    join_none

    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "stalls": test_random("stalls", HEAVY);
      "special": test_random("special", LIGHT);
      "chunks": test_random("chunks", LIGHT);
      "precision": test_random("precision", LIGHT);
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "core_stopped": test_core_stopped();
      default: stop_fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may move after the job
    repeat (50) @(posedge clk);
    if (error_count > 0) stop_fail($sformatf("%0d errors, the first: %s", error_count, first_error));
    else if (!stopping) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
