// =============================================================================
// moose_tdl.sv : Moose-TDL four-path tapped-delay convolver top
// =============================================================================

module moose_tdl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Sample stream
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        out_valid,
  output logic [95:0] out_data,

  // Timer tick
  input  logic        tick,

  // APB, byte address with the low two bits ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic                  core_rst_n;
  logic                  apb_rst_n;

  logic                  sample_valid;
  logic [95:0]           sample_data;

  logic                  req_n;
  logic                  withdrawn;
  logic                  ack;
  logic                  core_ready;
  logic                  late;
  logic [15:0]           tick_gray;
  logic [15:0]           target;
  logic                  clear_parity;
  logic [11:0]           pending_scale;
  logic [3:0][10:0]      pending_delay;
  logic [3:0][7:0]       pending_fraction;
  logic [3:0][15:0]      pending_gain_i;
  logic [3:0][15:0]      pending_gain_q;
  logic [3:0][3:0]       pending_ramp;
  logic [3:0]            pending_enable;
  logic [3:0]            pending_inject;

  logic                  cfg_apply;
  logic [11:0]           active_scale;
  logic [3:0][10:0]      cfg_delay;
  logic [3:0][7:0]       cfg_fraction;
  logic [3:0][15:0]      cfg_gain_i;
  logic [3:0][15:0]      cfg_gain_q;
  logic [3:0][3:0]       cfg_ramp;
  logic [3:0]            cfg_enable;
  logic [3:0]            cfg_inject;

  // Every path has the same latency, so the valid of path 0 stands for all four.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            path_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][127:0]     path_data;
  logic [3:0][3:0]       path_error;
  logic [3:0][3:0]       path_scan_out;
  logic [15:0]           parity_flags;

  logic                  sum_valid;
  logic [3:0][1:0][17:0] sum_data;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  tdl_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Register file and commit
  // ---------------------------------------------------------------------------
  tdl_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .test_mode        (test_mode),
    .paddr            (paddr[11:2]),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .ack              (ack),
    .core_ready       (core_ready),
    .late             (late),
    .tick_gray        (tick_gray),
    .parity_flags     (parity_flags),
    .req_n            (req_n),
    .withdrawn        (withdrawn),
    .target           (target),
    .clear_parity     (clear_parity),
    .pending_scale    (pending_scale),
    .pending_delay    (pending_delay),
    .pending_fraction (pending_fraction),
    .pending_gain_i   (pending_gain_i),
    .pending_gain_q   (pending_gain_q),
    .pending_ramp     (pending_ramp),
    .pending_enable   (pending_enable),
    .pending_inject   (pending_inject)
  );

  tdl_commit u_commit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tick             (tick),
    .req_n            (req_n),
    .withdrawn        (withdrawn),
    .target           (target),
    .clear_parity     (clear_parity),
    .pending_scale    (pending_scale),
    .pending_delay    (pending_delay),
    .pending_fraction (pending_fraction),
    .pending_gain_i   (pending_gain_i),
    .pending_gain_q   (pending_gain_q),
    .pending_ramp     (pending_ramp),
    .pending_enable   (pending_enable),
    .pending_inject   (pending_inject),
    .ack              (ack),
    .core_ready       (core_ready),
    .late             (late),
    .tick_gray        (tick_gray),
    .err_parity       (path_error),
    .parity_flags     (parity_flags),
    .cfg_apply        (cfg_apply),
    .active_scale     (active_scale),
    .cfg_delay        (cfg_delay),
    .cfg_fraction     (cfg_fraction),
    .cfg_gain_i       (cfg_gain_i),
    .cfg_gain_q       (cfg_gain_q),
    .cfg_ramp         (cfg_ramp),
    .cfg_enable       (cfg_enable),
    .cfg_inject       (cfg_inject)
  );

  // ---------------------------------------------------------------------------
  // Path partitions, west to east
  // ---------------------------------------------------------------------------
  tdl_path u_path0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (sample_valid),
    .in_data      (sample_data),
    .cfg_apply    (cfg_apply),
    .cfg_delay    (cfg_delay[0]),
    .cfg_fraction (cfg_fraction[0]),
    .cfg_gain_i   (cfg_gain_i[0]),
    .cfg_gain_q   (cfg_gain_q[0]),
    .cfg_ramp     (cfg_ramp[0]),
    .cfg_enable   (cfg_enable[0]),
    .cfg_inject   (cfg_inject[0]),
    .out_valid    (path_valid[0]),
    .out_data     (path_data[0]),
    .err_parity   (path_error[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (path_scan_out[0])
  );

  tdl_path u_path1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (sample_valid),
    .in_data      (sample_data),
    .cfg_apply    (cfg_apply),
    .cfg_delay    (cfg_delay[1]),
    .cfg_fraction (cfg_fraction[1]),
    .cfg_gain_i   (cfg_gain_i[1]),
    .cfg_gain_q   (cfg_gain_q[1]),
    .cfg_ramp     (cfg_ramp[1]),
    .cfg_enable   (cfg_enable[1]),
    .cfg_inject   (cfg_inject[1]),
    .out_valid    (path_valid[1]),
    .out_data     (path_data[1]),
    .err_parity   (path_error[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (path_scan_out[1])
  );

  tdl_path u_path2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (sample_valid),
    .in_data      (sample_data),
    .cfg_apply    (cfg_apply),
    .cfg_delay    (cfg_delay[2]),
    .cfg_fraction (cfg_fraction[2]),
    .cfg_gain_i   (cfg_gain_i[2]),
    .cfg_gain_q   (cfg_gain_q[2]),
    .cfg_ramp     (cfg_ramp[2]),
    .cfg_enable   (cfg_enable[2]),
    .cfg_inject   (cfg_inject[2]),
    .out_valid    (path_valid[2]),
    .out_data     (path_data[2]),
    .err_parity   (path_error[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (path_scan_out[2])
  );

  tdl_path u_path3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (sample_valid),
    .in_data      (sample_data),
    .cfg_apply    (cfg_apply),
    .cfg_delay    (cfg_delay[3]),
    .cfg_fraction (cfg_fraction[3]),
    .cfg_gain_i   (cfg_gain_i[3]),
    .cfg_gain_q   (cfg_gain_q[3]),
    .cfg_ramp     (cfg_ramp[3]),
    .cfg_enable   (cfg_enable[3]),
    .cfg_inject   (cfg_inject[3]),
    .out_valid    (path_valid[3]),
    .out_data     (path_data[3]),
    .err_parity   (path_error[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (path_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Combiner and output scaling
  // ---------------------------------------------------------------------------
  tdl_combiner u_combiner (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .path_valid (path_valid[0]),
    .path_data  (path_data),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data)
  );

  tdl_output_scale u_output_scale (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scale     (active_scale),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top's own chains (16 to 19) are stitched in the netlist, so their
  // outputs are tied low here.
  assign scan_out = {4'd0, path_scan_out[3], path_scan_out[2], path_scan_out[1], path_scan_out[0]};

endmodule
