module lsf_kernel_read
  import lsf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           hold,
  input  logic                           capture_valid,
  input  logic                           capture_set,
  input  logic                           capture_last,
  input  logic [KERNEL_MACROS-1:0]       capture_enable,
  input  logic [KERNEL_MACROS*2-1:0]     capture_row,
  input  logic [11:0]                    capture_column,
  input  logic [7:0]                     capture_tile_row,
  input  logic                           info_write,
  input  logic                           info_set,
  input  logic [FIELD_BITS+TAPS*LEVEL_BITS+4*WEIGHT_BITS+3:0] info,
  input  logic [KERNEL_MACROS*128-1:0]   read_data,
  output logic [READ_SETS-1:0]           set_full,
  output logic [READ_SETS-1:0]           set_release,
  output logic [LANES*TAP_BITS-1:0]      lane_a,
  output logic [LANES*TAP_BITS-1:0]      lane_b,
  output logic [LANES*WEIGHT_BITS-1:0]   lane_weight,
  output logic [LANES*WEIGHT_BITS-1:0]   lane_inverse,
  output logic [LANES*LEVEL_BITS-1:0]    lane_level,
  output logic                           blend_valid,
  output logic                           blend_end,
  output logic [LANES-1:0]               blend_first,
  output logic [LANES-1:0]               blend_second,
  output logic [3:0]                     blend_shift,
  output logic [FIELD_BITS-1:0]          blend_ceiling
);

  // lane cycles start at multiples of the step, gcd(16, LANES)
  function automatic int tap_step();
    int larger;
    int smaller;
    int remainder;
    larger = TAPS;
    smaller = LANES;
    while (smaller != 0) begin
      remainder = larger % smaller;
      larger = smaller;
      smaller = remainder;
    end
    return larger;
  endfunction

  localparam int STEP = tap_step();
  localparam int POINTS = TAPS / STEP;
  localparam int POINT_BITS = (POINTS > 1) ? $clog2(POINTS) : 1;

  // kernel read register sets
  logic [TAPS*TAP_BITS-1:0]   tap_a [READ_SETS];
  logic [TAPS*TAP_BITS-1:0]   tap_b [READ_SETS];
  logic [TAPS*LEVEL_BITS-1:0] level [READ_SETS];
  logic [4*WEIGHT_BITS-1:0]   weight [READ_SETS];
  logic [4*WEIGHT_BITS-1:0]   inverse [READ_SETS];
  logic [3:0]                 shift [READ_SETS];
  logic [FIELD_BITS-1:0]      ceiling [READ_SETS];

  // six-way field select per tap
  logic [2:0]          macro_a [TAPS];
  logic [2:0]          macro_b [TAPS];
  logic [TAPS-1:0]     take_a;
  logic [TAPS-1:0]     take_b;
  logic [TAP_BITS-1:0] field_a [TAPS];
  logic [TAP_BITS-1:0] field_b [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : g_field
    logic [2:0] column;
    logic [2:0] column_b;
    logic [1:0] row;

    assign column = capture_column[3*(j%4) +: 3];
    assign column_b = column + 3'd1;
    assign row = capture_tile_row[2*(j/4) +: 2];
    assign macro_a[j] = !row[0] ? column : ((column >= 3'd3) ? column - 3'd3 : column + 3'd3);
    assign macro_b[j] = !row[0] ? column_b : ((column_b >= 3'd3) ? column_b - 3'd3 : column_b + 3'd3);
    assign take_a[j] = capture_enable[macro_a[j]] && (capture_row[2*macro_a[j] +: 2] == row);
    assign take_b[j] = capture_enable[macro_b[j]] && (capture_row[2*macro_b[j] +: 2] == row);

    always_comb begin
      field_a[j] = '0;
      field_b[j] = '0;
      for (int m = 0; m < KERNEL_MACROS; m++) begin
        if (macro_a[j] == 3'(m)) begin
          field_a[j] = read_data[128*m + TAP_BITS*j +: TAP_BITS];
        end
        if (macro_b[j] == 3'(m)) begin
          field_b[j] = read_data[128*m + TAP_BITS*j +: TAP_BITS];
        end
      end
    end
  end

  // capture into the set of the pixel
  for (genvar s = 0; s < READ_SETS; s++) begin : g_set
    logic                       set_clk;
    logic                       capture_here;
    logic                       info_here;
    logic [TAPS*TAP_BITS-1:0]   set_a;
    logic [TAPS*TAP_BITS-1:0]   set_b;
    logic [TAPS*LEVEL_BITS-1:0] set_level;
    logic [4*WEIGHT_BITS-1:0]   set_weight;
    logic [4*WEIGHT_BITS-1:0]   set_inverse;
    logic [3:0]                 set_shift;
    logic [FIELD_BITS-1:0]      set_ceiling;

    assign capture_here = capture_valid && (capture_set == 1'(s));
    assign info_here = info_write && (info_set == 1'(s));

    lsf_clock_gate u_set_gate (
      .clk(clk),
      .enable(capture_here || info_here),
      .scan_en(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      for (int j = 0; j < TAPS; j++) begin
        if (capture_here && take_a[j]) begin
          set_a[TAP_BITS*j +: TAP_BITS] <= field_a[j];
        end
        if (capture_here && take_b[j]) begin
          set_b[TAP_BITS*j +: TAP_BITS] <= field_b[j];
        end
      end
      if (info_here) begin
        set_level <= info[TAPS*LEVEL_BITS-1:0];
        set_weight <= info[TAPS*LEVEL_BITS +: 4*WEIGHT_BITS];
        for (int k = 0; k < 4; k++) begin
          set_inverse[WEIGHT_BITS*k +: WEIGHT_BITS] <= WEIGHT_BITS'(16) - info[TAPS*LEVEL_BITS + WEIGHT_BITS*k +: WEIGHT_BITS];
        end
        set_shift <= info[TAPS*LEVEL_BITS+4*WEIGHT_BITS +: 4];
        set_ceiling <= info[TAPS*LEVEL_BITS+4*WEIGHT_BITS+4 +: FIELD_BITS];
      end
    end

    assign tap_a[s] = set_a;
    assign tap_b[s] = set_b;
    assign level[s] = set_level;
    assign weight[s] = set_weight;
    assign inverse[s] = set_inverse;
    assign shift[s] = set_shift;
    assign ceiling[s] = set_ceiling;
  end

  // lane cycle over the current pixel and the start of the next
  logic                  current;
  logic                  next_set;
  logic [POINT_BITS-1:0] point;
  logic [4:0]            remaining;
  logic                  ends;
  logic                  second_ok;
  logic                  go;

  assign next_set = (READ_SETS == 2) ? !current : current;
  assign ends = (remaining <= 5'(LANES));
  assign second_ok = (READ_SETS == 2) && ends && (remaining < 5'(LANES)) && set_full[next_set];
  assign go = !hold && set_full[current];

  for (genvar s = 0; s < READ_SETS; s++) begin : g_release
    assign set_release[s] = go && ends && (current == 1'(s));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       second;
    logic       source;
    logic [3:0] tap;

    assign second = (5'(l) >= remaining);
    assign source = second ? next_set : current;
    assign blend_first[l] = !second;
    assign blend_second[l] = second && second_ok;
    assign tap = 4'(int'(point) * STEP + l);

    assign lane_a[TAP_BITS*l +: TAP_BITS] = tap_a[source][TAP_BITS*tap +: TAP_BITS];
    assign lane_b[TAP_BITS*l +: TAP_BITS] = tap_b[source][TAP_BITS*tap +: TAP_BITS];
    assign lane_weight[WEIGHT_BITS*l +: WEIGHT_BITS] = weight[source][WEIGHT_BITS*tap[1:0] +: WEIGHT_BITS];
    assign lane_inverse[WEIGHT_BITS*l +: WEIGHT_BITS] = inverse[source][WEIGHT_BITS*tap[1:0] +: WEIGHT_BITS];
    assign lane_level[LEVEL_BITS*l +: LEVEL_BITS] = level[source][LEVEL_BITS*tap +: LEVEL_BITS];
  end

  assign blend_valid = go;
  assign blend_end = ends;
  assign blend_shift = shift[current];
  assign blend_ceiling = ceiling[current];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      point <= '0;
      remaining <= 5'(TAPS);
      set_full <= '0;
    end else begin
      if (go && ends && second_ok) begin
        current <= next_set;
        remaining <= 5'(TAPS - LANES) + remaining;
        point <= POINT_BITS'((int'(point) + LANES / STEP) % POINTS);
      end else if (go && ends) begin
        current <= next_set;
        remaining <= 5'(TAPS);
        point <= POINT_BITS'((int'(point) + int'(remaining) / STEP) % POINTS);
      end else if (go) begin
        remaining <= remaining - 5'(LANES);
        point <= POINT_BITS'((int'(point) + LANES / STEP) % POINTS);
      end
      for (int s = 0; s < READ_SETS; s++) begin
        if (set_release[s]) begin
          set_full[s] <= 1'b0;
        end
        if (capture_valid && capture_last && (capture_set == 1'(s))) begin
          set_full[s] <= 1'b1;
        end
      end
    end
  end

endmodule
