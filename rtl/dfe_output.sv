// Decision port registers beside the east pins.
module dfe_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        valid_e9,
  input  logic [11:0] code,
  input  logic [59:0] corrected,
  output logic        dec_valid,
  output logic [11:0] dec_decision,
  output logic [59:0] dec_sample
);

  logic        dec_valid_q;
  logic [11:0] dec_decision_q;
  logic [59:0] dec_sample_q;

  // E10
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid_q    <= 1'b0;
      dec_decision_q <= '0;
      dec_sample_q   <= '0;
    end else begin
      dec_valid_q <= valid_e9;
      if (valid_e9) begin
        dec_decision_q <= code;
        dec_sample_q   <= corrected;
      end
    end
  end

  assign dec_valid    = dec_valid_q;
  assign dec_decision = dec_decision_q;
  assign dec_sample   = dec_sample_q;

endmodule
