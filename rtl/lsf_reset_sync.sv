module lsf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic first_stage;

  // both edges of rst_n are taken through the two stages
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    reset_n <= first_stage;
  end

endmodule
