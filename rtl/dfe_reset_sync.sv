// Reset synchronizer: asserts at once through the AND gate, releases on the second clock edge.
module dfe_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], reset_pin_n};
  end

  // Gating with the pin keeps both stages free of asynchronous pins, so they scan like any flop.
  assign reset_n = reset_pin_n & stage_q[1];

endmodule
