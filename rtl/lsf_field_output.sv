module lsf_field_output
  import lsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  result_valid,
  input  logic [SUM_BITS-1:0]   result_sum,
  input  logic [3:0]            result_shift,
  output logic                  fo_valid,
  output logic [FIELD_BITS-1:0] fo_data
);

  localparam logic [SUM_BITS:0] FIELD_MAX = (SUM_BITS+1)'((1 << FIELD_BITS) - 1);

  // round, shift and saturate
  logic [SUM_BITS:0] rounding;
  logic [SUM_BITS:0] rounded;
  logic [SUM_BITS:0] shifted;
  logic [FIELD_BITS-1:0] field;

  assign rounding = (result_shift == 4'd0) ? '0 : ((SUM_BITS+1)'(1) << (result_shift - 4'd1));
  assign rounded = (SUM_BITS+1)'(result_sum) + rounding;
  assign shifted = rounded >> result_shift;
  assign field = (shifted > FIELD_MAX) ? FIELD_MAX[FIELD_BITS-1:0] : shifted[FIELD_BITS-1:0];

  // each word is presented for one cycle, none while held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_valid <= 1'b0;
      fo_data <= '0;
    end else begin
      fo_valid <= result_valid && !hold;
      if (result_valid && !hold) begin
        fo_data <= field;
      end
    end
  end

endmodule
