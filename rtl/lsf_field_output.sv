module lsf_field_output
  import lsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  result_valid,
  input  logic [SUM_BITS-1:0]   result_sum,
  input  logic [3:0]            result_shift,
  input  logic [FIELD_BITS-1:0] result_ceiling,
  input  logic [2*FIELD_BITS+1:0] result_limit,
  output logic                  fo_valid,
  output logic [FIELD_BITS-1:0] fo_data
);

  // round, shift and saturate
  // The rounding adds bit sh-1 of the sum after the shift. That equals
  // (sum + 2^(sh-1)) >> sh and keeps the wide adder off the path.
  logic [SUM_BITS-1:0]   shifted;
  logic                  round_bit;
  logic                  saturate;
  logic [FIELD_BITS-1:0] field;

  assign shifted = result_sum >> result_shift;
  assign round_bit = (result_shift != 4'd0) && result_sum[5'(result_shift) - 5'd1];
  assign saturate = (|shifted[SUM_BITS-1:FIELD_BITS]) || ((&shifted[FIELD_BITS-1:0]) && round_bit);
  assign field = saturate ? '1 : shifted[FIELD_BITS-1:0] + FIELD_BITS'(round_bit);

  // ceiling of the pixel's table set
  // The rounded word exceeds the ceiling C exactly when 2 * sum >= (2C + 1) << shift. The adder tree
  // registers the right side with the sum, so the compare runs beside the shift instead of after it.
  logic                  above;
  logic [FIELD_BITS-1:0] bounded;

  assign above = (2*FIELD_BITS+2)'({result_sum, 1'b0}) >= result_limit;
  assign bounded = above ? result_ceiling : field;

  // each word is presented for one cycle, none while held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_valid <= 1'b0;
      fo_data <= '0;
    end else begin
      fo_valid <= result_valid && !hold;
      if (result_valid && !hold) begin
        fo_data <= bounded;
      end
    end
  end

endmodule
