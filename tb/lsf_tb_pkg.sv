`timescale 1ns/1ps

package lsf_tb_pkg;

  // macro fault hook
  // Each macro model adds its own instance path to macro_paths at time 0, so the
  // bench can pick one by index without knowing the design's instance names.
  string macro_paths[$];
  int macro_widths[$];
  string fault_instance = "";
  bit fault_every = 1'b0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  function automatic int register_macro(string path, int width);
    macro_paths.push_back(path);
    macro_widths.push_back(width);
    return macro_paths.size() - 1;
  endfunction

endpackage
