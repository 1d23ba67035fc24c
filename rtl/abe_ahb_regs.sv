module abe_ahb_regs (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] haddr,
    input  logic [1:0]  htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    // bursts are taken as single transfers and protection is not checked
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    input  logic        rst_n,
    output logic [31:0] cfg_scale,
    output logic [15:0] cfg_qblocks,
    output logic [15:0] cfg_chunks,
    output logic        start_request,
    input  logic [2:0]  status_word,
    input  logic        status_toggle,
    output logic        status_seen,
    input  logic        test_enable
);

  localparam logic [2:0] OFFSET_ID = 3'd0;
  localparam logic [2:0] OFFSET_CTRL = 3'd1;
  localparam logic [2:0] OFFSET_STATUS = 3'd2;
  localparam logic [2:0] OFFSET_SCALE = 3'd3;
  localparam logic [2:0] OFFSET_QBLOCKS = 3'd4;
  localparam logic [2:0] OFFSET_CHUNKS = 3'd5;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [31:0] SCALE_RESET = 32'h3f800000;
  localparam logic [15:0] COUNT_RESET = 16'd1;

  typedef enum logic [2:0] {
    PHASE_READY,
    PHASE_CTRL,
    PHASE_START,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  logic core_in_reset;
  logic core_ack;
  logic core_done;
  logic core_busy;
  logic flag;

  logic [2:0] offset;
  logic transfer;
  logic config_offset;
  logic read_only_offset;
  logic address_error;
  logic config_write;
  logic read_phase;
  logic [2:0] read_offset;
  logic [31:0] read_value;

  logic start_error;
  logic start_accept;

  logic write_scale;
  logic write_qblocks;
  logic write_chunks;
  logic [31:0] scale;
  logic [15:0] qblocks;
  logic [15:0] chunks;
  logic scale_clk;
  logic qblocks_clk;
  logic chunks_clk;
  logic request_clk;

  // core status in hclk
  abe_status_mirror u_status_mirror (
      .hclk         (hclk),
      .rst_n        (rst_n),
      .status_word  (status_word),
      .status_toggle(status_toggle),
      .status_seen  (status_seen),
      .core_in_reset(core_in_reset),
      .core_ack     (core_ack),
      .core_done    (core_done),
      .core_busy    (core_busy)
  );

  assign flag = start_request | core_ack | core_busy;

  // address phase
  assign offset = haddr[4:2];
  assign transfer = hsel & htrans[1] & hready;
  assign config_offset = (offset == OFFSET_SCALE) | (offset == OFFSET_QBLOCKS) | (offset == OFFSET_CHUNKS);
  assign read_only_offset = (offset == OFFSET_ID) | (offset == OFFSET_STATUS);

  assign address_error = (hsize != SIZE_WORD) |
                         (offset > OFFSET_CHUNKS) |
                         (hwrite & read_only_offset) |
                         (hwrite & config_offset & flag);

  assign config_write = transfer & hwrite & config_offset & ~address_error;

  // read data
  // the register is selected in the data phase to let a read see the write just before it
  always_comb begin
    case (read_offset)
      OFFSET_ID: read_value = abe_pkg::ENGINE_ID;
      OFFSET_STATUS: read_value = {29'd0, core_in_reset, core_done & ~flag, flag};
      OFFSET_SCALE: read_value = scale;
      OFFSET_QBLOCKS: read_value = {16'd0, qblocks};
      OFFSET_CHUNKS: read_value = {16'd0, chunks};
      default: read_value = 32'd0;
    endcase
  end

  assign hrdata = read_phase ? read_value : 32'd0;

  // start checks on hwdata in the second cycle of a CTRL write
  assign start_error = flag | (qblocks == 16'd0) | (chunks == 16'd0) | core_in_reset;
  assign start_accept = hresetn & (phase == PHASE_CTRL) & hwdata[0] & ~start_error;

  // data phase
  always_comb begin
    phase_next = PHASE_READY;
    case (phase)
      PHASE_CTRL: begin
        if (hwdata[0] & start_error) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (hwdata[0]) begin
          phase_next = PHASE_START;
        end
      end
      // an acknowledgement already in the mirror wins over a core reset seen in the same cycle
      PHASE_START: begin
        if (~(core_ack & core_busy)) begin
          phase_next = phase_t'(core_in_reset ? PHASE_ERROR_FIRST : PHASE_START);
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
      end
      default: begin
        if (transfer & address_error) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (transfer & hwrite & (offset == OFFSET_CTRL)) begin
          phase_next = PHASE_CTRL;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      read_phase <= 1'b0;
      read_offset <= OFFSET_ID;
      write_scale <= 1'b0;
      write_qblocks <= 1'b0;
      write_chunks <= 1'b0;
    end else begin
      phase <= phase_next;
      hreadyout <= (phase_next == PHASE_READY) | (phase_next == PHASE_ERROR_SECOND);
      hresp <= (phase_next == PHASE_ERROR_FIRST) | (phase_next == PHASE_ERROR_SECOND);
      read_phase <= transfer & ~hwrite & ~address_error;
      read_offset <= offset;
      write_scale <= config_write & (offset == OFFSET_SCALE);
      write_qblocks <= config_write & (offset == OFFSET_QBLOCKS);
      write_chunks <= config_write & (offset == OFFSET_CHUNKS);
    end
  end

  // configuration registers
  abe_clock_gate u_scale_gate (
      .clk        (hclk),
      .enable     (write_scale | ~hresetn),
      .test_enable(test_enable),
      .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!hresetn) begin
      scale <= SCALE_RESET;
    end else begin
      scale <= hwdata;
    end
  end

  abe_clock_gate u_qblocks_gate (
      .clk        (hclk),
      .enable     (write_qblocks | ~hresetn),
      .test_enable(test_enable),
      .gated_clk  (qblocks_clk)
  );

  always_ff @(posedge qblocks_clk) begin
    if (!hresetn) begin
      qblocks <= COUNT_RESET;
    end else begin
      qblocks <= hwdata[15:0];
    end
  end

  abe_clock_gate u_chunks_gate (
      .clk        (hclk),
      .enable     (write_chunks | ~hresetn),
      .test_enable(test_enable),
      .gated_clk  (chunks_clk)
  );

  always_ff @(posedge chunks_clk) begin
    if (!hresetn) begin
      chunks <= COUNT_RESET;
    end else begin
      chunks <= hwdata[15:0];
    end
  end

  // words held for the core's copy
  // the registers are copied at the START and this copy has no reset, because a
  // fabric reset during the START wait must not change what the core copies
  abe_clock_gate u_request_gate (
      .clk        (hclk),
      .enable     (start_accept),
      .test_enable(test_enable),
      .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_scale <= scale;
    cfg_qblocks <= qblocks;
    cfg_chunks <= chunks;
  end

  // start request
  // only the core reset clears the request. if a fabric reset dropped it while the
  // core copied it, a later START could take the old acknowledgement as its own
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      start_request <= 1'b0;
    end else if (start_accept) begin
      start_request <= 1'b1;
    end else if (core_ack & core_busy) begin
      start_request <= 1'b0;
    end
  end

endmodule
