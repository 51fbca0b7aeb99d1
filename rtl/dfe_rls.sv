// Position tracker shared by the regions, one visit every 16 groups.
module dfe_rls #(
  parameter int NUM_REGIONS = 6
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      valid_e1,
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [15:0]               cfg_wdata,
  input  logic [NUM_REGIONS-1:0]    measure_valid,
  input  logic [NUM_REGIONS*17-1:0] measure,
  output logic [NUM_REGIONS-1:0]    move_valid,
  output logic                      move_later,
  output logic [15:0]               read_data
);

  localparam logic [7:0]  CONTROL_ADDRESS   = 8'h03;
  localparam logic [7:0]  THRESHOLD_ADDRESS = 8'h04;
  localparam logic [10:0] DELAY_MIN         = 11'd72;
  localparam logic [10:0] DELAY_MAX         = 11'd1500;
  localparam logic [4:0]  CONTROL_RESET     = 5'b01001;   // threshold 2, tracking off, LMS on
  localparam logic [15:0] THRESHOLD_RESET   = 16'd1024;

  function automatic logic [7:0] region_address(input int region, input int offset);
    return 8'(16 + 16 * region + offset);
  endfunction

  // LEAF GATE RESET TERM
  // Gates of registers that reset open on the edge after the reset is seen here.
  // The term is a register so that the enables are timed like any other path.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= ~reset_n;
  end

  // E2 BROADCAST COPIES
  logic        valid_e2_q;
  logic        write_e2_q;
  logic [7:0]  address_e2_q;
  logic [15:0] wdata_e2_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e2_q <= 1'b0;
      write_e2_q <= 1'b0;
    end else begin
      valid_e2_q <= valid_e1;
      write_e2_q <= cfg_valid & cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    address_e2_q <= cfg_addr;
    wdata_e2_q   <= cfg_wdata;
  end

  // E3 GROUP BOUNDARY
  // The tracker keeps its own copy of every delay so that it can saturate its moves. The copy
  // follows the ring writes and the moves at the same group boundaries as the regions do.
  logic [3:0]                     group_q;          // index of the group in the E2 slot, mod 16
  logic [4:0]                     control_q;
  logic [15:0]                    threshold_q;
  logic [NUM_REGIONS-1:0][10:0]   delay_q;
  logic [NUM_REGIONS-1:0]         late_write_q;     // delay written 5 or more groups after the last boundary
  logic                           pending_valid_q;
  logic                           pending_later_q;
  logic [NUM_REGIONS-1:0]         pending_region_q;

  logic                           boundary;
  logic                           late_slot;
  logic                           delay_in_range;
  logic [NUM_REGIONS-1:0]         write_delay;
  logic                           move_e9;
  logic                           later_e9;

  assign boundary       = valid_e2_q && group_q == 4'd0;
  assign late_slot      = group_q == 4'd0 || group_q >= 4'd5;
  assign delay_in_range = wdata_e2_q[10:0] >= DELAY_MIN && wdata_e2_q[10:0] <= DELAY_MAX;

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_write_delay
    assign write_delay[region] = write_e2_q && address_e2_q == region_address(region, 0) && delay_in_range;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_q <= '0;
    end else begin
      group_q <= group_q + 4'(valid_e2_q);
    end
  end

  logic write_control;
  logic write_threshold;
  logic setting_clk;

  assign write_control   = write_e2_q && address_e2_q == CONTROL_ADDRESS;
  assign write_threshold = write_e2_q && address_e2_q == THRESHOLD_ADDRESS;

  dfe_clock_gate u_gate_setting (
    .clk         (clk),
    .enable      (gate_reset_q | write_control | write_threshold),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!reset_n) begin
      control_q   <= CONTROL_RESET;
      threshold_q <= THRESHOLD_RESET;
    end else begin
      if (write_control) begin
        control_q <= wdata_e2_q[4:0];
      end
      if (write_threshold) begin
        threshold_q <= wdata_e2_q;
      end
    end
  end

  // A move scheduled at visit group g lands at g + 16 unless a delay write took effect at
  // g + 5 to g + 16, which blanks the region at g + 16. Such writes can arrive before the
  // visit has been decided, so they are flagged for every region from the boundary on.
  // A delay written between g + 1 and g + 4 may have reached a limit, so the move saturates.
  logic [10:0] pending_delay;
  logic [10:0] moved_delay;
  logic        move_in_range;

  always_comb begin
    pending_delay = '0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      pending_delay = pending_delay | (delay_q[region] & {11{pending_region_q[region]}});
    end
  end

  assign moved_delay   = pending_delay + (pending_later_q ? 11'd1 : 11'h7ff);
  assign move_in_range = pending_delay != (pending_later_q ? DELAY_MAX : DELAY_MIN);

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_delay
    logic        apply;
    logic        delay_clk;
    logic [10:0] delay_copy_q;
    assign apply = boundary && pending_valid_q && pending_region_q[region] && !late_write_q[region] && move_in_range;

    dfe_clock_gate u_gate_delay (
      .clk         (clk),
      .enable      (gate_reset_q | write_delay[region] | apply),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!reset_n) begin
        delay_copy_q <= 11'(72 + 176 * region);
      end else if (write_delay[region]) begin
        delay_copy_q <= wdata_e2_q[10:0];
      end else if (apply) begin
        delay_copy_q <= moved_delay;
      end
    end

    assign delay_q[region] = delay_copy_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        late_write_q[region] <= 1'b0;
      end else begin
        if (boundary) begin
          late_write_q[region] <= 1'b0;
        end else if (write_delay[region] && late_slot) begin
          late_write_q[region] <= 1'b1;
        end
      end
    end
  end

  // E4 VISIT LIMITS
  // The threshold and the delay limits are taken as of the visit group, before later
  // writes reach them.
  logic                   boundary_e3_q;
  logic [15:0]            visit_threshold_q;
  logic [NUM_REGIONS-1:0] lowest_q;
  logic [NUM_REGIONS-1:0] highest_q;

  always_ff @(posedge clk) begin
    boundary_e3_q <= boundary;
  end

  logic limits_clk;

  dfe_clock_gate u_gate_limits (
    .clk         (clk),
    .enable      (boundary_e3_q),
    .test_enable (scan_en),
    .gated_clk   (limits_clk)
  );

  always_ff @(posedge limits_clk) begin
    visit_threshold_q <= threshold_q;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      lowest_q[region]  <= delay_q[region] == DELAY_MIN;
      highest_q[region] <= delay_q[region] == DELAY_MAX;
    end
  end

  // E6 MEASURE
  logic [NUM_REGIONS-1:0] visit_e6_q;
  logic [16:0]            measure_e6_q;
  logic [16:0]            measure_selected;

  always_comb begin
    measure_selected = '0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      measure_selected = measure_selected | (measure[17*region +: 17] & {17{measure_valid[region]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_e6_q <= '0;
    end else begin
      visit_e6_q <= measure_valid;
    end
  end

  // The E6 to E8 registers are read only by the visit that loads them, so each
  // stage is clocked only when a visit enters it.
  logic measure_clk;

  dfe_clock_gate u_gate_measure (
    .clk         (clk),
    .enable      (measure_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    measure_e6_q <= measure_selected;
  end

  // E7 ERROR
  logic [NUM_REGIONS-1:0][17:0] position_q;
  logic [NUM_REGIONS-1:0][17:0] drift_q;
  logic [NUM_REGIONS-1:0]       visit_e7_q;
  logic [18:0]                  error_q;
  logic [18:0]                  position_drift_q;
  logic [17:0]                  drift_e7_q;
  logic [17:0]                  position_selected;
  logic [17:0]                  drift_selected;

  always_comb begin
    position_selected = '0;
    drift_selected    = '0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      position_selected = position_selected | (position_q[region] & {18{visit_e6_q[region]}});
      drift_selected    = drift_selected | (drift_q[region] & {18{visit_e6_q[region]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_e7_q <= '0;
    end else begin
      visit_e7_q <= visit_e6_q;
    end
  end

  logic error_clk;

  dfe_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (visit_e6_q != '0),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_q          <= {{2{measure_e6_q[16]}}, measure_e6_q} - {position_selected[17], position_selected};
    position_drift_q <= {position_selected[17], position_selected} + {drift_selected[17], drift_selected};
    drift_e7_q       <= drift_selected;
  end

  // E8 UPDATE
  // Round half to even: the quotient goes up when the remainder exceeds one half, or
  // equals one half and the floor quotient is odd.
  logic [NUM_REGIONS-1:0] visit_e8_q;
  logic [17:0]            position_next_q;
  logic [17:0]            drift_next_q;
  logic                   round_position;
  logic                   round_drift;
  logic [19:0]            position_sum;
  logic [18:0]            drift_sum;
  logic [17:0]            position_saturated;
  logic [17:0]            drift_saturated;

  assign round_position = error_q[1] & (error_q[0] | error_q[2]);
  assign round_drift    = error_q[4] & ((error_q[3:0] != 4'd0) | error_q[5]);

  assign position_sum = {position_drift_q[18], position_drift_q} + {{3{error_q[18]}}, error_q[18:2]} + 20'(round_position);
  assign drift_sum    = {drift_e7_q[17], drift_e7_q} + {{5{error_q[18]}}, error_q[18:5]} + 19'(round_drift);

  always_comb begin
    if (position_sum[19:17] == {3{position_sum[19]}}) begin
      position_saturated = position_sum[17:0];
    end else begin
      position_saturated = {position_sum[19], {17{~position_sum[19]}}};
    end
    if (drift_sum[18:17] == {2{drift_sum[18]}}) begin
      drift_saturated = drift_sum[17:0];
    end else begin
      drift_saturated = {drift_sum[18], {17{~drift_sum[18]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_e8_q <= '0;
    end else begin
      visit_e8_q <= visit_e7_q;
    end
  end

  logic update_clk;

  dfe_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (visit_e7_q != '0),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    position_next_q <= position_saturated;
    drift_next_q    <= drift_saturated;
  end

  // E9 DECISION AND WRITE-BACK
  logic        at_lowest;
  logic        at_highest;
  logic        earlier_e9;

  logic        above;
  logic        below;

  assign above      = $signed(position_next_q) > $signed({2'b00, visit_threshold_q});
  assign below      = $signed(position_next_q) < -$signed({2'b00, visit_threshold_q});
  assign at_lowest  = (lowest_q & visit_e8_q) != '0;
  assign at_highest = (highest_q & visit_e8_q) != '0;
  assign later_e9   = above && !at_highest;
  assign earlier_e9 = below && !at_lowest;
  assign move_e9    = visit_e8_q != '0 && (later_e9 || earlier_e9);

  logic [NUM_REGIONS-1:0] move_valid_q;
  logic                   move_later_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_valid_q <= '0;
    end else begin
      move_valid_q <= move_e9 ? visit_e8_q : '0;
    end
  end

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_state
    logic        state_clk;
    logic [17:0] state_position_q;
    logic [17:0] state_drift_q;

    dfe_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (gate_reset_q | visit_e8_q[region]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!reset_n) begin
        state_position_q <= '0;
        state_drift_q    <= '0;
      end else if (visit_e8_q[region]) begin
        state_position_q <= move_e9 ? '0 : position_next_q;
        state_drift_q    <= drift_next_q;
      end
    end

    assign position_q[region] = state_position_q;
    assign drift_q[region]    = state_drift_q;
  end

  // Held E8 values would leave later_e9 set between visits, so the direction is
  // qualified by the visit and reads 0 between visits as before the gates.
  always_ff @(posedge clk) begin
    move_later_q <= later_e9 & (visit_e8_q != '0);
  end

  // Pending move for the delay copies
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid_q <= 1'b0;
    end else if (move_e9) begin
      pending_valid_q <= 1'b1;
    end else if (boundary) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_e9) begin
      pending_later_q  <= later_e9;
      pending_region_q <= visit_e8_q;
    end
  end

  assign move_valid = move_valid_q;
  assign move_later = move_later_q;

  // READ-BACK
  logic [15:0] read_value;
  logic [15:0] read_data_q;

  always_comb begin
    read_value = '0;
    if (address_e2_q == CONTROL_ADDRESS) begin
      read_value = {11'd0, control_q};
    end
    if (address_e2_q == THRESHOLD_ADDRESS) begin
      read_value = threshold_q;
    end
    for (int region = 0; region < NUM_REGIONS; region++) begin
      if (address_e2_q == region_address(region, 9)) begin
        read_value = position_q[region][17:2];
      end
      if (address_e2_q == region_address(region, 10)) begin
        read_value = drift_q[region][17:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data_q <= read_value;
  end

  assign read_data = read_data_q;

endmodule
