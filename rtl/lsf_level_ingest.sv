module lsf_level_ingest
  import lsf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  stripe,
  input  logic                        head_valid,
  input  logic                        head_frame,
  input  logic                        head_line,
  input  logic                        head_swap,
  input  logic                        pixel_ready,
  input  logic [63:0]                 read_data,
  output logic                        take,
  output logic                        first_load_done,
  output logic                        pixel_take,
  output logic [TAPS*LEVEL_BITS-1:0]  pixel_levels,
  output logic [5:0]                  pixel_position,
  output logic [4:0]                  window_column,
  output logic signed [6:0]           window_row,
  output logic                        apply_tables,
  output logic                        front,
  output logic                        read_ce,
  output logic [7:0]                  read_addr
);

  localparam logic [11:0] LAST_LINE = 12'(PANEL_LINES - 1);
  localparam logic [9:0] LAST_COLUMN = 10'(STRIPE_COLUMNS - 1);
  localparam logic [5:0] FIRST_OFFSET = 6'(ZONE_PIXELS / 2);
  localparam logic [5:0] LAST_OFFSET = 6'(ZONE_PIXELS - 1);
  localparam logic signed [6:0] FIRST_ROW = -7'sd2;
  localparam int BUCKET_BITS = 6;
  localparam logic [BUCKET_BITS-1:0] BUCKET_STEP = BUCKET_BITS'(LANES);
  localparam logic [BUCKET_BITS-1:0] BUCKET_COST = BUCKET_BITS'(TAPS);
  localparam logic [BUCKET_BITS-1:0] BUCKET_FULL = BUCKET_BITS'(TAPS + LANES - 1);

  // sub-pixel step of 7.5 pixels
  function automatic logic [2:0] sub_position(input logic [5:0] offset);
    logic [2:0] result;
    result = 3'(offset >= 6'd8) + 3'(offset >= 6'd15) + 3'(offset >= 6'd23) + 3'(offset >= 6'd30);
    result = result + 3'(offset >= 6'd38) + 3'(offset >= 6'd45) + 3'(offset >= 6'd53);
    return result;
  endfunction

  // window select state
  logic [BUCKET_BITS-1:0] bucket;
  logic [9:0]             column;
  logic [5:0]             column_offset;
  logic [4:0]             pixel_window;
  logic [5:0]             line_offset;
  logic signed [6:0]      line_row;
  logic [11:0]            spare_line;
  logic [5:0]             spare_offset;
  logic signed [6:0]      spare_row;
  logic                   active_set;
  logic                   boot;
  logic                   frame_started;
  logic                   spare_ready;
  logic                   next_ready;
  logic [4:0]             loaded_window;

  // level read sequencer
  logic       prefetch_pending;
  logic [1:0] prefetch_step;
  logic       load_pending;
  logic [2:0] load_step;

  // read tags: request in the pin register, then data on the macro pins
  logic       tag_valid [2];
  logic       tag_zero [2];
  logic       tag_prefetch [2];
  logic       tag_set [2];
  logic [1:0] tag_row [2];
  logic [1:0] tag_select [2];
  logic       tag_last [2];

  // item decisions
  logic head_pixel;
  logic head_line_item;
  logic head_frame_item;
  logic swap_go;
  logic shift_go;
  logic frame_start;
  logic block_issue;

  assign head_pixel = head_valid && !head_frame && !head_line;
  assign head_line_item = head_valid && !head_frame && head_line;
  assign head_frame_item = head_valid && head_frame;

  assign pixel_take = head_pixel && !boot && (pixel_window == loaded_window) && (bucket >= BUCKET_COST) && pixel_ready;
  assign swap_go = spare_ready && (boot || head_line_item || (head_frame_item && frame_started));
  assign take = pixel_take || (swap_go && !boot);
  // The stripe returns the credit that it keeps back at reset as the last read
  // of its first load issues. That credit raises st_ready three cycles later,
  // once the read has landed, and a pixel strobed then meets the request FIFO's
  // head after the window set swap.
  assign first_load_done = boot && issue_load && (load_step == 3'd7);
  assign shift_go = (loaded_window != pixel_window) && next_ready && !swap_go;
  // a frame lets the reads in flight land before the buffers swap
  assign block_issue = head_frame_item && !frame_started && !boot;
  assign frame_start = block_issue && !tag_valid[0] && !tag_valid[1];
  assign apply_tables = frame_start && head_swap;

  // pixel to the tile lookup
  for (genvar j = 0; j < TAPS; j++) begin : g_pixel_level
    assign pixel_levels[LEVEL_BITS*j +: LEVEL_BITS] = active_set ? g_set[1].levels[j] : g_set[0].levels[j];
  end

  assign pixel_position = {sub_position(line_offset), sub_position(column_offset)};
  assign window_column = pixel_window;
  assign window_row = line_row;

  // read issue, next column first
  logic              issue_prefetch;
  logic              issue_load;
  logic              issue;
  logic [1:0]        issue_row;
  logic [1:0]        issue_select;
  logic [2:0]        issue_group;
  logic signed [7:0] issue_zone_row;
  logic              issue_zero;
  logic [4:0]        prefetch_column;

  assign issue_prefetch = prefetch_pending && !block_issue;
  assign issue_load = load_pending && !issue_prefetch && !block_issue;
  assign issue = issue_prefetch || issue_load;
  assign prefetch_column = loaded_window + 5'd6;

  always_comb begin
    if (issue_prefetch) begin
      issue_row = prefetch_step;
      issue_group = prefetch_column[4:2];
      issue_select = prefetch_column[1:0];
      issue_zone_row = 8'(line_row) + 8'(prefetch_step);
    end else begin
      issue_row = load_step[2:1];
      issue_group = {2'b00, load_step[0]};
      issue_select = {1'b0, load_step[0]};
      issue_zone_row = 8'(spare_row) + 8'(load_step[2:1]);
    end
  end

  // rows outside the panel and groups -1 and 16 read as level 0
  assign issue_zero = (issue_zone_row < 0) || (issue_zone_row > 8'sd35)
                    || ((issue_group == 3'd0) && (stripe == 2'd0))
                    || ((issue_group == 3'd5) && (stripe == 2'd3));
  assign read_ce = issue && !issue_zero;
  assign read_addr = 8'(issue_zone_row[5:0] * 6) + 8'(issue_group);

  // level words arriving from the front buffer
  logic [LEVEL_BITS-1:0] word_level [4];

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign word_level[k] = tag_zero[1] ? '0 : read_data[LEVEL_BITS*k +: LEVEL_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        tag_valid[s] <= 1'b0;
        tag_zero[s] <= 1'b0;
        tag_prefetch[s] <= 1'b0;
        tag_set[s] <= 1'b0;
        tag_row[s] <= '0;
        tag_select[s] <= '0;
        tag_last[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      tag_zero[0] <= issue_zero;
      tag_prefetch[0] <= issue_prefetch;
      tag_set[0] <= issue_prefetch ? active_set : !active_set;
      tag_row[0] <= issue_row;
      tag_select[0] <= issue_select;
      tag_last[0] <= issue_prefetch ? (prefetch_step == 2'd3) : (load_step == 3'd7);
      tag_valid[1] <= tag_valid[0];
      tag_zero[1] <= tag_zero[0];
      tag_prefetch[1] <= tag_prefetch[0];
      tag_set[1] <= tag_set[0];
      tag_row[1] <= tag_row[0];
      tag_select[1] <= tag_select[0];
      tag_last[1] <= tag_last[0];
    end
  end

  // window sets and their prefetched next columns
  // Each set clocks only when a level word lands in it or its window shifts.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic [LEVEL_BITS-1:0] levels [TAPS];
    logic [LEVEL_BITS-1:0] next_column [4];
    logic                  land;
    logic                  shift;
    logic                  set_clk;

    assign land = tag_valid[1] && (tag_set[1] == 1'(set));
    assign shift = shift_go && (active_set == 1'(set));

    lsf_clock_gate u_set_gate (
      .clk(clk),
      .enable(land || shift),
      .scan_en(scan_en),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (land && tag_prefetch[1]) begin
        next_column[tag_row[1]] <= word_level[tag_select[1]];
      end
      if (land && !tag_prefetch[1] && !tag_select[1][0]) begin
        levels[4*tag_row[1]] <= word_level[2];
        levels[4*tag_row[1]+1] <= word_level[3];
      end
      if (land && !tag_prefetch[1] && tag_select[1][0]) begin
        levels[4*tag_row[1]+2] <= word_level[0];
        levels[4*tag_row[1]+3] <= word_level[1];
        next_column[tag_row[1]] <= word_level[2];
      end
      if (shift) begin
        for (int y = 0; y < 4; y++) begin
          levels[4*y] <= levels[4*y+1];
          levels[4*y+1] <= levels[4*y+2];
          levels[4*y+2] <= levels[4*y+3];
          levels[4*y+3] <= next_column[y];
        end
      end
    end
  end

  // positions, sets and sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket <= BUCKET_COST;
      column <= '0;
      column_offset <= FIRST_OFFSET;
      pixel_window <= '0;
      line_offset <= FIRST_OFFSET;
      line_row <= FIRST_ROW;
      spare_line <= '0;
      spare_offset <= FIRST_OFFSET;
      spare_row <= FIRST_ROW;
      active_set <= 1'b0;
      // line 0 is loaded and made active after reset, for pixels before the first frame
      boot <= 1'b1;
      frame_started <= 1'b0;
      spare_ready <= 1'b0;
      next_ready <= 1'b0;
      loaded_window <= '0;
      front <= 1'b0;
      prefetch_pending <= 1'b0;
      prefetch_step <= '0;
      load_pending <= 1'b1;
      load_step <= '0;
    end else begin
      // pixel rate of LANES/16
      if (pixel_take) begin
        bucket <= bucket + BUCKET_STEP - BUCKET_COST;
      end else if (bucket + BUCKET_STEP > BUCKET_FULL) begin
        bucket <= BUCKET_FULL;
      end else begin
        bucket <= bucket + BUCKET_STEP;
      end

      // sequencer steps
      if (issue_prefetch) begin
        prefetch_step <= prefetch_step + 2'd1;
        prefetch_pending <= (prefetch_step != 2'd3);
      end
      if (issue_load) begin
        load_step <= load_step + 3'd1;
        load_pending <= (load_step != 3'd7);
      end
      if (tag_valid[1] && tag_last[1] && !tag_prefetch[1]) begin
        spare_ready <= 1'b1;
      end
      if (tag_valid[1] && tag_last[1] && tag_prefetch[1] && (tag_set[1] == active_set)) begin
        next_ready <= 1'b1;
      end

      // window moves one zone column
      if (shift_go) begin
        loaded_window <= loaded_window + 5'd1;
        next_ready <= 1'b0;
        prefetch_pending <= 1'b1;
        prefetch_step <= '0;
      end

      // column advance
      if (pixel_take && (column != LAST_COLUMN)) begin
        column <= column + 10'd1;
        if (column_offset == LAST_OFFSET) begin
          column_offset <= '0;
          pixel_window <= pixel_window + 5'd1;
        end else begin
          column_offset <= column_offset + 6'd1;
        end
      end

      // line or frame item: the spare set becomes active
      if (swap_go) begin
        active_set <= !active_set;
        boot <= 1'b0;
        frame_started <= 1'b0;
        line_offset <= spare_offset;
        line_row <= spare_row;
        if (spare_line != LAST_LINE) begin
          spare_line <= spare_line + 12'd1;
          if (spare_offset == LAST_OFFSET) begin
            spare_offset <= '0;
            spare_row <= spare_row + 7'sd1;
          end else begin
            spare_offset <= spare_offset + 6'd1;
          end
        end
        column <= '0;
        column_offset <= FIRST_OFFSET;
        pixel_window <= '0;
        loaded_window <= '0;
        next_ready <= 1'b1;
        spare_ready <= 1'b0;
        prefetch_pending <= 1'b0;
        load_pending <= 1'b1;
        load_step <= '0;
      end

      // frame item: swap buffers, then load line 0 into the spare set
      if (frame_start) begin
        frame_started <= 1'b1;
        front <= front ^ head_swap;
        spare_line <= '0;
        spare_offset <= FIRST_OFFSET;
        spare_row <= FIRST_ROW;
        spare_ready <= 1'b0;
        prefetch_pending <= 1'b0;
        load_pending <= 1'b1;
        load_step <= '0;
      end
    end
  end

  logic unused;
  assign unused = ^read_data[63:48];

endmodule
