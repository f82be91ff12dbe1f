module lsf_tap_lane
  import lsf_pkg::*;
(
  input  logic                   clk,
  input  logic [TAP_BITS-1:0]    tap_a,
  input  logic [TAP_BITS-1:0]    tap_b,
  input  logic [WEIGHT_BITS-1:0] weight,
  input  logic [WEIGHT_BITS-1:0] inverse,
  input  logic [LEVEL_BITS-1:0]  level,
  output logic [19:0]            product
);

  localparam int WIDTH = LEVEL_BITS + TAP_BITS;

  // three operands into a sum and a carry vector
  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                    input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // blend, A (16 - w) + B w + 8 as nine rows
  // Bit 4 of 16 - w is set only for w = 0 and bit 4 of w only for w = 16, and
  // the other bits are then 0, so both fit one row together with the 8.
  logic [WIDTH-1:0]      blend_row [9];
  logic [2*WIDTH-1:0]    blend_one [3];
  logic [2*WIDTH-1:0]    blend_two [2];
  logic [2*WIDTH-1:0]    blend_three;
  logic [2*WIDTH-1:0]    blend_four;
  logic [TAP_BITS-1:0]   blend_next;
  logic [TAP_BITS-1:0]   blended;
  logic [LEVEL_BITS-1:0] blend_level;

  for (genvar i = 0; i < 4; i++) begin : g_blend_row
    assign blend_row[2*i] = inverse[i] ? (WIDTH'(tap_a) << i) : '0;
    assign blend_row[2*i+1] = weight[i] ? (WIDTH'(tap_b) << i) : '0;
  end

  assign blend_row[8] = ((inverse[4] ? WIDTH'(tap_a) : '0) << 4) | ((weight[4] ? WIDTH'(tap_b) : '0) << 4) | WIDTH'(8);

  for (genvar i = 0; i < 3; i++) begin : g_blend_one
    assign blend_one[i] = carry_save(blend_row[3*i], blend_row[3*i+1], blend_row[3*i+2]);
  end

  assign blend_two[0] = carry_save(blend_one[0][2*WIDTH-1:WIDTH], blend_one[0][WIDTH-1:0], blend_one[1][2*WIDTH-1:WIDTH]);
  assign blend_two[1] = carry_save(blend_one[1][WIDTH-1:0], blend_one[2][2*WIDTH-1:WIDTH], blend_one[2][WIDTH-1:0]);
  assign blend_three = carry_save(blend_two[0][2*WIDTH-1:WIDTH], blend_two[0][WIDTH-1:0], blend_two[1][2*WIDTH-1:WIDTH]);
  assign blend_four = carry_save(blend_three[2*WIDTH-1:WIDTH], blend_three[WIDTH-1:0], blend_two[1][WIDTH-1:0]);
  assign blend_next = TAP_BITS'((blend_four[2*WIDTH-1:WIDTH] + blend_four[WIDTH-1:0]) >> 4);

  always_ff @(posedge clk) begin
    blended <= blend_next;
    blend_level <= level;
  end

  // level multiply, first stage: eight partial products to carry-save form
  logic [WIDTH-1:0]   partial [TAP_BITS];
  logic [2*WIDTH-1:0] first [2];
  logic [2*WIDTH-1:0] second [2];
  logic [2*WIDTH-1:0] third;
  logic [2*WIDTH-1:0] fourth;
  logic [WIDTH-1:0]   sum_vector;
  logic [WIDTH-1:0]   carry_vector;

  for (genvar i = 0; i < TAP_BITS; i++) begin : g_partial
    assign partial[i] = blended[i] ? (WIDTH'(blend_level) << i) : '0;
  end

  assign first[0] = carry_save(partial[0], partial[1], partial[2]);
  assign first[1] = carry_save(partial[3], partial[4], partial[5]);
  assign second[0] = carry_save(first[0][2*WIDTH-1:WIDTH], first[0][WIDTH-1:0], first[1][2*WIDTH-1:WIDTH]);
  assign second[1] = carry_save(first[1][WIDTH-1:0], partial[6], partial[7]);
  assign third = carry_save(second[0][2*WIDTH-1:WIDTH], second[0][WIDTH-1:0], second[1][2*WIDTH-1:WIDTH]);
  assign fourth = carry_save(third[2*WIDTH-1:WIDTH], third[WIDTH-1:0], second[1][WIDTH-1:0]);

  always_ff @(posedge clk) begin
    sum_vector <= fourth[2*WIDTH-1:WIDTH];
    carry_vector <= fourth[WIDTH-1:0];
  end

  // level multiply, second stage: carry-propagate adder
  always_ff @(posedge clk) begin
    product <= sum_vector + carry_vector;
  end

endmodule
