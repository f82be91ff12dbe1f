module lsf_stripe
  import lsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            stripe_id,
  input  logic                  lv_valid,
  input  logic [63:0]           lv_data,
  input  logic                  px_valid,
  input  logic                  px_frame,
  input  logic                  px_line,
  input  logic                  px_swap,
  output logic                  px_ready,
  output logic                  fo_valid,
  output logic [FIELD_BITS-1:0] fo_data,
  input  logic                  fo_hold,
  input  logic                  bist_en,
  input  logic                  bist_cmd_valid,
  input  logic                  bist_cmd_write,
  input  logic [7:0]            bist_cmd_addr,
  input  logic [2:0]            bist_cmd_bg,
  input  logic                  bist_cmd_inv,
  input  logic                  bist_cmd_clear,
  output logic [MACROS-1:0]     bist_fail,
  output logic [3:0]            stat_err,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS_STRIPE-1:0] scan_in,
  output logic [SCAN_CHAINS_STRIPE-1:0] scan_out
);

  localparam int INFO_BITS = FIELD_BITS + 4 + 4 * WEIGHT_BITS + TAPS * LEVEL_BITS;

  // input registers
  logic        reset_n;
  logic [1:0]  stripe;
  logic        level_valid;
  logic [63:0] level_data;
  logic        request_valid;
  logic        request_frame;
  logic        request_line;
  logic        request_swap;
  logic        hold;
  logic        test_en;
  logic        test_valid;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [2:0]  test_bg;
  logic        test_inv;
  logic        test_clear;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stripe <= '0;
      level_valid <= 1'b0;
      level_data <= '0;
      request_valid <= 1'b0;
      request_frame <= 1'b0;
      request_line <= 1'b0;
      request_swap <= 1'b0;
      hold <= 1'b0;
      test_en <= 1'b0;
      test_valid <= 1'b0;
      test_write <= 1'b0;
      test_addr <= '0;
      test_bg <= '0;
      test_inv <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      stripe <= stripe_id;
      level_valid <= lv_valid;
      level_data <= lv_data;
      request_valid <= px_valid;
      request_frame <= px_frame;
      request_line <= px_line;
      request_swap <= px_swap;
      hold <= fo_hold;
      test_en <= bist_en;
      test_valid <= bist_cmd_valid;
      test_write <= bist_cmd_write;
      test_addr <= bist_cmd_addr;
      test_bg <= bist_cmd_bg;
      test_inv <= bist_cmd_inv;
      test_clear <= bist_cmd_clear;
    end
  end

  // request FIFO
  logic head_valid;
  logic head_frame;
  logic head_line;
  logic head_swap;
  logic take;
  logic first_load_done;

  lsf_request_fifo u_request_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(request_valid),
    .in_frame(request_frame),
    .in_line(request_line),
    .in_swap(request_swap),
    .take(take),
    .first_load_done(first_load_done),
    .head_valid(head_valid),
    .head_frame(head_frame),
    .head_line(head_line),
    .head_swap(head_swap),
    .credit(px_ready)
  );

  // level ingest and window select
  logic                             pixel_ready;
  logic                             pixel_take;
  logic [TAPS*LEVEL_BITS-1:0]       pixel_levels;
  logic [5:0]                       pixel_position;
  logic [4:0]                       window_column;
  logic signed [6:0]                window_row;
  logic                             apply_tables;
  logic                             front;
  logic                             level_read_ce;
  logic [7:0]                       level_read_addr;
  logic [63:0]                      level_read_data;

  lsf_level_ingest u_level_ingest (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .stripe(stripe),
    .head_valid(head_valid),
    .head_frame(head_frame),
    .head_line(head_line),
    .head_swap(head_swap),
    .pixel_ready(pixel_ready),
    .read_data(level_read_data),
    .take(take),
    .first_load_done(first_load_done),
    .pixel_take(pixel_take),
    .pixel_levels(pixel_levels),
    .pixel_position(pixel_position),
    .window_column(window_column),
    .window_row(window_row),
    .apply_tables(apply_tables),
    .front(front),
    .read_ce(level_read_ce),
    .read_addr(level_read_addr)
  );

  // tile tables and shift
  logic [11:0] tile_column;
  logic [19:0] weight;
  logic [7:0]  tile_row;
  logic [3:0]  shift;
  logic [FIELD_BITS-1:0] ceiling;
  logic        column_error;
  logic        row_error;

  lsf_stripe_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .stripe(stripe),
    .lv_valid(level_valid),
    .lv_data(level_data),
    .apply(apply_tables),
    .window_column(window_column),
    .window_row(window_row),
    .tile_column(tile_column),
    .weight(weight),
    .tile_row(tile_row),
    .shift(shift),
    .ceiling(ceiling),
    .column_error(column_error),
    .row_error(row_error)
  );

  // zone-level store
  lsf_level_store u_level_store (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .stripe(stripe),
    .lv_valid(level_valid),
    .lv_data(level_data),
    .front(front),
    .read_ce(level_read_ce),
    .read_addr(level_read_addr),
    .bist_en(test_en),
    .bist_valid(test_valid),
    .bist_write(test_write),
    .bist_addr(test_addr),
    .bist_bg(test_bg),
    .bist_inv(test_inv),
    .bist_clear(test_clear),
    .read_data(level_read_data),
    .bist_fail(bist_fail[7:6])
  );

  // kernel address and arbiter
  logic                          write_now;
  logic [2:0]                    write_macro;
  logic [READ_SETS-1:0]          set_full;
  logic [READ_SETS-1:0]          set_release;
  logic [KERNEL_MACROS-1:0]      kernel_read_ce;
  logic [KERNEL_MACROS*8-1:0]    kernel_read_addr;
  logic [KERNEL_MACROS*128-1:0]  kernel_read_data;
  logic                          capture_valid;
  logic                          capture_set;
  logic                          capture_last;
  logic [KERNEL_MACROS-1:0]      capture_enable;
  logic [KERNEL_MACROS*2-1:0]    capture_row;
  logic [11:0]                   capture_column;
  logic [7:0]                    capture_tile_row;
  logic                          info_write;
  logic                          info_set;
  logic [INFO_BITS-1:0]          info;
  logic                          multi_round;
  logic                          write_conflict;

  lsf_kernel_arbiter #(
    .INFO_BITS(INFO_BITS)
  ) u_kernel_arbiter (
    .clk(clk),
    .rst_n(reset_n),
    .pixel_take(pixel_take),
    .pixel_info({ceiling, shift, weight, pixel_levels}),
    .pixel_column(tile_column),
    .pixel_row(tile_row),
    .pixel_position(pixel_position),
    .write_now(write_now),
    .write_macro(write_macro),
    .set_full(set_full),
    .set_release(set_release),
    .pixel_ready(pixel_ready),
    .read_ce(kernel_read_ce),
    .read_addr(kernel_read_addr),
    .capture_valid(capture_valid),
    .capture_set(capture_set),
    .capture_last(capture_last),
    .capture_enable(capture_enable),
    .capture_row(capture_row),
    .capture_column(capture_column),
    .capture_tile_row(capture_tile_row),
    .info_write(info_write),
    .info_set(info_set),
    .info(info),
    .multi_round(multi_round),
    .write_conflict(write_conflict)
  );

  // kernel store
  lsf_kernel_store u_kernel_store (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lv_valid(level_valid),
    .lv_data(level_data),
    .read_ce(kernel_read_ce),
    .read_addr(kernel_read_addr),
    .bist_en(test_en),
    .bist_valid(test_valid),
    .bist_write(test_write),
    .bist_addr(test_addr),
    .bist_bg(test_bg),
    .bist_inv(test_inv),
    .bist_clear(test_clear),
    .read_data(kernel_read_data),
    .write_now(write_now),
    .write_macro(write_macro),
    .bist_fail(bist_fail[5:0])
  );

  // kernel read registers and lane cycles
  logic [LANES*TAP_BITS-1:0]    lane_a;
  logic [LANES*TAP_BITS-1:0]    lane_b;
  logic [LANES*WEIGHT_BITS-1:0] lane_weight;
  logic [LANES*WEIGHT_BITS-1:0] lane_inverse;
  logic [LANES*LEVEL_BITS-1:0]  lane_level;
  logic                         blend_valid;
  logic                         blend_end;
  logic [LANES-1:0]             blend_first;
  logic [LANES-1:0]             blend_second;
  logic [3:0]                   blend_shift;
  logic [FIELD_BITS-1:0]        blend_ceiling;

  lsf_kernel_read u_kernel_read (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hold(hold),
    .capture_valid(capture_valid),
    .capture_set(capture_set),
    .capture_last(capture_last),
    .capture_enable(capture_enable),
    .capture_row(capture_row),
    .capture_column(capture_column),
    .capture_tile_row(capture_tile_row),
    .info_write(info_write),
    .info_set(info_set),
    .info(info),
    .read_data(kernel_read_data),
    .set_full(set_full),
    .set_release(set_release),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .lane_weight(lane_weight),
    .lane_inverse(lane_inverse),
    .lane_level(lane_level),
    .blend_valid(blend_valid),
    .blend_end(blend_end),
    .blend_first(blend_first),
    .blend_second(blend_second),
    .blend_shift(blend_shift),
    .blend_ceiling(blend_ceiling)
  );

  // lane pipeline clock runs while it has work and is not held
  logic lane_clk;
  logic lane_active;

  lsf_clock_gate u_lane_gate (
    .clk(clk),
    .enable((!hold && (blend_valid || lane_active)) || !reset_n),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // tap lanes
  logic [LANES*20-1:0] product;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lsf_tap_lane u_lane (
      .clk(lane_clk),
      .tap_a(lane_a[TAP_BITS*l +: TAP_BITS]),
      .tap_b(lane_b[TAP_BITS*l +: TAP_BITS]),
      .weight(lane_weight[WEIGHT_BITS*l +: WEIGHT_BITS]),
      .inverse(lane_inverse[WEIGHT_BITS*l +: WEIGHT_BITS]),
      .level(lane_level[LEVEL_BITS*l +: LEVEL_BITS]),
      .product(product[20*l +: 20])
    );
  end

  // adder tree
  logic                result_valid;
  logic [SUM_BITS-1:0] result_sum;
  logic [3:0]          result_shift;
  logic [FIELD_BITS-1:0] result_ceiling;
  logic [2*FIELD_BITS+1:0] result_limit;

  lsf_adder_tree u_adder_tree (
    .clk(lane_clk),
    .rst_n(reset_n),
    .product(product),
    .blend_valid(blend_valid),
    .blend_end(blend_end),
    .blend_first(blend_first),
    .blend_second(blend_second),
    .blend_shift(blend_shift),
    .blend_ceiling(blend_ceiling),
    .active(lane_active),
    .result_valid(result_valid),
    .result_sum(result_sum),
    .result_shift(result_shift),
    .result_ceiling(result_ceiling),
    .result_limit(result_limit)
  );

  // field output
  lsf_field_output u_field_output (
    .clk(clk),
    .rst_n(reset_n),
    .hold(hold),
    .result_valid(result_valid),
    .result_sum(result_sum),
    .result_shift(result_shift),
    .result_ceiling(result_ceiling),
    .result_limit(result_limit),
    .fo_valid(fo_valid),
    .fo_data(fo_data)
  );

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_err <= '0;
    end else begin
      stat_err <= {write_conflict, multi_round, row_error, column_error};
    end
  end

  // scan flops are inserted and stitched after synthesis
  assign scan_out = '0;

  logic unused;
  assign unused = ^scan_in;

endmodule
