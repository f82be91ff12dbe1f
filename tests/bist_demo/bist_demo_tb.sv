`timescale 1ns/1ps

module bist_demo_tb;

  import lsf_tb_pkg::*;

  localparam logic [3:0] OP_WRITE = 4'd4;
  localparam logic [3:0] OP_READ = 4'd5;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] BIST_FAIL = 8'h03;
  localparam logic [7:0] BIST_CYCLES = 8'h04;
  localparam logic [7:0] BIST_CTRL = 8'h08;
  localparam int RESPONSE_LIMIT = 64;
  localparam int RUN_LIMIT = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lk_valid = 1'b0;
  logic lk_ready;
  logic [63:0] lk_data = '0;
  logic lk_rsp_valid;
  logic [31:0] lk_rsp_data;
  logic [51:0] tst_so;
  logic st_ready;
  logic [3:0] fs_valid;
  logic [13:0] fs_data0;
  logic [13:0] fs_data1;
  logic [13:0] fs_data2;
  logic [13:0] fs_data3;

  larch_lsf dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_data(lk_rsp_data),
    .tst_mode(1'b0),
    .tst_scan_en(1'b0),
    .tst_si(52'd0),
    .tst_so(tst_so),
    .st_frame(1'b0),
    .st_line(1'b0),
    .st_pixel(1'b0),
    .st_ready(st_ready),
    .fs_valid(fs_valid),
    .fs_data0(fs_data0),
    .fs_data1(fs_data1),
    .fs_data2(fs_data2),
    .fs_data3(fs_data3),
    .fs_stall(1'b0)
  );

  always #0.5 clk = ~clk;

  // The bench counts rising edges and reads the ports 0.25 ns after each. rst_n is low from the
  // start, and the outputs are judged from the third cycle on, once the reset has reached them.
  int cycle = 0;
  logic [31:0] responses [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.25;
    if (lk_rsp_valid === 1'b1)
      responses.push_back(lk_rsp_data);
    else if (lk_rsp_valid !== 1'b0 && cycle >= 3)
      fail($sformatf("lk_rsp_valid is %b", lk_rsp_valid));
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // one word on the link; returns the cycle of the edge that takes it
  task automatic send(input logic [63:0] word, output int taken);
    int waited;
    waited = 0;
    lk_data = word;
    lk_valid = 1'b1;
    forever begin
      bit ready;
      ready = lk_ready === 1'b1;
      @(posedge clk);
      #0.25;
      if (ready) begin
        taken = cycle;
        break;
      end
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        fail("lk_ready stayed low");
        taken = cycle;
        break;
      end
    end
    lk_valid = 1'b0;
  endtask

  // a READ packet and its response
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int taken;
    int waited;
    responses.delete();
    send({OP_READ, address, 52'd0}, taken);
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_LIMIT) begin
      @(posedge clk);
      #0.25;
      waited++;
    end
    if (responses.size() != 1) begin
      fail($sformatf("%0d responses to a READ of register %02h", responses.size(), address));
      data = 'x;
      return;
    end
    data = responses.pop_front();
    if ($isunknown(data))
      fail($sformatf("register %02h reads %h", address, data));
  endtask

  // the macro model of one macro of one stripe, found by its instance path
  function automatic int macro_model(int stripe, int macro);
    string stripe_name;
    string macro_name;
    int found;
    found = -1;
    stripe_name = $sformatf("u_stripe%0d", stripe);
    if (macro < 6)
      macro_name = $sformatf("g_macro[%0d]", macro);
    else
      macro_name = $sformatf("g_buffer[%0d]", macro - 6);
    foreach (macro_paths[i]) begin
      if (contains(macro_paths[i], stripe_name) && contains(macro_paths[i], macro_name)) begin
        if (found >= 0)
          fail($sformatf("macro %0d of stripe %0d matches %s and %s", macro, stripe, macro_paths[found],
                         macro_paths[i]));
        found = i;
      end
    end
    return found;
  endfunction

  function automatic bit contains(string text, string part);
    bit same;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      same = 1'b1;
      for (int j = 0; j < part.len(); j++)
        if (text[i + j] != part[j])
          same = 1'b0;
      if (same)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  int fault_stripe = 2;
  int fault_macro = 3;
  int stuck_bit = 77;
  int stuck_value = 1;
  int expect_stripe;
  int expect_macro;
  int cycle_limit = 40000;

  initial begin
    int model;
    int written;
    int done_cycle;
    int bench_cycles;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] expected;
    logic [31:0] counted;
    string row;
    string seen;
    string wanted;

    void'($value$plusargs("fault_stripe=%d", fault_stripe));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    expect_stripe = fault_stripe;
    expect_macro = fault_macro;
    void'($value$plusargs("expect_stripe=%d", expect_stripe));
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));

    // one read bit stuck in one macro
    #0.1;
    if (macro_paths.size() != 32)
      fail($sformatf("%0d macro models, expected 32", macro_paths.size()));
    model = macro_model(fault_stripe, fault_macro);
    if (model < 0) begin
      fail($sformatf("no model of macro %0d of stripe %0d", fault_macro, fault_stripe));
    end else begin
      fault_instance = macro_paths[model];
      fault_bit = stuck_bit % macro_widths[model];
      fault_value = 1'(stuck_value);
      $display("fault: %s read bit %0d stuck at %0d", fault_instance, fault_bit, fault_value);
    end

    // reset at its minimum length and more
    repeat (10) @(posedge clk);
    #0.25 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.25;

    // start, then poll STATUS until done is set and busy is clear
    send({OP_WRITE, BIST_CTRL, 20'd0, 32'd1}, written);
    $display("BIST start taken at cycle %0d", written);
    read_register(STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %08h: BIST not busy after the start", status));
    done_cycle = -1;
    while (cycle - written < RUN_LIMIT) begin
      read_register(STATUS, status);
      if (status[1] === 1'b1 && status[0] === 1'b0) begin
        done_cycle = cycle;
        break;
      end
    end
    if (done_cycle < 0) begin
      fail($sformatf("BIST not done %0d cycles after the start", RUN_LIMIT));
      done_cycle = cycle;
    end
    bench_cycles = done_cycle - written;

    // the run's figures
    read_register(BIST_CYCLES, counted);
    read_register(BIST_FAIL, flags);
    $display("FIGURE bist_cycles %0d", counted);
    $display("FIGURE bist_cycles_bench %0d", bench_cycles);
    if (counted > bench_cycles)
      fail($sformatf("BIST_CYCLES %0d exceeds the %0d cycles the bench saw from the start to done", counted,
                     bench_cycles));
    if (counted > cycle_limit || bench_cycles > cycle_limit)
      fail($sformatf("BIST run of %0d cycles (%0d seen by the bench) over the limit of %0d", counted,
                     bench_cycles, cycle_limit));

    // one fail flag, at the faulted macro
    expected = 32'd1 << (8 * expect_stripe + expect_macro);
    $display("BIST_FAIL %08h, expected %08h", flags, expected);
    for (int s = 0; s < 4; s++) begin
      row = $sformatf("stripe %0d:", s);
      for (int m = 0; m < 8; m++)
        row = {row, $sformatf(" %0d %s", m, flags[8 * s + m] ? "FAIL" : "pass")};
      $display("%s", row);
    end
    for (int i = 0; i < 32; i++) begin
      if (flags[i] !== expected[i]) begin
        seen = flags[i] === 1'b1 ? "fail" : (flags[i] === 1'b0 ? "pass" : "unknown");
        wanted = expected[i] ? "fail" : "pass";
        fail($sformatf("macro %0d of stripe %0d reads %s, expected %s", i % 8, i / 8, seen, wanted));
      end
    end

    if (errors == 0)
      $display("BIST DEMO PASS");
    else
      $display("BIST DEMO FAIL: %0d errors", errors);
    $finish;
  end

endmodule
