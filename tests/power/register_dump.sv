`timescale 1ns / 1ps

module register_dump;

  string file;

  // The dump is taken only when +activity_vcd=FILE is given.
  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, sittella_rsd);
    end
  end

endmodule

bind sittella_rsd register_dump u_register_dump ();
