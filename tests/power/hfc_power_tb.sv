// Activity window around the top-level testbench

`timescale 1ns/1ps

module hfc_power_tb;

  hfc_tb bench ();

  string window = "busy";
  string saif = "activity.saif";
  longint delay_ns = 500;
  longint length_ns = 5000;
  longint start_ns;

  // Watch that the traffic state holds over the whole window
  function automatic bit in_window();
    return (window == "busy") ? (bench.traffic_on == 4'hF) : (bench.traffic_on == 4'h0);
  endfunction

  task automatic stop(input string reason);
    $display("POWER WINDOW FAIL %s", reason);
    $finish;
  endtask

  // Dump the design's activity over the window, then end the run
  // The busy window opens after traffic starts, the quiet one after the first traffic ends.
  // Both open late enough for the pipelines and clock gates to settle.
  initial begin
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_saif=%s", saif));
    void'($value$plusargs("power_delay_ns=%d", delay_ns));
    void'($value$plusargs("power_length_ns=%d", length_ns));
    if (window != "busy" && window != "quiet")
      stop($sformatf("unknown window %s", window));
    wait (bench.traffic_on == 4'hF);
    if (window == "quiet")
      wait (bench.traffic_on == 4'h0);
    #(delay_ns * 1.0);
    if (!in_window())
      stop("the traffic changed before the window opened");
    start_ns = longint'($time);
    $display("POWER WINDOW OPEN %0d", start_ns);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    repeat (length_ns) begin
      #1.0;
      if (!in_window())
        stop($sformatf("the traffic changed %0d ns into the window", longint'($time) - start_ns));
    end
    $display("POWER WINDOW CLOSE %0d", longint'($time));
    $display("POWER WINDOW PASS %0d ns", longint'($time) - start_ns);
    $finish;
  end

endmodule
