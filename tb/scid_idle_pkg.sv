// Idle checks of the macro and clock-gate models

package scid_idle_pkg;

  // Core cycles from the last traffic to the idle window
  localparam longint IDLE_CYCLES = 2;

  // Written by the testbench before each core clock edge
  bit     window = 1'b0;
  bit     func_mode = 1'b0;
  longint quiet_cycles = 0;

  // Written by the models
  int unsigned macros = 0;
  int unsigned gates = 0;
  int unsigned faults = 0;
  longint      drain_cycles = 0;

  // Count a fault, and print the first of each instance
  function automatic void fault(input string scope, input string what, input bit first);
    faults++;
    if (first) begin
      $display("BENCH FAIL idle check: %s %s", scope, what);
    end
  endfunction

  // Keep the latest activity after the traffic ended
  function automatic void activity();
    if (quiet_cycles > drain_cycles && quiet_cycles < IDLE_CYCLES) begin
      drain_cycles = quiet_cycles;
    end
  endfunction

endpackage
