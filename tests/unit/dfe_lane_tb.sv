module dfe_lane_tb;

  timeunit 1ns;
  timeprecision 10ps;

  parameter int NUM_REGIONS = 6;
  parameter int SEED        = 1;

  localparam int GROUPS = 20000;

  logic                      clk = 1'b0;
  logic                      reset_n = 1'b0;
  logic                      valid_e1 = 1'b0;
  logic [9:0]                sample_e1 = '0;
  logic [NUM_REGIONS*17-1:0] region_sum = '0;
  logic                      valid_e9;
  logic [1:0]                code;
  logic [2:0]                reliability;
  logic                      error_sign;
  logic [9:0]                corrected;

  dfe_lane #(
    .NUM_REGIONS (NUM_REGIONS),
    .LANE        (0)
  ) dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .valid_e1    (valid_e1),
    .sample_e1   (sample_e1),
    .region_sum  (region_sum),
    .valid_e9    (valid_e9),
    .code        (code),
    .reliability (reliability),
    .error_sign  (error_sign),
    .corrected   (corrected)
  );

  always #1 clk = ~clk;

  // REFERENCE
  typedef struct {
    int y;
    int code;
    int reliability;
    int error_sign;
  } result_t;

  function automatic result_t reference(input int x, input int sums[NUM_REGIONS]);
    result_t result;
    int      total;
    int      y;
    int      distance;
    int      level;
    total = 0;
    for (int i = 0; i < NUM_REGIONS; i++) begin
      total += sums[i];
    end
    y = x - (total >>> 4);
    if (y > 511) y = 511;
    if (y < -512) y = -512;
    if (y >= 128) begin
      result.code = 3;
      distance    = y - 128;
      level       = 192;
    end else if (y >= 0) begin
      result.code = 2;
      distance    = (y < 128 - y) ? y : 128 - y;
      level       = 64;
    end else if (y >= -128) begin
      result.code = 1;
      distance    = (-y < y + 128) ? -y : y + 128;
      level       = -64;
    end else begin
      result.code = 0;
      distance    = -128 - y;
      level       = -192;
    end
    result.reliability = (distance >> 3) > 7 ? 7 : distance >> 3;
    result.error_sign  = (y - level) < 0 ? 1 : 0;
    result.y           = y;
    return result;
  endfunction

  // STIMULUS
  // Modes: 0 all sums zero and x swept over every value, 1 full-range sums, 2 small sums,
  // 3 sums at the extremes, 4 sums aimed at the saturation edges.
  int unsigned random_state = SEED;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'((next_random() >> 8) % span);
  endfunction

  int sample_of [GROUPS];
  int sums_of   [GROUPS][NUM_REGIONS];

  task automatic make_group(input int group);
    int mode;
    int remaining;
    int target;
    mode = group < 1024 ? 0 : random_range(1, 4);
    sample_of[group] = group < 1024 ? group - 512 : random_range(-512, 511);
    for (int i = 0; i < NUM_REGIONS; i++) begin
      case (mode)
        0: sums_of[group][i] = 0;
        1: sums_of[group][i] = random_range(-65536, 65535);
        2: sums_of[group][i] = random_range(-4096, 4095);
        3: sums_of[group][i] = random_range(0, 1) != 0 ? 65535 : -65536;
        default: sums_of[group][i] = 0;
      endcase
    end
    if (mode == 3 && random_range(0, 1) == 0) begin
      target = random_range(0, 1) != 0 ? 65535 : -65536;
      for (int i = 0; i < NUM_REGIONS; i++) begin
        sums_of[group][i] = target;
      end
    end
    if (mode == 4) begin
      // Total chosen so that x - (total >>> 4) lands near -512 or 511
      target    = (random_range(0, 1) != 0 ? 511 : -512) + random_range(-3, 3);
      remaining = 16 * (sample_of[group] - target) + random_range(0, 15);
      for (int i = 0; i < NUM_REGIONS - 1; i++) begin
        sums_of[group][i] = random_range(-4096, 4095);
        remaining -= sums_of[group][i];
      end
      sums_of[group][NUM_REGIONS-1] = remaining;
    end
  endtask

  // Region sums arrive at E5, four cycles after the sample is presented at E1
  int valid_at   [$];
  int group_at   [$];
  int expected   [$];
  int passed = 0;
  int failed = 0;
  int reliability_seen [8];
  int code_seen [4];
  int saturated_seen = 0;

  task automatic check_output(input int group);
    result_t want;
    want = reference(sample_of[group], sums_of[group]);
    if (int'($signed(corrected)) != want.y || int'(code) != want.code || int'(reliability) != want.reliability || int'(error_sign) != want.error_sign) begin
      failed++;
      if (failed < 10) begin
        $display("group %0d x %0d: got y %0d code %0d r %0d se %0d, want y %0d code %0d r %0d se %0d", group, sample_of[group], $signed(corrected), code, reliability, error_sign, want.y, want.code, want.reliability, want.error_sign);
      end
    end else begin
      passed++;
    end
    reliability_seen[want.reliability]++;
    code_seen[want.code]++;
    if (want.y == 511 || want.y == -512) begin
      saturated_seen++;
    end
  endtask

  int cycle_group [$];
  int sent = 0;
  int checked = 0;
  int slot_valid [$];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      make_group(g);
    end

    repeat (3) @(posedge clk);
    reset_n <= 1'b1;

    // Each slot holds a group or a bubble; slot s presents E1 in cycle s
    for (int slot = 0; sent < GROUPS || slot_valid.size() < 10 + slot; slot++) begin
      logic bubble;
      bubble = sent >= GROUPS || random_range(0, 6) == 0;
      valid_e1  <= !bubble;
      sample_e1 <= bubble ? 10'(random_range(0, 1023)) : 10'(sample_of[sent]);
      slot_valid.push_back(bubble ? -1 : sent);
      if (!bubble) begin
        sent++;
      end
      // E5 sums of the slot presented four cycles ago
      if (slot >= 4 && slot_valid[slot-4] >= 0) begin
        for (int i = 0; i < NUM_REGIONS; i++) begin
          region_sum[17*i +: 17] <= 17'(sums_of[slot_valid[slot-4]][i]);
        end
      end else begin
        for (int i = 0; i < NUM_REGIONS; i++) begin
          region_sum[17*i +: 17] <= 17'(random_range(-65536, 65535));
        end
      end
      @(posedge clk);
      // Edge E9 of slot - 7 has just passed
      #0.5;
      if (slot >= 7) begin
        if (valid_e9 != (slot_valid[slot-7] >= 0)) begin
          failed++;
          $display("slot %0d: valid_e9 %0b, want %0b", slot - 7, valid_e9, slot_valid[slot-7] >= 0);
        end else if (valid_e9) begin
          check_output(slot_valid[slot-7]);
          checked++;
        end
      end
      if (slot > GROUPS * 2) begin
        break;
      end
    end

    if (checked != GROUPS) begin
      failed++;
      $display("checked %0d groups of %0d", checked, GROUPS);
    end
    for (int r = 0; r < 8; r++) begin
      if (reliability_seen[r] == 0) begin
        failed++;
        $display("reliability %0d never produced", r);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (code_seen[c] == 0) begin
        failed++;
        $display("code %0d never produced", c);
      end
    end
    $display("dfe_lane NUM_REGIONS=%0d: %0d saturated groups", NUM_REGIONS, saturated_seen);
    for (int r = 0; r < 8; r++) begin
      $display("  reliability %0d: %0d groups", r, reliability_seen[r]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfe_lane test failed");
    end
    $finish;
  end

endmodule
