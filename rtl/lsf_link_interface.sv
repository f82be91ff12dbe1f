module lsf_link_interface
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic pin_reset_n,
  input  logic enable,

  input  logic lk_valid,
  output logic lk_ready,
  input  logic [63:0] lk_data,
  output logic lk_rsp_valid,
  output logic [31:0] lk_rsp_data,

  input  logic commit_pending,
  input  logic swap_busy,
  input  logic bist_busy,
  output logic commit_decode,

  output logic register_write,
  output logic [7:0] register_address,
  output logic [15:0] register_write_data,
  input  logic [31:0] register_read_data,

  output logic lv_valid,
  output logic [63:0] lv_data
);

  logic word_valid;
  logic [63:0] word_data;
  logic head_valid;
  logic [63:0] head_data;
  logic [3:0] fifo_count;
  logic [3:0] count_next;
  logic ready_next;

  logic [3:0] opcode;
  logic is_level;
  logic is_kernel;
  logic is_table;
  logic is_write;
  logic is_read;
  logic is_commit;
  logic level_in_range;
  logic table_in_range;
  logic held;
  logic decode;
  logic broadcast;
  logic read_request;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lk_valid && lk_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= lk_data;
  end

  lsf_link_fifo u_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .write_valid(word_valid),
    .write_data(word_data),
    .read_ready(decode),
    .read_valid(head_valid),
    .read_data(head_data),
    .count(fifo_count)
  );

  // ready with room for the word that may transfer in this cycle
  always_comb begin
    count_next = fifo_count;
    if (word_valid && !decode) begin
      count_next = fifo_count + 4'd1;
    end else if (decode && !word_valid) begin
      count_next = fifo_count - 4'd1;
    end
  end

  assign ready_next = enable && (count_next + {3'd0, lk_ready} <= 4'd7);

  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      lk_ready <= 1'b0;
    end else begin
      lk_ready <= ready_next;
    end
  end

  // packet decode
  assign opcode = head_data[63:60];
  assign is_level = opcode == OP_LEVEL;
  assign is_kernel = opcode == OP_KERNEL;
  assign is_table = opcode == OP_TABLE;
  assign is_write = opcode == OP_WRITE;
  assign is_read = opcode == OP_READ;
  assign is_commit = opcode == OP_COMMIT;

  assign level_in_range = head_data[59:54] < 6'(PANEL_ZONE_ROWS);
  assign table_in_range = !(head_data[59:58] == TABLE_ROW && head_data[57:52] >= 6'(PANEL_ZONE_ROWS))
      && !(head_data[59:58] == TABLE_CEILING && head_data[57:52] >= 6'(STREAMS));

  // ordering holds
  assign held = ((is_level || is_table || is_commit) && (commit_pending || swap_busy))
      || ((is_level || is_kernel || is_table) && bist_busy);

  assign decode = head_valid && !held;
  assign broadcast = decode
      && ((is_level && level_in_range) || is_kernel || (is_table && table_in_range) || is_write);
  assign read_request = decode && is_read;
  assign commit_decode = decode && is_commit;

  assign register_write = decode && is_write;
  assign register_address = head_data[59:52];
  assign register_write_data = head_data[15:0];

  // stripe bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lv_valid <= 1'b0;
      lv_data <= 64'd0;
    end else begin
      lv_valid <= broadcast;
      if (broadcast) begin
        lv_data <= head_data;
      end
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      lk_rsp_valid <= 1'b0;
    end else begin
      lk_rsp_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_rsp_data <= 32'd0;
    end else if (read_request) begin
      lk_rsp_data <= register_read_data;
    end
  end

endmodule
