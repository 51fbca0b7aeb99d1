// One lane: sums the region echoes, cancels them from the sample and slices the result.
module dfe_lane #(
  parameter int NUM_REGIONS = 6,
  parameter int LANE        = 0
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      valid_e1,
  input  logic [9:0]                sample_e1,
  input  logic [NUM_REGIONS*17-1:0] region_sum,
  output logic                      valid_e9,
  output logic [1:0]                code,
  output logic [2:0]                reliability,
  output logic                      error_sign,
  output logic [9:0]                corrected
);

  localparam int SAMPLE_STAGES = 6;                 // E2 to E7

  // Operand count after each level of 3:2 compressors
  function automatic int tree_width(input int operands, input int level);
    int count;
    count = operands;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(input int operands);
    int level;
    level = 0;
    while (tree_width(operands, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int TREE_LEVELS = tree_depth(NUM_REGIONS);

  logic [SAMPLE_STAGES-1:0][9:0]  sample_delay_q;
  logic [NUM_REGIONS-1:0][16:0]   partial_q;
  logic [19:4]                    sum_q;
  logic [9:0]                     corrected_q;
  logic [1:0]                     decision_q;
  logic [2:0]                     reliability_q;
  logic                           error_sign_q;
  logic [9:0]                     corrected_e9_q;

  // VALID PIPELINE
  // Lane 0 alone carries the valid bits, because the other lanes would hold exact copies.
  // Their valid_e1 and reset_n inputs are left unused.
  if (LANE == 0) begin : g_valid
    logic [9:2] valid_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= {valid_q[8:2], valid_e1};
      end
    end

    assign valid_e9 = valid_q[9];
  end else begin : g_no_valid
    // verilator lint_off UNUSEDSIGNAL
    logic unused;
    assign unused   = valid_e1 | reset_n;
    // verilator lint_on UNUSEDSIGNAL
    assign valid_e9 = 1'b0;
  end

  // SAMPLE DELAY LINE
  always_ff @(posedge clk) begin
    sample_delay_q <= {sample_delay_q[SAMPLE_STAGES-2:0], sample_e1};
  end

  // E6 PARTIAL SUMS
  always_ff @(posedge clk) begin
    partial_q <= region_sum;
  end

  // E7 LANE SUM
  // Each region sum enters with its sign bit inverted, that is offset by 2^16, so the tree
  // adds unsigned operands and needs no sign extension. The total offset NUM_REGIONS * 2^16
  // is taken back at E8. The sum of offset operands stays below 2^20 for up to 8 regions.
  // The levels share one array, which the simulator takes for a loop
  // verilator lint_off UNOPTFLAT
  logic [19:0] tree [TREE_LEVELS+1][NUM_REGIONS];
  // verilator lint_on UNOPTFLAT

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_operand
    assign tree[0][region] = {3'b000, ~partial_q[region][16], partial_q[region][15:0]};
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    localparam int COUNT  = tree_width(NUM_REGIONS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int REST   = COUNT - 3 * GROUPS;

    // Operands left over go first, so the next level takes the earliest ones
    for (genvar rest = 0; rest < REST; rest++) begin : g_pass
      assign tree[level+1][rest] = tree[level][3*GROUPS+rest];
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [19:0] a;
      logic [19:0] b;
      logic [19:0] c;
      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign tree[level+1][REST+2*group]   = a ^ b ^ c;
      assign tree[level+1][REST+2*group+1] = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
    end

    // Unused slots of the level
    for (genvar spare = REST + 2 * GROUPS; spare < NUM_REGIONS; spare++) begin : g_spare
      assign tree[level+1][spare] = '0;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] lane_sum;       // bits 3:0 only carry into bit 4
  // verilator lint_on UNUSEDSIGNAL

  assign lane_sum = tree[TREE_LEVELS][0] + tree[TREE_LEVELS][1];

  // Only the bits above the shift by four are kept
  always_ff @(posedge clk) begin
    sum_q <= lane_sum[19:4];
  end

  // E8 CORRECTED SAMPLE
  // The lane sum offset NUM_REGIONS * 2^12 is added to the sample. It lies above the
  // sample bits, so it only turns the sign extension into a choice of two constants.
  localparam logic [16:0] SUM_OFFSET = 17'(NUM_REGIONS * 4096);

  logic [9:0]  sample_e7;
  logic [16:0] offset_sample;
  logic [16:0] difference;
  logic [9:0]  saturated;

  assign sample_e7     = sample_delay_q[SAMPLE_STAGES-1];
  assign offset_sample = {{7{sample_e7[9]}}, sample_e7} + SUM_OFFSET;
  assign difference    = offset_sample - {1'b0, sum_q};

  always_comb begin
    if (difference[16:9] == {8{difference[16]}}) begin
      saturated = difference[9:0];
    end else begin
      saturated = {difference[16], {9{~difference[16]}}};
    end
  end

  always_ff @(posedge clk) begin
    corrected_q <= saturated;
  end

  // E9 SLICER
  logic [1:0]  slice;
  logic [9:0]  magnitude;
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  distance;       // bits 2:0 lie below one reliability step
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  confidence;
  logic [10:0] level;
  logic        negative;

  assign slice[1] = ~corrected_q[9];
  assign slice[0] = corrected_q[9] ? (corrected_q[8] & corrected_q[7]) : (corrected_q[8] | corrected_q[7]);

  // Distance to the nearest threshold of -128, 0 and +128, folded onto |y|
  always_comb begin
    magnitude = corrected_q[9] ? -corrected_q : corrected_q;
    if (magnitude[9:7] != 3'b000) begin
      distance = magnitude - 10'd128;
    end else if (magnitude[6]) begin
      distance = 10'd128 - magnitude;
    end else begin
      distance = magnitude;
    end
    confidence = (distance[9:6] != 4'b0000) ? 3'b111 : distance[5:3];
  end

  always_comb begin
    case (slice)
      2'd0:    level = -11'sd192;
      2'd1:    level = -11'sd64;
      2'd2:    level = 11'sd64;
      default: level = 11'sd192;
    endcase
  end

  // Error sign, 1 for e = y - level below zero
  assign negative = $signed({corrected_q[9], corrected_q}) < $signed(level);

  always_ff @(posedge clk) begin
    decision_q     <= slice;
    reliability_q  <= confidence;
    error_sign_q   <= negative;
    corrected_e9_q <= corrected_q;
  end

  assign code        = decision_q;
  assign reliability = reliability_q;
  assign error_sign  = error_sign_q;
  assign corrected   = corrected_e9_q;

endmodule
