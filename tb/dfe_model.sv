`timescale 1ns / 1ps

package dfe_model_pkg;

  localparam int LANES = 6;
  localparam int TAPS = 8;
  localparam int MAX_REGIONS = 8;
  localparam int LMS_LATENCY = 10;
  localparam int BLANK_GROUPS = 12;
  localparam int MOVE_DELAY = 16;
  localparam int VISIT_PERIOD = 16;
  localparam int DELAY_MIN = 72;
  localparam int DELAY_MAX = 1500;
  localparam int HISTORY = 4096;  // power of two above the deepest read

  // ADDRESS MAP
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_RING_STATUS = 8'h01;
  localparam int ADDR_CORE_STATUS = 8'h02;
  localparam int ADDR_CONTROL = 8'h03;
  localparam int ADDR_TRACK_THRESHOLD = 8'h04;
  localparam int ADDR_WRITE_GROUP_LOW = 8'h05;
  localparam int ADDR_WRITE_GROUP_HIGH = 8'h06;
  localparam int ADDR_REGION = 8'h10;

  function automatic int delay_address(int region);
    return ADDR_REGION + 16 * region;
  endfunction

  function automatic int coef_address(int region, int tap);
    return ADDR_REGION + 16 * region + 1 + tap;
  endfunction

  function automatic int position_address(int region);
    return ADDR_REGION + 16 * region + 9;
  endfunction

  function automatic int drift_address(int region);
    return ADDR_REGION + 16 * region + 10;
  endfunction

  // ARITHMETIC
  function automatic int saturate(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // x / 2^shift rounded to nearest, ties to even
  function automatic int round_half_even(int value, int shift);
    int quotient = value >>> shift;
    int remainder = value - (quotient <<< shift);
    int half = 1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int level_of(int code);
    case (code & 3)
      0: return -192;
      1: return -64;
      2: return 64;
      default: return 192;
    endcase
  endfunction

  function automatic int symbol_value(int code);
    case (code & 3)
      0: return -3;
      1: return -1;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int sign_of(int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  // SLICER
  function automatic void slice(input int y, output int code, output int reliability,
                                output int error_sign);
    int distance;
    if (y >= 128) begin
      code = 3;
      distance = y - 128;
    end else if (y >= 0) begin
      code = 2;
      distance = (y < 128 - y) ? y : 128 - y;
    end else if (y >= -128) begin
      code = 1;
      distance = (-y < y + 128) ? -y : y + 128;
    end else begin
      code = 0;
      distance = -128 - y;
    end
    reliability = distance >> 3;
    if (reliability > 7) reliability = 7;
    error_sign = (y - level_of(code) >= 0) ? 1 : -1;
  endfunction

  class dfe_model;
    int num_regions;
    int group;  // next group to enter

    // CONTROL AND STATUS
    bit lms_enable;
    bit track_enable;
    int threshold;
    int track_threshold;
    bit delay_error;
    int error_group;
    int write_group;

    // REGIONS
    int delay[MAX_REGIONS];
    int acc[MAX_REGIONS][TAPS];
    int position[MAX_REGIONS];
    int drift[MAX_REGIONS];
    int blank_start[MAX_REGIONS];
    int move_group[MAX_REGIONS];
    int move_step[MAX_REGIONS];
    int pending[LMS_LATENCY + 6][MAX_REGIONS][TAPS];

    // DECIDED SYMBOLS
    byte code_memory[HISTORY];
    byte reliability_memory[HISTORY];

    // COUNTERS FOR THE RUN SUMMARY
    int moves_applied;
    int moves_dropped;
    int visits;
    int lms_saturations;
    int sample_saturations;
    int gated_symbols;

    function new(int regions);
      num_regions = regions;
      reset();
    endfunction

    function void reset();
      group = 0;
      lms_enable = 1;
      track_enable = 0;
      threshold = 2;
      track_threshold = 1024;
      delay_error = 0;
      error_group = -1;
      write_group = 0;
      for (int i = 0; i < MAX_REGIONS; i++) begin
        delay[i] = DELAY_MIN + 176 * i;
        position[i] = 0;
        drift[i] = 0;
        blank_start[i] = -1000;
        move_group[i] = -1;
        move_step[i] = 0;
        for (int j = 0; j < TAPS; j++) acc[i][j] = 0;
      end
      for (int s = 0; s < LMS_LATENCY + 6; s++)
        for (int i = 0; i < MAX_REGIONS; i++)
          for (int j = 0; j < TAPS; j++) pending[s][i][j] = 0;
    endfunction

    function bit blanked(int region, int at_group);
      return at_group >= blank_start[region] && at_group < blank_start[region] + BLANK_GROUPS;
    endfunction

    function int coefficient(int region, int tap);
      return acc[region][tap] >>> 8;
    endfunction

    // Fed-back symbol value of symbol m for a region at the current group.
    function int feedback(int m, int region);
      int code;
      if (m < 0) return 0;
      if (blanked(region, group)) return 0;
      if (int'(reliability_memory[m % HISTORY]) < threshold) return 0;
      code = code_memory[m % HISTORY];
      return symbol_value(code);
    endfunction

    // RING WRITES
    // Called at the boundary of the current group, ahead of its move and update.
    function void write(int address, int data);
      int region;
      int offset;
      data = data & 16'hFFFF;
      write_group = group;
      case (address)
        ADDR_CORE_STATUS: if (data[0] && error_group != group) delay_error = 0;
        ADDR_CONTROL: begin
          lms_enable = data[0];
          track_enable = data[1];
          threshold = (data >> 2) & 7;
        end
        ADDR_TRACK_THRESHOLD: track_threshold = data;
        default: begin
          if (address >= ADDR_REGION) begin
            region = (address - ADDR_REGION) / 16;
            offset = (address - ADDR_REGION) % 16;
            if (region < num_regions) begin
              if (offset == 0) begin
                if (data >= DELAY_MIN && data <= DELAY_MAX) begin
                  delay[region] = data;
                  blank_start[region] = group;
                end else begin
                  delay_error = 1;
                  error_group = group;
                end
              end else if (offset <= TAPS) begin
                acc[region][offset - 1] = sign_extend(data, 12) * 256;
              end
            end
          end
        end
      endcase
    endfunction

    // REGISTER READS
    // Exact only while no group is in flight; the bench decides when that holds.
    function int read(int address);
      int region;
      int offset;
      case (address)
        ADDR_ID: return 16'hDF00 + num_regions;
        ADDR_CORE_STATUS: return int'(delay_error);
        ADDR_CONTROL: return (threshold << 2) | (int'(track_enable) << 1) | int'(lms_enable);
        ADDR_TRACK_THRESHOLD: return track_threshold;
        ADDR_WRITE_GROUP_LOW: return write_group & 16'hFFFF;
        ADDR_WRITE_GROUP_HIGH: return (write_group >> 16) & 16'hFFFF;
        default: begin
          if (address < ADDR_REGION || address > 8'hFF) return 0;
          region = (address - ADDR_REGION) / 16;
          offset = (address - ADDR_REGION) % 16;
          if (region >= num_regions) return 0;
          if (offset == 0) return delay[region];
          if (offset <= TAPS) return coefficient(region, offset - 1) & 16'hFFFF;
          if (offset == 9) return (position[region] >> 2) & 16'hFFFF;
          if (offset == 10) return (drift[region] >> 2) & 16'hFFFF;
          return 0;
        end
      endcase
    endfunction

    // TRACKER
    function void visit(int region);
      int m = 0;
      int error;
      int next_position;
      int next_drift;
      int c;
      visits++;
      for (int j = 0; j < TAPS; j++) begin
        c = coefficient(region, j);
        m += (2 * j - 7) * ((c < 0) ? -c : c);
      end
      error = m - position[region];
      next_position = saturate(position[region] + drift[region] + round_half_even(error, 2), 18);
      next_drift = saturate(drift[region] + round_half_even(error, 5), 18);
      if (next_position > track_threshold && delay[region] < DELAY_MAX) begin
        move_group[region] = group + MOVE_DELAY;
        move_step[region] = 1;
        next_position = 0;
      end else if (next_position < -track_threshold && delay[region] > DELAY_MIN) begin
        move_group[region] = group + MOVE_DELAY;
        move_step[region] = -1;
        next_position = 0;
      end
      position[region] = next_position;
      drift[region] = next_drift;
    endfunction

    function void apply_move(int region);
      int step = move_step[region];
      int target = delay[region] + step;
      move_step[region] = 0;
      // A delay write may have moved D to an end since the move was scheduled.
      if (blanked(region, group) || target < DELAY_MIN || target > DELAY_MAX) begin
        moves_dropped++;
        return;
      end
      moves_applied++;
      delay[region] = target;
      if (step > 0) begin
        for (int j = 0; j < TAPS - 1; j++) acc[region][j] = acc[region][j + 1];
        acc[region][TAPS - 1] = 0;
      end else begin
        for (int j = TAPS - 1; j > 0; j--) acc[region][j] = acc[region][j - 1];
        acc[region][0] = 0;
      end
    endfunction

    // ONE GROUP
    function void run_group(input logic [59:0] samples, output logic [11:0] decisions,
                            output logic [59:0] corrected);
      int a[LANES][MAX_REGIONS][TAPS];
      int sign_error[LANES];
      int lane_sum;
      int x;
      int y;
      int code;
      int reliability;
      int n;
      int updated;

      // boundary: moves, then the update from ten groups back
      for (int i = 0; i < num_regions; i++) begin
        if (move_step[i] != 0 && move_group[i] == group) apply_move(i);
        if (group >= LMS_LATENCY && lms_enable) begin
          for (int j = 0; j < TAPS; j++) begin
            updated = acc[i][j] + pending[(group - LMS_LATENCY) % (LMS_LATENCY + 6)][i][j];
            if (updated != saturate(updated, 20)) lms_saturations++;
            acc[i][j] = saturate(updated, 20);
          end
        end
      end

      // cancellation and slicing
      for (int k = 0; k < LANES; k++) begin
        n = LANES * group + k;
        lane_sum = 0;
        for (int i = 0; i < num_regions; i++)
          for (int j = 0; j < TAPS; j++) begin
            a[k][i][j] = feedback(n - delay[i] - j, i);
            lane_sum += a[k][i][j] * coefficient(i, j);
          end
        x = sign_extend(int'(samples[10*k+:10]), 10);
        y = x - (lane_sum >>> 4);
        if (y != saturate(y, 10)) sample_saturations++;
        y = saturate(y, 10);
        slice(y, code, reliability, sign_error[k]);
        if (reliability < threshold) gated_symbols++;
        decisions[2*k+:2] = code[1:0];
        corrected[10*k+:10] = y[9:0];
        code_memory[n % HISTORY] = byte'(code);
        reliability_memory[n % HISTORY] = byte'(reliability);
      end

      // sign-sign update, applied LMS_LATENCY groups later
      for (int i = 0; i < MAX_REGIONS; i++)
        for (int j = 0; j < TAPS; j++) begin
          updated = 0;
          if (i < num_regions)
            for (int k = 0; k < LANES; k++) updated += sign_error[k] * sign_of(a[k][i][j]);
          pending[group % (LMS_LATENCY + 6)][i][j] = updated;
        end

      // tracker visit with the coefficients this group used
      if (group % VISIT_PERIOD == 0 && track_enable) begin
        n = (group / VISIT_PERIOD) % num_regions;
        if (!blanked(n, group)) visit(n);
      end

      group++;
    endfunction

  endclass

endpackage
