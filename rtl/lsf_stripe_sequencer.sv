module lsf_stripe_sequencer
  import lsf_pkg::*;
#(
  // A credit goes round in 6 cycles: the px register, the stripe's input
  // register and request FIFO, its px_ready register, the px_ready register
  // here, st_ready and the strobe input register. Four credits carry 4/6
  // strobe a cycle, above the peak of 10/16 at 10 lanes, and a burst of four
  // strobes into an idle stripe waits at most 3 x (16/LANES - 1) = 3 cycles
  // in the request FIFO at 8 lanes, within the 4 spare cycles of the latency.
  parameter int CREDIT_COUNT = CREDITS
) (
  input  logic clk,
  input  logic reset_n,
  input  logic pin_reset_n,

  input  logic st_frame,
  input  logic st_line,
  input  logic st_pixel,
  output logic st_ready,

  input  logic admit_stop,
  input  logic commit_decode,
  output logic commit_pending,
  output logic swap_busy,
  output logic pipeline_idle,
  output logic pixel_admitted,
  output logic stripes_loaded,

  output logic px_valid,
  output logic px_frame,
  output logic px_line,
  output logic px_swap,
  input  logic [3:0] px_ready
);

  logic frame_q;
  logic line_q;
  logic pixel_q;
  logic ready_delayed;
  logic [3:0] px_ready_q;
  logic [3:0] credit [4];
  logic [3:0] credit_after [4];
  logic mark_wait;

  logic transfer;
  logic transfer_frame;
  logic transfer_line;
  logic [3:0] credit_needed;
  logic all_have_credit;
  logic credits_full_next;
  logic credits_full;
  logic mark_block;
  logic ready_next;

  // strobe input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_q <= 1'b0;
      line_q <= 1'b0;
      pixel_q <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      frame_q <= st_frame;
      line_q <= st_line;
      pixel_q <= st_pixel;
      ready_delayed <= st_ready;
    end
  end

  // the strobe that transferred in the previous cycle, by rank
  assign transfer = ready_delayed && (frame_q || line_q || pixel_q);
  assign transfer_frame = ready_delayed && frame_q;
  assign transfer_line = ready_delayed && !frame_q && line_q;
  assign pixel_admitted = ready_delayed && !frame_q && !line_q && pixel_q;

  // stripe requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      px_valid <= 1'b0;
      px_frame <= 1'b0;
      px_line <= 1'b0;
      px_swap <= 1'b0;
    end else begin
      px_valid <= transfer;
      px_frame <= transfer_frame;
      px_line <= transfer_line;
      px_swap <= transfer_frame && commit_pending;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      px_ready_q <= 4'd0;
    end else begin
      px_ready_q <= px_ready;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_after[s] = credit[s] + {3'd0, px_ready_q[s]} - {3'd0, transfer};
    end
  end

  // Each stripe keeps one credit back after reset and returns it once its
  // first window is loaded, so st_ready waits for that load as it waits for a
  // mark's.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!reset_n) begin
        credit[s] <= 4'(CREDIT_COUNT - 1);
      end else begin
        credit[s] <= credit_after[s];
      end
    end
  end

  // one credit for the strobe that may transfer in this cycle and one for the next
  assign credit_needed = 4'd1 + {3'd0, st_ready};

  always_comb begin
    all_have_credit = 1'b1;
    credits_full_next = 1'b1;
    credits_full = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (credit_after[s] < credit_needed) begin
        all_have_credit = 1'b0;
      end
      if (credit_after[s] != 4'(CREDIT_COUNT)) begin
        credits_full_next = 1'b0;
      end
      if (credit[s] != 4'(CREDIT_COUNT)) begin
        credits_full = 1'b0;
      end
    end
  end

  // wait for window loads after reset, frame and line marks, and level set swap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mark_wait <= 1'b1;
      swap_busy <= 1'b0;
    end else if (transfer_frame || transfer_line) begin
      mark_wait <= 1'b1;
      swap_busy <= transfer_frame && commit_pending;
    end else if (mark_wait && credits_full_next) begin
      mark_wait <= 1'b0;
      swap_busy <= 1'b0;
    end
  end

  // first windows loaded after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stripes_loaded <= 1'b0;
    end else if (credits_full_next) begin
      stripes_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
    end else if (commit_decode) begin
      commit_pending <= 1'b1;
    end else if (transfer_frame) begin
      commit_pending <= 1'b0;
    end
  end

  // A frame or line mark leaves the request FIFO only once its window is
  // loaded, so a pixel admitted behind it would miss the latency limit. st_ready
  // stays low until every stripe has returned all credits. st_frame and st_line
  // also feed st_ready's D input, because st_ready must be low in the cycle
  // after such a strobe transfers, before its input register shows it.
  assign mark_block = transfer_frame || transfer_line || (mark_wait && !credits_full_next) || (st_ready && (st_frame || st_line));
  assign ready_next = !admit_stop && all_have_credit && !mark_block;

  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      st_ready <= 1'b0;
    end else begin
      st_ready <= ready_next;
    end
  end

  assign pipeline_idle = credits_full && !st_ready && !ready_delayed;

endmodule
