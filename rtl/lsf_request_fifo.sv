module lsf_request_fifo
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_frame,
  input  logic in_line,
  input  logic in_swap,
  input  logic take,
  input  logic first_load_done,
  output logic head_valid,
  output logic head_frame,
  output logic head_line,
  output logic head_swap,
  output logic credit
);

  localparam int POINTER_BITS = $clog2(CREDITS);

  logic [2:0]              entry [CREDITS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic       empty;
  logic       push;
  logic       pop;

  // an item passes straight to window select when nothing is stored
  assign empty = (count == '0);
  assign head_valid = !empty || in_valid;
  assign head_frame = empty ? in_frame : entry[read_pointer][2];
  assign head_line = empty ? in_line : entry[read_pointer][1];
  assign head_swap = empty ? in_swap : entry[read_pointer][0];

  assign pop = take && !empty;
  assign push = in_valid && !(take && empty);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {in_frame, in_line && !in_frame, in_swap && in_frame};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      credit <= take || first_load_done;
    end
  end

endmodule
