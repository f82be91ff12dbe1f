module lsf_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic tst_mode,
  output logic clk_out
);

  logic function_select;

  // kit cells so that synthesis keeps one gate on each clock leg
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(tst_mode),
    .Y(function_select)
  );

  AO22x2_ASAP7_75t_R u_clock_gate (
    .A1(clk),
    .A2(function_select),
    .B1(scan_clk),
    .B2(tst_mode),
    .Y(clk_out)
  );

endmodule
