module macro_access_monitor #(
  parameter int BITS  = 128,
  parameter int WORDS = 256
) (
  input logic            clk,
  input logic            ce_in,
  input logic            we_in,
  input logic [BITS-1:0] contents [WORDS]
);

  string           macro_name;
  logic [BITS-1:0] saved [WORDS];
  bit              test_mode_seen = 1'b0;

  function automatic string parent_scope(input string scope);
    for (int index = scope.len() - 1; index > 0; index--)
      if (scope[index] == ".")
        return scope.substr(0, index - 1);
    return scope;
  endfunction

  // The name is taken outside any block scope, so that %m gives this instance.
  initial
    macro_name = parent_scope($sformatf("%m"));

  // NO ACCESS IN TEST MODE
  always @(posedge clk)
    if (stavanger_dict_tb.test_mode === 1'b1 && (ce_in !== 1'b0 || we_in !== 1'b0))
      stavanger_dict_tb.fail($sformatf("%s: ce_in %b we_in %b with test_mode high in cycle %0d",
                                       macro_name, ce_in, we_in, stavanger_dict_tb.cycle));

  // CONTENTS ACROSS TEST MODE
  always @(posedge clk) begin
    if (stavanger_dict_tb.test_mode === 1'b1 && !test_mode_seen)
      saved = contents;
    if (stavanger_dict_tb.test_mode !== 1'b1 && test_mode_seen)
      for (int word = 0; word < WORDS; word++)
        if (contents[word] !== saved[word])
          stavanger_dict_tb.fail($sformatf("%s: word %0d changed while test_mode was high, seen in cycle %0d",
                                           macro_name, word, stavanger_dict_tb.cycle));
    test_mode_seen = stavanger_dict_tb.test_mode === 1'b1;
  end

endmodule

bind fakeram7_256x256 macro_access_monitor #(.BITS(256)) test_mode_monitor (
  .clk      (clk),
  .ce_in    (ce_in),
  .we_in    (we_in),
  .contents (mem)
);

bind fakeram_256x128 macro_access_monitor #(.BITS(128)) test_mode_monitor (
  .clk      (clk),
  .ce_in    (ce_in),
  .we_in    (we_in),
  .contents (mem)
);

bind fakeram_256x64 macro_access_monitor #(.BITS(64)) test_mode_monitor (
  .clk      (clk),
  .ce_in    (ce_in),
  .we_in    (we_in),
  .contents (mem)
);
