// Dumps the nets of the top and of each slice from the start of the busy window onward.
`timescale 1ns/1ps
module dump_window;
  real from_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_file=%s", file_name))
      $fatal(1, "dump_window needs +dump_from_ns and +dump_file");
    #(from_ns);
    $dumpfile(file_name);
    // Depth 1 keeps the cell models' inner wires out of the dump; the nets reach every pin.
    $dumpvars(1, nolina_rde_tb.dut);
    $dumpvars(1, nolina_rde_tb.dut.u_slice0);
    $dumpvars(1, nolina_rde_tb.dut.u_slice1);
    $dumpvars(1, nolina_rde_tb.dut.u_slice2);
    $dumpvars(1, nolina_rde_tb.dut.u_slice3);
  end
endmodule
