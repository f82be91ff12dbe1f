`timescale 1ns/1ps

// open cycles of one clock gate, bound into every gate wrapper
module gate_probe (
  input logic clk,
  input logic enable
);

  real    from_ns = 0.0;
  real    to_ns = 0.0;
  longint run_open = 0;
  longint band_open = 0;

  initial begin
    void'($value$plusargs("gate_from_ns=%f", from_ns));
    void'($value$plusargs("gate_to_ns=%f", to_ns));
  end

  always @(posedge clk) begin
    if (enable) begin
      run_open++;
      if ($realtime > from_ns && $realtime <= to_ns) begin
        band_open++;
      end
    end
  end

  final $display("GATE PROBE %m open %0d %0d", run_open, band_open);

endmodule

// The gates of release 1.3 in one stripe, each judged in every cycle against the rule of its class.
// A rule is stated from the stripe's ports, the macro pins or the window's position rather than from
// the gate's enable, so that a wrong enable shows as an open cycle the rule does not allow.
module gate_monitor #(
  parameter int WRAPPERS = 8
) (
  input logic                clk,
  input logic                rst_n,
  input logic                bist_en,
  input logic                lv_valid,
  input logic [63:0]         lv_data,
  input logic [WRAPPERS-1:0] bist_enable,
  input logic [WRAPPERS-1:0] expect_enable,
  input logic [WRAPPERS-1:0] compare_enable,
  input logic [WRAPPERS-1:0] macro_ce,
  input logic [WRAPPERS-1:0] macro_we,
  input logic                shadow_enable,
  input logic                active_enable,
  input logic [2:0]          staging_enable,
  input logic [1:0]          set_enable,
  input logic                front,
  input logic                issue_prefetch,
  input logic                issue_load,
  input logic                active_set,
  input logic [4:0]          loaded_window
);

  // opcodes of the level link's packets
  localparam logic [3:0] KERNEL = 4'd2;
  localparam logic [3:0] TABLE = 4'd3;

  localparam int BIST = 0;
  localparam int EXPECT = BIST + WRAPPERS;
  localparam int COMPARE = EXPECT + WRAPPERS;
  localparam int SHADOW = COMPARE + WRAPPERS;
  localparam int ACTIVE = SHADOW + 1;
  localparam int STAGING = ACTIVE + 1;
  localparam int SET = STAGING + 3;
  localparam int GATES = SET + 2;

  string  monitor = $sformatf("%m");
  string  gate_class [GATES];
  string  gate_name [GATES];
  real    from_ns = 0.0;
  real    to_ns = 0.0;
  bit     band_given = 1'b0;

  initial begin
    band_given = $value$plusargs("gate_from_ns=%f", from_ns) && $value$plusargs("gate_to_ns=%f", to_ns);
    for (int w = 0; w < WRAPPERS; w++) begin
      string wrapper;
      wrapper = (w < WRAPPERS - 2) ? $sformatf("u_kernel_store.g_macro[%0d].u_wrapper", w)
                                   : $sformatf("u_level_store.g_buffer[%0d].u_wrapper", w - (WRAPPERS - 2));
      gate_class[BIST + w] = "bist";
      gate_name[BIST + w] = {wrapper, ".u_bist_gate"};
      gate_class[EXPECT + w] = "expect";
      gate_name[EXPECT + w] = {wrapper, ".u_expect_gate"};
      gate_class[COMPARE + w] = "compare";
      gate_name[COMPARE + w] = {wrapper, ".u_compare_gate"};
    end
    gate_class[SHADOW] = "shadow";
    gate_name[SHADOW] = "u_config.u_shadow_gate";
    gate_class[ACTIVE] = "active";
    gate_name[ACTIVE] = "u_config.u_active_gate";
    for (int q = 0; q < 3; q++) begin
      gate_class[STAGING + q] = "staging";
      gate_name[STAGING + q] = $sformatf("u_kernel_store.g_staging[%0d].u_staging_gate", q);
    end
    for (int s = 0; s < 2; s++) begin
      gate_class[SET + s] = "set";
      gate_name[SET + s] = $sformatf("u_level_ingest.g_set[%0d].u_set_gate", s);
    end
  end

  // stripe ports as the stripe's input registers see them
  logic                reset_q = 1'b1;
  logic                sampled = 1'b0;
  logic                test_q = 1'b0;
  logic                test_qq = 1'b0;
  logic                valid_q = 1'b0;
  logic [63:0]         data_q = '0;
  logic [WRAPPERS-1:0] bist_read_q = '0;

  // the previous cycle, judged once its swap or window shift shows
  logic [GATES-1:0] open_before = '0;
  logic [GATES-1:0] allowed_before = '0;
  bit               judged_before = 1'b0;
  bit               reset_before = 1'b0;
  bit               band_before = 1'b0;
  real              time_before = 0.0;
  logic             front_before = 1'b0;
  logic             set_before = 1'b0;
  logic [4:0]       window_before = '0;
  logic [1:0]       land_ahead [2] = '{2'b00, 2'b00};

  bit     started = 1'b0;
  longint cycles = 0;
  longint band_cycles = 0;
  longint unjudged = 0;
  longint run_open [GATES];
  longint band_open [GATES];
  longint running_open [GATES];
  longint allowed_cycles [GATES];
  longint violations [GATES];
  real    first_violation [GATES];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      run_open[g] = 0;
      band_open[g] = 0;
      running_open[g] = 0;
      allowed_cycles[g] = 0;
      violations[g] = 0;
      first_violation[g] = -1.0;
    end
  end

  always @(posedge clk) begin
    logic [GATES-1:0] open_now;
    logic [GATES-1:0] allowed_now;
    logic [GATES-1:0] allowed;
    bit               in_reset;
    bit               table_packet;
    bit               kernel_packet;

    // enables at this edge and what the rules allow, from the values before the edge
    open_now = {set_enable, staging_enable, active_enable, shadow_enable, compare_enable, expect_enable, bist_enable};
    in_reset = !reset_q;
    table_packet = valid_q && (data_q[63:60] == TABLE);
    kernel_packet = valid_q && (data_q[63:60] == KERNEL);

    allowed_now = '0;
    for (int w = 0; w < WRAPPERS; w++) begin
      allowed_now[BIST + w] = in_reset || test_q;
      allowed_now[EXPECT + w] = in_reset || (test_qq && macro_ce[w] && !macro_we[w]);
      allowed_now[COMPARE + w] = in_reset || bist_read_q[w];
    end
    allowed_now[SHADOW] = in_reset || table_packet;
    for (int q = 0; q < 3; q++) begin
      allowed_now[STAGING + q] = kernel_packet && (data_q[48:47] == 2'(q));
    end
    // A shift in a reset cycle leaves no trace in the window position, which reset clears.
    for (int s = 0; s < 2; s++) begin
      allowed_now[SET + s] = in_reset || land_ahead[1][s];
    end

    // the previous cycle, now that its swap and window shift are seen
    if (sampled) begin
      allowed = allowed_before;
      allowed[ACTIVE] = reset_before || (front != front_before);
      for (int s = 0; s < 2; s++) begin
        allowed[SET + s] = allowed[SET + s] || ((set_before == 1'(s)) && (loaded_window == window_before + 5'd1));
      end
      cycles++;
      band_cycles += band_before;
      unjudged += !judged_before;
      for (int g = 0; g < GATES; g++) begin
        if (open_before[g]) begin
          run_open[g]++;
          band_open[g] += band_before;
        end
        if (judged_before) begin
          allowed_cycles[g] += allowed[g] && !reset_before;
          running_open[g] += open_before[g] && !reset_before;
          if (open_before[g] && !allowed[g]) begin
            if (violations[g] == 0) begin
              first_violation[g] = time_before;
            end
            violations[g]++;
          end
        end
      end
    end

    // The design's state is undefined before its first reset, so cycles are judged from the first
    // edge at which the stripe's reset register is low.
    started = started || (sampled && !reset_q);
    open_before = open_now;
    allowed_before = allowed_now;
    judged_before = started;
    reset_before = in_reset;
    band_before = band_given && ($realtime > from_ns) && ($realtime <= to_ns);
    time_before = $realtime;
    front_before = front;
    set_before = active_set;
    window_before = loaded_window;

    // a level word lands in its set two cycles after its read issues, unless reset drops it
    land_ahead[1] = in_reset ? 2'b00 : land_ahead[0];
    land_ahead[0] = in_reset ? 2'b00 : {issue_prefetch ? active_set : (issue_load && !active_set),
                                         issue_prefetch ? !active_set : (issue_load && active_set)};

    reset_q <= rst_n;
    sampled <= 1'b1;
    test_q <= bist_en;
    test_qq <= test_q;
    valid_q <= lv_valid;
    data_q <= lv_data;
    bist_read_q <= {WRAPPERS{test_qq}} & macro_ce & ~macro_we;
  end

  // the last cycle is counted but not judged, since no edge follows it
  final begin
    if (sampled) begin
      cycles++;
      band_cycles += band_before;
      unjudged++;
      for (int g = 0; g < GATES; g++) begin
        run_open[g] += open_before[g];
        band_open[g] += open_before[g] && band_before;
      end
    end
    $display("GATE MONITOR %s cycles %0d band %0d unjudged %0d band_ns %0s", monitor, cycles, band_cycles, unjudged,
             band_given ? $sformatf("%0.1f %0.1f", from_ns, to_ns) : "none");
    for (int g = 0; g < GATES; g++) begin
      $display("GATE %s %s %s open %0d %0d %0d allowed %0d violations %0d first %0.1f", gate_class[g], monitor, gate_name[g],
               run_open[g], band_open[g], running_open[g], allowed_cycles[g], violations[g], first_violation[g]);
    end
  end

endmodule

bind lsf_clock_gate gate_probe gate_probe (
  .clk(clk),
  .enable(enable)
);

bind lsf_stripe gate_monitor gate_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .bist_en(bist_en),
  .lv_valid(lv_valid),
  .lv_data(lv_data),
  .bist_enable({
    u_level_store.g_buffer[1].u_wrapper.u_bist_gate.enable,
    u_level_store.g_buffer[0].u_wrapper.u_bist_gate.enable,
    u_kernel_store.g_macro[5].u_wrapper.u_bist_gate.enable,
    u_kernel_store.g_macro[4].u_wrapper.u_bist_gate.enable,
    u_kernel_store.g_macro[3].u_wrapper.u_bist_gate.enable,
    u_kernel_store.g_macro[2].u_wrapper.u_bist_gate.enable,
    u_kernel_store.g_macro[1].u_wrapper.u_bist_gate.enable,
    u_kernel_store.g_macro[0].u_wrapper.u_bist_gate.enable
  }),
  .expect_enable({
    u_level_store.g_buffer[1].u_wrapper.u_expect_gate.enable,
    u_level_store.g_buffer[0].u_wrapper.u_expect_gate.enable,
    u_kernel_store.g_macro[5].u_wrapper.u_expect_gate.enable,
    u_kernel_store.g_macro[4].u_wrapper.u_expect_gate.enable,
    u_kernel_store.g_macro[3].u_wrapper.u_expect_gate.enable,
    u_kernel_store.g_macro[2].u_wrapper.u_expect_gate.enable,
    u_kernel_store.g_macro[1].u_wrapper.u_expect_gate.enable,
    u_kernel_store.g_macro[0].u_wrapper.u_expect_gate.enable
  }),
  .compare_enable({
    u_level_store.g_buffer[1].u_wrapper.u_compare_gate.enable,
    u_level_store.g_buffer[0].u_wrapper.u_compare_gate.enable,
    u_kernel_store.g_macro[5].u_wrapper.u_compare_gate.enable,
    u_kernel_store.g_macro[4].u_wrapper.u_compare_gate.enable,
    u_kernel_store.g_macro[3].u_wrapper.u_compare_gate.enable,
    u_kernel_store.g_macro[2].u_wrapper.u_compare_gate.enable,
    u_kernel_store.g_macro[1].u_wrapper.u_compare_gate.enable,
    u_kernel_store.g_macro[0].u_wrapper.u_compare_gate.enable
  }),
  .macro_ce({
    u_level_store.g_buffer[1].u_wrapper.g_level.u_macro.ce_in,
    u_level_store.g_buffer[0].u_wrapper.g_level.u_macro.ce_in,
    u_kernel_store.g_macro[5].u_wrapper.g_kernel.u_macro.ce_in,
    u_kernel_store.g_macro[4].u_wrapper.g_kernel.u_macro.ce_in,
    u_kernel_store.g_macro[3].u_wrapper.g_kernel.u_macro.ce_in,
    u_kernel_store.g_macro[2].u_wrapper.g_kernel.u_macro.ce_in,
    u_kernel_store.g_macro[1].u_wrapper.g_kernel.u_macro.ce_in,
    u_kernel_store.g_macro[0].u_wrapper.g_kernel.u_macro.ce_in
  }),
  .macro_we({
    u_level_store.g_buffer[1].u_wrapper.g_level.u_macro.we_in,
    u_level_store.g_buffer[0].u_wrapper.g_level.u_macro.we_in,
    u_kernel_store.g_macro[5].u_wrapper.g_kernel.u_macro.we_in,
    u_kernel_store.g_macro[4].u_wrapper.g_kernel.u_macro.we_in,
    u_kernel_store.g_macro[3].u_wrapper.g_kernel.u_macro.we_in,
    u_kernel_store.g_macro[2].u_wrapper.g_kernel.u_macro.we_in,
    u_kernel_store.g_macro[1].u_wrapper.g_kernel.u_macro.we_in,
    u_kernel_store.g_macro[0].u_wrapper.g_kernel.u_macro.we_in
  }),
  .shadow_enable(u_config.u_shadow_gate.enable),
  .active_enable(u_config.u_active_gate.enable),
  .staging_enable({
    u_kernel_store.g_staging[2].u_staging_gate.enable,
    u_kernel_store.g_staging[1].u_staging_gate.enable,
    u_kernel_store.g_staging[0].u_staging_gate.enable
  }),
  .set_enable({
    u_level_ingest.g_set[1].u_set_gate.enable,
    u_level_ingest.g_set[0].u_set_gate.enable
  }),
  .front(u_level_ingest.front),
  .issue_prefetch(u_level_ingest.issue_prefetch),
  .issue_load(u_level_ingest.issue_load),
  .active_set(u_level_ingest.active_set),
  .loaded_window(u_level_ingest.loaded_window)
);
