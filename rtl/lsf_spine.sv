module lsf_spine
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic tst_mode,

  input  logic lk_valid,
  output logic lk_ready,
  input  logic [63:0] lk_data,
  output logic lk_rsp_valid,
  output logic [31:0] lk_rsp_data,

  input  logic st_frame,
  input  logic st_line,
  input  logic st_pixel,
  output logic st_ready,

  output logic [3:0] fs_valid,
  output logic [3:0][FIELD_BITS-1:0] fs_data,
  input  logic fs_stall,

  output logic stripe_clk,
  output logic [3:0] stripe_rst_n,
  output logic lv_valid,
  output logic [63:0] lv_data,
  output logic px_valid,
  output logic px_frame,
  output logic px_line,
  output logic px_swap,
  input  logic [3:0] px_ready,
  input  logic [3:0] fo_valid,
  input  logic [3:0][FIELD_BITS-1:0] fo_data,
  output logic [3:0] fo_hold,
  output logic bist_en,
  output logic bist_cmd_valid,
  output logic bist_cmd_write,
  output logic [7:0] bist_cmd_addr,
  output logic [2:0] bist_cmd_bg,
  output logic bist_cmd_inv,
  output logic bist_cmd_clear,
  input  logic [31:0] bist_fail,
  input  logic [15:0] stat_err
);

  logic core_clk;
  logic synchronized_reset_n;
  logic reset_n;
  logic pin_reset_n;
  logic stripes_loaded;

  logic commit_pending;
  logic swap_busy;
  logic commit_decode;
  logic pipeline_idle;
  logic pixel_admitted;
  logic words_transferred;

  logic register_write;
  logic [7:0] register_address;
  logic [15:0] register_write_data;
  logic [31:0] register_read_data;

  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [31:0] bist_fail_flags;
  logic [15:0] bist_cycles;

  // clock and reset
  lsf_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .tst_mode(tst_mode),
    .clk_out(core_clk)
  );

  assign stripe_clk = core_clk;

  lsf_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .reset_n(synchronized_reset_n)
  );

  always_ff @(posedge core_clk) begin
    reset_n <= synchronized_reset_n;
    stripe_rst_n <= {4{synchronized_reset_n}};
  end

  // The ready and valid pin registers also take the synchronizer's output, so
  // that they are low from the third cycle after rst_n falls.
  assign pin_reset_n = reset_n && synchronized_reset_n;

  // north head
  // The link opens only once every stripe has loaded its first window, as
  // st_ready does, since a BIST start taken earlier would hold st_ready low
  // beyond the 16 cycles after reset.
  lsf_link_interface u_link_interface (
    .clk(core_clk),
    .reset_n(reset_n),
    .pin_reset_n(pin_reset_n),
    .enable(stripes_loaded),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_data(lk_rsp_data),
    .commit_pending(commit_pending),
    .swap_busy(swap_busy),
    .bist_busy(bist_busy),
    .commit_decode(commit_decode),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .lv_valid(lv_valid),
    .lv_data(lv_data)
  );

  lsf_spine_registers u_registers (
    .clk(core_clk),
    .reset_n(reset_n),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .stat_err(stat_err),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .commit_pending(commit_pending),
    .swap_busy(swap_busy),
    .bist_fail_flags(bist_fail_flags),
    .bist_cycles(bist_cycles),
    .bist_start(bist_start)
  );

  lsf_bist_controller u_bist_controller (
    .clk(core_clk),
    .reset_n(reset_n),
    .start(bist_start),
    .pipeline_idle(pipeline_idle),
    .words_transferred(words_transferred),
    .bist_fail(bist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .fail_flags(bist_fail_flags),
    .cycles(bist_cycles),
    .bist_en(bist_en),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_bg(bist_cmd_bg),
    .bist_cmd_inv(bist_cmd_inv),
    .bist_cmd_clear(bist_cmd_clear)
  );

  // south head
  lsf_stripe_sequencer u_stripe_sequencer (
    .clk(core_clk),
    .reset_n(reset_n),
    .pin_reset_n(pin_reset_n),
    .st_frame(st_frame),
    .st_line(st_line),
    .st_pixel(st_pixel),
    .st_ready(st_ready),
    .admit_stop(bist_busy),
    .commit_decode(commit_decode),
    .commit_pending(commit_pending),
    .swap_busy(swap_busy),
    .pipeline_idle(pipeline_idle),
    .pixel_admitted(pixel_admitted),
    .stripes_loaded(stripes_loaded),
    .px_valid(px_valid),
    .px_frame(px_frame),
    .px_line(px_line),
    .px_swap(px_swap),
    .px_ready(px_ready)
  );

  lsf_field_return u_field_return (
    .clk(core_clk),
    .reset_n(reset_n),
    .pin_reset_n(pin_reset_n),
    .fs_stall(fs_stall),
    .fs_valid(fs_valid),
    .fs_data(fs_data),
    .fo_valid(fo_valid),
    .fo_data(fo_data),
    .fo_hold(fo_hold),
    .pixel_admitted(pixel_admitted),
    .words_transferred(words_transferred)
  );

endmodule
