module dfe_reset_sync_tb;

  timeunit 1ns;
  timeprecision 10ps;

  logic clk = 1'b0;
  logic reset_pin_n = 1'b0;
  logic reset_n;
  int   passed = 0;
  int   failed = 0;

  dfe_reset_sync dut (
    .clk         (clk),
    .reset_pin_n (reset_pin_n),
    .reset_n     (reset_n)
  );

  always #5 clk = ~clk;

  task automatic check(input logic want, input string what);
    if (reset_n === want) begin
      passed++;
    end else begin
      failed++;
      $display("t=%0t: reset_n %b, want %b (%s)", $time, reset_n, want, what);
    end
  endtask

  // Pin raised at a given offset after a rising edge, then held for 20 edges
  task automatic release_at(input int offset);
    @(posedge clk);
    #(offset);
    reset_pin_n = 1'b1;
    #0.1;
    check(1'b0, "pin just raised");
    @(posedge clk);
    #0.1;
    check(1'b0, "after the first edge");
    @(negedge clk);
    check(1'b0, "before the second edge");
    @(posedge clk);
    #0.1;
    check(1'b1, "after the second edge");
    repeat (3) @(posedge clk);
    #0.1;
    check(1'b1, "held released");
  endtask

  // Pin dropped between edges asserts the reset at once
  task automatic assert_at(input int offset);
    @(posedge clk);
    #(offset);
    reset_pin_n = 1'b0;
    #0.1;
    check(1'b0, "asserted without an edge");
    repeat (3) @(posedge clk);
    #0.1;
    check(1'b0, "held asserted");
  endtask

  initial begin
    #0.1;
    check(1'b0, "pin low at start");
    repeat (3) @(posedge clk);
    for (int offset = 1; offset <= 9; offset += 2) begin
      release_at(offset);
      assert_at(offset);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfe_reset_sync test failed");
    end
    $finish;
  end

endmodule
