module lsf_kernel_store
  import lsf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        lv_valid,
  input  logic [63:0]                 lv_data,
  input  logic [KERNEL_MACROS-1:0]    read_ce,
  input  logic [KERNEL_MACROS*8-1:0]  read_addr,
  input  logic                        bist_en,
  input  logic                        bist_valid,
  input  logic                        bist_write,
  input  logic [7:0]                  bist_addr,
  input  logic [2:0]                  bist_bg,
  input  logic                        bist_inv,
  input  logic                        bist_clear,
  output logic [KERNEL_MACROS*128-1:0] read_data,
  output logic                        write_now,
  output logic [2:0]                  write_macro,
  output logic [KERNEL_MACROS-1:0]    bist_fail
);

  // kernel packet fields
  logic       kernel_packet;
  logic [4:0] kernel;
  logic [5:0] position;
  logic [1:0] quarter;
  logic [1:0] tile_row;
  logic [2:0] tile_column;

  assign kernel_packet = lv_valid && (lv_data[63:60] == OP_KERNEL);
  assign kernel = lv_data[59:55];
  assign position = lv_data[54:49];
  assign quarter = lv_data[48:47];

  always_comb begin
    if (kernel >= 5'd18) begin
      tile_row = 2'd3;
      tile_column = 3'(kernel - 5'd18);
    end else if (kernel >= 5'd12) begin
      tile_row = 2'd2;
      tile_column = 3'(kernel - 5'd12);
    end else if (kernel >= 5'd6) begin
      tile_row = 2'd1;
      tile_column = 3'(kernel - 5'd6);
    end else begin
      tile_row = 2'd0;
      tile_column = kernel[2:0];
    end
  end

  // macro (c + 3r) mod 6 at address 64r + p
  logic [2:0] macro;

  always_comb begin
    if (tile_row[0] && (tile_column >= 3'd3)) begin
      macro = tile_column - 3'd3;
    end else if (tile_row[0]) begin
      macro = tile_column + 3'd3;
    end else begin
      macro = tile_column;
    end
  end

  // staging of quarters 0 to 2, each clocked only for its own quarter
  logic [95:0] staging;

  for (genvar q = 0; q < 3; q++) begin : g_staging
    logic staging_clk;

    lsf_clock_gate u_staging_gate (
      .clk(clk),
      .enable(kernel_packet && (quarter == 2'(q))),
      .scan_en(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging[32*q +: 32] <= lv_data[31:0];
    end
  end

  // a write goes to its macro at once and displaces the read there
  logic [127:0] write_data;

  assign write_now = kernel_packet && (quarter == 2'd3) && (kernel <= 5'd23);
  assign write_macro = macro;
  assign write_data = {lv_data[31:0], staging};

  for (genvar m = 0; m < KERNEL_MACROS; m++) begin : g_macro
    logic       write_here;
    logic [7:0] address;

    assign write_here = write_now && (macro == 3'(m));
    assign address = write_here ? {tile_row, position} : read_addr[8*m +: 8];

    lsf_macro_wrapper #(
      .WIDTH(128)
    ) u_wrapper (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .func_ce(write_here || read_ce[m]),
      .func_we(write_here),
      .func_addr(address),
      .func_wd(write_data),
      .bist_en(bist_en),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_bg(bist_bg),
      .bist_inv(bist_inv),
      .bist_clear(bist_clear),
      .rd_data(read_data[128*m +: 128]),
      .fail(bist_fail[m])
    );
  end

  logic unused;
  assign unused = ^lv_data[46:32];

endmodule
