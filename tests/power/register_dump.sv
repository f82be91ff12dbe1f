// Bound into the bench from outside, so that the locked bench stays as it is.
// The simulator dumps the whole design whatever scope $dumpvars names.
module register_dump;

  string path;

  initial begin
    if ($value$plusargs("register_dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, larch_lsf_tb.dut);
    end
  end

endmodule

bind larch_lsf_tb register_dump register_dump ();
