// Lockstep top: the gated RTL drives the pins, and release 1.2 beside it must match every output.
`timescale 1ns / 1ps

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

  // GATED RTL
  gated_dfe #(
    .NUM_REGIONS (NUM_REGIONS)
  ) u_gated (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .dec_valid      (dec_valid),
    .dec_decision   (dec_decision),
    .dec_sample     (dec_sample),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RELEASED RTL
  logic [8:0]  released_scan_out;
  logic        released_dec_valid;
  logic [11:0] released_dec_decision;
  logic [59:0] released_dec_sample;
  logic        released_ring_out_valid;
  logic [7:0]  released_ring_out_data;

  r12_dfe #(
    .NUM_REGIONS (NUM_REGIONS)
  ) u_released (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (released_scan_out),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .dec_valid      (released_dec_valid),
    .dec_decision   (released_dec_decision),
    .dec_sample     (released_dec_sample),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (released_ring_out_valid),
    .ring_out_data  (released_ring_out_data)
  );

  // COMPARISON
  int core_cycles = 0;
  int ring_cycles = 0;
  int comparisons = 0;
  int mismatches = 0;
  int shown = 10;
  bit comparing = 0;
  real first_ns = 0.0;

  // A random start leaves the outputs undefined until both resets have been applied, so
  // +lockstep_after_reset holds the comparison off until both reset pins are released.
  initial begin
    void'($value$plusargs("lockstep_shown=%d", shown));
    if ($test$plusargs("lockstep_after_reset")) begin
      wait (core_rst_n === 1'b0 && ring_rst_n === 1'b0);
      wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1);
    end
    comparing = 1;
    first_ns = $realtime;
  end

  function automatic void report(string clock_edge, string port, string gated, string released);
    mismatches++;
    if (mismatches <= shown)
      $error("LOCKSTEP MISMATCH %0.3f ns, %s, core cycle %0d, ring cycle %0d: %s gated %s released %s",
             $realtime, clock_edge, core_cycles, ring_cycles, port, gated, released);
    if (mismatches == shown) $display("LOCKSTEP further mismatches not shown");
  endfunction

  // X in both designs is equal, X in one of them is a mismatch
  `define LOCKSTEP_CHECK(PORT) \
    if (PORT !== released_``PORT) report(clock_edge, `"PORT`", $sformatf("%h", PORT), $sformatf("%h", released_``PORT));

  function automatic void compare(string clock_edge);
    if (!comparing) return;
    comparisons++;
    `LOCKSTEP_CHECK(scan_out)
    `LOCKSTEP_CHECK(dec_valid)
    `LOCKSTEP_CHECK(dec_decision)
    `LOCKSTEP_CHECK(dec_sample)
    `LOCKSTEP_CHECK(ring_out_valid)
    `LOCKSTEP_CHECK(ring_out_data)
  endfunction

  `undef LOCKSTEP_CHECK

  always @(posedge core_clk) begin
    compare("core_clk rise");
    core_cycles++;
  end

  always @(negedge core_clk) compare("core_clk fall");

  always @(posedge ring_clk) begin
    compare("ring_clk rise");
    ring_cycles++;
  end

  always @(negedge ring_clk) compare("ring_clk fall");

  final begin
    if (comparisons == 0)
      $display("LOCKSTEP FAIL nothing compared");
    else if (mismatches == 0)
      $display("LOCKSTEP PASS %0d core cycles, %0d ring cycles, %0d comparisons from %0.3f ns",
               core_cycles, ring_cycles, comparisons, first_ns);
    else
      $display("LOCKSTEP FAIL %0d mismatches in %0d comparisons, %0d core cycles, %0d ring cycles",
               mismatches, comparisons, core_cycles, ring_cycles);
  end

endmodule
