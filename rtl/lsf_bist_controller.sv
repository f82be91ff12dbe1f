module lsf_bist_controller (
  input  logic clk,
  input  logic reset_n,

  input  logic start,
  input  logic pipeline_idle,
  input  logic words_transferred,
  input  logic [31:0] bist_fail,

  output logic busy,
  output logic done,
  output logic [31:0] fail_flags,
  output logic [15:0] cycles,

  output logic bist_en,
  output logic bist_cmd_valid,
  output logic bist_cmd_write,
  output logic [7:0] bist_cmd_addr,
  output logic [2:0] bist_cmd_bg,
  output logic bist_cmd_inv,
  output logic bist_cmd_clear
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] ENABLE = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] SETTLE = 3'd4;
  localparam logic [2:0] DISABLE = 3'd5;

  // cycles after the last command until the stripes' fail flags are final
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;
  // depth of the enable registers in the stripe
  localparam logic [4:0] ENABLE_CYCLES = 5'd4;

  logic [2:0] state;
  logic [4:0] wait_count;
  logic [2:0] background;
  logic [2:0] element;
  logic [7:0] address;
  logic phase;
  logic [31:0] bist_fail_q;

  logic two_operations;
  logic operation_write;
  logic operation_inverted;
  logic descending;
  logic address_done;
  logic element_done;
  logic march_done;
  logic collect;

  // march C- elements 0 to 5
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign operation_write = element == 3'd0 || (two_operations && phase);
  assign operation_inverted = (element == 3'd1 || element == 3'd3) ? phase
      : ((element == 3'd2 || element == 3'd4) ? !phase : 1'b0);
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_done = !two_operations || phase;
  assign element_done = address_done && address == 8'hff;
  assign march_done = element_done && element == 3'd5 && background == 3'd7;

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= 5'd0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
            wait_count <= 5'd0;
          end
        end
        DRAIN: begin
          if (!pipeline_idle) begin
            wait_count <= 5'd0;
          end else if (wait_count != DRAIN_CYCLES) begin
            wait_count <= wait_count + 5'd1;
          end else if (words_transferred) begin
            state <= ENABLE;
            bist_en <= 1'b1;
            wait_count <= 5'd0;
          end
        end
        ENABLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == ENABLE_CYCLES - 5'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          wait_count <= 5'd0;
          if (march_done) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == SETTLE_CYCLES - 5'd1) begin
            state <= DISABLE;
            bist_en <= 1'b0;
            wait_count <= 5'd0;
          end
        end
        DISABLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == ENABLE_CYCLES - 5'd1) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // march position
  always_ff @(posedge clk) begin
    if (!reset_n || state != MARCH) begin
      background <= 3'd0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (!address_done) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      address <= address + 8'd1;
      if (element_done) begin
        if (element == 3'd5) begin
          element <= 3'd0;
          background <= background + 3'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // commands to the stripes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_cmd_valid <= 1'b0;
      bist_cmd_write <= 1'b0;
      bist_cmd_addr <= 8'd0;
      bist_cmd_bg <= 3'd0;
      bist_cmd_inv <= 1'b0;
      bist_cmd_clear <= 1'b0;
    end else begin
      bist_cmd_valid <= state == MARCH;
      bist_cmd_write <= state == MARCH && operation_write;
      bist_cmd_addr <= descending ? ~address : address;
      bist_cmd_bg <= background;
      bist_cmd_inv <= operation_inverted;
      bist_cmd_clear <= state == ENABLE && wait_count == ENABLE_CYCLES - 5'd1;
    end
  end

  // fail flags of this run, taken once the clear has reached the stripes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail_q <= 32'd0;
    end else begin
      bist_fail_q <= bist_fail;
    end
  end

  assign collect = (state == MARCH && (element != 3'd0 || background != 3'd0)) || state == SETTLE || state == DISABLE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_flags <= 32'd0;
    end else if (state == IDLE && start) begin
      fail_flags <= 32'd0;
    end else if (collect) begin
      fail_flags <= fail_flags | bist_fail_q;
    end
  end

  // run length
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycles <= 16'd0;
    end else if (state == IDLE && start) begin
      cycles <= 16'd0;
    end else if (busy && cycles != 16'hffff) begin
      cycles <= cycles + 16'd1;
    end
  end

endmodule
