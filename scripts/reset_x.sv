// Reset testbench: both resets at their minimum length from an unknown start, then no output may be X.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam real ASSERT_NS = 5.0;
  localparam real CORE_RESET_NS = 40.0;                   // and at least 16 core cycles
  localparam real RING_RESET_NS = 4.0 * RING_PERIOD_NS;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 40;
  localparam int TRAFFIC_START = 100;                     // core cycles after the release
  localparam int TRAFFIC_CYCLES = 200;

  // CLOCKS AND PORTS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic eq_valid = 1'b0;
  logic [59:0] eq_sample = '0;
  wire [8:0] scan_out;
  wire dec_valid;
  wire [11:0] dec_decision;
  wire [59:0] dec_sample;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  dfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .eq_valid      (eq_valid),
    .eq_sample     (eq_sample),
    .dec_valid     (dec_valid),
    .dec_decision  (dec_decision),
    .dec_sample    (dec_sample),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // RESETS
  int errors = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int delivered = 0;
  bit core_checking = 0;
  bit ring_checking = 0;

  initial begin
    #(ASSERT_NS - 1.0);
    if (!$isunknown(dec_valid) || !$isunknown(ring_out_valid)) begin
      $display("RESET FAIL the start is not unknown: dec_valid %b, ring_out_valid %b", dec_valid, ring_out_valid);
      errors++;
    end
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
        $display("%0.3f ns: core_rst_n released", $realtime);
        core_checking = 1;
      end
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        $display("%0.3f ns: ring_rst_n released", $realtime);
        ring_checking = 1;
      end
    join
  end

  // TRAFFIC
  // Groups after the quiet part show that history from before the reset never reaches an output as X.
  int seed = 5;

  always @(negedge core_clk) begin
    if (core_checking && core_checked >= TRAFFIC_START && core_checked < TRAFFIC_START + TRAFFIC_CYCLES) begin
      eq_valid <= 1'b1;
      eq_sample <= {$urandom(seed), $urandom(seed + 1)};
      seed = seed + 2;
    end else begin
      eq_valid <= 1'b0;
    end
  end

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock from the release of the pin on. The
  // decision outputs read zero until the first group is delivered, and are never unknown.
  always @(negedge core_clk) begin
    if (core_checking && core_checked < CORE_CHECK_CYCLES) begin
      core_checked++;
      if ($isunknown({dec_valid, dec_decision, dec_sample}) ||
          (!delivered && {dec_valid, dec_decision, dec_sample} != '0 && dec_valid !== 1'b1)) begin
        errors++;
        if (errors <= 10)
          $display("RESET FAIL %0.3f ns: dec_valid %b, dec_decision %h, dec_sample %h", $realtime, dec_valid,
                   dec_decision, dec_sample);
      end
      if (dec_valid === 1'b1) delivered++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && ring_checked < RING_CHECK_CYCLES) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_data}) || {ring_out_valid, ring_out_data} != '0) begin
        errors++;
        if (errors <= 10)
          $display("RESET FAIL %0.3f ns: ring_out_valid %b, ring_out_data %h", $realtime, ring_out_valid,
                   ring_out_data);
      end
    end
  end

  initial begin
    wait (core_checked == CORE_CHECK_CYCLES && ring_checked == RING_CHECK_CYCLES);
    $display("checked %0d core cycles and %0d ring cycles after release, %0d groups delivered", core_checked,
             ring_checked, delivered);
    if (delivered != TRAFFIC_CYCLES) begin
      $display("RESET FAIL %0d groups sent and %0d delivered", TRAFFIC_CYCLES, delivered);
      errors++;
    end
    if (errors) $error("RESET FAIL %0d samples with an unknown or nonzero output", errors);
    else $display("RESET PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(ASSERT_NS + RING_RESET_NS + (RING_CHECK_CYCLES + 2) * RING_PERIOD_NS + 100.0);
    $error("RESET FAIL watchdog");
    $finish;
  end

endmodule
