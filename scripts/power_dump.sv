// ============================================================================
// power_dump.sv  Activity dump around the top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module power_dump;

  tbs_tb bench ();

  // ---------------------------------------------------------------- window
  // The bench writes no files, so the dump is opened here. Without
  // +dump_file the bench runs as it is.
  string dump_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("DUMP FAIL: +dump_from_ns and +dump_to_ns are needed with +dump_file");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("DUMP START %0.1f", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP END %0.1f", $realtime);
      $finish;
    end
  end

  // ---------------------------------------------------------------- first packet
  // A frame's first packet leaves within 450 cycles of its close, so no
  // search runs before that much ahead of the first packet. The isolation
  // check ends its accumulate window there.
  initial begin
    wait (bench.rst_n === 1'b0);
    wait (bench.rst_n === 1'b1);
    @(posedge bench.clk iff bench.dl_valid === 1'b1);
    $display("DUMP first_packet_ns %0.1f", $realtime);
  end

endmodule
