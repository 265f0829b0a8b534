// Traces the design under test of the bench into the file given by +activity_file.
module workload_dump;

  string file_name = "activity.saif";

  initial begin
    void'($value$plusargs("activity_file=%s", file_name));
    $dumpfile(file_name);
    $dumpvars(0, lde_tb.dut);
  end

endmodule

bind lde_tb workload_dump u_workload_dump ();
