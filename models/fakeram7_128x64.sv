// Behavioural model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory_q [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory_q[addr_in] <= wd_in;
    end
  end

  // A write leaves the output register as it was.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory_q[addr_in];
    end
  end

endmodule
