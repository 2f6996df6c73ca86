package sram_test_pkg;

  // FAULT SETTING
  // Every SRAM model polls fault_changes at each clk edge and, when it has
  // moved, drops its fault and takes fault_setting as it takes +sram_fault.
  string fault_setting = "";
  int    fault_changes = 0;

  function automatic void plant_fault(input string setting);
    fault_setting = setting;
    fault_changes++;
  endfunction

  // TEST MODE WATCH
  // Set by the testbench while it holds test_mode high. Every SRAM model then
  // reports an enable at a clk edge as an error.
  bit test_mode_watch = 1'b0;

endpackage
