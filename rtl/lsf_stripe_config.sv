module lsf_stripe_config
  import lsf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        stripe,
  input  logic              lv_valid,
  input  logic [63:0]       lv_data,
  input  logic              apply,
  input  logic [4:0]        window_column,
  input  logic signed [6:0] window_row,
  output logic [11:0]       tile_column,
  output logic [19:0]       weight,
  output logic [7:0]        tile_row,
  output logic [3:0]        shift,
  output logic [FIELD_BITS-1:0] ceiling,
  output logic              column_error,
  output logic              row_error
);

  localparam int COLUMNS = STRIPE_TABLE_COLUMNS;
  localparam int ROWS = PANEL_ZONE_ROWS;

  // table packet fields
  logic       table_packet;
  logic [1:0] table_select;
  logic [5:0] index;

  assign table_packet = lv_valid && (lv_data[63:60] == OP_TABLE);
  assign table_select = lv_data[59:58];
  assign index = lv_data[57:52];

  // shadow and active copies
  logic [2:0] shadow_column [COLUMNS];
  logic [4:0] shadow_weight [COLUMNS];
  logic [1:0] shadow_row [ROWS];
  logic [3:0] shadow_shift;
  logic [2:0] active_column [COLUMNS];
  logic [4:0] active_weight [COLUMNS];
  logic [1:0] active_row [ROWS];
  logic [3:0] active_shift;
  logic [FIELD_BITS-1:0] shadow_ceiling;
  logic [FIELD_BITS-1:0] active_ceiling;

  // The shadow copies clock only for a table packet and the active copies only at a swap, both also
  // in reset so that the registers take their reset.
  logic shadow_clk;
  logic active_clk;

  lsf_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(table_packet || !rst_n),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  lsf_clock_gate u_active_gate (
    .clk(clk),
    .enable(apply || !rst_n),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  // entry n holds zone column 16S-2+n, clamped into the panel
  for (genvar n = 0; n < COLUMNS; n++) begin : g_column
    logic signed [7:0] zone;
    logic [5:0]        clamped;

    assign zone = 8'sd16 * $signed({6'b0, stripe}) - 8'sd2 + 8'(n);
    assign clamped = (zone < 0) ? 6'd0 : ((zone > 8'sd63) ? 6'd63 : zone[5:0]);

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_column[n] <= '0;
        shadow_weight[n] <= '0;
      end else if (table_packet && (table_select == TABLE_COLUMN) && (index == clamped)) begin
        shadow_column[n] <= lv_data[2:0];
        shadow_weight[n] <= lv_data[12:8];
      end
    end

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_column[n] <= '0;
        active_weight[n] <= '0;
      end else if (apply) begin
        active_column[n] <= shadow_column[n];
        active_weight[n] <= shadow_weight[n];
      end
    end
  end

  for (genvar y = 0; y < ROWS; y++) begin : g_row
    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_row[y] <= '0;
      end else if (table_packet && (table_select == TABLE_ROW) && (index == 6'(y))) begin
        shadow_row[y] <= lv_data[1:0];
      end
    end

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_row[y] <= '0;
      end else if (apply) begin
        active_row[y] <= shadow_row[y];
      end
    end
  end

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_shift <= '0;
    end else if (table_packet && (table_select == TABLE_SHIFT)) begin
      shadow_shift <= lv_data[3:0];
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_shift <= '0;
    end else if (apply) begin
      active_shift <= shadow_shift;
    end
  end

  // field ceiling of this stripe's stream
  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_ceiling <= '1;
    end else if (table_packet && (table_select == TABLE_CEILING) && (index == 6'(stripe))) begin
      shadow_ceiling <= lv_data[FIELD_BITS-1:0];
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_ceiling <= '1;
    end else if (apply) begin
      active_ceiling <= shadow_ceiling;
    end
  end

  // lookup for the window
  for (genvar k = 0; k < 4; k++) begin : g_lookup
    logic [4:0]        column_index;
    logic [2:0]        column_entry;
    logic [4:0]        weight_entry;
    logic signed [7:0] row_signed;
    logic [5:0]        row_index;

    assign column_index = window_column + 5'(k);
    assign column_entry = active_column[column_index];
    assign weight_entry = active_weight[column_index];
    assign tile_column[3*k +: 3] = (column_entry > 3'd4) ? 3'd4 : column_entry;
    assign weight[5*k +: 5] = (weight_entry > 5'd16) ? 5'd16 : weight_entry;

    assign row_signed = 8'(window_row) + 8'(k);
    assign row_index = (row_signed < 0) ? 6'd0 : ((row_signed > 8'sd35) ? 6'd35 : row_signed[5:0]);
    assign tile_row[2*k +: 2] = active_row[row_index];
  end

  assign shift = active_shift;
  assign ceiling = active_ceiling;

  // table rules on the active copy
  logic column_bad;
  logic row_bad;

  always_comb begin
    column_bad = 1'b0;
    for (int n = 0; n < COLUMNS; n++) begin
      if ((active_column[n] > 3'd4) || (active_weight[n] > 5'd16)) begin
        column_bad = 1'b1;
      end
    end
    for (int n = 1; n < COLUMNS; n++) begin
      if (({1'b0, active_column[n]} > {1'b0, active_column[n-1]} + 4'd1) || ({1'b0, active_column[n-1]} > {1'b0, active_column[n]} + 4'd1)) begin
        column_bad = 1'b1;
      end
      for (int d = 1; d < 4; d++) begin
        if ((n + d < COLUMNS) && (active_column[n] != active_column[n-1]) && (active_column[n+d] != active_column[n+d-1])) begin
          column_bad = 1'b1;
        end
      end
    end
  end

  always_comb begin
    row_bad = 1'b0;
    for (int y = 1; y < ROWS; y++) begin
      if (({1'b0, active_row[y]} > {1'b0, active_row[y-1]} + 3'd1) || ({1'b0, active_row[y-1]} > {1'b0, active_row[y]} + 3'd1)) begin
        row_bad = 1'b1;
      end
      for (int d = 1; d < 4; d++) begin
        if ((y + d < ROWS) && (active_row[y] != active_row[y-1]) && (active_row[y+d] != active_row[y+d-1])) begin
          row_bad = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_error <= 1'b0;
      row_error <= 1'b0;
    end else begin
      column_error <= column_bad;
      row_error <= row_bad;
    end
  end

  logic unused;
  assign unused = ^lv_data[51:14];

endmodule
