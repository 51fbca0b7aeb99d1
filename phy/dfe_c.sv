// Compact derivative of the canceller under its hand-off name.
module dfe_c (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        eq_valid,
  input  logic [59:0] eq_sample,
  output logic        dec_valid,
  output logic [11:0] dec_decision,
  output logic [59:0] dec_sample,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  dfe #(
    .NUM_REGIONS (4)
  ) u_dfe (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .dec_valid      (dec_valid),
    .dec_decision   (dec_decision),
    .dec_sample     (dec_sample),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

endmodule
