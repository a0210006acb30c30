// =============================================================================
// tdl_commit.sv : tick count, commit handshake and active set
// =============================================================================

module tdl_commit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tick,

  // Request and held data from the APB side
  input  logic             req_n,
  input  logic             withdrawn,
  input  logic [15:0]      target,
  input  logic             clear_parity,
  input  logic [11:0]      pending_scale,
  input  logic [3:0][10:0] pending_delay,
  input  logic [3:0][7:0]  pending_fraction,
  input  logic [3:0][15:0] pending_gain_i,
  input  logic [3:0][15:0] pending_gain_q,
  input  logic [3:0][3:0]  pending_ramp,
  input  logic [3:0]       pending_enable,
  input  logic [3:0]       pending_inject,

  // Status towards the APB side
  output logic             ack,
  output logic             core_ready,
  output logic             late,
  output logic [15:0]      tick_gray,
  input  logic [15:0]      err_parity,
  output logic [15:0]      parity_flags,

  // Active set
  output logic             cfg_apply,
  output logic [11:0]      active_scale,
  output logic [3:0][10:0] cfg_delay,
  output logic [3:0][7:0]  cfg_fraction,
  output logic [3:0][15:0] cfg_gain_i,
  output logic [3:0][15:0] cfg_gain_q,
  output logic [3:0][3:0]  cfg_ramp,
  output logic [3:0]       cfg_enable,
  output logic [3:0]       cfg_inject
);

  logic               req_n_sync;
  logic               withdrawn_sync;
  logic               armed;
  logic               due;
  logic               load;
  logic [15:0]        tick_count;
  logic [15:0]        next_number;
  logic [15:0]        number_after;
  logic signed [15:0] next_distance;
  logic signed [15:0] after_distance;
  logic               next_reached;
  logic               after_reached;

  // Request synchronizer
  // The request crosses active low, so the reset value of the synchronizer
  // reads as a request still raised. Nothing is armed until a real idle
  // level has come through, and a commit withdrawn across a core reset is
  // never taken for a new one.
  tdl_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_n),
    .q     (req_n_sync)
  );

  // Withdrawal synchronizer
  // The core arms only once the APB side reports that it has seen CORE_READY
  // low and dropped the request. After a short reset a COMMIT write is still
  // accepted until CORE_READY has crossed, and an idle request alone would
  // let the core arm ahead of that write.
  tdl_sync u_withdrawn_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (withdrawn),
    .q     (withdrawn_sync)
  );

  // Target comparison
  // Both outcomes are prepared from registers, so the tick port only selects
  // between them.
  assign next_number    = tick_count + 16'd1;
  assign number_after   = tick_count + 16'd2;
  assign next_distance  = next_number - target;
  assign after_distance = number_after - target;
  assign next_reached   = next_distance >= 16'sd0;
  assign after_reached  = after_distance >= 16'sd0;

  assign load       = tick & due;
  assign core_ready = armed;

  // Tick count and handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count   <= '0;
      tick_gray    <= '0;
      armed        <= 1'b0;
      late         <= 1'b0;
      ack          <= 1'b0;
      due          <= 1'b0;
      cfg_apply    <= 1'b0;
      parity_flags <= '0;
    end else begin
      if (tick) begin
        tick_count <= next_number;
      end
      tick_gray    <= tick_count ^ (tick_count >> 1);
      armed        <= armed | (req_n_sync & withdrawn_sync);
      ack          <= load | (ack & !req_n_sync);
      due          <= armed & !req_n_sync & !ack & !load & (tick ? after_reached : next_reached);
      cfg_apply    <= load;
      if (load) begin
        late <= |next_distance;
      end
      // An error reported in the clearing cycle keeps its flag set.
      parity_flags <= err_parity | (parity_flags & ~{16{load & clear_parity}});
    end
  end

  // Active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_scale <= 12'h100;
      cfg_delay    <= '0;
      cfg_fraction <= '0;
      cfg_gain_i   <= {4{16'h4000}};
      cfg_gain_q   <= '0;
      cfg_ramp     <= '0;
      cfg_enable   <= '0;
      cfg_inject   <= '0;
    end else if (load) begin
      active_scale <= pending_scale;
      cfg_delay    <= pending_delay;
      cfg_fraction <= pending_fraction;
      cfg_gain_i   <= pending_gain_i;
      cfg_gain_q   <= pending_gain_q;
      cfg_ramp     <= pending_ramp;
      cfg_enable   <= pending_enable;
      cfg_inject   <= pending_inject;
    end
  end

endmodule
