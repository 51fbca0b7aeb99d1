// Pattern testbench: loads, captures and unloads scan patterns through a netlist with the test protocol's timing.
`timescale 1ns / 1ps

`ifndef PATTERN_DUT
`define PATTERN_DUT dfe
`endif

module dfe_pattern_tb;

  localparam int CHAINS = 9;
  localparam int INPUTS = 72;
  localparam real PERIOD_NS = 10.0;
  localparam real STROBE_NS = 7.0;
  localparam real RISE_NS = 8.0;
  localparam real FALL_NS = 9.5;
  localparam int MAX_VECTORS = 1 << 21;
  localparam int MAX_PATTERNS = 4096;
  localparam int MAX_SHIFTS = 2048;

  // PORTS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic eq_valid = 1'b0;
  logic [59:0] eq_sample = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire dec_valid;
  wire [11:0] dec_decision;
  wire [59:0] dec_sample;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  `PATTERN_DUT dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .eq_valid      (eq_valid),
    .eq_sample     (eq_sample),
    .dec_valid     (dec_valid),
    .dec_decision  (dec_decision),
    .dec_sample    (dec_sample),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // ONE TESTER PERIOD
  // The caller changes the inputs at 0 ns; scan_out is strobed at 7 ns and the pulsing clocks rise at 8 ns.
  task automatic tester_period(input bit core_pulse, input bit ring_pulse, output logic [8:0] seen);
    #(STROBE_NS);
    seen = scan_out;
    #(RISE_NS - STROBE_NS);
    core_clk = core_pulse;
    ring_clk = ring_pulse;
    #(FALL_NS - RISE_NS);
    core_clk = 1'b0;
    ring_clk = 1'b0;
    #(PERIOD_NS - FALL_NS);
  endtask

  // PATTERNS
  // Load 0 is the chain flush, loads 1 to N the patterns, and load N + 1 only unloads pattern N. The store
  // holds 1,025 loads of the longest chains (1,399 cells).
  logic [CHAINS-1:0] load_bits [MAX_VECTORS];
  logic [INPUTS-1:0] input_values [MAX_PATTERNS + 1];
  logic [CHAINS-1:0] expected_bits [MAX_VECTORS];
  logic [CHAINS-1:0] care_bits [MAX_SHIFTS];
  int patterns;
  int shifts;
  bit comparing;
  bit first_only;
  int mismatches;
  int unknowns;
  string load_file;
  string input_file;
  string strobe_file;
  string expected_file;
  string care_file;

  // UNLOAD COMPARE
  // Against an expected unload, where one is given: a differing known value is a mismatch, an unknown one
  // where a known value is expected is counted apart.
  task automatic compare(input int pattern, input int shift, input logic [8:0] seen);
    logic [8:0] care;
    logic [8:0] expected;
    care = care_bits[shift];
    expected = expected_bits[pattern * shifts + shift];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (care[chain] !== 1'b1 || expected[chain] === 1'bx)
        continue;
      if (seen[chain] !== 1'b0 && seen[chain] !== 1'b1) begin
        if (unknowns == 0)
          $display("UNKNOWN pattern %0d shift %0d chain %0d", pattern, shift, chain);
        unknowns++;
      end else if (seen[chain] !== expected[chain]) begin
        if (mismatches < 20)
          $display("MISMATCH pattern %0d shift %0d chain %0d: unloaded %b, expected %b", pattern, shift, chain,
                   seen[chain], expected[chain]);
        mismatches++;
        if (first_only) begin
          $display("DETECTED pattern %0d shift %0d chain %0d", pattern, shift, chain);
          $finish;
        end
      end
    end
  endtask

  initial begin
    automatic int strobes = 0;
    automatic logic [8:0] seen;
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1)
      $fatal(1, "PATTERN FAIL no pattern count");
    if (!$value$plusargs("shifts=%d", shifts) || shifts < 1)
      $fatal(1, "PATTERN FAIL no shift count");
    if ((patterns + 2) * shifts > MAX_VECTORS || patterns > MAX_PATTERNS || shifts > MAX_SHIFTS)
      $fatal(1, "PATTERN FAIL %0d patterns of %0d shifts exceed the bench", patterns, shifts);
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("inputs=%s", input_file))
      $fatal(1, "PATTERN FAIL no load or input file");
    $readmemb(load_file, load_bits, 0, (patterns + 2) * shifts - 1);
    $readmemb(input_file, input_values, 0, patterns);
    if ($value$plusargs("strobes=%s", strobe_file)) begin
      strobes = $fopen(strobe_file, "w");
      if (strobes == 0)
        $fatal(1, "PATTERN FAIL cannot write %s", strobe_file);
    end
    comparing = $value$plusargs("expected=%s", expected_file);
    if (comparing) begin
      if (!$value$plusargs("care=%s", care_file))
        $fatal(1, "PATTERN FAIL an expected unload without its care file");
      $readmemb(expected_file, expected_bits, 0, (patterns + 1) * shifts - 1);
      $readmemb(care_file, care_bits, 0, shifts - 1);
      first_only = $test$plusargs("first_detection");
    end

    for (int load = 0; load <= patterns + 1; load++) begin
      // scan_en rises and the resets are released in a period without a clock pulse
      scan_en = 1'b1;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      tester_period(1'b0, 1'b0, seen);

      // load this pattern and unload the one before
      for (int shift = 0; shift < shifts; shift++) begin
        scan_in = load_bits[load * shifts + shift];
        tester_period(1'b1, 1'b1, seen);
        if (load > 0 && strobes != 0)
          $fwrite(strobes, "%b\n", seen);
        if (load > 0 && comparing)
          compare(load - 1, shift, seen);
      end
      if (load == patterns + 1)
        break;
      if (load == 0)
        continue;

      // scan_en falls and the resets and functional inputs take their values in a period without a pulse
      scan_en = 1'b0;
      {ring_in_data, ring_in_valid, eq_sample, eq_valid, ring_rst_n, core_rst_n} = input_values[load];
      tester_period(1'b0, 1'b0, seen);

      // capture on core_clk, then on ring_clk
      tester_period(1'b1, 1'b0, seen);
      tester_period(1'b0, 1'b1, seen);
    end
    if (strobes != 0)
      $fclose(strobes);
    $display("PATTERNS APPLIED chain flush and %0d patterns of %0d shifts", patterns, shifts);
    if (comparing)
      $display("UNLOAD COMPARED mismatches %0d, unknown %0d", mismatches, unknowns);
    $finish;
  end

endmodule
