module dfe_rls_tb;

  timeunit 1ns;
  timeprecision 10ps;

  parameter int NUM_REGIONS = 6;
  parameter int SEED        = 1;

  localparam int DELAY_MIN = 72;
  localparam int DELAY_MAX = 1500;
  localparam int P_MAX     = 131071;
  localparam int P_MIN     = -131072;

  logic                      clk = 1'b0;
  logic                      reset_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      valid_e1 = 1'b0;
  logic                      cfg_valid = 1'b0;
  logic                      cfg_write = 1'b0;
  logic [7:0]                cfg_addr = '0;
  logic [15:0]               cfg_wdata = '0;
  logic [NUM_REGIONS-1:0]    measure_valid = '0;
  logic [NUM_REGIONS*17-1:0] measure = '0;
  logic [NUM_REGIONS-1:0]    move_valid;
  logic                      move_later;
  logic [15:0]               read_data;

  dfe_rls #(
    .NUM_REGIONS (NUM_REGIONS)
  ) dut (
    .clk           (clk),
    .reset_n       (reset_n),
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
    .read_data     (read_data)
  );

  always #1 clk = ~clk;

  // RANDOM NUMBERS
  int unsigned random_state = SEED;

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    random_state = random_state * 1103515245 + 12345;
    span = high - low + 1;
    return low + int'((random_state >> 8) % span);
  endfunction

  // REFERENCE MODEL
  // Division by 2^shift rounded to nearest, ties to even, written from the definition.
  function automatic int round_half_even(input int value, input int shift);
    int divisor;
    int quotient;
    int remainder;
    divisor   = 1 << shift;
    quotient  = value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
    remainder = value - quotient * divisor;
    if (2 * remainder > divisor || (2 * remainder == divisor && (quotient % 2) != 0)) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic int saturate18(input longint value);
    if (value > P_MAX) return P_MAX;
    if (value < P_MIN) return P_MIN;
    return int'(value);
  endfunction

  int  position [NUM_REGIONS];
  int  drift    [NUM_REGIONS];
  int  delay    [NUM_REGIONS];
  int  last_delay_write [NUM_REGIONS];   // group of the last delay write, or -100
  bit  move_pending [NUM_REGIONS];
  bit  move_up [NUM_REGIONS];
  int  move_group [NUM_REGIONS];
  int  control;
  int  threshold;
  int  groups;

  function automatic bit blanked(input int region, input int group);
    return group - last_delay_write[region] >= 0 && group - last_delay_write[region] <= 11;
  endfunction

  task automatic reference_reset();
    for (int i = 0; i < NUM_REGIONS; i++) begin
      position[i]         = 0;
      drift[i]            = 0;
      delay[i]            = 72 + 176 * i;
      last_delay_write[i] = -100;
      move_pending[i]     = 1'b0;
    end
    control   = 5'b01001;
    threshold = 1024;
    groups    = 0;
  endtask

  task automatic reference_write(input int address, input int data);
    int region;
    if (address == 3) control = data & 31;
    if (address == 4) threshold = data;
    region = (address - 16) / 16;
    if (address >= 16 && (address % 16) == 0 && region < NUM_REGIONS && (data % 2048) >= DELAY_MIN && (data % 2048) <= DELAY_MAX) begin
      delay[region]            = data % 2048;
      last_delay_write[region] = groups;
    end
  endtask

  // COVERAGE
  int ties_even [2];        // index 0 for shift 2, 1 for shift 5
  int ties_odd  [2];
  int position_saturated;
  int drift_saturated;
  int moves_made;
  int moves_dropped;
  int moves_limited;
  int visits;
  int passed = 0;
  int failed = 0;

  task automatic note_ties(input int value);
    if ((value & 3) == 2) begin
      if (((value >>> 2) & 1) != 0) ties_odd[0]++; else ties_even[0]++;
    end
    if ((value & 31) == 16) begin
      if (((value >>> 5) & 1) != 0) ties_odd[1]++; else ties_even[1]++;
    end
  endtask

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("t=%0t: %s", $time, what);
    end
  endtask

  // EXPECTATIONS BY SLOT
  typedef struct {
    bit valid;
    int region;
    int measure;
    bit move;
    bit later;
    int position;
    int drift;
  } visit_t;

  localparam int SLOTS = 120000;

  visit_t visit_of [SLOTS];
  int     delay_of [SLOTS][NUM_REGIONS];
  bit     group_of [SLOTS];

  // Measure source: 0 random, 1 large positive, 2 large negative
  int measure_mode = 0;

  task automatic reference_group(input int slot);
    int     g;
    int     region;
    int     m;
    int     error;
    longint next_position;
    int     next_drift;
    g = groups;

    // Moves due at this boundary
    for (int i = 0; i < NUM_REGIONS; i++) begin
      if (move_pending[i] && move_group[i] == g) begin
        move_pending[i] = 1'b0;
        if (blanked(i, g)) begin
          moves_dropped++;
        end else if (move_up[i] && delay[i] < DELAY_MAX) begin
          delay[i]++;
        end else if (!move_up[i] && delay[i] > DELAY_MIN) begin
          delay[i]--;
        end else begin
          moves_limited++;
        end
      end
    end

    // Visit
    visit_of[slot].valid = 1'b0;
    region = (g / 16) % NUM_REGIONS;
    if (g % 16 == 0 && (control & 2) != 0 && !blanked(region, g)) begin
      case (measure_mode)
        1: m = random_range(30000, 32768);
        2: m = random_range(-32768, -30000);
        default: m = random_range(0, 3) == 0 ? random_range(-32768, 32768) : random_range(-2000, 2000);
      endcase
      error         = m - position[region];
      note_ties(error);
      next_position = longint'(position[region]) + longint'(drift[region]) + longint'(round_half_even(error, 2));
      next_drift    = saturate18(longint'(drift[region]) + longint'(round_half_even(error, 5)));
      if (next_position > P_MAX || next_position < P_MIN) position_saturated++;
      if (longint'(drift[region]) + longint'(round_half_even(error, 5)) != longint'(next_drift)) drift_saturated++;
      next_position = saturate18(next_position);
      visit_of[slot].valid   = 1'b1;
      visit_of[slot].region  = region;
      visit_of[slot].measure = m;
      visit_of[slot].move    = 1'b0;
      if (next_position > threshold && delay[region] < DELAY_MAX) begin
        visit_of[slot].move  = 1'b1;
        visit_of[slot].later = 1'b1;
      end else if (next_position < -threshold && delay[region] > DELAY_MIN) begin
        visit_of[slot].move  = 1'b1;
        visit_of[slot].later = 1'b0;
      end
      if (visit_of[slot].move) begin
        next_position        = 0;
        move_pending[region] = 1'b1;
        move_up[region]      = visit_of[slot].later;
        move_group[region]   = g + 16;
        moves_made++;
      end
      position[region]         = int'(next_position);
      drift[region]            = next_drift;
      visit_of[slot].position  = position[region];
      visit_of[slot].drift     = drift[region];
      visits++;
    end

    for (int i = 0; i < NUM_REGIONS; i++) begin
      delay_of[slot][i] = delay[i];
    end
    groups++;
  endtask

  // STIMULUS
  typedef struct {
    bit valid;
    int address;
    int data;
  } token_t;

  function automatic token_t random_token(input int phase);
    token_t token;
    int     choice;
    token.valid = 1'b1;
    choice = random_range(0, 9);
    if (phase != 0) begin
      token.valid = 1'b0;
    end else if (choice < 4) begin
      token.address = 16 + 16 * random_range(0, NUM_REGIONS - 1);
      case (random_range(0, 5))
        0: token.data = random_range(DELAY_MIN, DELAY_MIN + 2);
        1: token.data = random_range(DELAY_MAX - 2, DELAY_MAX);
        2: token.data = random_range(DELAY_MIN - 3, DELAY_MIN - 1);
        3: token.data = random_range(DELAY_MAX + 1, 2047);
        4: token.data = random_range(0, 65535);
        default: token.data = random_range(DELAY_MIN, DELAY_MAX);
      endcase
    end else if (choice < 6) begin
      token.address = 4;
      case (random_range(0, 3))
        0: token.data = 0;
        1: token.data = 65535;
        default: token.data = random_range(0, 4000);
      endcase
    end else if (choice < 8) begin
      token.address = 3;
      token.data    = random_range(0, 65535) | (random_range(0, 3) != 0 ? 2 : 0);
    end else begin
      token.address = random_range(0, 255);
      token.data    = random_range(0, 65535);
    end
    return token;
  endfunction

  int slot = 0;
  int last_position_read_slot = -1;
  int position_read_slot = -1;   // visit whose position the address of this slot reads
  int position_reads;
  int position_reads_moved;

  task automatic run_slot(input bit group, input token_t token);
    // Token and group of this slot at E1
    valid_e1  <= group;
    cfg_valid <= token.valid;
    cfg_write <= token.valid;
    if (token.valid) begin
      cfg_addr  <= 8'(token.address);
      cfg_wdata <= 16'(token.data);
      reference_write(token.address, token.data);
    end

    // Between tokens the address reads the position of the visit that reaches E9 at this
    // edge, so the read-back register takes it on the next edge, the first read after the visit.
    position_read_slot = -1;
    if (!token.valid && slot >= 7 && group_of[slot-7] && visit_of[slot-7].valid) begin
      cfg_addr           <= 8'(16 * visit_of[slot-7].region + 16 + 9);
      position_read_slot = slot - 7;
    end
    group_of[slot] = group;
    if (group) begin
      reference_group(slot);
    end

    // Measure of the slot four back, at its E5
    measure_valid <= '0;
    if (slot >= 4 && group_of[slot-4] && visit_of[slot-4].valid) begin
      measure_valid[visit_of[slot-4].region] <= 1'b1;
      measure[17*visit_of[slot-4].region +: 17] <= 17'(visit_of[slot-4].measure);
    end

    @(posedge clk);
    #0.5;

    // Edge E3 of slot - 1: delay copies of that group
    if (slot >= 1 && group_of[slot-1]) begin
      for (int i = 0; i < NUM_REGIONS; i++) begin
        check(int'(dut.delay_q[i]) == delay_of[slot-1][i], $sformatf("slot %0d: delay copy %0d is %0d, want %0d", slot - 1, i, dut.delay_q[i], delay_of[slot-1][i]));
      end
    end

    // Edge E9 of slot - 7: move pulse
    if (slot >= 7) begin
      int     j;
      logic [NUM_REGIONS-1:0] want;
      j    = slot - 7;
      want = '0;
      if (group_of[j] && visit_of[j].valid && visit_of[j].move) begin
        want[visit_of[j].region] = 1'b1;
      end
      check(move_valid == want, $sformatf("slot %0d: move_valid %b, want %b", j, move_valid, want));
      if (want != '0) begin
        check(move_later == visit_of[j].later, $sformatf("slot %0d: move_later %0b, want %0b", j, move_later, visit_of[j].later));
      end
      // The state written at E9 is already p of the specification, zero after a move
      if (group_of[j] && visit_of[j].valid) begin
        int r;
        r = visit_of[j].region;
        check(int'($signed(dut.position_q[r])) == visit_of[j].position,
              $sformatf("slot %0d: p[%0d] %0d after E9, want %0d", j, r, $signed(dut.position_q[r]), visit_of[j].position));
      end
    end

    // Read-back of the position in the first cycle after its visit
    if (slot >= 8 && last_position_read_slot == slot - 8) begin
      int want;
      want = (visit_of[slot-8].position >>> 2) & 16'hffff;
      check(int'(read_data) == want, $sformatf("slot %0d: position read 0x%04x in the cycle after the visit, want 0x%04x", slot - 8, read_data, want));
      position_reads++;
      if (visit_of[slot-8].move) position_reads_moved++;
    end
    last_position_read_slot = position_read_slot;

    // Edge E10 of slot - 8: tracker state
    if (slot >= 8 && group_of[slot-8] && visit_of[slot-8].valid) begin
      int j;
      int r;
      j = slot - 8;
      r = visit_of[j].region;
      check(int'($signed(dut.position_q[r])) == visit_of[j].position, $sformatf("slot %0d: p[%0d] %0d, want %0d", j, r, $signed(dut.position_q[r]), visit_of[j].position));
      check(int'($signed(dut.drift_q[r])) == visit_of[j].drift, $sformatf("slot %0d: v[%0d] %0d, want %0d", j, r, $signed(dut.drift_q[r]), visit_of[j].drift));
    end
    slot++;
  endtask

  task automatic idle_reads();
    token_t none;
    none.valid = 1'b0;
    for (int k = 0; k < 12; k++) begin
      run_slot(1'b0, none);
    end
    for (int k = 0; k < 2 * NUM_REGIONS + 6; k++) begin
      int address;
      int want;
      if (k < NUM_REGIONS) begin
        address = 16 * k + 16 + 9;
        want    = (position[k] >>> 2) & 16'hffff;
      end else if (k < 2 * NUM_REGIONS) begin
        address = 16 * (k - NUM_REGIONS) + 16 + 10;
        want    = (drift[k - NUM_REGIONS] >>> 2) & 16'hffff;
      end else begin
        case (k - 2 * NUM_REGIONS)
          0: begin address = 3;  want = control; end
          1: begin address = 4;  want = threshold; end
          2: begin address = 16; want = 0; end
          3: begin address = 0;  want = 0; end
          4: begin address = 16 * NUM_REGIONS + 16 + 9; want = 0; end
          default: begin address = 17; want = 0; end
        endcase
      end
      cfg_valid <= 1'b1;
      cfg_write <= 1'b0;
      cfg_addr  <= 8'(address);
      @(posedge clk);
      @(posedge clk);
      #0.5;
      check(int'(read_data) == want, $sformatf("read of 0x%02x gave 0x%04x, want 0x%04x", address, read_data, want));
    end
    cfg_valid <= 1'b0;
  endtask

  // With a delay value, the region visited `after` groups earlier gets that delay written
  // (2 puts a move onto a limit, 4 and 5 straddle the start of the drop window, 16 is the
  // move group itself).
  task automatic run_groups(input int count, input int phase, input int bubble_percent, input int value = 0, input int after = 0);
    int sent;
    sent = 0;
    while (sent < count) begin
      token_t token;
      bit     group;
      group = random_range(0, 99) >= bubble_percent;
      token.valid = 1'b0;
      if (random_range(0, 99) < 6) begin
        token = random_token(phase);
      end
      if (value != 0 && group && groups >= after && groups % 16 == after % 16) begin
        token.valid   = 1'b1;
        token.address = 16 + 16 * (((groups - after) / 16) % NUM_REGIONS);
        token.data    = value;
      end
      run_slot(group, token);
      if (group) sent++;
    end
  endtask

  task automatic write_all_delays(input int value);
    token_t token;
    for (int i = 0; i < NUM_REGIONS; i++) begin
      token.valid   = 1'b1;
      token.address = 16 + 16 * i;
      token.data    = value;
      run_slot(1'b0, token);
    end
  endtask

  task automatic write_register(input int address, input int value);
    token_t token;
    token.valid   = 1'b1;
    token.address = address;
    token.data    = value;
    run_slot(1'b0, token);
  endtask

  initial begin
    reference_reset();
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;

    // Reset values read back first
    idle_reads();

    // Random traffic, writes and measures
    write_register(3, 2);
    measure_mode = 0;
    run_groups(12000, 0, 10);
    idle_reads();
    run_groups(6000, 0, 40);
    idle_reads();

    // Drift and position driven to the top: moves keep p at zero while v climbs
    write_register(4, 0);
    write_register(3, 2);
    write_all_delays(600);
    measure_mode = 1;
    run_groups(16 * NUM_REGIONS * 160, 1, 5);
    write_all_delays(1500);
    run_groups(16 * NUM_REGIONS * 10, 1, 5);
    idle_reads();

    // And to the bottom
    write_all_delays(1400);
    measure_mode = 2;
    run_groups(16 * NUM_REGIONS * 160, 1, 5);
    write_all_delays(72);
    run_groups(16 * NUM_REGIONS * 10, 1, 5);
    idle_reads();

    // Delays written between a visit and its move
    write_all_delays(800);
    measure_mode = 1;
    run_groups(16 * NUM_REGIONS * 4, 1, 5, DELAY_MAX, 2);
    write_all_delays(800);
    measure_mode = 2;
    run_groups(16 * NUM_REGIONS * 4, 1, 5, DELAY_MIN, 2);
    for (int after = 3; after <= 17; after++) begin
      measure_mode = 1 + after % 2;
      run_groups(16 * NUM_REGIONS * 2, 1, 5, 700 + after, after);
    end
    idle_reads();

    $display("dfe_rls NUM_REGIONS=%0d: %0d visits, %0d moves, %0d dropped by blanking, %0d held at a delay limit", NUM_REGIONS, visits, moves_made, moves_dropped, moves_limited);
    $display("  ties at shift 2: %0d even, %0d odd; at shift 5: %0d even, %0d odd", ties_even[0], ties_odd[0], ties_even[1], ties_odd[1]);
    $display("  saturated updates: position %0d, drift %0d", position_saturated, drift_saturated);
    check(ties_even[0] > 0 && ties_odd[0] > 0 && ties_even[1] > 0 && ties_odd[1] > 0, "a tie case was never reached");
    check(position_saturated > 0 && drift_saturated > 0, "saturation was never reached");
    check(moves_dropped > 0 && moves_limited > 0, "no move was dropped or held at a limit");
    $display("  positions read in the cycle after their visit: %0d, %0d of them after a move", position_reads, position_reads_moved);
    check(position_reads_moved > 0, "no position was read in the cycle after a move");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfe_rls test failed");
    end
    $finish;
  end

endmodule
