module lsf_adder_tree
  import lsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES*20-1:0] product,
  input  logic                blend_valid,
  input  logic                blend_end,
  input  logic                blend_second,
  input  logic [4:0]          blend_boundary,
  input  logic [3:0]          blend_shift,
  output logic                active,
  output logic                result_valid,
  output logic [SUM_BITS-1:0] result_sum,
  output logic [3:0]          result_shift
);

  localparam int GROUPS = (LANES + 3) / 4;
  localparam int DELAY = 3;

  // four operands through two carry-save stages into one carry-propagate adder
  function automatic logic [SUM_BITS-1:0] sum_four(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b,
                                                   input logic [SUM_BITS-1:0] c, input logic [SUM_BITS-1:0] d);
    logic [SUM_BITS-1:0] sum_first;
    logic [SUM_BITS-1:0] carry_first;
    logic [SUM_BITS-1:0] sum_second;
    logic [SUM_BITS-1:0] carry_second;
    sum_first = a ^ b ^ c;
    carry_first = ((a & b) | (a & c) | (b & c)) << 1;
    sum_second = sum_first ^ carry_first ^ d;
    carry_second = ((sum_first & carry_first) | (sum_first & d) | (carry_first & d)) << 1;
    return sum_second + carry_second;
  endfunction

  // lane cycle marks, aligned with the products
  logic       mark_valid [DELAY];
  logic       mark_end [DELAY];
  logic       mark_second [DELAY];
  logic [4:0] mark_boundary [DELAY];
  logic [3:0] mark_shift [DELAY];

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
    mark_second[0] <= blend_second;
    mark_boundary[0] <= blend_boundary;
    mark_shift[0] <= blend_shift;
    for (int d = 1; d < DELAY; d++) begin
      mark_end[d] <= mark_end[d-1];
      mark_second[d] <= mark_second[d-1];
      mark_boundary[d] <= mark_boundary[d-1];
      mark_shift[d] <= mark_shift[d-1];
    end
  end

  // group sums on both sides of the pixel boundary; lanes past the boundary
  // without a next pixel carry stale taps and are left out
  logic [SUM_BITS-1:0] first_term [GROUPS][4];
  logic [SUM_BITS-1:0] second_term [GROUPS][4];
  logic [21:0]         first_group [GROUPS];
  logic [21:0]         second_group [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 4; i++) begin
        first_term[g][i] = '0;
        second_term[g][i] = '0;
        if ((4 * g + i < LANES) && (5'(4 * g + i) < mark_boundary[DELAY-1])) begin
          first_term[g][i] = SUM_BITS'(product[20*(4*g+i) +: 20]);
        end else if ((4 * g + i < LANES) && (READ_SETS == 2) && mark_second[DELAY-1]) begin
          second_term[g][i] = SUM_BITS'(product[20*(4*g+i) +: 20]);
        end
      end
      first_group[g] = 22'(sum_four(first_term[g][0], first_term[g][1], first_term[g][2], first_term[g][3]));
      second_group[g] = 22'(sum_four(second_term[g][0], second_term[g][1], second_term[g][2], second_term[g][3]));
    end
  end

  logic        group_valid;
  logic        group_end;
  logic [3:0]  group_shift;
  logic [21:0] first_sum [GROUPS];
  logic [21:0] second_sum [GROUPS];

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
    for (int g = 0; g < GROUPS; g++) begin
      first_sum[g] <= first_group[g];
      second_sum[g] <= second_group[g];
    end
  end

  // accumulate across lane cycles
  logic [SUM_BITS-1:0] accumulator;
  logic [SUM_BITS-1:0] first_total;
  logic [SUM_BITS-1:0] second_total;

  logic [SUM_BITS-1:0] first_operand [4];
  logic [SUM_BITS-1:0] second_operand [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      first_operand[g] = '0;
      second_operand[g] = '0;
    end
    first_operand[3] = accumulator;
    for (int g = 0; g < GROUPS; g++) begin
      first_operand[g] = SUM_BITS'(first_sum[g]);
      second_operand[g] = SUM_BITS'(second_sum[g]);
    end
    first_total = sum_four(first_operand[0], first_operand[1], first_operand[2], first_operand[3]);
    second_total = sum_four(second_operand[0], second_operand[1], second_operand[2], second_operand[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      result_valid <= 1'b0;
      result_sum <= '0;
      result_shift <= '0;
    end else begin
      result_valid <= group_valid && group_end;
      if (group_valid && group_end) begin
        accumulator <= second_total;
        result_sum <= first_total;
        result_shift <= group_shift;
      end else if (group_valid) begin
        accumulator <= first_total;
      end
    end
  end

  assign active = mark_valid[0] || mark_valid[1] || mark_valid[2] || group_valid || result_valid;

endmodule
