module lsf_spine_registers
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic register_write,
  input  logic [7:0] register_address,
  input  logic [15:0] register_write_data,
  output logic [31:0] register_read_data,

  input  logic [15:0] stat_err,

  input  logic bist_busy,
  input  logic bist_done,
  input  logic commit_pending,
  input  logic swap_busy,
  input  logic [31:0] bist_fail_flags,
  input  logic [15:0] bist_cycles,
  output logic bist_start
);

  logic [15:0] stat_err_q;
  logic [15:0] error_flags;
  logic [15:0] error_clear;

  // stripe error inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_err_q <= 16'd0;
    end else begin
      stat_err_q <= stat_err;
    end
  end

  // sticky errors, a new error wins over a clear in the same cycle
  assign error_clear = (register_write && register_address == REG_ERROR) ? register_write_data : 16'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flags <= 16'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | stat_err_q;
    end
  end

  assign bist_start = register_write && register_address == REG_BIST_CTRL && register_write_data[0];

  // read multiplexer
  always_comb begin
    case (register_address)
      REG_ID: register_read_data = {ID_CODE, ID_VERSION, 8'(LANES)};
      REG_STATUS: register_read_data = {28'd0, swap_busy, commit_pending, bist_done, bist_busy};
      REG_ERROR: register_read_data = {16'd0, error_flags};
      REG_BIST_FAIL: register_read_data = bist_fail_flags;
      REG_BIST_CYCLES: register_read_data = {16'd0, bist_cycles};
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
