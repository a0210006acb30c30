// =============================================================================
// tdl_apb_regs.sv : APB register file and pending set
// =============================================================================

module tdl_apb_regs (
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             test_mode,

  // APB slave
  input  logic [11:2]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // Core status, still in the clk domain
  input  logic             ack,
  input  logic             core_ready,
  input  logic             late,
  input  logic [15:0]      tick_gray,
  input  logic [15:0]      parity_flags,

  // Commit request and pending set
  output logic             req_n,
  output logic             withdrawn,
  output logic [15:0]      target,
  output logic             clear_parity,
  output logic [11:0]      pending_scale,
  output logic [3:0][10:0] pending_delay,
  output logic [3:0][7:0]  pending_fraction,
  output logic [3:0][15:0] pending_gain_i,
  output logic [3:0][15:0] pending_gain_q,
  output logic [3:0][3:0]  pending_ramp,
  output logic [3:0]       pending_enable,
  output logic [3:0]       pending_inject
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  ID_WORD     = 10'h000;
  localparam logic [9:0]  STATUS_WORD = 10'h001;
  localparam logic [9:0]  COMMIT_WORD = 10'h002;
  localparam logic [9:0]  TICK_WORD   = 10'h003;
  localparam logic [9:0]  PARITY_WORD = 10'h004;
  localparam logic [9:0]  SCALE_WORD  = 10'h005;
  localparam logic [5:0]  PATH_BLOCK  = 6'b000100;
  localparam logic [31:0] ID_CODE     = 32'h4D54444C;
  localparam logic [10:0] DELAY_LIMIT = 11'd2039;

  logic        ack_sync;
  logic        ready_sync;
  logic        late_sync;
  logic [15:0] gray_sync;
  logic [15:0] parity_sync;
  logic [15:0] tick_binary;

  logic [9:0]  word;
  logic        path_block;
  logic        sel_id;
  logic        sel_status;
  logic        sel_commit;
  logic        sel_tick;
  logic        sel_parity;
  logic        sel_scale;
  logic [3:0]  sel_delay;
  logic [3:0]  sel_gain;
  logic [3:0]  sel_control;

  logic        busy;
  logic        pending_hit;
  logic        read_only_hit;
  logic        mapped;
  logic        delay_invalid;
  logic        write_refused;
  logic        access_error;
  logic [31:0] read_data;

  logic [1:0]  refill;
  logic        capture;
  logic        write_access;
  logic        scale_write;
  logic        commit_write;
  logic [3:0]  delay_write;
  logic [3:0]  gain_write;
  logic [3:0]  control_write;
  logic        scale_clock;
  logic        commit_clock;

  // ---------------------------------------------------------------------------
  // Synchronizers from the clk domain
  // ---------------------------------------------------------------------------
  tdl_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  tdl_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  tdl_sync u_late_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (late),
    .q     (late_sync)
  );

  tdl_sync #(.WIDTH(16)) u_tick_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (tick_gray),
    .q     (gray_sync)
  );

  tdl_sync #(.WIDTH(16)) u_parity_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (parity_flags),
    .q     (parity_sync)
  );

  // Gray to binary
  for (genvar b = 0; b < 16; b++) begin : g_gray
    assign tick_binary[b] = ^gray_sync[15:b];
  end

  // ---------------------------------------------------------------------------
  // Decode and checks
  // ---------------------------------------------------------------------------
  assign word       = paddr[11:2];
  assign path_block = paddr[11:6] == PATH_BLOCK;
  assign sel_id     = word == ID_WORD;
  assign sel_status = word == STATUS_WORD;
  assign sel_commit = word == COMMIT_WORD;
  assign sel_tick   = word == TICK_WORD;
  assign sel_parity = word == PARITY_WORD;
  assign sel_scale  = word == SCALE_WORD;

  for (genvar p = 0; p < 4; p++) begin : g_select
    assign sel_delay[p]   = path_block & (paddr[5:4] == 2'(p)) & (paddr[3:2] == 2'd0);
    assign sel_gain[p]    = path_block & (paddr[5:4] == 2'(p)) & (paddr[3:2] == 2'd1);
    assign sel_control[p] = path_block & (paddr[5:4] == 2'(p)) & (paddr[3:2] == 2'd2);
  end

  assign busy          = !req_n | ack_sync;
  assign pending_hit   = sel_scale | (|sel_delay) | (|sel_gain) | (|sel_control);
  assign read_only_hit = sel_id | sel_status | sel_tick | sel_parity;
  assign mapped        = read_only_hit | pending_hit | sel_commit;
  assign delay_invalid = (|sel_delay) & (pwdata[10:0] > DELAY_LIMIT);
  assign write_refused = read_only_hit | delay_invalid | ((pending_hit | sel_commit) & busy) | (sel_commit & !ready_sync);
  assign access_error  = !mapped | (pwrite & write_refused);

  // Read data
  always_comb begin
    case (word)
      ID_WORD:     read_data = ID_CODE;
      STATUS_WORD: read_data = {29'd0, late_sync, busy, ready_sync};
      COMMIT_WORD: read_data = {busy, late_sync, 13'd0, clear_parity, target};
      TICK_WORD:   read_data = {16'd0, tick_binary};
      PARITY_WORD: read_data = {16'd0, parity_sync};
      SCALE_WORD:  read_data = {20'd0, pending_scale};
      default:     read_data = '0;
    endcase
    for (int p = 0; p < 4; p++) begin
      if (sel_delay[p]) begin
        read_data = {8'd0, pending_fraction[p], 5'd0, pending_delay[p]};
      end
      if (sel_gain[p]) begin
        read_data = {pending_gain_q[p], pending_gain_i[p]};
      end
      if (sel_control[p]) begin
        read_data = {24'd0, pending_ramp[p], 2'd0, pending_inject[p], pending_enable[p]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus response
  // ---------------------------------------------------------------------------
  // The response is registered at the end of the setup phase. A transfer whose
  // setup fell inside the reset is captured in the access cycle where pready
  // is still low. pready waits two more cycles after the reset so that the
  // status synchronizers have refilled before the first response is taken.
  assign capture      = psel & (!penable | !pready);
  assign write_access = psel & penable & pwrite & pready & !pslverr;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      refill  <= '0;
      pready  <= 1'b0;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      refill <= {refill[0], 1'b1};
      pready <= refill[1];
      if (capture) begin
        prdata  <= read_data;
        pslverr <= access_error;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit request
  // ---------------------------------------------------------------------------
  assign commit_write = write_access & sel_commit;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req_n <= 1'b1;
    end else if (!ready_sync | ack_sync) begin
      req_n <= 1'b1;
    end else if (commit_write) begin
      req_n <= 1'b0;
    end
  end

  // Withdrawal report
  // withdrawn rises on the edge that drops the request and stays high until
  // CORE_READY is seen again, so no request is raised while it is high. It is
  // set in reset, when the request is idle as well.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      withdrawn <= 1'b1;
    end else begin
      withdrawn <= !ready_sync;
    end
  end

  tdl_clock_gate u_commit_gate (
    .clk       (pclk),
    .enable    (commit_write),
    .test_mode (test_mode),
    .gated_clk (commit_clock)
  );

  // The stored target has no reset, like the pending set: the core may still
  // compare it for a few clk cycles after presetn asserts.
  always_ff @(posedge commit_clock) begin
    target       <= pwdata[15:0];
    clear_parity <= pwdata[16];
  end

  // ---------------------------------------------------------------------------
  // Pending set
  // ---------------------------------------------------------------------------
  // The pending set has no reset, because a request in flight may still be
  // sampling it when presetn asserts.
  assign scale_write = write_access & sel_scale;

  tdl_clock_gate u_scale_gate (
    .clk       (pclk),
    .enable    (scale_write),
    .test_mode (test_mode),
    .gated_clk (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    pending_scale <= pwdata[11:0];
  end

  for (genvar p = 0; p < 4; p++) begin : g_bank
    logic        delay_clock;
    logic        gain_clock;
    logic        control_clock;
    logic [10:0] delay;
    logic [7:0]  fraction;
    logic [15:0] gain_i;
    logic [15:0] gain_q;
    logic [3:0]  ramp;
    logic        enable;
    logic        inject;

    assign delay_write[p]   = write_access & sel_delay[p];
    assign gain_write[p]    = write_access & sel_gain[p];
    assign control_write[p] = write_access & sel_control[p];

    tdl_clock_gate u_delay_gate (
      .clk       (pclk),
      .enable    (delay_write[p]),
      .test_mode (test_mode),
      .gated_clk (delay_clock)
    );

    tdl_clock_gate u_gain_gate (
      .clk       (pclk),
      .enable    (gain_write[p]),
      .test_mode (test_mode),
      .gated_clk (gain_clock)
    );

    tdl_clock_gate u_control_gate (
      .clk       (pclk),
      .enable    (control_write[p]),
      .test_mode (test_mode),
      .gated_clk (control_clock)
    );

    always_ff @(posedge delay_clock) begin
      delay    <= pwdata[10:0];
      fraction <= pwdata[23:16];
    end

    always_ff @(posedge gain_clock) begin
      gain_i <= pwdata[15:0];
      gain_q <= pwdata[31:16];
    end

    always_ff @(posedge control_clock) begin
      enable <= pwdata[0];
      inject <= pwdata[1];
      ramp   <= pwdata[7:4];
    end

    assign pending_delay[p]    = delay;
    assign pending_fraction[p] = fraction;
    assign pending_gain_i[p]   = gain_i;
    assign pending_gain_q[p]   = gain_q;
    assign pending_ramp[p]     = ramp;
    assign pending_enable[p]   = enable;
    assign pending_inject[p]   = inject;
  end

endmodule
