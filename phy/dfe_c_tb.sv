// Reads the ID register of the dfe_c wrapper over the register ring.
module dfe_c_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam logic [15:0] ID_WANTED = 16'hDF14;  // 0xDF, revision 1 and the region count
  localparam logic [7:0] READ_ID [5] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00};  // hop 0, read, address 0

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        dec_valid;
  logic [11:0] dec_decision;
  logic [59:0] dec_sample;
  logic [8:0]  scan_out;

  dfe_c dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .eq_valid       (1'b0),
    .eq_sample      (60'd0),
    .dec_valid      (dec_valid),
    .dec_decision   (dec_decision),
    .dec_sample     (dec_sample),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  always #0.47 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // RESPONSES
  // Words of each frame on ring_out, taken half a ring cycle after they leave.
  logic [7:0] frames [$][$];
  logic [7:0] words [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      words.push_back(ring_out_data);
    end else if (words.size() > 0) begin
      frames.push_back(words);
      words = {};
    end
  end

  // REQUESTS
  // Eight idle cycles after each frame, more than a read needs before the next one.
  task automatic send(input logic [7:0] frame [5]);
    foreach (frame[word]) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[word];
    end
    repeat (8) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  endtask

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("t=%0t: %s", $time, what);
    end
  endtask

  // A read returns the value fetched by the read before it, so the ID is read twice.
  initial begin
    repeat (60) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    send(READ_ID);
    send(READ_ID);
    repeat (8) @(negedge ring_clk);

    check(frames.size() == 2, $sformatf("%0d response frames, want 2", frames.size()));
    if (frames.size() == 2) begin
      check(frames[1].size() == 5, $sformatf("second response has %0d words, want 5", frames[1].size()));
      if (frames[1].size() == 5) begin
        check(frames[1][1] == 8'h60, $sformatf("second response word 1 %02h, want 60 (executed, fetch complete)",
                                               frames[1][1]));
        check({frames[1][3], frames[1][4]} == ID_WANTED,
              $sformatf("ID %02h%02h, want %04h", frames[1][3], frames[1][4], ID_WANTED));
        $display("dfe_c ID %02h%02h", frames[1][3], frames[1][4]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfe_c wrapper test failed");
    end
    $finish;
  end

endmodule
