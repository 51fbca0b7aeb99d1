// Unit testbench of dfe_region against a per-group model of the region.
module dfe_region_check #(
  parameter int NUM_REGIONS = 6,
  parameter int REGION      = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        valid_e1,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic [11:0] lane_code,
  input  logic [17:0] lane_reliability,
  input  logic [5:0]  lane_error_sign,
  input  logic        lane_valid,
  input  int          move_percent,
  input  int          move_sense
);

  localparam int MAX_GROUPS = 4096;
  localparam int DELAY_ADDRESS = 16 + 16 * REGION;

  logic            move_valid;
  logic            move_later;
  logic [101:0]    region_sum;
  logic            measure_valid;
  logic [16:0]     measure;
  logic [15:0]     read_data;
  logic            delay_error;
  logic            scan_en;

  assign scan_en = 1'b0;

  dfe_region #(.NUM_REGIONS(NUM_REGIONS), .REGION(REGION)) dut (.*);

  // MODEL STATE
  int errors;
  int checked_groups;
  int checked_reads;
  int min_slack;
  int min_slack_72;
  int min_slack_refill;
  int refill_group;
  int refills;
  int moves_applied;
  int delay_errors_seen;
  int delay_errors_expected;
  int visits_seen;

  int delay_model;
  int acc_model [8];
  bit lms_enable_model;
  bit track_enable_model;
  int threshold_model;
  int blank_until;
  int move_group;
  int move_direction;

  int code_history [6*MAX_GROUPS];
  int reliability_history [6*MAX_GROUPS];
  int error_sign_history [6*MAX_GROUPS];
  int window_value [MAX_GROUPS][13];
  int delta_model [MAX_GROUPS][8];
  int acc_expected [MAX_GROUPS][8];
  int sum_expected [MAX_GROUPS][6];
  int delay_before [MAX_GROUPS];
  int delay_after [MAX_GROUPS];
  bit blanked_group [MAX_GROUPS];
  bit visit_expected [MAX_GROUPS];
  int measure_expected [MAX_GROUPS];

  int write_group [$];
  int write_address [$];
  int write_value [$];

  int stage_group [10];
  int next_group;
  int memory_row [128];
  int read_row_last;
  int slot_row [3];
  int slot_edge [3];
  int edge_count;
  int move_countdown;
  int move_visit;

  // SLACK BY DELAY RESIDUE
  // Indexed by D mod 12 and by the half of the row that holds the newest
  // symbol of the window (0 for the even group, 1 for the odd group).
  int class_slack [12][2];
  int class_groups [12][2];
  int class_zero [12][2];
  int class_zero_waited [12][2];
  int class_zero_written [12][2];
  int class_zero_freed [12][2];
  int class_refill_slack [12];
  int class_moved_slack [12];
  int moved_group;
  int jumps_into [12][2];
  int moves_into [12][2];
  int class_errors;
  int segment_errors;
  int first_error_group;
  int first_error_delay;
  string first_error_what;
  int first_late_group;
  int first_late_delay;

  // port requests: when a row was first asked for and what made it ready
  int row_write_edge [128];
  bit request_open;
  int request_row;
  int request_edge;
  bit request_written;
  bit request_freed;
  int read_wait_last;
  bit read_written_last;
  bit read_freed_last;
  int slot_wait [3];
  bit slot_written [3];
  bit slot_freed [3];

  function automatic int floor_div(input int a, input int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int symbol_value(input int code);
    return (code == 0) ? -3 : (code == 1) ? -1 : (code == 2) ? 1 : 3;
  endfunction

  function automatic int sat20(input int value);
    return (value > 524287) ? 524287 : (value < -524288) ? -524288 : value;
  endfunction

  function automatic int coefficient(input int acc);
    return floor_div(acc, 256);
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic model_reset();
    delay_model = 72 + 176 * REGION;
    for (int j = 0; j < 8; j++) acc_model[j] = 0;
    lms_enable_model = 1;
    track_enable_model = 0;
    threshold_model = 2;
    blank_until = 0;
    move_group = -1;
    next_group = 0;
    for (int s = 0; s < 10; s++) stage_group[s] = -1;
    for (int r = 0; r < 128; r++) memory_row[r] = -1000;
    for (int r = 0; r < 128; r++) row_write_edge[r] = -1000;
    request_open = 0;
    for (int s = 0; s < 3; s++) slot_row[s] = -1000;
    read_row_last = -1000;
    write_group.delete();
    write_address.delete();
    write_value.delete();
    move_countdown = 0;
  endtask

  // Ring writes, moves and LMS at the boundary of group g, then its window.
  task automatic model_boundary(input int g);
    bit delay_written;
    bit blanked;
    int start;
    delay_written = 0;
    delay_before[g] = delay_model;
    while (write_group.size() > 0 && write_group[0] == g) begin
      int address;
      int value;
      address = write_address.pop_front();
      value = write_value.pop_front();
      void'(write_group.pop_front());
      if (address == DELAY_ADDRESS) begin
        if ((value & 2047) >= 72 && (value & 2047) <= 1500) begin
          if ((value & 2047) != delay_model) jumps_into[(value & 2047) % 12][(value & 2047) > delay_model]++;
          delay_model = value & 2047;
          blank_until = g + 12;
          refill_group = g + 12;
          delay_written = 1;
          delay_before[g] = delay_model;
          refills++;
        end else begin
          delay_errors_expected++;
        end
      end else if (address > DELAY_ADDRESS && address <= DELAY_ADDRESS + 8) begin
        int w;
        w = value & 4095;
        if (w >= 2048) w -= 4096;
        acc_model[address - DELAY_ADDRESS - 1] = w * 256;
      end else if (address == 3) begin
        lms_enable_model = value[0];
        track_enable_model = value[1];
        threshold_model = (value >> 2) & 7;
      end
    end
    blanked = g < blank_until;
    if (move_group == g) begin
      if (!blanked && !delay_written) begin
        if (move_direction > 0 && delay_model < 1500) begin
          delay_model++;
          moves_into[delay_model % 12][1]++;
          moved_group = g;
          for (int j = 0; j < 7; j++) acc_model[j] = acc_model[j + 1];
          acc_model[7] = 0;
          moves_applied++;
        end else if (move_direction < 0 && delay_model > 72) begin
          delay_model--;
          moves_into[delay_model % 12][0]++;
          moved_group = g;
          for (int j = 7; j > 0; j--) acc_model[j] = acc_model[j - 1];
          acc_model[0] = 0;
          moves_applied++;
        end
      end
      move_group = -1;
    end
    if (g >= 10 && lms_enable_model) begin
      for (int j = 0; j < 8; j++) acc_model[j] = sat20(acc_model[j] + delta_model[g - 10][j]);
    end
    for (int j = 0; j < 8; j++) acc_expected[g][j] = acc_model[j];
    delay_after[g] = delay_model;
    blanked_group[g] = blanked;
    start = 6 * g - delay_model - 7;
    for (int w = 0; w < 13; w++) begin
      int m;
      m = start + w;
      if (m < 0 || blanked || reliability_history[m] < threshold_model) window_value[g][w] = 0;
      else window_value[g][w] = symbol_value(code_history[m]);
    end
    for (int k = 0; k < 6; k++) begin
      sum_expected[g][k] = 0;
      for (int j = 0; j < 8; j++) sum_expected[g][k] += window_value[g][k - j + 7] * coefficient(acc_model[j]);
    end
    visit_expected[g] = (g % 16 == 0) && ((g / 16) % NUM_REGIONS == REGION) && track_enable_model && !blanked;
    measure_expected[g] = 0;
    for (int j = 0; j < 8; j++) measure_expected[g] += (2 * j - 7) * magnitude(coefficient(acc_model[j]));
  endtask

  task automatic fail(input string what, input int g);
    errors++;
    if (errors <= 20) $display("region %0d: %s at group %0d (edge %0d)", REGION, what, g, edge_count);
    if (first_error_group < 0 && g >= 0) begin
      first_error_group = g;
      first_error_delay = delay_after[g];
      first_error_what = what;
    end
    if (first_late_group < 0 && g >= 0 && what == "row missing for the window (loop timing)") begin
      first_late_group = g;
      first_late_delay = delay_after[g];
    end
  endtask

  task automatic note_slack(input int g, input int d, input int s);
    int slack;
    int residue;
    int half;
    slack = edge_count - 1 - slot_edge[s];
    residue = d % 12;
    half = (6 * g - d + 5 - 12 * floor_div(6 * g - d + 5, 12)) >= 6;
    class_groups[residue][half]++;
    if (slack < class_slack[residue][half]) class_slack[residue][half] = slack;
    if (g == refill_group && slack < class_refill_slack[residue]) class_refill_slack[residue] = slack;
    if (g == moved_group && slack < class_moved_slack[residue]) class_moved_slack[residue] = slack;
    if (slack == 0) begin
      class_zero[residue][half]++;
      if (slot_wait[s] > 0) class_zero_waited[residue][half]++;
      if (slot_written[s]) class_zero_written[residue][half]++;
      if (slot_freed[s]) class_zero_freed[residue][half]++;
    end
  endtask

  task automatic start_segment();
    segment_errors = errors;
    first_error_group = -1;
    first_error_delay = -1;
    first_error_what = "";
    first_late_group = -1;
    first_late_delay = -1;
  endtask

  task automatic clear_classes();
    for (int r = 0; r < 12; r++) begin
      for (int h = 0; h < 2; h++) begin
        class_slack[r][h] = 1000;
        class_groups[r][h] = 0;
        class_zero[r][h] = 0;
        class_zero_waited[r][h] = 0;
        class_zero_written[r][h] = 0;
        class_zero_freed[r][h] = 0;
        jumps_into[r][h] = 0;
        moves_into[r][h] = 0;
      end
      class_refill_slack[r] = 1000;
      class_moved_slack[r] = 1000;
    end
    refill_group = -1;
    moved_group = -1;
    class_errors = errors;
    start_segment();
  endtask

  // Every row needed by the window of d must hold real data in a slot.
  task automatic check_rows(input int g, input int d, input string what, input bit note = 0);
    int first;
    int last;
    first = floor_div(6 * g - d - 7, 12);
    last = floor_div(6 * g - d + 5, 12);
    for (int r = first; r <= last; r++) begin
      bit found;
      found = (r < 0);
      for (int s = 0; s < 3; s++) begin
        if (slot_row[s] == r) begin
          found = 1;
          if (r == last && d == delay_after[g]) begin
            if (edge_count - 1 - slot_edge[s] < min_slack) min_slack = edge_count - 1 - slot_edge[s];
            if (d == 72 && edge_count - 1 - slot_edge[s] < min_slack_72) min_slack_72 = edge_count - 1 - slot_edge[s];
          end
          if (g == refill_group && d == delay_after[g] && edge_count - 1 - slot_edge[s] < min_slack_refill) begin
            min_slack_refill = edge_count - 1 - slot_edge[s];
          end
          if (note && r == last) note_slack(g, d, s);
        end
      end
      if (!found) fail(what, g);
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (!reset_n) begin
      model_reset();
    end else begin
      for (int s = 9; s > 0; s--) stage_group[s] = stage_group[s - 1];
      stage_group[0] = -1;
      if (cfg_valid && cfg_write) begin
        write_group.push_back(next_group);
        write_address.push_back(int'(cfg_addr));
        write_value.push_back(int'(cfg_wdata));
      end
      if (valid_e1) begin
        stage_group[0] = next_group;
        next_group++;
      end

      // E4 edge: coefficients after the boundary, rows present for the window
      if (stage_group[2] >= 0) begin
        automatic int g = stage_group[2];
        for (int j = 0; j < 8; j++) begin
          if ($isunknown(dut.accumulator_q[j]) || $signed(dut.accumulator_q[j]) != acc_expected[g][j]) fail($sformatf("accumulator %0d is %0d, expected %0d", j, $signed(dut.accumulator_q[j]), acc_expected[g][j]), g);
        end
        if (!blanked_group[g]) begin
          check_rows(g, delay_after[g], "row missing for the window (loop timing)", 1);
          for (int d = delay_before[g] - 1; d <= delay_before[g] + 1; d++) begin
            if (d >= 72 && d <= 1500) check_rows(g, d, "buffer invariant broken for D-1..D+1");
          end
        end
      end

      // E5 edge: window symbols
      if (stage_group[3] >= 0) begin
        automatic int g = stage_group[3];
        if ($isunknown({dut.plus_one_q, dut.minus_one_q, dut.plus_three_q, dut.minus_three_q, dut.window_live_q})) fail("window symbols unknown", g);
        for (int w = 0; w < 13; w++) begin
          automatic int value = dut.plus_one_q[w] - dut.minus_one_q[w] + 3 * dut.plus_three_q[w] - 3 * dut.minus_three_q[w];
          if (value != window_value[g][w]) fail($sformatf("window symbol %0d is %0d, expected %0d", w, value, window_value[g][w]), g);
        end
      end

      // E6 edge: region sums and the tracker measure
      if (stage_group[4] >= 0) begin
        automatic int g = stage_group[4];
        checked_groups++;
        for (int k = 0; k < 6; k++) begin
          if ($isunknown(region_sum[17*k +: 17]) || $signed(region_sum[17*k +: 17]) != sum_expected[g][k]) fail($sformatf("region sum of lane %0d is %0d, expected %0d", k, $signed(region_sum[17*k +: 17]), sum_expected[g][k]), g);
        end
        if (measure_valid !== visit_expected[g]) fail("measure_valid", g);
        if (measure_valid) begin
          visits_seen++;
          if ($isunknown(measure) || $signed(measure) != measure_expected[g]) fail($sformatf("measure is %0d, expected %0d", $signed(measure), measure_expected[g]), g);
          if ($urandom_range(99) < move_percent) begin
            move_countdown = 3;
            move_visit = g;
          end
        end
      end else if (measure_valid) begin
        fail("measure_valid outside a group", -1);
      end

      // E10 edge: decisions and the LMS update of the group
      if (stage_group[8] >= 0) begin
        automatic int g = stage_group[8];
        if (lane_valid !== 1'b1) fail("lane_valid missing", g);
        if ($isunknown(dut.history_nz) || $isunknown(dut.history_nz & dut.history_sign)) fail("LMS symbols unknown", g);
        for (int k = 0; k < 6; k++) begin
          code_history[6*g + k] = int'(lane_code[2*k +: 2]);
          reliability_history[6*g + k] = int'(lane_reliability[3*k +: 3]);
          error_sign_history[6*g + k] = lane_error_sign[k] ? -1 : 1;
        end
        for (int j = 0; j < 8; j++) begin
          delta_model[g][j] = 0;
          for (int k = 0; k < 6; k++) begin
            automatic int a = window_value[g][k - j + 7];
            delta_model[g][j] += error_sign_history[6*g + k] * ((a > 0) ? 1 : (a < 0) ? -1 : 0);
          end
        end
      end else if (lane_valid) begin
        fail("lane_valid outside a group", -1);
      end

      // E11 edge: the port writes the completed row, else it may read
      if (stage_group[9] >= 0 && stage_group[9] % 2 == 1) begin
        automatic int g = stage_group[9];
        automatic logic [63:0] row = '0;
        for (int p = 0; p < 12; p++) begin
          row[5*p +: 2] = 2'(code_history[6*(g - 1) + p]);
          row[5*p + 2 +: 3] = 3'(reliability_history[6*(g - 1) + p]);
        end
        if (!(dut.u_sram.chip_enable === 1'b1 && dut.u_sram.write_enable === 1'b1)) fail("row write missing", g);
        if (dut.u_sram.address !== 7'((g / 2) % 128)) fail("row write address", g);
        if (dut.u_sram.write_data !== row) fail("row write data", g);
        memory_row[(g / 2) % 128] = g / 2;
        row_write_edge[(g / 2) % 128] = edge_count;
      end else if ($isunknown(dut.u_sram.chip_enable) || (dut.u_sram.chip_enable && dut.u_sram.write_enable)) begin
        fail("row write without a completed row", -1);
      end

      // buffer slots: a read lands in its slot on the next edge
      if (dut.read_pending_q) begin
        for (int s = 0; s < 3; s++) begin
          if (dut.read_slot_q[s]) begin
            slot_row[s] = read_row_last;
            slot_edge[s] = edge_count;
            slot_wait[s] = read_wait_last;
            slot_written[s] = read_written_last;
            slot_freed[s] = read_freed_last;
          end
        end
      end
      if (dut.read_request && !(request_open && request_row == int'(dut.read_row))) begin
        request_open = 1;
        request_row = int'(dut.read_row);
        request_edge = edge_count;
        request_written = (row_write_edge[dut.read_row] == edge_count - 1);
        request_freed = dut.advance;
      end
      if (dut.u_sram.chip_enable && !dut.u_sram.write_enable) begin
        read_row_last = memory_row[dut.u_sram.address];
        checked_reads++;
        if (read_row_last < 0) fail("read of a row not yet written", -1);
        read_wait_last = edge_count - request_edge;
        read_written_last = request_written;
        read_freed_last = request_freed;
        request_open = 0;
      end
      if (!dut.read_request) request_open = 0;

      if (stage_group[1] >= 0) model_boundary(stage_group[1]);

      if (delay_error) delay_errors_seen++;
      if ($isunknown({delay_error, measure_valid, read_data})) fail("control output unknown", -1);
    end
  end

  // Tracker stand-in: a move some cycles after a visit, for the group 16 later.
  always @(posedge clk) begin
    move_valid <= 1'b0;
    if (reset_n && move_countdown > 0) begin
      move_countdown--;
      if (move_countdown == 0) begin
        move_valid <= 1'b1;
        move_later <= (move_sense == 0) ? 1'($urandom_range(1)) : 1'(move_sense > 0);
        move_direction = 0;
      end
    end
    if (move_valid) begin
      move_group = move_visit + 16;
      move_direction = move_later ? 1 : -1;
    end
  end

  // TAP-COPY GATES
  // The gate of copy j passes an edge when the registered reset term is set
  // (reset_n low at the edge before) or the top bits of accumulator j differ
  // from the copy held. A gate held open where the copy holds loads the same
  // value and changes no output, so the edges of every gated clock are
  // counted and compared at the falling edge.
  int          gate_edges [8];
  int          gate_edges_checked [8];
  bit          gate_open [8];
  string       gate_case [8];
  bit          gate_in_group [8];
  logic [11:0] copy_model [8];
  logic [19:0] accumulator_last [8];
  bit          gate_known;
  bit          gate_due;
  bit          reset_last;
  bit [1:0]    group_line;
  int          gate_errors;
  int          gate_reset_edges;
  int          gate_change_edges;
  int          gate_holds;
  int          gate_group_holds;
  int          gate_moved_holds;
  int          gate_group_errors;

  task automatic gate_fail(input string what);
    gate_errors++;
    if (gate_errors <= 20) $display("region %0d: %s (edge %0d)", REGION, what, edge_count);
  endtask

  always @(posedge clk) begin
    bit group;
    group = group_line[1] & ~reset_last;
    if (reset_last) gate_known = 1;
    gate_due = gate_known;
    for (int j = 0; j < 8; j++) begin
      logic [11:0] coef_in;
      coef_in = dut.accumulator_q[j][19:8];
      if (gate_known) begin
        gate_open[j] = reset_last || coef_in != copy_model[j];
        gate_in_group[j] = group && !gate_open[j];
        if (reset_last) begin
          gate_case[j] = "in reset";
          gate_reset_edges++;
        end else if (gate_open[j]) begin
          gate_case[j] = "while it changes";
          gate_change_edges++;
        end else begin
          gate_case[j] = group ? "while it holds, in a group" : "while it holds, between groups";
          gate_holds++;
          if (group) gate_group_holds++;
          if (dut.accumulator_q[j] != accumulator_last[j]) gate_moved_holds++;
        end
        if (gate_open[j]) copy_model[j] = reset_n ? coef_in : '0;
      end
      accumulator_last[j] = dut.accumulator_q[j];
    end
    group_line = {group_line[0], valid_e1 & reset_n};
    reset_last = !reset_n;
  end

  for (genvar j = 0; j < 8; j++) begin : g_gate
    always @(posedge dut.g_coef[j].coef_clk) gate_edges[j]++;

    always @(negedge clk) begin
      if (gate_due) begin
        automatic int edges = gate_edges[j] - gate_edges_checked[j];
        if (gate_open[j] && edges == 0) gate_fail($sformatf("tap %0d copy not clocked %s", j, gate_case[j]));
        if (!gate_open[j] && edges > 0) begin
          gate_fail($sformatf("tap %0d copy clocked %s", j, gate_case[j]));
          if (gate_in_group[j]) gate_group_errors++;
        end
        if (edges > 1) gate_fail($sformatf("tap %0d copy clocked %0d times in one cycle", j, edges));
        if ($isunknown({dut.g_coef[j].coef_q, dut.g_coef[j].triple_q}) || dut.g_coef[j].coef_q != copy_model[j]
            || $signed(dut.g_coef[j].triple_q) != 3 * $signed(copy_model[j])) begin
          gate_fail($sformatf("tap %0d copy is %0d and %0d, expected %0d", j, $signed(dut.g_coef[j].coef_q),
                              $signed(dut.g_coef[j].triple_q), $signed(copy_model[j])));
        end
      end
      gate_edges_checked[j] = gate_edges[j];
    end
  end

  // Every kind of edge must have been checked, the holds with a moving accumulator included.
  task automatic gate_report();
    $display("region %0d of %0d tap-copy gates: %0d edges in reset, %0d copy changes, %0d holds (%0d in groups, %0d with the accumulator moved), %0d errors (%0d holds in groups clocked)",
             REGION, NUM_REGIONS, gate_reset_edges, gate_change_edges, gate_holds, gate_group_holds, gate_moved_holds, gate_errors, gate_group_errors);
    if (gate_reset_edges == 0 || gate_change_edges == 0 || gate_group_holds == 0 || gate_moved_holds == 0) begin
      gate_errors++;
      $display("region %0d: a kind of tap-copy gate edge was never checked", REGION);
    end
  endtask

  task automatic report();
    $display("region %0d of %0d: %0d groups, %0d reads, %0d refills, %0d moves, %0d visits, slack %0d edges (%0d at D = 72, %0d after a refill), %0d errors",
             REGION, NUM_REGIONS, checked_groups, checked_reads, refills, moves_applied, visits_seen, min_slack, min_slack_72, min_slack_refill, errors);
  endtask

  initial begin
    errors = 0;
    checked_groups = 0;
    checked_reads = 0;
    min_slack = 1000;
    min_slack_72 = 1000;
    min_slack_refill = 1000;
    refill_group = -1;
    refills = 0;
    moves_applied = 0;
    delay_errors_seen = 0;
    delay_errors_expected = 0;
    visits_seen = 0;
    edge_count = 0;
    gate_known = 0;
    gate_due = 0;
    reset_last = 0;
    group_line = '0;
    gate_errors = 0;
    gate_reset_edges = 0;
    gate_change_edges = 0;
    gate_holds = 0;
    gate_group_holds = 0;
    gate_moved_holds = 0;
    gate_group_errors = 0;
    for (int j = 0; j < 8; j++) begin
      gate_edges[j] = 0;
      gate_edges_checked[j] = 0;
    end
    move_valid = 1'b0;
    move_later = 1'b0;
    clear_classes();
  end

endmodule

`ifndef DFE_NUM_REGIONS
`define DFE_NUM_REGIONS 4
`endif

// The first check runs at the region count of the configuration, the other two at six and eight.
module dfe_region_tb #(
  parameter int NUM_REGIONS = `DFE_NUM_REGIONS
);

  logic        clk;
  logic        reset_n;
  logic        valid_e1;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [11:0] lane_code;
  logic [17:0] lane_reliability;
  logic [5:0]  lane_error_sign;
  logic        lane_valid;
  logic [7:0]  valid_line;
  int          move_percent;
  int          move_sense;
  int          data_mode;
  int          failures;
  int          bubble_every;
  int          bubble_phase;
  int          move_share;     // percentage of visits that move in the move segments

  dfe_region_check #(.NUM_REGIONS(NUM_REGIONS), .REGION(0)) check_near (.*);
  dfe_region_check #(.NUM_REGIONS(6), .REGION(5)) check_far (.*);
  dfe_region_check #(.NUM_REGIONS(8), .REGION(7)) check_deep (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // LANES STAND-IN
  always @(posedge clk) begin
    valid_line <= {valid_line[6:0], valid_e1 & reset_n};
    lane_valid <= valid_line[6] & reset_n;
    if (valid_line[6] && reset_n) begin
      for (int k = 0; k < 6; k++) begin
        lane_code[2*k +: 2] <= (data_mode == 0) ? 2'($urandom_range(3)) : 2'd3;
        lane_reliability[3*k +: 3] <= (data_mode == 0) ? 3'($urandom_range(7)) : 3'd7;
        lane_error_sign[k] <= (data_mode == 0) ? 1'($urandom_range(1)) : (data_mode == 2);
      end
    end
  end

  // STIMULUS
  function automatic bit pattern_valid(input int pattern, input int cycle);
    case (pattern)
      0: return 1'b1;
      1: return (cycle % 3) != 2;
      2: return (cycle % 5) < 3;
      3: return (cycle % 17) < 15;
      5: return (cycle + bubble_phase) % bubble_every != bubble_every - 1;
      default: return $urandom_range(99) < 60;
    endcase
  endfunction

  task automatic start(input string name, input int moves);
    $display("scenario: %s", name);
    move_percent = moves;
    data_mode = 0;
    valid_e1 <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    reset_n <= 1'b0;
    repeat (20) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic ring_write(input int address, input int value);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= 8'(address);
    cfg_wdata <= 16'(value);
  endtask

  // Groups at a pattern; every write_every groups a ring write from the list.
  task automatic run(input int groups, input int pattern, input int write_every, input int kind);
    int cycle;
    int sent;
    int writes;
    cycle = 0;
    sent = 0;
    writes = 0;
    while (sent < groups) begin
      bit valid;
      valid = pattern_valid(pattern, cycle);
      valid_e1 <= valid;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      if (write_every > 0 && sent % write_every == write_every / 2 && valid) begin
        writes++;
        case (kind)
          0: ring_write((writes % 2) ? 16'h10 : 16'h60, (writes % 4 < 2) ? 1500 : 72);
          1: begin
            case (writes % 8)
              0: ring_write(16'h10, 72 + $urandom_range(1428));
              1: ring_write(16'h60, 72 + $urandom_range(1428));
              2: ring_write(16'h03, 32'($urandom_range(31)) | 1);
              3: ring_write(16'h11 + $urandom_range(7), $urandom_range(65535));
              4: ring_write(16'h61 + $urandom_range(7), $urandom_range(65535));
              5: ring_write((writes % 16 < 8) ? 16'h10 : 16'h60, (writes % 3 == 0) ? 71 : (writes % 3 == 1) ? 1501 : 2047);
              6: ring_write(16'h03, 32'($urandom_range(31)) | 3);
              default: ring_write((writes % 16 < 8) ? 16'h60 : 16'h10, 72);
            endcase
          end
          default: ;
        endcase
      end
      if (valid) sent++;
      cycle++;
      @(posedge clk);
    end
    valid_e1 <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  task automatic ring_write_now(input int address, input int value);
    ring_write(address, value);
    @(posedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    valid_e1 <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic idle_write(input int address, input int value);
    idle(5);
    ring_write_now(address, value);
    idle(20);
  endtask

  // Reads sample the registers during idle, two edges after the address.
  task automatic read_back();
    for (int n = 0; n < 2; n++) begin
      for (int a = 0; a < 9; a++) begin
        int address;
        int expected;
        address = (n == 0 ? 16 : 96) + a;
        cfg_valid <= 1'b1;
        cfg_write <= 1'b0;
        cfg_addr <= 8'(address);
        @(posedge clk);
        cfg_valid <= 1'b0;
        repeat (3) @(posedge clk);
        if (n == 0) expected = (a == 0) ? check_near.delay_model : (check_near.coefficient(check_near.acc_model[a - 1]) & 16'hffff);
        else expected = (a == 0) ? check_far.delay_model : (check_far.coefficient(check_far.acc_model[a - 1]) & 16'hffff);
        if ($isunknown(check_near.read_data | check_far.read_data | check_deep.read_data) || int'(check_near.read_data | check_far.read_data | check_deep.read_data) != expected) begin
          failures++;
          $display("read-back of 0x%02x is 0x%04x, expected 0x%04x", address, check_near.read_data | check_far.read_data, expected);
        end
      end
    end
  endtask

  task automatic default_scenarios();
    start("full rate, tracker moves", 100);
    ring_write_now(16'h03, 16'h0b);
    run(1200, 0, 0, 0);
    idle(30);
    read_back();

    start("single bubbles", 100);
    ring_write_now(16'h03, 16'h0b);
    run(1000, 1, 0, 0);
    idle(30);

    start("paired bubbles", 100);
    ring_write_now(16'h03, 16'h0b);
    run(1000, 2, 0, 0);
    idle(30);

    start("line rate with delay jumps 72 and 1500", 50);
    ring_write_now(16'h03, 16'h0b);
    run(1500, 3, 40, 0);
    idle(30);

    start("full rate with delay jumps 72 and 1500", 50);
    ring_write_now(16'h03, 16'h0b);
    run(1500, 0, 40, 0);
    idle(30);
    read_back();

    start("random writes at full rate past the row and group wrap", 50);
    ring_write_now(16'h03, 16'h0b);
    run(3000, 0, 25, 1);
    idle_write(16'h10, 1500);
    idle_write(16'h60, 72);
    run(200, 4, 0, 0);
    idle(30);
    read_back();

    start("saturation", 0);
    ring_write_now(16'h11, 16'h07ff);
    ring_write_now(16'h12, 16'h0800);
    ring_write_now(16'h61, 16'h07ff);
    ring_write_now(16'h68, 16'h0800);
    data_mode = 1;
    run(300, 0, 0, 0);
    data_mode = 2;
    run(300, 0, 0, 0);
    idle(30);
    read_back();
  endtask

  // DELAY SWEEP
  // Each delay runs from a core reset with the delay written in idle, for
  // SWEEP_GROUPS groups past its first window that holds a decided symbol.
  // 512 groups take the 128-row memory through two wraps after it is full
  // and the 9-bit group count through one, and repeat the 30-group phase of
  // 15-of-17 traffic against the row pairs 17 times.
  localparam int SWEEP_GROUPS = 512;
  localparam int CHANGE_GROUPS = 64;
  localparam int MOVE_GROUPS = 1536;

  int    traffic_cycle;
  int    pending_address [$];
  int    pending_value [$];
  string misses [$];
  string listed [$];
  int    listed_errors;

  int merged_slack [12][2];
  int merged_groups [12][2];
  int merged_zero [12][2];
  int merged_waited [12][2];
  int merged_written [12][2];
  int merged_freed [12][2];
  int merged_refill [12];
  int merged_moved [12];
  int merged_jumps [12][2];
  int merged_moves [12][2];
  int merged_errors;

  int sweep_slack [6][12][2];
  int sweep_delays [6][12];
  int sweep_zero_delays [6][12];
  bit sweep_run [6];

  function automatic string pattern_name(input int pattern);
    case (pattern)
      0: return "full";
      1: return "single";
      2: return "paired";
      3: return "15of17";
      5: return $sformatf("1in%0d", bubble_every);
      default: return "random";
    endcase
  endfunction

  function automatic int min3(input int a, input int b, input int c);
    int m;
    m = (a < b) ? a : b;
    return (m < c) ? m : c;
  endfunction

  task automatic restart(input int moves);
    move_percent = moves;
    move_sense = 0;
    data_mode = 0;
    traffic_cycle = 0;
    pending_address.delete();
    pending_value.delete();
    valid_e1 <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    reset_n <= 1'b0;
    repeat (20) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic clear_all();
    check_near.clear_classes();
    check_far.clear_classes();
    check_deep.clear_classes();
  endtask

  task automatic merge_classes();
    for (int r = 0; r < 12; r++) begin
      for (int h = 0; h < 2; h++) begin
        merged_slack[r][h]   = min3(check_near.class_slack[r][h], check_far.class_slack[r][h], check_deep.class_slack[r][h]);
        merged_groups[r][h]  = check_near.class_groups[r][h] + check_far.class_groups[r][h] + check_deep.class_groups[r][h];
        merged_zero[r][h]    = check_near.class_zero[r][h] + check_far.class_zero[r][h] + check_deep.class_zero[r][h];
        merged_waited[r][h]  = check_near.class_zero_waited[r][h] + check_far.class_zero_waited[r][h] + check_deep.class_zero_waited[r][h];
        merged_written[r][h] = check_near.class_zero_written[r][h] + check_far.class_zero_written[r][h] + check_deep.class_zero_written[r][h];
        merged_freed[r][h]   = check_near.class_zero_freed[r][h] + check_far.class_zero_freed[r][h] + check_deep.class_zero_freed[r][h];
        merged_jumps[r][h]   = check_near.jumps_into[r][h] + check_far.jumps_into[r][h] + check_deep.jumps_into[r][h];
        merged_moves[r][h]   = check_near.moves_into[r][h] + check_far.moves_into[r][h] + check_deep.moves_into[r][h];
      end
      merged_refill[r] = min3(check_near.class_refill_slack[r], check_far.class_refill_slack[r], check_deep.class_refill_slack[r]);
      merged_moved[r] = min3(check_near.class_moved_slack[r], check_far.class_moved_slack[r], check_deep.class_moved_slack[r]);
    end
    merged_errors = (check_near.errors - check_near.class_errors) + (check_far.errors - check_far.class_errors) + (check_deep.errors - check_deep.class_errors);
  endtask

  // Groups at a pattern whose phase carries on across calls; queued ring
  // writes go out one a cycle.
  task automatic traffic(input int groups, input int pattern);
    int sent;
    sent = 0;
    while (sent < groups) begin
      bit valid;
      valid = pattern_valid(pattern, traffic_cycle);
      valid_e1 <= valid;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      if (pending_address.size() > 0) ring_write(pending_address.pop_front(), pending_value.pop_front());
      if (valid) sent++;
      traffic_cycle++;
      @(posedge clk);
    end
    valid_e1 <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  task automatic queue_delay(input int delay);
    pending_address.push_back(16'h10);
    pending_value.push_back(delay);
    pending_address.push_back(16'h60);
    pending_value.push_back(delay);
    pending_address.push_back(16'h80);
    pending_value.push_back(delay);
  endtask

  task automatic idle_delay(input int delay);
    ring_write_now(16'h10, delay);
    ring_write_now(16'h60, delay);
    ring_write_now(16'h80, delay);
  endtask

  // the first group past blanking whose window holds a symbol decided since the reset
  function automatic int first_use(input int delay);
    int g;
    g = delay / 6;
    return (g > 12) ? g : 12;
  endfunction

  task automatic sweep_delay(input int delay, input int pattern);
    int residue;
    int slack;
    int zero;
    int waited;
    int written;
    int freed;
    int groups;
    restart(0);
    clear_all();
    idle_delay(delay);
    traffic(first_use(delay) + SWEEP_GROUPS, pattern);
    idle(30);
    merge_classes();

    residue = delay % 12;
    slack = (merged_slack[residue][0] < merged_slack[residue][1]) ? merged_slack[residue][0] : merged_slack[residue][1];
    groups = merged_groups[residue][0] + merged_groups[residue][1];
    zero = merged_zero[residue][0] + merged_zero[residue][1];
    waited = merged_waited[residue][0] + merged_waited[residue][1];
    written = merged_written[residue][0] + merged_written[residue][1];
    freed = merged_freed[residue][0] + merged_freed[residue][1];
    $display("sweep pattern=%s delay=%0d residue=%0d slack=%0d even=%0d odd=%0d groups=%0d zero=%0d waited=%0d written=%0d freed=%0d errors=%0d",
             pattern_name(pattern), delay, residue, slack, merged_slack[residue][0], merged_slack[residue][1], groups, zero, waited, written, freed, merged_errors);
    if (merged_errors > 0) misses.push_back($sformatf("delay %0d (residue %0d), %s traffic: %0d errors", delay, residue, pattern_name(pattern), merged_errors));
    if (groups == 0) misses.push_back($sformatf("delay %0d, %s traffic: no window was measured", delay, pattern_name(pattern)));

    sweep_run[pattern] = 1;
    sweep_delays[pattern][residue]++;
    if (slack == 0) sweep_zero_delays[pattern][residue]++;
    for (int h = 0; h < 2; h++) begin
      if (merged_slack[residue][h] < sweep_slack[pattern][residue][h]) sweep_slack[pattern][residue][h] = merged_slack[residue][h];
    end
  endtask

  task automatic sweep_summary();
    for (int p = 0; p < 6; p++) begin
      if (!sweep_run[p]) continue;
      $display("minimum slack in edges, %s traffic, by the half of the row that holds the newest symbol", pattern_name(p));
      $display("  D mod 12   delays   even half   odd half   delays at 0");
      for (int r = 0; r < 12; r++) begin
        if (sweep_delays[p][r] == 0) continue;
        $display("  %8d %8d %11d %10d %13d", r, sweep_delays[p][r], sweep_slack[p][r][0], sweep_slack[p][r][1], sweep_zero_delays[p][r]);
      end
    end
  endtask

  // DELAY CHANGES
  // Ring writes of the delay in traffic into every residue in both
  // directions, near both ends and in mid-range, then tracker moves.
  task automatic delay_changes(input int pattern);
    restart(0);
    clear_all();
    traffic(first_use(1500) + 64, pattern);
    for (int c = 0; c < 12; c++) begin
      queue_delay(1488 + c);
      traffic(CHANGE_GROUPS, pattern);
      queue_delay(72 + c);
      traffic(CHANGE_GROUPS, pattern);
    end
    for (int c = 0; c < 12; c++) begin
      queue_delay(756 + c);
      traffic(CHANGE_GROUPS, pattern);
      queue_delay(744 + c);
      traffic(CHANGE_GROUPS, pattern);
    end
    idle(30);
    merge_classes();
    change_report("jumps", pattern, merged_jumps, merged_refill);
    tracker_moves(pattern);
  endtask

  // TRACKER MOVES
  // One symbol at every visit: up from 72 and 1,488, down from 84 and 1,500.
  // Without bubbles the moves down are listed misses of the frozen RTL: the
  // move from D mod 12 = 11 leaves the buffer one read behind until a bubble,
  // so at D mod 12 = 6 the rows for D - 1 are late and after the move to 5 a
  // row lands one edge late. Input at full rate breaks the interface rule
  // (a bubble in every 128 cycles), so these segments must fail in exactly
  // that way and every other segment must pass.
  task automatic tracker_moves(input int pattern);
    int listed_before;
    listed_before = listed_errors;
    clear_all();
    for (int i = 0; i < 4; i++) begin
      int from;
      bit down;
      string what;
      from = (i == 0) ? 72 : (i == 1) ? 84 : (i == 2) ? 1488 : 1500;
      down = (i % 2 == 1);
      restart(0);
      check_near.start_segment();
      check_far.start_segment();
      check_deep.start_segment();
      ring_write_now(16'h03, 16'h0b);
      idle_delay(from);
      traffic(first_use(from) + 64, pattern);
      move_sense = down ? -1 : 1;
      move_percent = move_share;
      traffic(MOVE_GROUPS, pattern);
      move_percent = 0;
      idle(30);
      what = $sformatf("moves %s from %0d, %s traffic", down ? "down" : "up", from, pattern_name(pattern));
      if (down && pattern == 0) listed_report({what, ", outside the interface rule"});
      else segment_report(what);
    end
    merge_classes();
    change_report("moves", pattern, merged_moves, merged_moved, listed_errors - listed_before);
  endtask

  // A failing segment is listed with the first group and delay that failed in each region.
  task automatic segment_report(input string what);
    int count [3];
    int group [3];
    int delay [3];
    string first [3];
    int late_group [3];
    int late_delay [3];
    count = '{check_near.errors - check_near.segment_errors, check_far.errors - check_far.segment_errors, check_deep.errors - check_deep.segment_errors};
    group = '{check_near.first_error_group, check_far.first_error_group, check_deep.first_error_group};
    delay = '{check_near.first_error_delay, check_far.first_error_delay, check_deep.first_error_delay};
    first = '{check_near.first_error_what, check_far.first_error_what, check_deep.first_error_what};
    late_group = '{check_near.first_late_group, check_far.first_late_group, check_deep.first_late_group};
    late_delay = '{check_near.first_late_delay, check_far.first_late_delay, check_deep.first_late_delay};
    $display("%s: %0d, %0d and %0d errors", what, count[0], count[1], count[2]);
    for (int i = 0; i < 3; i++) begin
      if (count[i] == 0) continue;
      misses.push_back($sformatf("%s, region %0d: %0d errors, the first at group %0d with D = %0d (residue %0d): %s%s",
                                 what, (i == 0) ? 0 : (i == 1) ? 5 : 7, count[i], group[i], delay[i], delay[i] % 12, first[i],
                                 (late_group[i] < 0) ? "" : $sformatf("; first late row at group %0d with D = %0d (residue %0d)", late_group[i], late_delay[i], late_delay[i] % 12)));
    end
  endtask

  // A listed miss must fail in every region, first on the rows for D - 1 at
  // D mod 12 = 6 and then on a late row at 5; its errors are counted apart.
  task automatic listed_report(input string what);
    int count [3];
    int group [3];
    int delay [3];
    string first [3];
    int late_group [3];
    int late_delay [3];
    count = '{check_near.errors - check_near.segment_errors, check_far.errors - check_far.segment_errors, check_deep.errors - check_deep.segment_errors};
    group = '{check_near.first_error_group, check_far.first_error_group, check_deep.first_error_group};
    delay = '{check_near.first_error_delay, check_far.first_error_delay, check_deep.first_error_delay};
    first = '{check_near.first_error_what, check_far.first_error_what, check_deep.first_error_what};
    late_group = '{check_near.first_late_group, check_far.first_late_group, check_deep.first_late_group};
    late_delay = '{check_near.first_late_delay, check_far.first_late_delay, check_deep.first_late_delay};
    $display("%s: %0d, %0d and %0d errors", what, count[0], count[1], count[2]);
    for (int i = 0; i < 3; i++) begin
      string line;
      line = $sformatf("%s, region %0d: %0d errors, the first at group %0d with D = %0d (residue %0d): %s%s",
                       what, (i == 0) ? 0 : (i == 1) ? 5 : 7, count[i], group[i], delay[i], delay[i] % 12, first[i],
                       (late_group[i] < 0) ? "" : $sformatf("; first late row at group %0d with D = %0d (residue %0d)", late_group[i], late_delay[i], late_delay[i] % 12));
      if (count[i] > 0 && delay[i] % 12 == 6 && first[i] == "buffer invariant broken for D-1..D+1" && late_group[i] >= 0 && late_delay[i] % 12 == 5) begin
        listed.push_back(line);
        listed_errors += count[i];
      end else begin
        misses.push_back({"listed miss not failing as listed: ", line});
      end
    end
  endtask

  task automatic change_report(input string what, input int pattern, input int into [12][2], input int first [12], input int apart = 0);
    $display("%s into each residue, %s traffic: minimum slack in edges after the change and over all windows", what, pattern_name(pattern));
    $display("  D mod 12   up   down   first window   even half   odd half");
    for (int r = 0; r < 12; r++) begin
      $display("  %8d %4d %6d %14s %11d %10d", r, into[r][1], into[r][0],
               (first[r] < 1000) ? $sformatf("%0d", first[r]) : "-", merged_slack[r][0], merged_slack[r][1]);
      if (into[r][1] == 0 || into[r][0] == 0) misses.push_back($sformatf("%s, %s traffic: residue %0d not reached in both directions", what, pattern_name(pattern), r));
    end
    if (apart > 0) $display("%s, %s traffic: %0d errors, %0d of them in listed misses", what, pattern_name(pattern), merged_errors, apart);
    else $display("%s, %s traffic: %0d errors", what, pattern_name(pattern), merged_errors);
  endtask

  initial begin
    int sweep_from;
    int sweep_to;
    int pattern;
    bit sweep;
    bit changes;
    bit moves;
    failures = 0;
    listed_errors = 0;
    valid_line = '0;
    lane_valid = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    move_sense = 0;
    for (int p = 0; p < 6; p++) begin
      sweep_run[p] = 0;
      for (int r = 0; r < 12; r++) begin
        sweep_delays[p][r] = 0;
        sweep_zero_delays[p][r] = 0;
        sweep_slack[p][r][0] = 1000;
        sweep_slack[p][r][1] = 1000;
      end
    end

    sweep = $value$plusargs("sweep_from=%d", sweep_from);
    if (!$value$plusargs("sweep_to=%d", sweep_to)) sweep_to = sweep_from;
    if (!$value$plusargs("pattern=%d", pattern)) pattern = -1;
    changes = $test$plusargs("changes");
    moves = $test$plusargs("moves");
    if (!$value$plusargs("bubble_every=%d", bubble_every)) bubble_every = 128;
    if (!$value$plusargs("bubble_phase=%d", bubble_phase)) bubble_phase = 0;
    if (!$value$plusargs("move_percent=%d", move_share)) move_share = 100;
    if (bubble_every < 2 || bubble_phase < 0) $fatal(1, "dfe_region_tb: bubble_every %0d or bubble_phase %0d out of range", bubble_every, bubble_phase);
    if (pattern > 5) $fatal(1, "dfe_region_tb: no traffic pattern %0d", pattern);
    if (sweep && (sweep_from < 72 || sweep_to > 1500 || sweep_from > sweep_to)) $fatal(1, "dfe_region_tb: sweep %0d to %0d is outside 72 to 1500", sweep_from, sweep_to);

    if (!sweep && !changes && !moves) default_scenarios();
    if (sweep) begin
      for (int delay = sweep_from; delay <= sweep_to; delay++) begin
        if (pattern < 0) begin
          sweep_delay(delay, 0);
          sweep_delay(delay, 3);
        end else begin
          sweep_delay(delay, pattern);
        end
      end
      sweep_summary();
    end
    // the moves at the bound of the interface rule run with the changes
    if (changes) begin
      if (pattern < 0) begin
        delay_changes(0);
        delay_changes(3);
        tracker_moves(5);
      end else begin
        delay_changes(pattern);
      end
    end
    if (moves && !changes) begin
      if (pattern < 0) begin
        tracker_moves(0);
        tracker_moves(3);
        tracker_moves(5);
      end else begin
        tracker_moves(pattern);
      end
    end

    check_near.report();
    check_far.report();
    check_deep.report();
    check_near.gate_report();
    check_far.gate_report();
    check_deep.gate_report();
    if (check_near.delay_errors_seen != check_near.delay_errors_expected) failures++;
    if (check_far.delay_errors_seen != check_far.delay_errors_expected) failures++;
    $display("delay errors: %0d and %0d seen, %0d and %0d expected", check_near.delay_errors_seen, check_far.delay_errors_seen,
             check_near.delay_errors_expected, check_far.delay_errors_expected);
    if (check_deep.delay_errors_seen != check_deep.delay_errors_expected) failures++;
    foreach (listed[m]) $display("listed miss: %s", listed[m]);
    foreach (misses[m]) $display("miss: %s", misses[m]);
    failures += misses.size();
    failures += check_near.errors + check_far.errors + check_deep.errors - listed_errors;
    failures += check_near.gate_errors + check_far.gate_errors + check_deep.gate_errors;
    if (failures == 0) $display("dfe_region_tb: PASS");
    else $fatal(1, "dfe_region_tb: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
