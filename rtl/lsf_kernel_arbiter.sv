module lsf_kernel_arbiter
  import lsf_pkg::*;
#(
  parameter int INFO_BITS = 216
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pixel_take,
  input  logic [INFO_BITS-1:0]         pixel_info,
  input  logic [11:0]                  pixel_column,
  input  logic [7:0]                   pixel_row,
  input  logic [5:0]                   pixel_position,
  input  logic                         write_now,
  input  logic [2:0]                   write_macro,
  input  logic [READ_SETS-1:0]         set_full,
  input  logic [READ_SETS-1:0]         set_release,
  output logic                         pixel_ready,
  output logic [KERNEL_MACROS-1:0]     read_ce,
  output logic [KERNEL_MACROS*8-1:0]   read_addr,
  output logic                         capture_valid,
  output logic                         capture_set,
  output logic                         capture_last,
  output logic [KERNEL_MACROS-1:0]     capture_enable,
  output logic [KERNEL_MACROS*2-1:0]   capture_row,
  output logic [11:0]                  capture_column,
  output logic [7:0]                   capture_tile_row,
  output logic                         info_write,
  output logic                         info_set,
  output logic [INFO_BITS-1:0]         info,
  output logic                         multi_round,
  output logic                         write_conflict
);

  localparam int M = KERNEL_MACROS;

  // tile lookup register
  logic                 lookup_valid;
  logic                 lookup_first;
  logic [4*M-1:0]       lookup_remaining;
  logic [INFO_BITS-1:0] lookup_info;
  logic [11:0]          lookup_column;
  logic [7:0]           lookup_row;
  logic [5:0]           lookup_position;
  logic                 lookup_set;
  logic                 allocate_set;

  // macro address register contents
  logic                 address_valid;
  logic                 address_last;
  logic                 address_set;
  logic [M-1:0]         address_enable;
  logic [2*M-1:0]       address_row;
  logic [5:0]           address_position;
  logic [INFO_BITS-1:0] address_info;
  logic [11:0]          address_column;
  logic [7:0]           address_tile_row;

  // read whose data is on the macro pins now
  logic                 read_valid;
  logic                 read_last;
  logic                 read_set;
  logic [M-1:0]         read_enable;
  logic [2*M-1:0]       read_row;
  logic [11:0]          read_column;
  logic [7:0]           read_tile_row;
  logic                 read_match;
  logic                 write_on_pins;

  // needed tile columns and tile rows of the window
  logic [5:0] column_set;
  logic [3:0] row_set;

  always_comb begin
    column_set = '0;
    row_set = '0;
    for (int k = 0; k < 4; k++) begin
      column_set[lookup_column[3*k +: 3]] = 1'b1;
      column_set[lookup_column[3*k +: 3] + 3'd1] = 1'b1;
      row_set[lookup_row[2*k +: 2]] = 1'b1;
    end
  end

  // rounds: each macro reads its lowest remaining tile row
  logic [3:0]     needed [M];
  logic [3:0]     pending [M];
  logic [3:0]     lowest [M];
  logic [4*M-1:0] remaining_next;
  logic [M-1:0]   round_enable;
  logic [2*M-1:0] round_row;
  logic           round_last;

  for (genvar m = 0; m < M; m++) begin : g_round
    for (genvar r = 0; r < 4; r++) begin : g_tile_row
      assign needed[m][r] = row_set[r] && column_set[(m + 3 * (r % 2)) % 6];
    end

    assign pending[m] = lookup_first ? needed[m] : lookup_remaining[4*m +: 4];
    assign lowest[m] = pending[m] & (~pending[m] + 4'd1);
    assign remaining_next[4*m +: 4] = pending[m] & ~lowest[m];
    assign round_enable[m] = |pending[m];
    assign round_row[2*m +: 2] = {lowest[m][3] || lowest[m][2], lowest[m][3] || lowest[m][1]};
  end

  assign round_last = ~|remaining_next;

  // capture
  // A round is captured in the cycle after its read, or later from the word
  // that the macro reads again while the address register holds. Read data
  // that follows a cycle with a kernel write on the pins is never taken.
  logic [READ_SETS-1:0] set_free;
  logic [READ_SETS-1:0] full_next;
  logic                 capture_address;
  logic                 defer;
  logic                 advance;
  logic                 issue;

  assign set_free = ~set_full | set_release;
  assign capture_address = !read_valid && address_valid && read_match && set_free[address_set];
  assign capture_valid = read_valid || capture_address;
  assign capture_set = read_valid ? read_set : address_set;
  assign capture_last = read_valid ? read_last : address_last;
  assign capture_enable = read_valid ? read_enable : address_enable;
  assign capture_row = read_valid ? read_row : address_row;
  assign capture_column = read_valid ? read_column : address_column;
  assign capture_tile_row = read_valid ? read_tile_row : address_tile_row;

  for (genvar s = 0; s < READ_SETS; s++) begin : g_set
    assign full_next[s] = (set_full[s] && !set_release[s]) || (capture_valid && capture_last && (capture_set == 1'(s)));
  end

  // The address register moves on before the capture only when the capture
  // in the next cycle is certain, so that no read is lost.
  assign defer = address_valid && !capture_address && !write_on_pins && !full_next[address_set];
  assign advance = !address_valid || capture_address || defer;
  assign issue = advance && lookup_valid;
  assign pixel_ready = !lookup_valid || (issue && round_last);

  // The levels, weights and shift of a pixel go to its register set as soon
  // as the set is certain to be free, so that they need no copy beside the
  // read in flight.
  assign info_write = capture_address || defer;
  assign info_set = address_set;
  assign info = address_info;
  assign multi_round = issue && lookup_first && !round_last;

  // macro address register inputs
  logic [M-1:0]   next_enable;
  logic [2*M-1:0] next_row;
  logic [5:0]     next_position;

  assign next_enable = !advance ? address_enable : (issue ? round_enable : '0);
  assign next_row = advance ? round_row : address_row;
  assign next_position = advance ? lookup_position : address_position;

  for (genvar m = 0; m < M; m++) begin : g_address
    assign read_ce[m] = next_enable[m];
    assign read_addr[8*m +: 8] = {next_row[2*m +: 2], next_position};
  end

  assign write_conflict = write_now && next_enable[write_macro];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_first <= 1'b0;
      lookup_remaining <= '0;
      lookup_set <= 1'b0;
      allocate_set <= 1'b0;
      address_valid <= 1'b0;
      address_last <= 1'b0;
      address_set <= 1'b0;
      address_enable <= '0;
      address_row <= '0;
      address_position <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_set <= 1'b0;
      read_enable <= '0;
      read_row <= '0;
      read_match <= 1'b0;
      write_on_pins <= 1'b0;
    end else begin
      if (pixel_take) begin
        lookup_valid <= 1'b1;
        lookup_first <= 1'b1;
        lookup_set <= allocate_set;
        allocate_set <= (READ_SETS == 2) && !allocate_set;
      end else if (issue) begin
        lookup_valid <= !round_last;
        lookup_first <= 1'b0;
        lookup_remaining <= remaining_next;
      end
      if (advance) begin
        address_valid <= issue;
        address_last <= round_last;
        address_set <= lookup_set;
        address_enable <= round_enable;
        address_row <= round_row;
        address_position <= lookup_position;
      end
      read_valid <= defer;
      if (defer) begin
        read_last <= address_last;
        read_set <= address_set;
        read_enable <= address_enable;
        read_row <= address_row;
      end
      read_match <= !advance && !write_on_pins;
      write_on_pins <= write_now;
    end
  end

  // pixel data registers
  always_ff @(posedge clk) begin
    if (pixel_take) begin
      lookup_info <= pixel_info;
      lookup_column <= pixel_column;
      lookup_row <= pixel_row;
      lookup_position <= pixel_position;
    end
    if (advance) begin
      address_info <= lookup_info;
      address_column <= lookup_column;
      address_tile_row <= lookup_row;
    end
    if (defer) begin
      read_column <= address_column;
      read_tile_row <= address_tile_row;
    end
  end

endmodule
