`timescale 1ns/1ps

module power_dump;

  real from_ns;
  string dump_path;

  // every level down to the cells' ports, so that the power analysis finds each pin by name
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns))
      $fatal(1, "no +dump_from_ns");
    if (!$value$plusargs("dump_file=%s", dump_path))
      $fatal(1, "no +dump_file");
    #(from_ns);
    $dumpfile(dump_path);
    $dumpvars(0, llc_slice_tb.dut);
  end

endmodule
