module larch_lsf
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic scan_clk,
  input  logic rst_n,

  input  logic lk_valid,
  output logic lk_ready,
  input  logic [63:0] lk_data,
  output logic lk_rsp_valid,
  output logic [31:0] lk_rsp_data,

  input  logic tst_mode,
  input  logic tst_scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0] tst_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [51:0] tst_so,

  input  logic st_frame,
  input  logic st_line,
  input  logic st_pixel,
  output logic st_ready,

  output logic [3:0] fs_valid,
  output logic [FIELD_BITS-1:0] fs_data0,
  output logic [FIELD_BITS-1:0] fs_data1,
  output logic [FIELD_BITS-1:0] fs_data2,
  output logic [FIELD_BITS-1:0] fs_data3,
  input  logic fs_stall
);

  logic stripe_clk;
  logic [3:0] stripe_rst_n;
  logic lv_valid;
  logic [63:0] lv_data;
  logic px_valid;
  logic px_frame;
  logic px_line;
  logic px_swap;
  logic [3:0] px_ready;
  logic [3:0] fo_valid;
  logic [3:0][FIELD_BITS-1:0] fo_data;
  logic [3:0] fo_hold;
  logic [3:0][FIELD_BITS-1:0] fs_data;
  logic bist_en;
  logic bist_cmd_valid;
  logic bist_cmd_write;
  logic [7:0] bist_cmd_addr;
  logic [2:0] bist_cmd_bg;
  logic bist_cmd_inv;
  logic bist_cmd_clear;
  logic [31:0] bist_fail;
  logic [15:0] stat_err;

  lsf_spine u_spine (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .tst_mode(tst_mode),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_data(lk_rsp_data),
    .st_frame(st_frame),
    .st_line(st_line),
    .st_pixel(st_pixel),
    .st_ready(st_ready),
    .fs_valid(fs_valid),
    .fs_data(fs_data),
    .fs_stall(fs_stall),
    .stripe_clk(stripe_clk),
    .stripe_rst_n(stripe_rst_n),
    .lv_valid(lv_valid),
    .lv_data(lv_data),
    .px_valid(px_valid),
    .px_frame(px_frame),
    .px_line(px_line),
    .px_swap(px_swap),
    .px_ready(px_ready),
    .fo_valid(fo_valid),
    .fo_data(fo_data),
    .fo_hold(fo_hold),
    .bist_en(bist_en),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_bg(bist_cmd_bg),
    .bist_cmd_inv(bist_cmd_inv),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_fail(bist_fail),
    .stat_err(stat_err)
  );

  assign fs_data0 = fs_data[0];
  assign fs_data1 = fs_data[1];
  assign fs_data2 = fs_data[2];
  assign fs_data3 = fs_data[3];

  // the spine's own chains are stitched after synthesis
  assign tst_so[51:48] = 4'd0;

  lsf_stripe u_stripe0 (
    .clk(stripe_clk),
    .rst_n(stripe_rst_n[0]),
    .stripe_id(2'd0),
    .lv_valid(lv_valid),
    .lv_data(lv_data),
    .px_valid(px_valid),
    .px_line(px_line),
    .px_frame(px_frame),
    .px_swap(px_swap),
    .px_ready(px_ready[0]),
    .fo_valid(fo_valid[0]),
    .fo_data(fo_data[0]),
    .fo_hold(fo_hold[0]),
    .bist_en(bist_en),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_bg(bist_cmd_bg),
    .bist_cmd_inv(bist_cmd_inv),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_fail(bist_fail[7:0]),
    .stat_err(stat_err[3:0]),
    .scan_en(tst_scan_en),
    .scan_in(tst_si[11:0]),
    .scan_out(tst_so[11:0])
  );

  lsf_stripe u_stripe1 (
    .clk(stripe_clk),
    .rst_n(stripe_rst_n[1]),
    .stripe_id(2'd1),
    .lv_valid(lv_valid),
    .lv_data(lv_data),
    .px_valid(px_valid),
    .px_line(px_line),
    .px_frame(px_frame),
    .px_swap(px_swap),
    .px_ready(px_ready[1]),
    .fo_valid(fo_valid[1]),
    .fo_data(fo_data[1]),
    .fo_hold(fo_hold[1]),
    .bist_en(bist_en),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_bg(bist_cmd_bg),
    .bist_cmd_inv(bist_cmd_inv),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_fail(bist_fail[15:8]),
    .stat_err(stat_err[7:4]),
    .scan_en(tst_scan_en),
    .scan_in(tst_si[23:12]),
    .scan_out(tst_so[23:12])
  );

  lsf_stripe u_stripe2 (
    .clk(stripe_clk),
    .rst_n(stripe_rst_n[2]),
    .stripe_id(2'd2),
    .lv_valid(lv_valid),
    .lv_data(lv_data),
    .px_valid(px_valid),
    .px_line(px_line),
    .px_frame(px_frame),
    .px_swap(px_swap),
    .px_ready(px_ready[2]),
    .fo_valid(fo_valid[2]),
    .fo_data(fo_data[2]),
    .fo_hold(fo_hold[2]),
    .bist_en(bist_en),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_bg(bist_cmd_bg),
    .bist_cmd_inv(bist_cmd_inv),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_fail(bist_fail[23:16]),
    .stat_err(stat_err[11:8]),
    .scan_en(tst_scan_en),
    .scan_in(tst_si[35:24]),
    .scan_out(tst_so[35:24])
  );

  lsf_stripe u_stripe3 (
    .clk(stripe_clk),
    .rst_n(stripe_rst_n[3]),
    .stripe_id(2'd3),
    .lv_valid(lv_valid),
    .lv_data(lv_data),
    .px_valid(px_valid),
    .px_line(px_line),
    .px_frame(px_frame),
    .px_swap(px_swap),
    .px_ready(px_ready[3]),
    .fo_valid(fo_valid[3]),
    .fo_data(fo_data[3]),
    .fo_hold(fo_hold[3]),
    .bist_en(bist_en),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_bg(bist_cmd_bg),
    .bist_cmd_inv(bist_cmd_inv),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_fail(bist_fail[31:24]),
    .stat_err(stat_err[15:12]),
    .scan_en(tst_scan_en),
    .scan_in(tst_si[47:36]),
    .scan_out(tst_so[47:36])
  );

endmodule
