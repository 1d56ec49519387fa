// APB3 registers and the register side of the snapshot handshake. Out of
// reset every transfer has one wait state: we act at the first access-phase
// edge and raise pready from a flop for the next cycle, so a transfer whose
// setup fell in reset still completes. When the synchronized request rises
// we copy the configuration and pending bits into held registers, clear the
// pending bits, count a frame end if the core flagged one, and answer.
module ofe_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        presetn_early,
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // Address bits 1:0 and data bits above 3 are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Snapshot handshake, core side
  input  logic        snapshot_request,
  input  logic        snapshot_frame_done,
  output logic        snapshot_answer,
  output logic        snapshot_enable,
  output logic        snapshot_continuous,
  output logic        snapshot_start,
  output logic        snapshot_prior_clear,
  output logic [3:0]  snapshot_lambda,

  // Levels from the core, synchronized
  input  logic        core_busy,
  input  logic        core_active
);

  localparam logic [31:0] ID_VALUE = 32'h4F46_4531;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_PENALTY = 10'h005;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h006;

  logic        ctrl_enable;
  logic        ctrl_continuous;
  logic        start_pending;
  logic        prior_clear_pending;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [3:0]  lambda;
  logic [31:0] frame_count;
  logic        frame_done_taken;
  logic        snapshot_taken;
  logic        core_active_seen;

  logic [9:0]  word;
  logic        access;
  logic        write;
  logic        read;
  logic        mapped;
  logic        take;
  logic        frame_end;
  logic        core_reset_event;
  logic        status_busy;
  logic        status_core_reset;
  logic [31:0] read_value;

  // Access phase
  assign word = paddr[11:2];
  assign access = psel & penable & ~pready;
  assign write = access & pwrite;
  assign read = access & ~pwrite;
  assign mapped = (word <= ADDR_FRAME_COUNT);

  // Snapshot events
  assign take = snapshot_request & ~snapshot_answer;
  assign frame_end = snapshot_taken & frame_done_taken;
  assign core_reset_event = core_active_seen & ~core_active;

  // Status
  assign status_busy = start_pending | (snapshot_start & snapshot_answer) | core_busy;
  assign status_core_reset = ~core_active;

  // Transfer completion
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= presetn_early & access;
      pslverr <= presetn_early & access & ~mapped;
    end
  end

  // Control and configuration
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_enable <= 1'b0;
      ctrl_continuous <= 1'b0;
      irq_enable <= '0;
      lambda <= '0;
    end else if (write) begin
      if (word == ADDR_CTRL) begin
        ctrl_enable <= pwdata[0];
        ctrl_continuous <= pwdata[1];
      end
      if (word == ADDR_IRQ_ENABLE) irq_enable <= pwdata[1:0];
      if (word == ADDR_PENALTY) lambda <= pwdata[3:0];
    end
  end

  // Pending bits
  // A set by a write wins over the clear by a snapshot in the same cycle.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      start_pending <= 1'b0;
      prior_clear_pending <= 1'b0;
    end else begin
      if (write && word == ADDR_CTRL && pwdata[2]) begin
        start_pending <= 1'b1;
      end else if (take) begin
        start_pending <= 1'b0;
      end
      if (write && word == ADDR_CTRL && pwdata[3]) begin
        prior_clear_pending <= 1'b1;
      end else if (take) begin
        prior_clear_pending <= 1'b0;
      end
    end
  end

  // Snapshot answer
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_answer <= 1'b0;
      snapshot_taken <= 1'b0;
    end else begin
      snapshot_taken <= take;
      if (!presetn_early) begin
        snapshot_answer <= 1'b0;
      end else if (take) begin
        snapshot_answer <= 1'b1;
      end else if (!snapshot_request) begin
        snapshot_answer <= 1'b0;
      end
    end
  end

  // Held snapshot
  // These have no reset: after a reset of this side alone the core may still
  // be taking them, and they load only on a new request.
  always_ff @(posedge pclk) begin
    if (take) begin
      snapshot_enable <= ctrl_enable;
      snapshot_continuous <= ctrl_continuous;
      snapshot_start <= start_pending;
      snapshot_prior_clear <= prior_clear_pending;
      snapshot_lambda <= lambda;
    end
  end

  // Frame-done flag from the core, steady while the request is high
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      frame_done_taken <= 1'b0;
    end else if (take) begin
      frame_done_taken <= snapshot_frame_done;
    end
  end

  // Frame count
  logic frame_count_clk;

  // The gate also opens in reset, so the count is cleared even when the
  // reset level is already low at power-up and no reset edge comes.
  ofe_clock_gate u_frame_count_gate (
    .clk       (pclk),
    .enable    (frame_end | ~presetn_early),
    .scan_en   (scan_en),
    .gated_clk (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge presetn) begin
    if (!presetn) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Core reset watch
  // Cleared by our own reset, so a core reset that began meanwhile sets no
  // IRQ_STATUS bit.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_active_seen <= 1'b0;
    end else begin
      core_active_seen <= core_active;
    end
  end

  // Interrupt status, set wins over clear
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set = {core_reset_event, frame_end};
  assign irq_clear = (write && word == ADDR_IRQ_STATUS) ? pwdata[1:0] : 2'b00;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= presetn_early & (|(irq_status & irq_enable));
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {28'd0, prior_clear_pending, start_pending, ctrl_continuous, ctrl_enable};
      ADDR_STATUS: read_value = {29'd0, start_pending, status_core_reset, status_busy};
      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      ADDR_PENALTY: read_value = {28'd0, lambda};
      ADDR_FRAME_COUNT: read_value = frame_count;
      default: read_value = '0;
    endcase
  end

  logic prdata_clk;

  // The gate also opens as the domain enters reset, for the clear below.
  ofe_clock_gate u_prdata_gate (
    .clk       (pclk),
    .enable    (read | ~presetn_early),
    .scan_en   (scan_en),
    .gated_clk (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge presetn) begin
    if (!presetn) begin
      prdata <= '0;
    end else begin
      prdata <= presetn_early ? read_value : '0;
    end
  end

endmodule
