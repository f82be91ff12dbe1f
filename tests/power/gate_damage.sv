`timescale 1ns/1ps

// one gate held open from the start, the damaged case of the gate activity check
module gate_damage;

  initial begin
    force `GATE_FORCED.enable = 1'b1;
  end

endmodule

bind larch_lsf_tb gate_damage gate_damage ();
