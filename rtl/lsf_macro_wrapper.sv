module lsf_macro_wrapper #(
  parameter int WIDTH = 128
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              func_ce,
  input  logic              func_we,
  input  logic [7:0]        func_addr,
  input  logic [WIDTH-1:0]  func_wd,
  input  logic              bist_en,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic [2:0]        bist_bg,
  input  logic              bist_inv,
  input  logic              bist_clear,
  output logic [WIDTH-1:0]  rd_data,
  output logic              fail
);

  function automatic logic [WIDTH-1:0] background(input logic [2:0] bg, input logic inv);
    logic [WIDTH-1:0] pattern;
    for (int i = 0; i < WIDTH; i++) begin
      pattern[i] = (bg != 3'd0) && i[5'(bg) - 5'd1];
    end
    return pattern ^ {WIDTH{inv}};
  endfunction

  // functional pin registers
  logic             func_ce_q;
  logic             func_we_q;
  logic [7:0]       func_addr_q;
  logic [WIDTH-1:0] func_wd_q;
  logic             write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      func_ce_q <= 1'b0;
      func_we_q <= 1'b0;
      func_addr_q <= '0;
    end else begin
      func_ce_q <= func_ce;
      func_we_q <= func_we;
      func_addr_q <= func_addr;
    end
  end

  // write data clocks only for a write
  lsf_clock_gate u_write_gate (
    .clk(clk),
    .enable(func_we),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    func_wd_q <= func_wd;
  end

  // bist pin registers
  logic             bist_en_q;
  logic             bist_valid_q;
  logic             bist_write_q;
  logic [7:0]       bist_addr_q;
  logic [WIDTH-1:0] bist_wd_q;
  logic             bist_clear_q;
  logic             compare_q;
  logic [2:0]       compare_bg_q;
  logic             compare_inv_q;

  // The command registers clock only while bist_en is high or in reset. Each is read only when
  // bist_en_q, which follows bist_en by one cycle, is high, so it then holds what it would have taken
  // without the gate. The enable includes the reset, so that the registers still take their reset.
  logic bist_clk;

  lsf_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_en || !rst_n),
    .scan_en(scan_en),
    .gated_clk(bist_clk)
  );

  // Each wrapper keeps its own copy of the BIST registers in its pin channel.
  // The copies are identical, and synthesis would otherwise merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_clear_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_clear_q <= bist_clear;
      compare_q <= bist_en_q && bist_valid_q && !bist_write_q;
    end
  end

  (* keep *)
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      compare_bg_q <= '0;
      compare_inv_q <= 1'b0;
    end else begin
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      compare_bg_q <= bist_bg;
      compare_inv_q <= bist_inv;
    end
  end

  (* keep *)
  always_ff @(posedge bist_clk) begin
    bist_wd_q <= background(bist_bg, bist_inv);
  end

  // expected background of the word read at the last edge, with the
  // background decoded ahead so that each bit is a small OR
  // It is loaded only in the cycle before a compare, the only cycle whose value the byte flags read.
  logic [6:0] expect_select_q;
  logic       expect_inv_q;
  logic       expect_clk;

  lsf_clock_gate u_expect_gate (
    .clk(clk),
    .enable((bist_en_q && bist_valid_q && !bist_write_q) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(expect_clk)
  );

  (* keep *)
  always_ff @(posedge expect_clk) begin
    if (!rst_n) begin
      expect_select_q <= '0;
      expect_inv_q <= 1'b0;
    end else begin
      expect_select_q <= 7'((8'b1 << compare_bg_q) >> 1);
      expect_inv_q <= compare_inv_q;
    end
  end

  // bist multiplexer
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wd;

  assign macro_ce = bist_en_q ? bist_valid_q : func_ce_q;
  assign macro_we = bist_en_q ? bist_write_q : func_we_q;
  assign macro_addr = bist_en_q ? bist_addr_q : func_addr_q;
  assign macro_wd = bist_en_q ? bist_wd_q : func_wd_q;

  // kernel words take the 128-bit macro and level words the 64-bit one
  if (WIDTH == 128) begin : g_kernel
    fakeram_256x128 u_macro (
      .rd_out(rd_data),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(macro_wd),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end else begin : g_level
    fakeram_256x64 u_macro (
      .rd_out(rd_data),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(macro_wd),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end

  // read compare
  // The mismatch is reduced to a flag per byte and then to the sticky flag,
  // so the compare spans two cycles and the fail flag follows the read by two.
  localparam int BYTES = WIDTH / 8;

  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] mismatch;
  logic [BYTES-1:0] byte_fail;
  logic             byte_check;

  for (genvar i = 0; i < WIDTH; i++) begin : g_expected
    assign expected[i] = expect_inv_q ^ (|(expect_select_q & 7'(i)));
  end

  assign mismatch = rd_data ^ expected;

  // The byte flags load only for a compare, since the fail flag reads them only then.
  logic compare_clk;

  lsf_clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_q || !rst_n),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (!rst_n) begin
      byte_fail <= '0;
    end else begin
      for (int b = 0; b < BYTES; b++) begin
        byte_fail[b] <= |mismatch[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_check <= 1'b0;
    end else begin
      byte_check <= compare_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear_q) begin
      fail <= 1'b0;
    end else if (byte_check && (|byte_fail)) begin
      fail <= 1'b1;
    end
  end

endmodule
