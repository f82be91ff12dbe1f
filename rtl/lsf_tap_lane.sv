module lsf_tap_lane
  import lsf_pkg::*;
(
  input  logic                   clk,
  input  logic [TAP_BITS-1:0]    tap_a,
  input  logic [TAP_BITS-1:0]    tap_b,
  input  logic [WEIGHT_BITS-1:0] weight,
  input  logic [LEVEL_BITS-1:0]  level,
  output logic [19:0]            product
);

  // blend
  logic [TAP_BITS-1:0]   blend_next;
  logic [TAP_BITS-1:0]   blended;
  logic [LEVEL_BITS-1:0] blend_level;

  assign blend_next = TAP_BITS'((12'(tap_a) * (12'd16 - 12'(weight)) + 12'(tap_b) * 12'(weight) + 12'd8) >> 4);

  always_ff @(posedge clk) begin
    blended <= blend_next;
    blend_level <= level;
  end

  // level multiply, split on the tap nibbles
  logic [15:0] product_low;
  logic [15:0] product_high;

  always_ff @(posedge clk) begin
    product_low <= 16'(blend_level) * 16'(blended[3:0]);
    product_high <= 16'(blend_level) * 16'(blended[7:4]);
  end

  always_ff @(posedge clk) begin
    product <= 20'(product_low) + {product_high, 4'b0000};
  end

endmodule
