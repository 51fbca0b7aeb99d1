module dfe_input_tb;

  timeunit 1ns;
  timeprecision 10ps;

  parameter int NUM_REGIONS = 6;

  // Last gated edge of each branch for a group captured at E0
  localparam int REGION_LAST_EDGE = 16;   // history write E11, row reads E12 to E14, buffer load E15, one spare
  localparam int LANES_LAST_EDGE  = 11;   // dec_valid driven low
  localparam int RLS_LAST_EDGE    = 10;   // move pulse of a visit cleared

  logic                   clk = 1'b0;
  logic                   reset_n = 1'b0;
  logic                   eq_valid = 1'b0;
  logic [59:0]            eq_sample = '0;
  logic                   ring_busy = 1'b0;
  logic                   valid_e1;
  logic [59:0]            sample_e1;
  logic [31:0]            group_count_e1;
  logic [NUM_REGIONS-1:0] enable_region;
  logic                   enable_lanes;
  logic                   enable_rls;

  dfe_input #(
    .NUM_REGIONS (NUM_REGIONS)
  ) dut (
    .clk            (clk),
    .reset_n        (reset_n),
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

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("t=%0t: %s", $time, what);
    end
  endtask

  // Stimulus per edge: edge e samples the inputs set after edge e - 1
  localparam int EDGES = 400;

  bit          valid_at [EDGES];
  bit          busy_at [EDGES];
  bit          reset_at [EDGES];
  logic [59:0] sample_at [EDGES];

  // A branch ending at edge L needs its enable high after edges t + 1 to t + L - 1 of
  // every group sampled at edge t, and the same after a busy sample at edge b = t + 1.
  // A reset edge forces it high and ends every earlier tail.
  function automatic bit wanted(input int edge_index, input int last_edge);
    int last_reset;
    last_reset = -1;
    for (int r = 0; r <= edge_index; r++) begin
      if (reset_at[r]) last_reset = r;
    end
    if (last_reset == edge_index) return 1'b1;
    for (int t = last_reset + 1; t < edge_index; t++) begin
      if (valid_at[t] && edge_index <= t + last_edge - 1) return 1'b1;
    end
    for (int b = last_reset + 1; b <= edge_index; b++) begin
      if (busy_at[b] && edge_index <= b + last_edge - 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    int edge_index;
    int gaps [8] = '{1, 2, 3, 40, 1, 1, 2, 60};
    int next_edge;
    int groups;
    int expected_count;
    logic [59:0] expected_sample;

    // Groups separated by idle gaps of 1, 2, 3 and many cycles, then two ring accesses
    for (int e = 0; e < EDGES; e++) begin
      reset_at[e]  = e < 4 || (e >= 300 && e < 306);
      sample_at[e] = {$urandom(), $urandom()};
    end
    next_edge = 8;
    for (int k = 0; k < 8; k++) begin
      valid_at[next_edge] = 1'b1;
      next_edge += gaps[k] + 1;
    end
    for (int e = 200; e < 206; e++) begin
      valid_at[e] = 1'b1;
    end
    for (int e = 240; e < 245; e++) begin
      busy_at[e] = 1'b1;
    end
    valid_at[302] = 1'b1;                      // dropped by the reset
    valid_at[320] = 1'b1;

    groups          = 0;
    expected_count  = 0;
    expected_sample = 'x;
    for (edge_index = 0; edge_index < EDGES - 1; edge_index++) begin
      // Inputs sampled at the next edge
      reset_n   <= !reset_at[edge_index + 1];
      eq_valid  <= valid_at[edge_index + 1];
      eq_sample <= sample_at[edge_index + 1];
      ring_busy <= busy_at[edge_index + 1];
      @(posedge clk);
      #0.5;

      // After edge e: enables and the E1 stage of the group sampled at edge e - 1
      begin
        int e;
        bit group_in_e1;
        e = edge_index + 1;
        check(enable_region == {NUM_REGIONS{wanted(e, REGION_LAST_EDGE)}}, $sformatf("edge %0d: enable_region %b", e, enable_region));
        check(enable_lanes == wanted(e, LANES_LAST_EDGE), $sformatf("edge %0d: enable_lanes %b", e, enable_lanes));
        check(enable_rls == wanted(e, RLS_LAST_EDGE), $sformatf("edge %0d: enable_rls %b", e, enable_rls));
        group_in_e1 = e >= 1 && valid_at[e-1] && !reset_at[e-1] && !reset_at[e];
        if (reset_at[e]) begin
          expected_count = 0;
        end
        check(valid_e1 == group_in_e1, $sformatf("edge %0d: valid_e1 %b", e, valid_e1));
        check(group_count_e1 == 32'(expected_count), $sformatf("edge %0d: group_count_e1 %0d, want %0d", e, group_count_e1, expected_count));
        if (group_in_e1) begin
          expected_sample = sample_at[e-1];
          expected_count++;
        end
        if (expected_sample !== 'x) begin
          check(sample_e1 == expected_sample, $sformatf("edge %0d: sample_e1 changed without a group", e));
        end
      end
    end

    $display("dfe_input NUM_REGIONS=%0d: gaps 1, 2, 3 and 40 to 60 cycles, a ring access, a reset", NUM_REGIONS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfe_input test failed");
    end
    $finish;
  end

endmodule
