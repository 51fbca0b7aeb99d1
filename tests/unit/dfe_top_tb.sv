module dfe_top_tb;

  timeunit 1ns;
  timeprecision 10ps;

  parameter int NUM_REGIONS = 6;

  // With the reset delays (region 0 at 72 symbols) no symbol is fed back before group 12,
  // and its LMS update lands at group 22, so groups 0 to 21 see y = x exactly.
  localparam int GROUPS = 40;
  localparam int EXACT  = 22;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        eq_valid = 1'b0;
  logic [59:0] eq_sample = '0;
  logic        dec_valid;
  logic [11:0] dec_decision;
  logic [59:0] dec_sample;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  dfe #(
    .NUM_REGIONS (NUM_REGIONS)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .dec_valid      (dec_valid),
    .dec_decision   (dec_decision),
    .dec_sample     (dec_sample),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  always #1 core_clk = ~core_clk;
  always #10 ring_clk = ~ring_clk;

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

  function automatic logic [1:0] slice(input logic [9:0] y);
    int value;
    value = int'($signed(y));
    if (value >= 128) return 2'd3;
    if (value >= 0) return 2'd2;
    if (value >= -128) return 2'd1;
    return 2'd0;
  endfunction

  int lanes_edges = 0;

  always @(posedge dut.lanes_clk) begin
    lanes_edges++;
  end

  logic [59:0] sent [GROUPS];
  int          sent_edge [GROUPS];
  int          received = 0;
  logic [59:0] last_sample;
  logic [11:0] last_decision;
  int          edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // Outputs are checked a quarter period after each edge
  always @(posedge core_clk) begin
    #0.5;
    check(scan_out == 9'd0, "scan_out not tied to zero");
    if (!core_rst_n) begin
      check(!dec_valid, "dec_valid during reset");
    end
    if (dec_valid) begin
      if (received < GROUPS) begin
        logic [11:0] want;
        for (int k = 0; k < 6; k++) begin
          want[2*k +: 2] = slice(sent[received][10*k +: 10]);
        end
        check(edge_count == sent_edge[received] + 10, $sformatf("group %0d delivered at edge %0d, sampled at %0d", received, edge_count, sent_edge[received]));
        if (received < EXACT) begin
          check(dec_sample == sent[received], $sformatf("group %0d: dec_sample %h, want %h", received, dec_sample, sent[received]));
          check(dec_decision == want, $sformatf("group %0d: dec_decision %h, want %h", received, dec_decision, want));
        end
      end
      last_sample   = dec_sample;
      last_decision = dec_decision;
      received++;
    end
  end

  initial begin
    int gap;
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (20) @(negedge core_clk);

    // Inputs change on falling edges, clear of the sampling edge
    for (int g = 0; g < GROUPS; g++) begin
      sent[g]   = {$urandom(), $urandom()};
      eq_valid  <= 1'b1;
      eq_sample <= sent[g];
      @(negedge core_clk);
      sent_edge[g] = edge_count;
      eq_valid  <= 1'b0;
      eq_sample <= {$urandom(), $urandom()};
      gap = g % 5 == 4 ? 30 : g % 4;
      repeat (gap) @(negedge core_clk);
    end
    repeat (40) @(posedge core_clk);
    check(received == GROUPS, $sformatf("%0d groups delivered, want %0d", received, GROUPS));
    check(dec_sample == last_sample && dec_decision == last_decision, "dec_* not held after the last group");

    // The lanes' branch is closed while idle
    begin
      int idle_start;
      idle_start = lanes_edges;
      repeat (50) @(posedge core_clk);
      check(lanes_edges == idle_start, $sformatf("%0d lane edges while idle", lanes_edges - idle_start));
    end

    $display("dfe top NUM_REGIONS=%0d: %0d groups, %0d lane edges", NUM_REGIONS, received, lanes_edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfe top test failed");
    end
    $finish;
  end

endmodule
