// One reflection region with its history memory, window buffer, taps and sign-sign LMS.
module dfe_region #(
  parameter int NUM_REGIONS = 6,
  parameter int REGION      = 0
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            valid_e1,
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     cfg_wdata,          // no register here is wider than 12 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]     lane_code,
  input  logic [17:0]     lane_reliability,
  input  logic [5:0]      lane_error_sign,
  input  logic            lane_valid,
  input  logic            move_valid,
  input  logic            move_later,
  output logic [6*17-1:0] region_sum,
  output logic            measure_valid,
  output logic [16:0]     measure,
  output logic [15:0]     read_data,
  output logic            delay_error
);

  // CONSTANTS
  localparam int LANES        = 6;
  localparam int TAPS         = 8;
  localparam int WINDOW       = 13;
  localparam int STARTS       = 14;
  localparam int SPAN         = WINDOW + STARTS - 1;
  localparam int ROW          = 12;
  localparam int SLOTS        = 3;
  localparam int QUEUE        = 10;
  localparam int HISTORY      = 6;
  localparam int BLANK_GROUPS = 12;
  localparam int VISIT_BITS   = $clog2(NUM_REGIONS);
  localparam int DELAY_MIN    = 72;
  localparam int DELAY_MAX    = 1500;
  localparam int DELAY_RESET  = 72 + 176 * REGION;
  localparam int RESET_ROWS   = (DELAY_RESET + 8 + ROW - 1) / ROW;

  localparam logic [7:0]            DELAY_ADDRESS     = 8'(16 + 16 * REGION);
  localparam logic [7:0]            CONTROL_ADDRESS   = 8'h03;
  localparam logic [7:0]            BASE_ROW_RESET    = 8'(256 - RESET_ROWS);
  localparam logic [3:0]            BASE_OFFSET_RESET = 4'(ROW * RESET_ROWS - DELAY_RESET - 8);
  localparam logic [VISIT_BITS-1:0] VISIT_LAST        = VISIT_BITS'(NUM_REGIONS - 1);
  localparam logic [VISIT_BITS-1:0] VISIT_OWN         = VISIT_BITS'(REGION);

  // LEAF GATE RESET TERM
  // Gates of registers that reset open on the edge after the reset is seen here.
  // The term is a register so that the enables are timed like any other path.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= ~reset_n;
  end

  // E2 BROADCAST COPIES
  logic        valid_e2_q;
  logic        cfg_valid_e2_q;
  logic        cfg_write_e2_q;
  logic [7:0]  cfg_addr_e2_q;
  logic [11:0] cfg_wdata_e2_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e2_q     <= 1'b0;
      cfg_valid_e2_q <= 1'b0;
      cfg_write_e2_q <= 1'b0;
      cfg_addr_e2_q  <= '0;
    end else begin
      valid_e2_q     <= valid_e1;
      cfg_valid_e2_q <= cfg_valid;
      cfg_write_e2_q <= cfg_write;
      cfg_addr_e2_q  <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_wdata_e2_q <= cfg_wdata[11:0];
    end
  end

  // RING WRITE DECODE
  logic            ring_write;
  logic            write_delay;
  logic            write_control;
  logic [TAPS-1:0] write_coef;
  logic [10:0]     delay_data;
  logic            delay_in_range;
  logic            delay_taken;

  always_comb begin
    ring_write     = cfg_valid_e2_q & cfg_write_e2_q;
    write_delay    = ring_write & (cfg_addr_e2_q == DELAY_ADDRESS);
    write_control  = ring_write & (cfg_addr_e2_q == CONTROL_ADDRESS);
    for (int j = 0; j < TAPS; j++) begin
      write_coef[j] = ring_write & (cfg_addr_e2_q == DELAY_ADDRESS + 8'(j + 1));
    end
    delay_data     = cfg_wdata_e2_q[10:0];
    delay_in_range = (delay_data >= 11'(DELAY_MIN)) & (delay_data <= 11'(DELAY_MAX));
    delay_taken    = write_delay & delay_in_range;
  end

  // CONTROL COPY
  logic       lms_enable_q;
  logic       track_enable_q;
  logic [2:0] threshold_q;
  logic       lms_enable_next;
  logic       track_enable_next;
  logic [2:0] threshold_next;

  always_comb begin
    lms_enable_next   = write_control ? cfg_wdata_e2_q[0] : lms_enable_q;
    track_enable_next = write_control ? cfg_wdata_e2_q[1] : track_enable_q;
    threshold_next    = write_control ? cfg_wdata_e2_q[4:2] : threshold_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lms_enable_q   <= 1'b1;
      track_enable_q <= 1'b0;
      threshold_q    <= 3'd2;
    end else begin
      lms_enable_q   <= lms_enable_next;
      track_enable_q <= track_enable_next;
      threshold_q    <= threshold_next;
    end
  end

  // GROUP BOUNDARY (E3)
  logic [8:0]            group_q;         // groups past E3, modulo 512
  logic [VISIT_BITS-1:0] visit_slot_q;    // (group / 16) modulo NUM_REGIONS
  logic                  sixteenth_q;     // group is a multiple of 16
  logic                  lms_ready_q;     // group 10 reached
  logic [3:0]            blank_q;         // blanked groups still to come
  logic                  move_pending_q;
  logic                  move_later_q;
  logic [10:0]           delay_q;
  logic                  delay_error_q;
  logic                  blanked;
  logic                  move_due;
  logic                  move_in_range;
  logic                  shift_later;
  logic                  shift_earlier;
  logic                  lms_apply;
  logic                  visit;

  always_comb begin
    blanked       = delay_taken | (blank_q != 4'd0);
    move_due      = valid_e2_q & move_pending_q & sixteenth_q;
    move_in_range = move_later_q ? (delay_q != 11'(DELAY_MAX)) : (delay_q != 11'(DELAY_MIN));
    shift_later   = move_due & ~blanked & move_in_range & move_later_q;
    shift_earlier = move_due & ~blanked & move_in_range & ~move_later_q;
    lms_apply     = valid_e2_q & lms_ready_q & lms_enable_next;
    visit         = valid_e2_q & sixteenth_q & (visit_slot_q == VISIT_OWN) & track_enable_next & ~blanked;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_q      <= '0;
      visit_slot_q <= '0;
      sixteenth_q  <= 1'b1;
      lms_ready_q  <= 1'b0;
    end else if (valid_e2_q) begin
      group_q     <= group_q + 9'd1;
      sixteenth_q <= (group_q[3:0] == 4'd15);
      if (group_q[3:0] == 4'd15) begin
        visit_slot_q <= (visit_slot_q == VISIT_LAST) ? '0 : visit_slot_q + 1'b1;
      end
      if (group_q == 9'd9) begin
        lms_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blank_q <= '0;
    end else if (delay_taken) begin
      blank_q <= 4'(BLANK_GROUPS) - {3'b000, valid_e2_q};
    end else if (valid_e2_q && blank_q != 4'd0) begin
      blank_q <= blank_q - 4'd1;
    end
  end

  // A move is due at the first multiple of 16 after it arrives, which is the
  // visit group plus 16 while the tracker answers within 16 groups.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_pending_q <= 1'b0;
    end else if (move_valid) begin
      move_pending_q <= 1'b1;
    end else if (move_due) begin
      move_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_valid) begin
      move_later_q <= move_later;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_q <= 11'(DELAY_RESET);
    end else if (delay_taken) begin
      delay_q <= delay_data;
    end else if (shift_later) begin
      delay_q <= delay_q + 11'd1;
    end else if (shift_earlier) begin
      delay_q <= delay_q - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_error_q <= 1'b0;
    end else begin
      delay_error_q <= write_delay & ~delay_in_range;
    end
  end

  // ACCUMULATORS
  logic [19:0]      accumulator_q [TAPS];
  logic [19:0]      written_value [TAPS];
  logic [19:0]      shifted_value [TAPS];
  logic [3:0]       pop_delta [TAPS];
  logic [20:0]      updated_value [TAPS];
  logic [19:0]      accumulator_next [TAPS];
  logic [3:0]       queue_entry [QUEUE][TAPS];
  logic [QUEUE-1:0] pop_slot_q;         // one-hot, group modulo 10

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      written_value[j] = write_coef[j] ? {cfg_wdata_e2_q[11:0], 8'h00} : accumulator_q[j];
    end
    for (int j = 0; j < TAPS; j++) begin
      shifted_value[j] = written_value[j];
      if (shift_later) begin
        shifted_value[j] = (j < TAPS - 1) ? written_value[(j + 1) % TAPS] : '0;
      end
      if (shift_earlier) begin
        shifted_value[j] = (j > 0) ? written_value[(j + TAPS - 1) % TAPS] : '0;
      end
    end
    for (int j = 0; j < TAPS; j++) begin
      pop_delta[j] = '0;
      for (int e = 0; e < QUEUE; e++) begin
        pop_delta[j] = pop_delta[j] | ({4{pop_slot_q[e]}} & queue_entry[e][j]);
      end
    end
    for (int j = 0; j < TAPS; j++) begin
      updated_value[j]    = {shifted_value[j][19], shifted_value[j]} + {{17{pop_delta[j][3]}}, pop_delta[j]};
      accumulator_next[j] = shifted_value[j];
      if (lms_apply) begin
        accumulator_next[j] = updated_value[j][19:0];
        if (updated_value[j][20] != updated_value[j][19]) begin
          accumulator_next[j] = {updated_value[j][20], {19{~updated_value[j][20]}}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int j = 0; j < TAPS; j++) begin
        accumulator_q[j] <= '0;
      end
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        accumulator_q[j] <= accumulator_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_slot_q <= QUEUE'(1);
    end else if (valid_e2_q) begin
      pop_slot_q <= {pop_slot_q[QUEUE-2:0], pop_slot_q[QUEUE-1]};
    end
  end

  // WINDOW POINTER
  // The pointer is the oldest symbol that the next group to be windowed can
  // need (6g - D - 8, the margin being a move to D + 1), kept as a row and an
  // offset. During blanking it stays on the first group after the blanking.
  logic [7:0]       base_row_q;
  logic [3:0]       base_offset_q;
  logic [SLOTS-1:0] base_slot_q;        // one-hot slot of the base row
  logic [4:0]       offset_step;
  logic [4:0]       window_offset;
  logic             pointer_moves;
  logic             advance;
  logic [SLOTS-1:0] next_slot;

  always_comb begin
    offset_step   = {1'b0, base_offset_q} + 5'd6;
    window_offset = {1'b0, base_offset_q} + 5'd1;
    if (shift_later) begin
      offset_step   = {1'b0, base_offset_q} + 5'd5;
      window_offset = {1'b0, base_offset_q};
    end
    if (shift_earlier) begin
      offset_step   = {1'b0, base_offset_q} + 5'd7;
      window_offset = {1'b0, base_offset_q} + 5'd2;
    end
    pointer_moves = valid_e2_q & ~blanked;
    advance       = pointer_moves & (offset_step >= 5'd12);
    next_slot     = {base_slot_q[SLOTS-2:0], base_slot_q[SLOTS-1]};
  end

  // After a delay write at group g the pointer is set for group g + 12, the
  // first one not blanked, whose oldest symbol is 6g + 64 - D. The position
  // gets 3072 added so that the row stays right modulo 256, and it is divided
  // by 12 over two cycles (683 / 2048 divides by three below 2048).
  logic [1:0]  retarget_q;
  logic [12:0] retarget_position_q;
  logic [7:0]  retarget_quotient_q;
  logic [7:0]  retarget_quotient;
  logic [3:0]  retarget_offset;

  always_comb begin
    retarget_quotient = 8'((19'(retarget_position_q[12:2]) * 19'd683) >> 11);
    retarget_offset  = retarget_position_q[3:0] - {retarget_quotient_q[1:0], 2'b00} - {retarget_quotient_q[0], 3'b000};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retarget_q <= '0;
    end else if (delay_taken) begin
      retarget_q <= 2'd1;
    end else if (retarget_q == 2'd1) begin
      retarget_q <= 2'd2;
    end else begin
      retarget_q <= 2'd0;
    end
  end

  logic position_clk;
  logic quotient_clk;

  dfe_clock_gate u_gate_retarget_position (
    .clk         (clk),
    .enable      (delay_taken),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  dfe_clock_gate u_gate_retarget_quotient (
    .clk         (clk),
    .enable      (retarget_q == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge position_clk) begin
    retarget_position_q <= {2'b00, group_q, 2'b00} + {3'b000, group_q, 1'b0} + 13'd3136 - {2'b00, delay_data};
  end

  always_ff @(posedge quotient_clk) begin
    retarget_quotient_q <= retarget_quotient;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_row_q    <= BASE_ROW_RESET;
      base_offset_q <= BASE_OFFSET_RESET;
      base_slot_q   <= SLOTS'(1);
    end else if (retarget_q == 2'd2) begin
      base_row_q    <= retarget_quotient_q;
      base_offset_q <= retarget_offset;
      base_slot_q   <= SLOTS'(1);
    end else if (pointer_moves) begin
      base_offset_q <= advance ? 4'(offset_step - 5'd12) : offset_step[3:0];
      if (advance) begin
        base_row_q  <= base_row_q + 8'd1;
        base_slot_q <= next_slot;
      end
    end
  end

  // E3 WINDOW SELECT
  logic [SLOTS-1:0]  window_slot_q;
  logic [STARTS-1:0] window_start_q;
  logic              window_blank_q;
  logic              visit_e3_q;

  always_ff @(posedge clk) begin
    window_slot_q  <= base_slot_q;
    window_blank_q <= blanked;
    for (int s = 0; s < STARTS; s++) begin
      window_start_q[s] <= (window_offset == 5'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_e3_q <= 1'b0;
    end else begin
      visit_e3_q <= visit;
    end
  end

  // E10 DECISIONS
  logic        lane_valid_e10_q;
  logic [11:0] code_e10_q;
  logic [17:0] reliability_e10_q;
  logic [5:0]  error_sign_e10_q;
  logic        decided_odd_q;      // the group at E10 is odd
  logic [29:0] gather_q;
  logic [29:0] decided_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_e10_q <= 1'b0;
    end else begin
      lane_valid_e10_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      code_e10_q        <= lane_code;
      reliability_e10_q <= lane_reliability;
      error_sign_e10_q  <= lane_error_sign;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      decided_half[5*k +: 2]     = code_e10_q[2*k +: 2];
      decided_half[5*k + 2 +: 3] = reliability_e10_q[3*k +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decided_odd_q <= 1'b0;
    end else if (lane_valid_e10_q) begin
      decided_odd_q <= ~decided_odd_q;
    end
  end

  logic gather_clk;

  dfe_clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (lane_valid_e10_q & ~decided_odd_q),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_q <= decided_half;
  end

  // SRAM PORT
  // Rows are numbered modulo 256. A candidate row is written when it lies
  // behind the write row, and lies before row 0 when it is further behind
  // than the number of rows written so far. Rows base to base + 3 are judged
  // from registers alone, and the pointer's advance only picks three of them.
  logic             write_now;
  logic [7:0]       rows_written_q;
  logic             rows_old_q;         // 128 rows or more written
  logic [SLOTS-1:0] slot_loaded_q;
  logic [SLOTS-1:0] slot_zero_q;
  logic             read_pending_q;
  logic [SLOTS-1:0] read_slot_q;
  logic [59:0]      buffer_row [SLOTS];
  logic [SLOTS-1:0] freed_slot;
  logic [SLOTS-1:0] pending_slot;
  logic [SLOTS-1:0] ahead_slot [SLOTS+1];
  logic [7:0]       ahead_row [SLOTS+1];
  logic [7:0]       ahead_age [SLOTS+1];
  logic [SLOTS:0]   ahead_loaded;
  logic [SLOTS:0]   ahead_written;
  logic [SLOTS:0]   ahead_negative;
  logic [SLOTS-1:0] candidate_slot [SLOTS];
  logic [6:0]       candidate_row [SLOTS];
  logic [SLOTS-1:0] candidate_loaded;
  logic [SLOTS-1:0] candidate_written;
  logic [SLOTS-1:0] candidate_negative;
  logic             scheduler_active;
  logic [SLOTS-1:0] zero_mark;
  logic             read_request;
  logic [6:0]       read_row;
  logic [SLOTS-1:0] read_slot;
  logic             read_now;
  logic             sram_enable;
  logic [6:0]       sram_address;
  logic [63:0]      sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      sram_read_data;     // bits 63:60 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    write_now        = lane_valid_e10_q & decided_odd_q;
    freed_slot       = advance ? base_slot_q : '0;
    pending_slot     = read_pending_q ? read_slot_q : '0;
    scheduler_active = (retarget_q == 2'd0) & ~delay_taken;
    ahead_slot[0]    = base_slot_q;
    for (int a = 1; a <= SLOTS; a++) begin
      ahead_slot[a] = {ahead_slot[a-1][SLOTS-2:0], ahead_slot[a-1][SLOTS-1]};
    end
    for (int a = 0; a <= SLOTS; a++) begin
      ahead_row[a]      = base_row_q + 8'(a);
      ahead_age[a]      = rows_written_q - ahead_row[a];
      ahead_loaded[a]   = (a < SLOTS) && (|(ahead_slot[a] & (slot_loaded_q | pending_slot)));
      ahead_written[a]  = ~ahead_age[a][7] & (ahead_age[a] != 8'd0);
      ahead_negative[a] = ahead_written[a] & ~rows_old_q & (ahead_age[a] > rows_written_q);
    end
    for (int i = 0; i < SLOTS; i++) begin
      candidate_slot[i]     = advance ? ahead_slot[i+1] : ahead_slot[i];
      candidate_row[i]      = advance ? ahead_row[i+1][6:0] : ahead_row[i][6:0];
      candidate_loaded[i]   = advance ? ahead_loaded[i+1] : ahead_loaded[i];
      candidate_written[i]  = advance ? ahead_written[i+1] : ahead_written[i];
      candidate_negative[i] = advance ? ahead_negative[i+1] : ahead_negative[i];
    end
    zero_mark    = '0;
    read_request = 1'b0;
    read_row     = candidate_row[0];
    read_slot    = candidate_slot[0];
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (scheduler_active && !candidate_loaded[i] && candidate_negative[i]) begin
        zero_mark = zero_mark | candidate_slot[i];
      end
      if (scheduler_active && !candidate_loaded[i] && candidate_written[i] && !candidate_negative[i]) begin
        read_request = 1'b1;
        read_row     = candidate_row[i];
        read_slot    = candidate_slot[i];
      end
    end
    read_now        = read_request & ~write_now;
    sram_enable     = write_now | read_now;
    sram_address    = write_now ? rows_written_q[6:0] : read_row;
    sram_write_data = {4'h0, decided_half, gather_q};
  end

  dfe_sram u_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (write_now),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_written_q <= '0;
      rows_old_q     <= 1'b0;
    end else if (write_now) begin
      rows_written_q <= rows_written_q + 8'd1;
      if (rows_written_q == 8'd127) begin
        rows_old_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_slot_q <= read_slot;
    end
  end

  // One gate per buffer slot, open on the edge that takes its row
  for (genvar s = 0; s < SLOTS; s++) begin : g_buffer
    logic        buffer_clk;
    logic [59:0] buffer_q;

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q <= sram_read_data[59:0];
    end

    assign buffer_row[s] = buffer_q;
  end

  // A slot freed by the pointer keeps its data for the group windowed in the
  // same cycle, so the free wins over a load landing on the same edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_loaded_q <= '0;
      slot_zero_q   <= '0;
    end else if (delay_taken) begin
      slot_loaded_q <= '0;
      slot_zero_q   <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (freed_slot[s]) begin
          slot_loaded_q[s] <= 1'b0;
        end else if (zero_mark[s]) begin
          slot_loaded_q[s] <= 1'b1;
          slot_zero_q[s]   <= 1'b1;
        end else if (pending_slot[s]) begin
          slot_loaded_q[s] <= 1'b1;
          slot_zero_q[s]   <= 1'b0;
        end
      end
    end
  end

  // E4 WINDOW
  logic [59:0]       row_data [SLOTS];
  logic [SLOTS-1:0]  row_zero;
  logic [4:0]        span_symbol [SPAN];
  logic [SPAN-1:0]   span_live;
  logic [WINDOW-1:0] window_live;
  logic [1:0]        window_code [WINDOW];
  logic [WINDOW-1:0] window_live_q;
  logic [WINDOW-1:0] plus_one_q;
  logic [WINDOW-1:0] minus_one_q;
  logic [WINDOW-1:0] plus_three_q;
  logic [WINDOW-1:0] minus_three_q;

  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      row_data[r] = '0;
      row_zero[r] = 1'b0;
      for (int b = 0; b < SLOTS; b++) begin
        row_data[r] = row_data[r] | ({60{window_slot_q[b]}} & buffer_row[(b + r) % SLOTS]);
        row_zero[r] = row_zero[r] | (window_slot_q[b] & slot_zero_q[(b + r) % SLOTS]);
      end
    end
    for (int x = 0; x < SPAN; x++) begin
      span_symbol[x] = row_data[x / ROW][5 * (x % ROW) +: 5];
      span_live[x]   = ~row_zero[x / ROW] & (span_symbol[x][4:2] >= threshold_q);
    end
    for (int w = 0; w < WINDOW; w++) begin
      window_live[w] = 1'b0;
      window_code[w] = '0;
      for (int s = 0; s < STARTS; s++) begin
        window_live[w] = window_live[w] | (window_start_q[s] & span_live[s + w]);
        window_code[w] = window_code[w] | ({2{window_start_q[s]}} & span_symbol[s + w][1:0]);
      end
    end
  end

  // Each symbol is kept as four one-hot selects so that a product bit is a
  // single AND-OR of the coefficient, the triple and their inverses.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOW; w++) begin
      window_live_q[w] <= window_live[w] & ~window_blank_q;
      minus_three_q[w] <= window_live[w] & ~window_blank_q & (window_code[w] == 2'd0);
      minus_one_q[w]   <= window_live[w] & ~window_blank_q & (window_code[w] == 2'd1);
      plus_one_q[w]    <= window_live[w] & ~window_blank_q & (window_code[w] == 2'd2);
      plus_three_q[w]  <= window_live[w] & ~window_blank_q & (window_code[w] == 2'd3);
    end
  end

  // E4 COEFFICIENTS
  // A tap's copy follows its accumulator, whose top bits change in few groups,
  // so its clock is gated off whenever the new copy equals the one held. The
  // copies reset with the accumulators, since a compare against an unknown
  // copy would never open the gate in a four-state simulation.
  logic [11:0] coef [TAPS];
  logic [13:0] triple [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : g_coef
    logic        coef_clk;
    logic [11:0] coef_next;
    logic [13:0] triple_next;
    logic [11:0] coef_q;
    logic [13:0] triple_q;

    assign coef_next   = accumulator_q[j][19:8];
    assign triple_next = {accumulator_q[j][19], accumulator_q[j][19:8], 1'b0} + {{2{accumulator_q[j][19]}}, accumulator_q[j][19:8]};

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_reset_q | ({coef_next, triple_next} != {coef_q, triple_q})),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (!reset_n) begin
        coef_q   <= '0;
        triple_q <= '0;
      end else begin
        coef_q   <= coef_next;
        triple_q <= triple_next;
      end
    end

    assign coef[j]   = coef_q;
    assign triple[j] = triple_q;
  end

  // E5 REGION SUMS
  // Negative products are inverted, and their carries enter the free low
  // bits of the compressor carries and the carry-in of the final adder.
  function automatic logic [16:0] csa_sum(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [16:0] csa_carry(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c, input logic inject);
    return 17'({(a & b) | (a & c) | (b & c), inject});
  endfunction

  logic [16:0]     term [LANES][TAPS];
  logic [TAPS-1:0] negate [LANES];
  logic [13:0]     product;
  logic [13:0]     coef_wide;
  logic [16:0]     level1_sum [LANES][3];
  logic [16:0]     level1_carry [LANES][3];
  logic [16:0]     level2_sum [LANES][2];
  logic [16:0]     level2_carry [LANES][2];
  logic [16:0]     level3_sum [LANES];
  logic [16:0]     level3_carry [LANES];
  logic [16:0]     level4_sum [LANES];
  logic [16:0]     level4_carry [LANES];
  logic [16:0]     lane_total [LANES];
  logic [16:0]     region_sum_q [LANES];

  always_comb begin
    product   = '0;
    coef_wide = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < TAPS; j++) begin
        coef_wide    = {{2{coef[j][11]}}, coef[j]};
        product      = ({14{plus_one_q[k - j + 7]}} & coef_wide) | ({14{minus_one_q[k - j + 7]}} & ~coef_wide) | ({14{plus_three_q[k - j + 7]}} & triple[j]) | ({14{minus_three_q[k - j + 7]}} & ~triple[j]);
        term[k][j]   = {{3{product[13]}}, product};
        negate[k][j] = minus_one_q[k - j + 7] | minus_three_q[k - j + 7];
      end
    end
    for (int k = 0; k < LANES; k++) begin
      level1_sum[k][0]   = csa_sum(term[k][0], term[k][1], term[k][2]);
      level1_carry[k][0] = csa_carry(term[k][0], term[k][1], term[k][2], negate[k][0]);
      level1_sum[k][1]   = csa_sum(term[k][3], term[k][4], term[k][5]);
      level1_carry[k][1] = csa_carry(term[k][3], term[k][4], term[k][5], negate[k][1]);
      level1_sum[k][2]   = csa_sum(term[k][6], term[k][7], '0);
      level1_carry[k][2] = csa_carry(term[k][6], term[k][7], '0, negate[k][2]);
      level2_sum[k][0]   = csa_sum(level1_sum[k][0], level1_carry[k][0], level1_sum[k][1]);
      level2_carry[k][0] = csa_carry(level1_sum[k][0], level1_carry[k][0], level1_sum[k][1], negate[k][3]);
      level2_sum[k][1]   = csa_sum(level1_carry[k][1], level1_sum[k][2], level1_carry[k][2]);
      level2_carry[k][1] = csa_carry(level1_carry[k][1], level1_sum[k][2], level1_carry[k][2], negate[k][4]);
      level3_sum[k]      = csa_sum(level2_sum[k][0], level2_carry[k][0], level2_sum[k][1]);
      level3_carry[k]    = csa_carry(level2_sum[k][0], level2_carry[k][0], level2_sum[k][1], negate[k][5]);
      level4_sum[k]      = csa_sum(level3_sum[k], level3_carry[k], level2_carry[k][1]);
      level4_carry[k]    = csa_carry(level3_sum[k], level3_carry[k], level2_carry[k][1], negate[k][6]);
      lane_total[k]      = level4_sum[k] + level4_carry[k] + 17'(negate[k][7]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      region_sum_q[k] <= lane_total[k];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      region_sum[17*k +: 17] = region_sum_q[k];
    end
  end

  // TRACKER MEASURE
  // Taps j and 7 - j have opposite weights, so m is taken over four pairs.
  // The pairs are weighted before E4 and E5 only adds four numbers.
  logic [11:0] magnitude_e3 [TAPS];
  logic [15:0] pair [4];
  logic [15:0] weighted [4];
  logic [15:0] weighted_q [4];
  logic        visit_e4_q;
  logic [16:0] measure_q;
  logic        measure_valid_q;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      magnitude_e3[j] = accumulator_q[j][19] ? 12'(-accumulator_q[j][19:8]) : accumulator_q[j][19:8];
    end
    for (int i = 0; i < 4; i++) begin
      pair[i] = {4'h0, magnitude_e3[4 + i]} - {4'h0, magnitude_e3[3 - i]};
    end
    weighted[0] = pair[0];
    weighted[1] = pair[1] + {pair[1][14:0], 1'b0};
    weighted[2] = pair[2] + {pair[2][13:0], 2'b00};
    weighted[3] = {pair[3][12:0], 3'b000} - pair[3];
  end

  logic weighted_clk;
  logic measure_clk;

  dfe_clock_gate u_gate_weighted (
    .clk         (clk),
    .enable      (visit_e3_q),
    .test_enable (scan_en),
    .gated_clk   (weighted_clk)
  );

  dfe_clock_gate u_gate_measure (
    .clk         (clk),
    .enable      (visit_e4_q),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge weighted_clk) begin
    for (int i = 0; i < 4; i++) begin
      weighted_q[i] <= weighted[i];
    end
  end

  always_ff @(posedge measure_clk) begin
    measure_q <= {weighted_q[0][15], weighted_q[0]} + {weighted_q[1][15], weighted_q[1]} + {weighted_q[2][15], weighted_q[2]} + {weighted_q[3][15], weighted_q[3]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_e4_q      <= 1'b0;
      measure_valid_q <= 1'b0;
    end else begin
      visit_e4_q      <= visit_e3_q;
      measure_valid_q <= visit_e4_q;
    end
  end

  assign measure_valid = measure_valid_q;
  assign measure       = measure_q;

  // LMS UPDATES (E4 TO E11)
  logic [2*WINDOW-1:0] window_history_q [HISTORY];
  logic [WINDOW-1:0]   history_nz;
  logic [WINDOW-1:0]   history_sign;
  logic [LANES-1:0]    agree [TAPS];
  logic [LANES-1:0]    oppose [TAPS];
  logic [3:0]          delta [TAPS];
  logic [QUEUE-1:0]    push_slot_q;       // one-hot, decided group modulo 10

  always_ff @(posedge clk) begin
    window_history_q[0] <= {minus_one_q | minus_three_q, window_live_q};
    for (int s = 1; s < HISTORY; s++) begin
      window_history_q[s] <= window_history_q[s - 1];
    end
  end

  always_comb begin
    history_nz   = window_history_q[HISTORY-1][WINDOW-1:0];
    history_sign = window_history_q[HISTORY-1][2*WINDOW-1:WINDOW];
    for (int j = 0; j < TAPS; j++) begin
      delta[j] = '0;
      for (int k = 0; k < LANES; k++) begin
        agree[j][k]  = history_nz[k - j + 7] & ~(history_sign[k - j + 7] ^ error_sign_e10_q[k]);
        oppose[j][k] = history_nz[k - j + 7] & (history_sign[k - j + 7] ^ error_sign_e10_q[k]);
        delta[j]     = delta[j] + {3'b000, agree[j][k]} - {3'b000, oppose[j][k]};
      end
    end
  end

  // One gate per queue entry, open on the edge that pushes into it
  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic       queue_clk;
    logic [3:0] queue_q [TAPS];

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid_e10_q & push_slot_q[e]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_q <= delta;
    end

    assign queue_entry[e] = queue_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_slot_q <= QUEUE'(1);
    end else if (lane_valid_e10_q) begin
      push_slot_q <= {push_slot_q[QUEUE-2:0], push_slot_q[QUEUE-1]};
    end
  end

  // READ-BACK
  logic [15:0] read_value;
  logic [15:0] read_data_q;

  always_comb begin
    read_value = '0;
    if (cfg_addr_e2_q == DELAY_ADDRESS) begin
      read_value = {5'b00000, delay_q};
    end
    for (int j = 0; j < TAPS; j++) begin
      if (cfg_addr_e2_q == DELAY_ADDRESS + 8'(j + 1)) begin
        read_value = {{4{accumulator_q[j][19]}}, accumulator_q[j][19:8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_value;
    end
  end

  assign read_data   = read_data_q;
  assign delay_error = delay_error_q;

endmodule
