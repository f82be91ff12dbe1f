`timescale 1ns/1ps

module four_state_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lk_valid = 1'b0;
  logic [63:0] lk_data = '0;
  logic st_frame = 1'b0;
  logic st_line = 1'b0;
  logic st_pixel = 1'b0;
  logic fs_stall = 1'b0;
  wire lk_ready;
  wire lk_rsp_valid;
  wire [31:0] lk_rsp_data;
  wire [51:0] tst_so;
  wire st_ready;
  wire [3:0] fs_valid;
  wire [13:0] fs_data0;
  wire [13:0] fs_data1;
  wire [13:0] fs_data2;
  wire [13:0] fs_data3;
  integer errors = 0;
  integer cycle;

  larch_lsf dut (
    .clk(clk), .scan_clk(1'b0), .rst_n(rst_n),
    .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_data(lk_data),
    .lk_rsp_valid(lk_rsp_valid), .lk_rsp_data(lk_rsp_data),
    .tst_mode(1'b0), .tst_scan_en(1'b0), .tst_si(52'd0), .tst_so(tst_so),
    .st_frame(st_frame), .st_line(st_line), .st_pixel(st_pixel), .st_ready(st_ready),
    .fs_valid(fs_valid), .fs_data0(fs_data0), .fs_data1(fs_data1), .fs_data2(fs_data2),
    .fs_data3(fs_data3), .fs_stall(fs_stall)
  );

  always #0.5 clk = ~clk;

  // control outputs after reset
  task automatic check_controls(input string when);
    if ((^{lk_ready, lk_rsp_valid, st_ready, fs_valid}) === 1'bx) begin
      errors = errors + 1;
      $display("%s: unknown control output lk_ready %b lk_rsp_valid %b st_ready %b fs_valid %b",
               when, lk_ready, lk_rsp_valid, st_ready, fs_valid);
    end
  endtask

  initial begin
    // reset at its minimum length, every other input at 0
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // the controls are known from the end of the reset pipeline on
    repeat (4) @(posedge clk);
    for (cycle = 0; cycle < 60; cycle = cycle + 1) begin
      #0.1 check_controls($sformatf("cycle %0d after reset", cycle + 4));
      @(posedge clk);
    end

    // a READ of the ID register and a frame strobe, with the controls checked throughout
    lk_valid = 1'b1;
    lk_data = {4'd5, 8'h00, 52'd0};
    st_frame = 1'b1;
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      if (lk_ready) lk_valid = 1'b0;
      if (st_ready) st_frame = 1'b0;
      check_controls($sformatf("cycle %0d of traffic", cycle));
    end

    $display("FOUR STATE %s: %0d unknown control outputs", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
