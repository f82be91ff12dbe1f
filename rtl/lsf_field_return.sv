module lsf_field_return
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic pin_reset_n,

  input  logic fs_stall,
  output logic [3:0] fs_valid,
  output logic [3:0][FIELD_BITS-1:0] fs_data,

  input  logic [3:0] fo_valid,
  input  logic [3:0][FIELD_BITS-1:0] fo_data,
  output logic [3:0] fo_hold,

  input  logic pixel_admitted,
  output logic words_transferred
);

  logic stall_q;
  logic [3:0] return_valid;
  logic [3:0][FIELD_BITS-1:0] return_data;
  logic [FIELD_BITS-1:0] skid [4][4];
  logic [1:0] write_pointer [4];
  logic [1:0] read_pointer [4];
  logic [2:0] skid_count [4];
  logic [3:0] skid_empty;
  logic [3:0] push;
  logic [3:0] pop;

  // stall input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= fs_stall;
    end
  end

  // The stall is registered once more toward each stripe. The stripe then
  // presents at most two more words, so up to four words reach the return
  // register after the output registers hold, one skid entry each.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fo_hold <= 4'd0;
    end else begin
      fo_hold <= {4{stall_q}};
    end
  end

  // return registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= fo_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= fo_data;
  end

  // skid buffers, bypassed while empty and not stalled
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      skid_empty[s] = skid_count[s] == 3'd0;
      pop[s] = !stall_q && !skid_empty[s];
      push[s] = return_valid[s] && (stall_q || !skid_empty[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (push[s]) begin
        skid[s][write_pointer[s]] <= return_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!reset_n) begin
        write_pointer[s] <= 2'd0;
        read_pointer[s] <= 2'd0;
        skid_count[s] <= 3'd0;
      end else begin
        if (push[s]) begin
          write_pointer[s] <= write_pointer[s] + 2'd1;
        end
        if (pop[s]) begin
          read_pointer[s] <= read_pointer[s] + 2'd1;
        end
        if (push[s] && !pop[s]) begin
          skid_count[s] <= skid_count[s] + 3'd1;
        end else if (pop[s] && !push[s]) begin
          skid_count[s] <= skid_count[s] - 3'd1;
        end
      end
    end
  end

  // output registers hold while the registered stall is high
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!pin_reset_n) begin
        fs_valid[s] <= 1'b0;
      end else if (!stall_q) begin
        fs_valid[s] <= return_valid[s] || !skid_empty[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!reset_n) begin
        fs_data[s] <= '0;
      end else if (!stall_q) begin
        fs_data[s] <= skid_empty[s] ? return_data[s] : skid[s][read_pointer[s]];
      end
    end
  end

  // words in flight
  // A word that the stall holds inside a stripe shows in no valid bit here, so
  // each stream counts the admitted pixels against its transferred words. Six
  // bits hold more words than the request FIFOs, the stripes' held stages and
  // the skid buffers together.
  logic [5:0] in_flight [4];
  logic [3:0] word_transfer;
  logic [3:0] stream_empty;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      word_transfer[s] = fs_valid[s] && !stall_q;
      stream_empty[s] = in_flight[s] == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!reset_n) begin
        in_flight[s] <= 6'd0;
      end else begin
        in_flight[s] <= in_flight[s] + {5'd0, pixel_admitted} - {5'd0, word_transfer[s]};
      end
    end
  end

  assign words_transferred = stream_empty == 4'hf && return_valid == 4'd0 && skid_empty == 4'hf
      && fs_valid == 4'd0;

endmodule
