// Input stage on the free clock branch, with the group counter and the idle controller.
module dfe_input #(
  parameter int NUM_REGIONS = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   eq_valid,
  input  logic [59:0]            eq_sample,
  input  logic                   ring_busy,
  output logic                   valid_e1,
  output logic [59:0]            sample_e1,
  output logic [31:0]            group_count_e1,
  output logic [NUM_REGIONS-1:0] enable_region,
  output logic                   enable_lanes,
  output logic                   enable_rls
);

  // E0 PORT REGISTERS
  logic        valid_e0_q;
  logic [59:0] sample_e0_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e0_q <= 1'b0;
    end else begin
      valid_e0_q <= eq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (eq_valid) begin
      sample_e0_q <= eq_sample;
    end
  end

  // E1 SECOND STAGE
  logic        valid_e1_q;
  logic [59:0] sample_e1_q;
  logic [31:0] group_count_q;    // groups that have left E1

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e1_q    <= 1'b0;
      group_count_q <= '0;
    end else begin
      valid_e1_q    <= valid_e0_q;
      group_count_q <= group_count_q + 32'(valid_e1_q);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e0_q) begin
      sample_e1_q <= sample_e0_q;
    end
  end

  assign valid_e1       = valid_e1_q;
  assign sample_e1      = sample_e1_q;
  assign group_count_e1 = group_count_q;

  // IDLE CONTROLLER
  // A group in E0 loads the enables at its E1, so its first gated edge is E2. Each branch
  // then stays open up to the last edge that the last group needs:
  //   regions E16: history write at E11, row reads at E12 to E14, buffer load at E15, one spare
  //   lanes   E11: dec_valid driven low
  //   tracker E10: move pulse of a visit (E9) cleared
  // The count is loaded with REGION_LAST_EDGE - 1 at E1 and reaches zero at the last region
  // edge, so a branch that ends at edge L stays open while the next count is at least
  // REGION_LAST_EDGE + 1 - L.
  localparam int         REGION_LAST_EDGE = 16;
  localparam int         LANES_LAST_EDGE  = 11;
  localparam int         RLS_LAST_EDGE    = 10;
  localparam logic [3:0] HOLD             = 4'(REGION_LAST_EDGE - 1);
  localparam logic [3:0] LANES_OPEN       = 4'(REGION_LAST_EDGE + 1 - LANES_LAST_EDGE);
  localparam logic [3:0] RLS_OPEN         = 4'(REGION_LAST_EDGE + 1 - RLS_LAST_EDGE);

  logic [3:0]             hold_q;
  logic [3:0]             hold_next;
  logic [NUM_REGIONS-1:0] enable_region_q;   // one register beside each region gate
  logic                   enable_lanes_q;
  logic                   enable_rls_q;

  always_comb begin
    if (valid_e0_q || ring_busy) begin
      hold_next = HOLD;
    end else if (hold_q != 4'd0) begin
      hold_next = hold_q - 4'd1;
    end else begin
      hold_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q          <= '0;
      enable_region_q <= '1;
      enable_lanes_q  <= 1'b1;
      enable_rls_q    <= 1'b1;
    end else begin
      hold_q          <= hold_next;
      enable_region_q <= {NUM_REGIONS{hold_next != 4'd0}};
      enable_lanes_q  <= hold_next >= LANES_OPEN;
      enable_rls_q    <= hold_next >= RLS_OPEN;
    end
  end

  assign enable_region = enable_region_q;
  assign enable_lanes  = enable_lanes_q;
  assign enable_rls    = enable_rls_q;

endmodule
