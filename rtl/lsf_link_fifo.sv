module lsf_link_fifo (
  input  logic clk,
  input  logic reset_n,
  input  logic write_valid,
  input  logic [63:0] write_data,
  input  logic read_ready,
  output logic read_valid,
  output logic [63:0] read_data,
  output logic [3:0] count
);

  logic [63:0] entries [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic pop;

  assign read_valid = count != 4'd0;
  assign read_data = entries[read_pointer];
  assign pop = read_valid && read_ready;

  // storage
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entries[write_pointer] <= write_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (write_valid && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !write_valid) begin
        count <= count - 4'd1;
      end
    end
  end

endmodule
