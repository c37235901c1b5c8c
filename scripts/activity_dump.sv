// VCD dump of the bench for the register activity table, bound into vmb_tb so that the locked bench stays as it is.
module vmb_activity_dump;

  string file;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0);
    end
  end

endmodule

bind vmb_tb vmb_activity_dump u_activity_dump ();
