// Second top beside the group testbench that dumps the wires of power_probe_nets.svh.
`timescale 1ns / 1ps
module power_probe;

`include "power_probe_nets.svh"

  // The dump holds this scope alone, so the copies in probe_copy stay out.
  initial begin : dump
    string path;
    if (!$value$plusargs("power_vcd=%s", path)) begin
      path = "power_probe.vcd";
    end
    $dumpfile(path);
    $dumpvars(1, power_probe);
  end

endmodule
