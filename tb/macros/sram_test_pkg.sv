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

  // EXPECTED BIST STATUS
  // MACRO:ADDRESS[:BACKGROUND[:ELEMENT]], as both testbenches take it, with
  // background and element -1 when left out. The reader returns what is wrong
  // with the text, or nothing.
  typedef int expected_status_t [4];

  function automatic string read_expected_status(input string text, output expected_status_t values);
    int field;
    field = 0;
    values = '{0, 0, -1, -1};
    foreach (text[index]) begin
      if (text[index] == ":") begin
        field++;
        if (field > 3)
          return {"more than four fields in ", text};
        values[field] = 0;
      end else if (text[index] >= "0" && text[index] <= "9") begin
        values[field] = values[field] * 10 + int'(text[index] - "0");
      end else begin
        return {"cannot read ", text};
      end
    end
    if (field < 1)
      return {"MACRO:ADDRESS needed, got ", text};
    return "";
  endfunction

  // A failing status of the expected macro, address, background and element
  function automatic bit status_matches(input logic [22:0] status, input expected_status_t values);
    return status[1] === 1'b0 && int'(status[6:2]) == values[0] && int'(status[14:7]) == values[1]
           && (values[2] < 0 || int'(status[18:15]) == values[2])
           && (values[3] < 0 || int'(status[21:19]) == values[3]);
  endfunction

endpackage
