// Decision-feedback reflection canceller, top level.

// Only the six-region derivative's design description sets the region count
`ifndef DFE_NUM_REGIONS
`define DFE_NUM_REGIONS 4
`endif

module dfe #(
  parameter int NUM_REGIONS = `DFE_NUM_REGIONS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        eq_valid,
  input  logic [59:0] eq_sample,
  output logic        dec_valid,
  output logic [11:0] dec_decision,
  output logic [59:0] dec_sample,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  localparam int LANES = 6;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  dfe_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n)
  );

  dfe_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .reset_n     (ring_reset_n)
  );

  // SCAN
  // The chains are stitched into the netlist, so the RTL only ties the outputs off.
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_out = '0;

  // INPUT STAGE AND IDLE CONTROLLER
  logic                   valid_e1;
  logic [59:0]            sample_e1;
  logic [31:0]            group_count_e1;
  logic [NUM_REGIONS-1:0] enable_region;
  logic                   enable_lanes;
  logic                   enable_rls;
  logic                   ring_busy;

  dfe_input #(
    .NUM_REGIONS (NUM_REGIONS)
  ) u_input (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .ring_busy      (ring_busy),
    .valid_e1       (valid_e1),
    .sample_e1      (sample_e1),
    .group_count_e1 (group_count_e1),
    .enable_region  (enable_region),
    .enable_lanes   (enable_lanes),
    .enable_rls     (enable_rls)
  );

  // RING NODE
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] read_data;
  logic        delay_error;

  dfe_ring #(
    .NUM_REGIONS (NUM_REGIONS)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .read_data      (read_data),
    .group_count_e1 (group_count_e1),
    .delay_error    (delay_error),
    .ring_busy      (ring_busy)
  );

  // REGIONS
  logic [NUM_REGIONS-1:0][LANES*17-1:0] region_sum;
  logic [NUM_REGIONS-1:0]               measure_valid;
  logic [NUM_REGIONS*17-1:0]            measure;
  logic [NUM_REGIONS-1:0]               move_valid;
  logic                                 move_later;
  logic [NUM_REGIONS-1:0][15:0]         region_read_data;
  logic [NUM_REGIONS-1:0]               region_delay_error;
  logic [11:0]                          lane_code;
  logic [17:0]                          lane_reliability;
  logic [5:0]                           lane_error_sign;
  logic [59:0]                          lane_corrected;
  logic                                 lane_valid;

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_region
    logic region_clk;

    dfe_clock_gate u_gate_region (
      .clk         (core_clk),
      .enable      (enable_region[region]),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    dfe_region #(
      .NUM_REGIONS (NUM_REGIONS),
      .REGION      (region)
    ) u_region (
      .clk              (region_clk),
      .reset_n          (core_reset_n),
      .scan_en          (scan_en),
      .valid_e1         (valid_e1),
      .cfg_valid        (cfg_valid),
      .cfg_write        (cfg_write),
      .cfg_addr         (cfg_addr),
      .cfg_wdata        (cfg_wdata),
      .lane_code        (lane_code),
      .lane_reliability (lane_reliability),
      .lane_error_sign  (lane_error_sign),
      .lane_valid       (lane_valid),
      .move_valid       (move_valid[region]),
      .move_later       (move_later),
      .region_sum       (region_sum[region]),
      .measure_valid    (measure_valid[region]),
      .measure          (measure[17*region +: 17]),
      .read_data        (region_read_data[region]),
      .delay_error      (region_delay_error[region])
    );
  end

  // LANES AND OUTPUT STAGE
  logic lanes_clk;

  dfe_clock_gate u_gate_lanes (
    .clk         (core_clk),
    .enable      (enable_lanes),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [NUM_REGIONS*17-1:0] lane_region_sum;
    // verilator lint_off UNUSEDSIGNAL
    logic                      lane_valid_e9;   // low in lanes 1 to 5
    // verilator lint_on UNUSEDSIGNAL

    for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_sum
      assign lane_region_sum[17*region +: 17] = region_sum[region][17*lane +: 17];
    end

    dfe_lane #(
      .NUM_REGIONS (NUM_REGIONS),
      .LANE        (lane)
    ) u_lane (
      .clk         (lanes_clk),
      .reset_n     (core_reset_n),
      .valid_e1    (valid_e1),
      .sample_e1   (sample_e1[10*lane +: 10]),
      .region_sum  (lane_region_sum),
      .valid_e9    (lane_valid_e9),
      .code        (lane_code[2*lane +: 2]),
      .reliability (lane_reliability[3*lane +: 3]),
      .error_sign  (lane_error_sign[lane]),
      .corrected   (lane_corrected[10*lane +: 10])
    );
  end

  // Lane 0 carries the valid pipeline for all six lanes
  assign lane_valid = g_lane[0].lane_valid_e9;

  dfe_output u_output (
    .clk          (lanes_clk),
    .reset_n      (core_reset_n),
    .valid_e9     (lane_valid),
    .code         (lane_code),
    .corrected    (lane_corrected),
    .dec_valid    (dec_valid),
    .dec_decision (dec_decision),
    .dec_sample   (dec_sample)
  );

  // TRACKER
  logic        rls_clk;
  logic [15:0] rls_read_data;

  dfe_clock_gate u_gate_rls (
    .clk         (core_clk),
    .enable      (enable_rls),
    .test_enable (scan_en),
    .gated_clk   (rls_clk)
  );

  dfe_rls #(
    .NUM_REGIONS (NUM_REGIONS)
  ) u_rls (
    .clk           (rls_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .valid_e1      (valid_e1),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .measure_valid (measure_valid),
    .measure       (measure),
    .move_valid    (move_valid),
    .move_later    (move_later),
    .read_data     (rls_read_data)
  );

  // READ DATA AND DELAY ERRORS
  always_comb begin
    read_data   = rls_read_data;
    delay_error = 1'b0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      read_data   = read_data | region_read_data[region];
      delay_error = delay_error | region_delay_error[region];
    end
  end

endmodule
