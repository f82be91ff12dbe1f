module lsf_adder_tree
  import lsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES*20-1:0] product,
  input  logic                blend_valid,
  input  logic                blend_end,
  input  logic [LANES-1:0]    blend_first,
  input  logic [LANES-1:0]    blend_second,
  input  logic [3:0]          blend_shift,
  input  logic [FIELD_BITS-1:0] blend_ceiling,
  output logic                active,
  output logic                result_valid,
  output logic [SUM_BITS-1:0] result_sum,
  output logic [3:0]          result_shift,
  output logic [FIELD_BITS-1:0] result_ceiling,
  output logic [2*FIELD_BITS+1:0] result_limit
);

  localparam int DELAY = 3;
  localparam int TERMS = 12;
  localparam int W = SUM_BITS;

  // three operands into a sum and a carry vector
  function automatic logic [2*W-1:0] carry_save(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    logic [W-1:0] sum;
    logic [W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // up to twelve operands into a sum and a carry vector, five carry-save levels
  function automatic logic [2*W-1:0] reduce(input logic [TERMS*W-1:0] term);
    logic [2*W-1:0] level_one [4];
    logic [2*W-1:0] level_two [2];
    logic [2*W-1:0] level_three [2];
    logic [2*W-1:0] level_four;
    for (int i = 0; i < 4; i++) begin
      level_one[i] = carry_save(term[W*(3*i) +: W], term[W*(3*i+1) +: W], term[W*(3*i+2) +: W]);
    end
    level_two[0] = carry_save(level_one[0][2*W-1:W], level_one[0][W-1:0], level_one[1][2*W-1:W]);
    level_two[1] = carry_save(level_one[1][W-1:0], level_one[2][2*W-1:W], level_one[2][W-1:0]);
    level_three[0] = carry_save(level_two[0][2*W-1:W], level_two[0][W-1:0], level_two[1][2*W-1:W]);
    level_three[1] = carry_save(level_two[1][W-1:0], level_one[3][2*W-1:W], level_one[3][W-1:0]);
    level_four = carry_save(level_three[0][2*W-1:W], level_three[0][W-1:0], level_three[1][2*W-1:W]);
    return carry_save(level_four[2*W-1:W], level_four[W-1:0], level_three[1][W-1:0]);
  endfunction

  // lane cycle marks, aligned with the products
  logic             mark_valid [DELAY];
  logic             mark_end [DELAY];
  logic [LANES-1:0] mark_first [DELAY];
  logic [LANES-1:0] mark_second [DELAY];
  logic [3:0]       mark_shift [DELAY];
  logic [FIELD_BITS-1:0] mark_ceiling [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DELAY; d++) begin
        mark_valid[d] <= 1'b0;
      end
    end else begin
      mark_valid[0] <= blend_valid;
      for (int d = 1; d < DELAY; d++) begin
        mark_valid[d] <= mark_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_end[0] <= blend_end;
    mark_first[0] <= blend_first;
    mark_second[0] <= blend_second;
    mark_shift[0] <= blend_shift;
    mark_ceiling[0] <= blend_ceiling;
    for (int d = 1; d < DELAY; d++) begin
      mark_end[d] <= mark_end[d-1];
      mark_first[d] <= mark_first[d-1];
      mark_second[d] <= mark_second[d-1];
      mark_shift[d] <= mark_shift[d-1];
      mark_ceiling[d] <= mark_ceiling[d-1];
    end
  end

  // lanes on both sides of the pixel boundary, in carry-save form
  // Lanes past the boundary without a next pixel carry stale taps and are
  // left out of both sums.
  logic [TERMS*W-1:0] first_term;
  logic [TERMS*W-1:0] second_term;
  logic [2*W-1:0]     first_reduced;
  logic [2*W-1:0]     second_reduced;

  always_comb begin
    first_term = '0;
    second_term = '0;
    for (int l = 0; l < LANES; l++) begin
      if (mark_first[DELAY-1][l]) begin
        first_term[W*l +: W] = W'(product[20*l +: 20]);
      end
      if ((READ_SETS == 2) && mark_second[DELAY-1][l]) begin
        second_term[W*l +: W] = W'(product[20*l +: 20]);
      end
    end
  end

  assign first_reduced = reduce(first_term);
  assign second_reduced = reduce(second_term);

  logic         group_valid;
  logic         group_end;
  logic [3:0]   group_shift;
  logic [FIELD_BITS-1:0] group_ceiling;
  logic [W-1:0] first_sum;
  logic [W-1:0] first_carry;
  logic [W-1:0] second_sum;
  logic [W-1:0] second_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= mark_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    group_end <= mark_end[DELAY-1];
    group_shift <= mark_shift[DELAY-1];
    group_ceiling <= mark_ceiling[DELAY-1];
    first_sum <= first_reduced[2*W-1:W];
    first_carry <= first_reduced[W-1:0];
    second_sum <= second_reduced[2*W-1:W];
    second_carry <= second_reduced[W-1:0];
  end

  // accumulate across lane cycles
  logic [W-1:0]   accumulator;
  logic [2*W-1:0] first_three;
  logic [W-1:0]   first_total;
  logic [W-1:0]   second_total;

  assign first_three = carry_save(accumulator, first_sum, first_carry);
  assign first_total = first_three[2*W-1:W] + first_three[W-1:0];
  assign second_total = second_sum + second_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      result_valid <= 1'b0;
      result_sum <= '0;
      result_shift <= '0;
      result_ceiling <= '1;
      result_limit <= '1;
    end else begin
      result_valid <= group_valid && group_end;
      if (group_valid && group_end) begin
        accumulator <= second_total;
        result_sum <= first_total;
        result_shift <= group_shift;
        result_ceiling <= group_ceiling;
        result_limit <= (2*FIELD_BITS+2)'({group_ceiling, 1'b1}) << group_shift;
      end else if (group_valid) begin
        accumulator <= first_total;
      end
    end
  end

  assign active = mark_valid[0] || mark_valid[1] || mark_valid[2] || group_valid || result_valid;

endmodule
