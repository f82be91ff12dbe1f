`timescale 1ns/1ps

module larch_lsf_tb;

  import lsf_tb_pkg::*;

  // command codes of the generated case files
  localparam logic [7:0] CMD_END = 8'h00;
  localparam logic [7:0] CMD_LINK = 8'h01;
  localparam logic [7:0] CMD_LINK_WAIT = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;
  localparam logic [7:0] CMD_EXPECT = 8'h04;
  localparam logic [7:0] CMD_RESPONSE_WAIT = 8'h05;
  localparam logic [7:0] CMD_POLL = 8'h06;
  localparam logic [7:0] CMD_FRAME = 8'h10;
  localparam logic [7:0] CMD_LINE = 8'h11;
  localparam logic [7:0] CMD_PIXEL = 8'h12;
  localparam logic [7:0] CMD_IDLE = 8'h20;
  localparam logic [7:0] CMD_DRAIN = 8'h21;
  localparam logic [7:0] CMD_STROBE_GAP = 8'h22;
  localparam logic [7:0] CMD_LINK_GAP = 8'h23;
  localparam logic [7:0] CMD_STROBE_WAIT = 8'h24;
  localparam logic [7:0] CMD_ALIGN = 8'h25;
  localparam logic [7:0] CMD_STALL_MODE = 8'h30;
  localparam logic [7:0] CMD_STALL_PULSE = 8'h31;
  localparam logic [7:0] CMD_LATENCY = 8'h32;
  localparam logic [7:0] CMD_RESET_ARM = 8'h40;
  localparam logic [7:0] CMD_SEGMENT = 8'h41;
  localparam logic [7:0] CMD_FAULT = 8'h50;
  localparam logic [7:0] CMD_FAULT_CLEAR = 8'h51;
  localparam logic [7:0] CMD_MEASURE_START = 8'h60;
  localparam logic [7:0] CMD_MEASURE_END = 8'h61;

  localparam logic [7:0] FLAG_EARLY = 8'h01;
  localparam logic [7:0] FLAG_EITHER = 8'h02;
  localparam logic [7:0] PULSE_ON_PIXEL = 8'h00;
  localparam logic [7:0] PULSE_ON_LINE = 8'h01;
  localparam logic [7:0] PULSE_ON_FRAME = 8'h02;
  localparam logic [7:0] READ_ID = 8'h01;
  localparam logic [7:0] READ_FIGURE_BIST = 8'h02;
  localparam logic [7:0] READ_FAULT = 8'h04;
  localparam logic [7:0] READ_HELD = 8'h08;
  localparam logic [7:0] READ_POLL = 8'h80;
  localparam int FRAME_OLDER_SET = 16;
  localparam int FRAME_WITHIN = 32;

  localparam int COMMAND_DEPTH = 1 << 16;
  localparam int LATENCY_LIMIT = 20;
  localparam int STALL_HOLD_LIMIT = 3;
  localparam int READY_AFTER_RESET = 16;
  // a word is decoded within 12 cycles of its transfer when no earlier word is
  // held, and a READ is answered within 8 cycles of its decode
  localparam int RESPONSE_LIMIT = 20;
  localparam int BIST_LIMIT = 21000;
  localparam int STALL_QUIET = 100;
  localparam int RUN_LIMIT = 400000;
  localparam int PROGRESS_LIMIT = 40000;

  // design ports
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lk_valid = 1'b0;
  logic lk_ready;
  logic [63:0] lk_data = '0;
  logic lk_rsp_valid;
  logic [31:0] lk_rsp_data;
  logic tst_mode = 1'b0;
  logic tst_scan_en = 1'b0;
  logic [51:0] tst_si = '0;
  logic [51:0] tst_so;
  logic st_frame = 1'b0;
  logic st_line = 1'b0;
  logic st_pixel = 1'b0;
  logic st_ready;
  logic [3:0] fs_valid;
  logic [13:0] fs_data0;
  logic [13:0] fs_data1;
  logic [13:0] fs_data2;
  logic [13:0] fs_data3;
  logic fs_stall = 1'b0;

  larch_lsf dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_data(lk_data),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_data(lk_rsp_data),
    .tst_mode(tst_mode),
    .tst_scan_en(tst_scan_en),
    .tst_si(tst_si),
    .tst_so(tst_so),
    .st_frame(st_frame),
    .st_line(st_line),
    .st_pixel(st_pixel),
    .st_ready(st_ready),
    .fs_valid(fs_valid),
    .fs_data0(fs_data0),
    .fs_data1(fs_data1),
    .fs_data2(fs_data2),
    .fs_data3(fs_data3),
    .fs_stall(fs_stall)
  );

  // run selection
  string test_name;
  int seed = 1;
  bit verbose = 1'b0;
  real period_ns = 1.0;
  logic [79:0] commands [COMMAND_DEPTH];
  bit started = 1'b0;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, commands);
    if (commands[0][79:72] == CMD_END) begin
      $display("BENCH FAIL: no commands read for test %s", test_name);
      $error("empty case file");
      $finish;
    end
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    started = 1'b1;
  end

  // clock
  initial begin
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // expectations
  typedef struct {
    logic [15:0] word;
    logic [15:0] other;
    bit either;
    int strobe_cycle;
    int pixel;
  } expected_word_t;

  typedef struct {
    logic [31:0] mask;
    logic [31:0] value;
    logic [7:0] flags;
    int command;
  } expected_response_t;

  expected_word_t stream_queue [4][$];
  expected_response_t response_queue [$];
  logic [63:0] link_queue [$];
  bit link_held [$];
  int read_cycles [$];

  // bench state
  int cycle = 0;
  int errors = 0;
  int latency_errors = 0;
  int first_latency_error = -1;
  int pointer = 0;
  int last_progress = 0;
  bit finished = 1'b0;

  int pixels_sent = 0;
  int words_checked [4] = '{0, 0, 0, 0};
  int lanes = 0;

  bit frame_pending = 1'b0;
  bit frame_taken = 1'b0;
  logic [63:0] frame_argument = '0;
  int pixels_before_frame = 0;
  int last_frame_cycle = -1;
  bit line_pending = 1'b0;
  bit pixel_pending = 1'b0;
  logic [63:0] pixel_payload = '0;
  logic [63:0] pixel_other = '0;
  bit pixel_either = 1'b0;
  int strobe_gap_percent = 0;
  int link_gap_percent = 0;
  int link_gap = 0;
  int strobe_gap = 0;
  int idle_count = 0;

  bit latency_on = 1'b0;
  int latency_max = -1;
  int latency_words = 0;

  int stall_mode = 0;
  int stall_percent = 0;
  int stall_burst = 0;
  int stall_left = 0;
  bit pulse_armed = 1'b0;
  int pulse_delay = 0;
  int pulse_length = 0;
  int pulse_count = -1;
  logic [7:0] pulse_trigger = '0;
  int last_stall_cycle = -1000000;
  bit stall_d1 = 1'b0;
  bit stall_d2 = 1'b0;
  int stall_rise_cycle = -1;
  int stall_hold_max = -1;
  bit stall_watch = 1'b0;

  logic [3:0] valid_d1 = '0;
  logic [13:0] data_d1 [4] = '{14'd0, 14'd0, 14'd0, 14'd0};
  logic [13:0] last_word [4] = '{14'd0, 14'd0, 14'd0, 14'd0};

  bit measure_armed = 1'b0;
  bit measure_on = 1'b0;
  int measure_start = 0;
  int measure_words = 0;
  int measure_last = 0;

  bit poll_active = 1'b0;
  bit poll_waiting = 1'b0;
  bit poll_matched = 1'b0;
  logic [63:0] poll_word;
  logic [31:0] poll_mask;
  logic [31:0] poll_value;
  int poll_idle = 0;

  int bist_write_cycle = -1;
  int bist_register = -1;

  int reset_countdown = -1;
  int reset_length = 8;
  int reset_left = 0;
  int reset_fall_cycle = 0;
  bit in_reset = 1'b1;
  int reset_rise_cycle = -1;
  bit link_ready_seen = 1'b1;
  bit strobe_ready_seen = 1'b1;

  int fault_stripe = -1;
  int fault_width = 0;

  bit align_active = 1'b0;
  int align_step = 0;
  int align_offset = 0;
  bit align_link_pending = 1'b0;
  bit align_frame_pending = 1'b0;
  int align_link_cycle = -1;
  int align_frame_cycle = -1;

  function automatic logic [13:0] stream_data(int stream);
    case (stream)
      0: return fs_data0;
      1: return fs_data1;
      2: return fs_data2;
      default: return fs_data3;
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 100 || verbose)
      $display("ERROR at %0t (cycle %0d): %s", $time, cycle, message);
  endfunction

  // word mismatches are counted and only the first few printed
  int word_errors = 0;

  function automatic void word_fail(string message);
    word_errors++;
    if (word_errors <= 12 || verbose)
      fail(message);
    else
      errors++;
  endfunction

  function automatic bit strobes_idle();
    return !frame_pending && !line_pending && !pixel_pending;
  endfunction

  function automatic bit streams_empty();
    return stream_queue[0].size() == 0 && stream_queue[1].size() == 0 &&
           stream_queue[2].size() == 0 && stream_queue[3].size() == 0;
  endfunction

  function automatic int stripe_of_path(string path);
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_stripe") begin
        if (path[i + 8] >= "0" && path[i + 8] <= "3")
          return int'(path[i + 8]) - 48;
      end
    end
    return -1;
  endfunction

  // pick one macro model of the given width and make one read bit stuck
  function automatic void place_fault(int width);
    int candidates [$];
    int choice;
    foreach (macro_paths[i])
      if (macro_widths[i] == width)
        candidates.push_back(i);
    if (candidates.size() == 0) begin
      fail($sformatf("no macro model of width %0d registered", width));
      return;
    end
    choice = candidates[$urandom() % candidates.size()];
    fault_instance = macro_paths[choice];
    fault_bit = $urandom() % width;
    fault_value = 1'($urandom() % 2);
    fault_width = width;
    fault_stripe = stripe_of_path(fault_instance);
    $display("fault: %s read bit %0d stuck at %0d", fault_instance, fault_bit, fault_value);
    if (fault_stripe < 0)
      fail($sformatf("cannot tell the stripe of %s", fault_instance));
  endfunction

  // One read bit stuck in every macro model, in the given byte of the word, so
  // that every fail flag must set through that byte's compare. Odd seeds take
  // the byte from the low half of a kernel word and even seeds from the high
  // half, so the two seeds reach every byte. A level word takes the low half.
  function automatic void place_fault_everywhere(int byte_index);
    if (macro_paths.size() != 32)
      fail($sformatf("%0d macro models registered, expected 32", macro_paths.size()));
    fault_every = 1'b1;
    fault_bit = 8 * (byte_index % 8) + (seed % 2 == 0 ? 64 : 0) + $urandom() % 8;
    fault_value = 1'($urandom() % 2);
    $display("fault: every macro read bit %0d (mod 64 in a level word) stuck at %0d", fault_bit,
             fault_value);
  endfunction

  function automatic void check_fault_flags(logic [31:0] flags);
    int count;
    int bit_index;
    count = 0;
    bit_index = -1;
    for (int i = 0; i < 32; i++) begin
      if (flags[i]) begin
        count++;
        bit_index = i;
      end
    end
    if (count != 1) begin
      fail($sformatf("BIST_FAIL %08h has %0d bits set, expected exactly one", flags, count));
      return;
    end
    if (bit_index / 8 != fault_stripe)
      fail($sformatf("BIST_FAIL bit %0d is not in stripe %0d", bit_index, fault_stripe));
    if (fault_width == 128 && bit_index % 8 > 5)
      fail($sformatf("BIST_FAIL bit %0d is not a kernel macro", bit_index));
    if (fault_width == 64 && bit_index % 8 < 6)
      fail($sformatf("BIST_FAIL bit %0d is not a level macro", bit_index));
    $display("BIST_FAIL %08h: macro %0d of stripe %0d failed", flags, bit_index % 8, bit_index / 8);
  endfunction

  // a response from the link
  function automatic void take_response(logic [31:0] data);
    expected_response_t expected;
    if (response_queue.size() == 0) begin
      fail($sformatf("response %08h without a READ", data));
      return;
    end
    expected = response_queue.pop_front();
    if ((expected.flags & READ_POLL) != 0) begin
      poll_waiting = 1'b0;
      poll_matched = ((data & expected.mask) == expected.value);
      if (poll_matched && bist_write_cycle >= 0 && bist_register < 0)
        bist_register = cycle - bist_write_cycle;
      return;
    end
    if ((expected.flags & READ_FAULT) == 0 && (data & expected.mask) != expected.value)
      fail($sformatf("response to command %0d: expected %08h under mask %08h, got %08h",
                     expected.command, expected.value, expected.mask, data));
    if ((expected.flags & READ_ID) != 0) begin
      lanes = int'(data[7:0]);
      if (lanes < 8 || lanes > 10)
        fail($sformatf("ID register reports %0d lanes", lanes));
    end
    if ((expected.flags & READ_FIGURE_BIST) != 0) begin
      $display("FIGURE bist_cycles %0d", data);
      if (data > BIST_LIMIT || data < 20480)
        fail($sformatf("BIST_CYCLES %0d outside 20480 to %0d", data, BIST_LIMIT));
      if (bist_register >= 0 && data > bist_register)
        fail($sformatf("BIST_CYCLES %0d exceeds the %0d cycles from the write to done", data,
                       bist_register));
      bist_write_cycle = -1;
      bist_register = -1;
    end
    if ((expected.flags & READ_FAULT) != 0)
      check_fault_flags(data);
  endfunction

  // A case can ask that words be in flight on every stream when a frame strobe
  // transfers, that one of them belong to a pixel strobed before the previous
  // frame strobe, so that the pipeline holds words of three table sets, and that
  // the frame strobe follow the previous one within a number of cycles.
  function automatic void check_in_flight();
    int needed;
    int gap_limit;
    needed = int'(frame_argument[15:0]);
    gap_limit = int'(frame_argument[FRAME_WITHIN +: 16]);
    if (gap_limit > 0 && cycle - last_frame_cycle > gap_limit)
      fail($sformatf("frame strobe %0d cycles after the previous one, the case needs %0d at most",
                     cycle - last_frame_cycle, gap_limit));
    for (int s = 0; s < 4; s++) begin
      if (stream_queue[s].size() < needed)
        fail($sformatf("stream %0d: %0d words in flight at the frame strobe, the case needs %0d", s,
                       stream_queue[s].size(), needed));
      if (frame_argument[FRAME_OLDER_SET] &&
          (stream_queue[s].size() == 0 || stream_queue[s][0].pixel >= pixels_before_frame))
        fail($sformatf("stream %0d: no word from before the previous frame strobe in flight", s));
    end
  endfunction

  // a field word that transferred on one stream
  function automatic void take_word(int stream, logic [13:0] data);
    expected_word_t expected;
    words_checked[stream]++;
    if (measure_on) begin
      measure_words++;
      measure_last = cycle;
    end
    if (stream_queue[stream].size() == 0) begin
      fail($sformatf("stream %0d: word %04h without a pixel strobe", stream, data));
      return;
    end
    expected = stream_queue[stream].pop_front();
    if (expected.either) begin
      if (!expected.word[14] && !expected.other[14] && expected.word[13:0] != data &&
          expected.other[13:0] != data)
        word_fail($sformatf("stream %0d pixel %0d: expected %0d or %0d, got %0d", stream,
                            expected.pixel, expected.word[13:0], expected.other[13:0], data));
    end
    else if (!expected.word[14] && expected.word[13:0] != data)
      word_fail($sformatf("stream %0d pixel %0d: expected %0d, got %0d", stream, expected.pixel,
                     expected.word[13:0], data));
  endfunction

  // a word first presented on one stream
  function automatic void first_presented(int stream);
    expected_word_t expected;
    int latency;
    if (stream_queue[stream].size() == 0)
      return;
    expected = stream_queue[stream][0];
    latency = cycle - expected.strobe_cycle;
    if (!latency_on || last_stall_cycle >= expected.strobe_cycle - STALL_QUIET)
      return;
    latency_words++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT) begin
      latency_errors++;
      if (first_latency_error < 0)
        first_latency_error = cycle;
      if (latency_errors <= 8 || (verbose && stream == 0))
        fail($sformatf("stream %0d pixel %0d: first presented %0d cycles after its strobe",
                       stream, expected.pixel, latency));
    end
  endfunction

  // the checks on everything the design showed in this cycle
  function automatic void observe();
    bit all_held;
    bit all_valid;
    logic [13:0] data;

    // outputs are not judged before the first reset has acted
    if (cycle < 3)
      return;

    // link and responses
    if (lk_valid && lk_ready) begin
      if (in_reset && cycle >= reset_fall_cycle + 3)
        fail("link word taken during reset");
      if (link_queue.size() == 0)
        fail("link transfer with nothing offered");
      else begin
        // a BIST start written while a run is busy is ignored, so the first one counts
        if (link_queue[0][63:60] == 4'd4 && link_queue[0][59:52] == 8'h08 && link_queue[0][0] &&
            bist_write_cycle < 0)
          bist_write_cycle = cycle;
        // a READ behind a held word is answered only once that word is decoded
        if (link_queue[0][63:60] == 4'd5)
          read_cycles.push_back(link_held[0] ? -1 : cycle);
        if (align_link_pending) begin
          align_link_pending = 1'b0;
          align_link_cycle = cycle;
        end
        void'(link_queue.pop_front());
        void'(link_held.pop_front());
      end
      if (link_gap_percent > 0 && ($urandom() % 100) < link_gap_percent)
        link_gap = 1 + $urandom() % 6;
      last_progress = cycle;
    end
    if (lk_rsp_valid) begin
      if (read_cycles.size() != 0)
        void'(read_cycles.pop_front());
      take_response(lk_rsp_data);
      last_progress = cycle;
    end
    if (read_cycles.size() != 0 && read_cycles[0] >= 0 && cycle - read_cycles[0] > RESPONSE_LIMIT) begin
      fail($sformatf("no response %0d cycles after the READ transferred", RESPONSE_LIMIT));
      void'(read_cycles.pop_front());
    end

    // strobes: the first of frame, line and pixel that is high transfers
    if (frame_taken && st_ready)
      fail("st_ready high in the cycle after a frame strobe");
    frame_taken = st_ready && st_frame;
    if (st_ready && (st_frame || st_line || st_pixel)) begin
      if (in_reset && cycle >= reset_fall_cycle + 3)
        fail("strobe taken during reset");
      if (st_frame) begin
        frame_pending = 1'b0;
        check_in_flight();
        pixels_before_frame = pixels_sent;
        last_frame_cycle = cycle;
        if (verbose)
          $display("frame strobe at cycle %0d, %0d words in flight on stream 0", cycle,
                   stream_queue[0].size());
        if (align_frame_pending) begin
          align_frame_pending = 1'b0;
          align_frame_cycle = cycle;
        end
        if (pulse_armed && pulse_count < 0 && pulse_trigger == PULSE_ON_FRAME)
          pulse_count = pulse_delay;
      end
      else if (st_line) begin
        line_pending = 1'b0;
        if (pulse_armed && pulse_count < 0 && pulse_trigger == PULSE_ON_LINE)
          pulse_count = pulse_delay;
      end
      else begin
        pixel_pending = 1'b0;
        for (int s = 0; s < 4; s++) begin
          expected_word_t entry;
          entry.word = pixel_payload[16 * s +: 16];
          entry.other = pixel_other[16 * s +: 16];
          entry.either = pixel_either;
          entry.strobe_cycle = cycle;
          entry.pixel = pixels_sent;
          stream_queue[s].push_back(entry);
        end
        pixels_sent++;
        if (measure_armed) begin
          measure_armed = 1'b0;
          measure_on = 1'b1;
          measure_start = cycle;
          measure_words = 0;
        end
        if (pulse_armed && pulse_count < 0 && pulse_trigger == PULSE_ON_PIXEL)
          pulse_count = pulse_delay;
      end
      if (strobe_gap_percent > 0 && ($urandom() % 100) < strobe_gap_percent)
        strobe_gap = 1 + $urandom() % 4;
      last_progress = cycle;
    end

    // a link word and a frame strobe placed a given number of cycles apart
    if (align_link_cycle >= 0 && align_frame_cycle >= 0) begin
      if (align_frame_cycle - align_link_cycle != align_offset)
        fail($sformatf("frame strobe transferred %0d cycles after the link word, not %0d",
                       align_frame_cycle - align_link_cycle, align_offset));
      align_link_cycle = -1;
      align_frame_cycle = -1;
    end

    // field streams: transfer, hold rule and first presentation
    all_held = 1'b1;
    all_valid = 1'b1;
    for (int s = 0; s < 4; s++) begin
      data = stream_data(s);
      if (valid_d1[s] && stall_d2 && !in_reset) begin
        if (!fs_valid[s] || data != data_d1[s])
          fail($sformatf("stream %0d: held word %0d replaced by valid %0b data %0d",
                         s, data_d1[s], fs_valid[s], data));
      end
      if (valid_d1[s] && (!fs_valid[s] || data != data_d1[s]))
        all_held = 1'b0;
      if (!fs_valid[s])
        all_valid = 1'b0;
      if (fs_valid[s] && !(valid_d1[s] && stall_d2))
        first_presented(s);
      if (fs_valid[s] && !stall_d1) begin
        take_word(s, data);
        last_progress = cycle;
      end
      if (fs_valid[s] && in_reset && cycle >= reset_fall_cycle + 3)
        fail($sformatf("stream %0d valid during reset", s));

      // an idle stream shows its last word, 0 after reset
      if (!fs_valid[s] && !in_reset && data != last_word[s])
        word_fail($sformatf("stream %0d idle: data %0d, last word %0d", s, data, last_word[s]));
      if (in_reset)
        last_word[s] = '0;
      else if (fs_valid[s])
        last_word[s] = data;
    end

    // stall hold figure, over stalls that meet four busy streams
    if (stall_watch && all_held) begin
      stall_watch = 1'b0;
      if (cycle - stall_rise_cycle > stall_hold_max)
        stall_hold_max = cycle - stall_rise_cycle;
      if (cycle - stall_rise_cycle > STALL_HOLD_LIMIT)
        fail($sformatf("streams held %0d cycles after fs_stall rose", cycle - stall_rise_cycle));
    end
    if (stall_watch && cycle - stall_rise_cycle > STALL_HOLD_LIMIT) begin
      stall_watch = 1'b0;
      fail("streams not held within 3 cycles of fs_stall rising");
    end
    if (fs_stall && !stall_d1 && !in_reset) begin
      stall_rise_cycle = cycle;
      stall_watch = all_valid;
    end

    // quiet ports during reset
    if (in_reset && cycle >= reset_fall_cycle + 3) begin
      if (lk_ready || st_ready || lk_rsp_valid)
        fail("lk_ready, st_ready or lk_rsp_valid high during reset");
    end
    if (!in_reset && reset_rise_cycle >= 0) begin
      if (lk_ready)
        link_ready_seen = 1'b1;
      if (st_ready)
        strobe_ready_seen = 1'b1;
      if ((!link_ready_seen || !strobe_ready_seen) && cycle - reset_rise_cycle > READY_AFTER_RESET) begin
        fail("lk_ready or st_ready not high 16 cycles after reset");
        link_ready_seen = 1'b1;
        strobe_ready_seen = 1'b1;
      end
    end

    for (int s = 0; s < 4; s++)
      data_d1[s] = stream_data(s);
    valid_d1 = fs_valid;
    // a stall in reset holds no word of the pipeline that the reset clears
    if (fs_stall && !in_reset)
      last_stall_cycle = cycle;
    stall_d2 = stall_d1;
    stall_d1 = fs_stall;
  endfunction

  // reset: the bench offers nothing for 3 cycles after rst_n falls, then the
  // next segment's first word and strobe wait through reset
  function automatic void abort_for_reset();
    link_queue.delete();
    link_held.delete();
    align_active = 1'b0;
    align_link_pending = 1'b0;
    align_frame_pending = 1'b0;
    frame_pending = 1'b0;
    line_pending = 1'b0;
    pixel_pending = 1'b0;
    poll_active = 1'b0;
    poll_waiting = 1'b0;
    pulse_armed = 1'b0;
    pulse_count = -1;
    measure_armed = 1'b0;
    measure_on = 1'b0;
    idle_count = 0;
    while (pointer < COMMAND_DEPTH && commands[pointer][79:72] != CMD_SEGMENT
           && commands[pointer][79:72] != CMD_END)
      pointer++;
    if (commands[pointer][79:72] == CMD_SEGMENT)
      pointer++;
    else
      fail("reset without a following segment");
  endfunction

  function automatic void drop_expectations();
    last_stall_cycle = -1000000;
    response_queue.delete();
    read_cycles.delete();
    for (int s = 0; s < 4; s++)
      stream_queue[s].delete();
  endfunction

  // strobe issue: one of each kind at most, a later strobe raised early only
  // when it ranks below every strobe still pending, so the order is kept
  function automatic bit issue_strobe(logic [7:0] code, logic [7:0] flags, logic [63:0] argument);
    bit early;
    early = (flags & FLAG_EARLY) != 0;
    if (strobe_gap > 0)
      return 1'b0;
    if (!strobes_idle()) begin
      if (!early)
        return 1'b0;
      if (code == CMD_FRAME || pixel_pending)
        return 1'b0;
      if (code == CMD_LINE && line_pending)
        return 1'b0;
    end
    case (code)
      CMD_FRAME: begin
        frame_pending = 1'b1;
        frame_argument = argument;
      end
      CMD_LINE: line_pending = 1'b1;
      default: begin
        pixel_pending = 1'b1;
        pixel_payload = argument;
        pixel_either = (flags & FLAG_EITHER) != 0;
        // the word that the pixel may take instead follows in the next entry
        if (pixel_either) begin
          pixel_other = commands[pointer + 1][63:0];
          pointer++;
        end
      end
    endcase
    return 1'b1;
  endfunction

  // one command; returns 1 when it is done and the next may start
  function automatic bit execute();
    logic [7:0] code;
    logic [7:0] flags;
    logic [63:0] argument;
    expected_response_t response;
    code = commands[pointer][79:72];
    flags = commands[pointer][71:64];
    argument = commands[pointer][63:0];
    case (code)
      CMD_LINK: begin
        link_queue.push_back(argument);
        link_held.push_back(1'b0);
        return 1'b1;
      end
      CMD_READ: begin
        link_queue.push_back(argument);
        link_held.push_back((flags & READ_HELD) != 0);
        response.mask = commands[pointer + 1][63:32];
        response.value = commands[pointer + 1][31:0];
        response.flags = flags;
        response.command = pointer;
        response_queue.push_back(response);
        pointer++;
        return 1'b1;
      end
      CMD_EXPECT: begin
        fail($sformatf("command %0d: EXPECT without READ", pointer));
        return 1'b1;
      end
      CMD_LINK_WAIT:
        return link_queue.size() == 0;
      CMD_RESPONSE_WAIT:
        return response_queue.size() == 0;
      CMD_POLL: begin
        if (!poll_active) begin
          poll_active = 1'b1;
          poll_waiting = 1'b0;
          poll_matched = 1'b0;
          poll_idle = 0;
          poll_word = argument;
          poll_mask = commands[pointer + 1][63:32];
          poll_value = commands[pointer + 1][31:0];
        end
        if (poll_matched) begin
          poll_active = 1'b0;
          poll_matched = 1'b0;
          pointer++;
          return 1'b1;
        end
        if (!poll_waiting) begin
          if (poll_idle > 0) begin
            poll_idle--;
            return 1'b0;
          end
          link_queue.push_back(poll_word);
          link_held.push_back(1'b0);
          response.mask = poll_mask;
          response.value = poll_value;
          response.flags = READ_POLL;
          response.command = pointer;
          response_queue.push_back(response);
          poll_waiting = 1'b1;
          poll_idle = 16;
        end
        return 1'b0;
      end
      CMD_FRAME, CMD_LINE, CMD_PIXEL:
        return issue_strobe(code, flags, argument);
      CMD_IDLE: begin
        if (idle_count == 0)
          idle_count = int'(argument) + 1;
        idle_count--;
        return idle_count == 0;
      end
      CMD_DRAIN:
        return strobes_idle() && streams_empty() && response_queue.size() == 0;
      CMD_STROBE_WAIT:
        return strobes_idle();
      // The link word is offered and, the given number of cycles later, a frame
      // strobe (earlier for a negative offset). Both ready outputs must be high
      // and nothing else offered, so each transfers in the cycle it is offered.
      CMD_ALIGN: begin
        int link_at;
        int frame_at;
        if (!align_active) begin
          if (link_queue.size() != 0 || !strobes_idle() || strobe_gap > 0 || link_gap > 0 ||
              !lk_ready || !st_ready)
            return 1'b0;
          align_active = 1'b1;
          align_step = 0;
          align_offset = int'($signed(commands[pointer + 1][15:0]));
        end
        link_at = align_offset >= 0 ? 0 : -align_offset;
        frame_at = align_offset >= 0 ? align_offset : 0;
        if (align_step == link_at) begin
          link_queue.push_back(argument);
          link_held.push_back(1'b0);
          align_link_pending = 1'b1;
          // a READ carries its expected response in the entry after the offset
          if (argument[63:60] == 4'd5) begin
            response.mask = commands[pointer + 2][63:32];
            response.value = commands[pointer + 2][31:0];
            response.flags = flags;
            response.command = pointer;
            response_queue.push_back(response);
          end
        end
        if (align_step == frame_at) begin
          frame_pending = 1'b1;
          frame_argument = '0;
          align_frame_pending = 1'b1;
        end
        if (align_step >= link_at && align_step >= frame_at) begin
          align_active = 1'b0;
          pointer += argument[63:60] == 4'd5 ? 2 : 1;
          return 1'b1;
        end
        align_step++;
        return 1'b0;
      end
      CMD_STROBE_GAP: begin
        strobe_gap_percent = int'(argument);
        return 1'b1;
      end
      CMD_LINK_GAP: begin
        link_gap_percent = int'(argument);
        return 1'b1;
      end
      CMD_STALL_MODE: begin
        stall_mode = int'(argument[7:0]);
        stall_percent = int'(argument[15:8]);
        stall_burst = int'(argument[23:16]);
        return 1'b1;
      end
      CMD_STALL_PULSE: begin
        if (pulse_armed)
          return 1'b0;
        pulse_armed = 1'b1;
        pulse_trigger = flags;
        pulse_delay = int'(argument[15:0]);
        pulse_length = int'(argument[31:16]);
        pulse_count = -1;
        return 1'b1;
      end
      CMD_LATENCY: begin
        latency_on = argument[0];
        return 1'b1;
      end
      CMD_RESET_ARM: begin
        reset_countdown = int'(argument[15:0]) + ($urandom() % int'(argument[31:16]));
        reset_length = int'(argument[39:32]);
        return 1'b1;
      end
      CMD_SEGMENT:
        return 1'b0;
      CMD_FAULT: begin
        if (argument[15:0] == 16'd0)
          place_fault_everywhere(int'(argument[23:16]));
        else
          place_fault(int'(argument[15:0]));
        return 1'b1;
      end
      CMD_FAULT_CLEAR: begin
        fault_instance = "";
        fault_every = 1'b0;
        return 1'b1;
      end
      CMD_MEASURE_START: begin
        measure_armed = 1'b1;
        return 1'b1;
      end
      CMD_MEASURE_END: begin
        if (!(strobes_idle() && streams_empty()))
          return 1'b0;
        report_measure();
        return 1'b1;
      end
      default: begin
        fail($sformatf("command %0d: unknown code %02h", pointer, code));
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void report_measure();
    int cycles;
    int per_kcycle;
    int peak_pct;
    measure_on = 1'b0;
    cycles = measure_last - measure_start + 1;
    if (cycles <= 0 || measure_words == 0 || lanes == 0) begin
      fail("throughput window measured nothing");
      return;
    end
    per_kcycle = (measure_words * 1000) / cycles;
    peak_pct = (measure_words * 100 * 16) / (cycles * 4 * lanes);
    $display("measured %0d field words in %0d cycles with %0d lanes", measure_words, cycles, lanes);
    $display("FIGURE edge_px_per_kcycle %0d", per_kcycle);
    $display("FIGURE edge_peak_pct %0d", peak_pct);
    if (peak_pct < 70)
      fail($sformatf("edge-heavy throughput %0d%% of peak, below 70%%", peak_pct));
  endfunction

  function automatic void finish_run();
    finished = 1'b1;
    for (int s = 0; s < 4; s++)
      if (stream_queue[s].size() != 0)
        fail($sformatf("stream %0d: %0d words never transferred", s, stream_queue[s].size()));
    $display("pixels %0d, words checked %0d %0d %0d %0d", pixels_sent, words_checked[0],
             words_checked[1], words_checked[2], words_checked[3]);
    if (latency_words > 0)
      $display("FIGURE pixel_latency_max %0d", latency_max);
    if (word_errors > 0)
      $display("%0d field words differ from the model", word_errors);
    if (latency_errors > 0) begin
      errors++;
      $display("%0d of %0d words over the latency limit, the first at cycle %0d", latency_errors,
               latency_words, first_latency_error);
    end
    if (stall_hold_max >= 0)
      $display("FIGURE stall_hold_max %0d", stall_hold_max);
    if (test_name == "workload" && latency_words == 0)
      fail("workload measured no latency");
    if (test_name == "stall" && stall_hold_max < 0)
      fail("no stall met four busy streams");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endfunction

  // the bench, one step each rising edge
  always @(posedge clk) begin
    if (started && !finished) begin
      if (cycle == 0)
        void'($urandom(seed));
      observe();

      // reset sequencing
      if (!in_reset && reset_countdown >= 0) begin
        if (reset_countdown == 0) begin
          in_reset = 1'b1;
          reset_fall_cycle = cycle + 1;
          reset_left = reset_length;
          abort_for_reset();
          $display("reset at cycle %0d for %0d cycles", cycle + 1, reset_length);
        end
        reset_countdown--;
      end
      else if (in_reset && cycle > 0) begin
        if (cycle == reset_fall_cycle + 2)
          drop_expectations();
        if (cycle >= reset_fall_cycle + reset_left - 1) begin
          in_reset = 1'b0;
          reset_rise_cycle = cycle + 1;
          link_ready_seen = 1'b0;
          strobe_ready_seen = 1'b0;
        end
      end
      if (cycle == 0) begin
        reset_fall_cycle = 0;
        reset_left = 10;
      end

      // stall generation
      if (pulse_count == 0) begin
        stall_left = pulse_length;
        pulse_armed = 1'b0;
        pulse_count = -1;
      end
      else if (pulse_count > 0)
        pulse_count--;
      if (stall_left == 0 && stall_mode == 1 && ($urandom() % 100) < stall_percent)
        stall_left = 1 + $urandom() % stall_burst;

      // commands, as many as complete in this cycle
      if (strobe_gap > 0)
        strobe_gap--;
      if (!(in_reset && cycle < reset_fall_cycle + 3)) begin
        for (int n = 0; n < 64; n++) begin
          if (commands[pointer][79:72] == CMD_END) begin
            if (strobes_idle() && streams_empty() && link_queue.size() == 0 &&
                response_queue.size() == 0)
              finish_run();
            break;
          end
          if (!execute())
            break;
          pointer++;
        end
      end

      // watchdog
      if (cycle - last_progress > PROGRESS_LIMIT || cycle > RUN_LIMIT) begin
        fail($sformatf("watchdog: no progress at command %0d (code %02h)", pointer,
                       commands[pointer][79:72]));
        finish_run();
      end

      // drive the next cycle
      rst_n <= !in_reset;
      if (link_gap > 0)
        link_gap--;
      lk_valid <= link_queue.size() != 0 && link_gap == 0 &&
                  !(in_reset && cycle + 1 < reset_fall_cycle + 3);
      lk_data <= link_queue.size() != 0 ? link_queue[0] : 64'h0;
      st_frame <= frame_pending;
      st_line <= line_pending;
      st_pixel <= pixel_pending;
      fs_stall <= stall_left > 0;
      if (stall_left > 0)
        stall_left--;
      cycle++;
    end
  end

endmodule
