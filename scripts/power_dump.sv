`timescale 1ns/1ps
// The testbench with the chip's activity dumped over one window, for power
module power_dump;

  sundial_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name = "activity.vcd";

  // The run stops at the window's end, since only the window's activity is wanted.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("FAIL power window: no +dump_from_ns and +dump_to_ns");
      $fatal(1, "power window");
    end
    void'($value$plusargs("dump_file=%s", file_name));
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("PASS power window: activity from %0.0f to %0.0f ns in %s", from_ns, to_ns, file_name);
    $finish;
  end

endmodule
