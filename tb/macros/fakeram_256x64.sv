// Behavioural model of the kit's 256 x 64 memory, with fault injection for BIST tests.
module fakeram_256x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  typedef enum {
    FAULT_NONE,
    FAULT_SA0,
    FAULT_SA1,
    FAULT_TFR,
    FAULT_TFF,
    FAULT_CFIN,
    FAULT_CFID,
    FAULT_ADF
  } fault_kind_t;

  logic [BITS-1:0] mem [WORD_DEPTH];

  fault_kind_t fault_kind = FAULT_NONE;
  int          fault_addr;
  int          fault_bit;
  int          fault_addr2;
  int          fault_bit2;
  logic        fault_rise = 1'b1;    // aggressor transition that couples
  logic        fault_value;          // value that an idempotent coupling forces
  logic        fault_start_low;      // the faulty bit starts at 0
  string       fault_setting;
  int          fault_changes_seen = 0;
  string       instance_name;

  // FAULT SETTING
  // The setting comes from +sram_fault at time 0 and from sram_test_pkg during
  // the run. Each new setting first clears the fault that was planted before.
  // +sram_fault=<path>:<kind>:<addr>:<bit>[:<addr2>:<bit2>[:<transition>[:<value>]]],
  // where <path> is matched against the end of this instance's name without
  // escapes or spaces. A flattened netlist may prefix the hierarchical name
  // (u_u_probe...), so an underscore before the path counts as a boundary too.
  // For the coupling kinds the aggressor is <addr>:<bit> and the victim
  // <addr2>:<bit2>, in the same word when the addresses are equal. <transition>
  // is rise or fall (cfin takes rise when it is left out) and <value> is the
  // value that cfid forces.
  function automatic int parse_number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      return text.substr(2, text.len() - 1).atohex();
    end
    return text.atoi();
  endfunction

  function automatic string plain_name(string name);
    string result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit ends_with_path(string name, string path);
    int start = name.len() - path.len();
    if (path.len() == 0 || start < 0) begin
      return 1'b0;
    end
    if (name.substr(start, name.len() - 1) != path) begin
      return 1'b0;
    end
    return start == 0 || name[start - 1] == "." || name[start - 1] == "_";
  endfunction

  function automatic void configure_fault(string setting, string scope);
    string fields [$];
    string field = "";

    fault_kind      = FAULT_NONE;
    fault_addr      = 0;
    fault_bit       = 0;
    fault_addr2     = 0;
    fault_bit2      = 0;
    fault_rise      = 1'b1;
    fault_value     = 1'b0;
    fault_start_low = 1'b0;

    for (int i = 0; i < setting.len(); i++) begin
      if (setting[i] == ":") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, setting.substr(i, i)};
      end
    end
    fields.push_back(field);

    if (fields.size() < 4 || !ends_with_path(plain_name(scope), plain_name(fields[0]))) begin
      return;
    end

    case (fields[1])
      "sa0":   fault_kind = FAULT_SA0;
      "sa1":   fault_kind = FAULT_SA1;
      "tfr":   fault_kind = FAULT_TFR;
      "tff":   fault_kind = FAULT_TFF;
      "cfin":  fault_kind = FAULT_CFIN;
      "cfid":  fault_kind = FAULT_CFID;
      "adf":   fault_kind = FAULT_ADF;
      default: $error("%s: unknown fault kind '%s'", scope, fields[1]);
    endcase
    fault_addr  = parse_number(fields[2]);
    fault_bit   = parse_number(fields[3]);
    fault_addr2 = fields.size() >= 6 ? parse_number(fields[4]) : 0;
    fault_bit2  = fields.size() >= 6 ? parse_number(fields[5]) : 0;

    if ((fault_kind == FAULT_CFIN || fault_kind == FAULT_CFID || fault_kind == FAULT_ADF) && fields.size() < 6) begin
      $error("%s: fault '%s' needs a second address and bit", scope, fields[1]);
      fault_kind = FAULT_NONE;
    end
    if ((fault_kind == FAULT_CFIN && fields.size() >= 7) || fault_kind == FAULT_CFID) begin
      case (fields.size() >= 7 ? fields[6] : "")
        "rise":  fault_rise = 1'b1;
        "fall":  fault_rise = 1'b0;
        default: begin
          $error("%s: fault '%s' needs the transition rise or fall", scope, fields[1]);
          fault_kind = FAULT_NONE;
        end
      endcase
    end
    if (fault_kind == FAULT_CFID) begin
      case (fields.size() >= 8 ? fields[7] : "")
        "0":     fault_value = 1'b0;
        "1":     fault_value = 1'b1;
        default: begin
          $error("%s: fault '%s' needs the forced value 0 or 1", scope, fields[1]);
          fault_kind = FAULT_NONE;
        end
      endcase
    end
    if ((fault_kind == FAULT_CFIN || fault_kind == FAULT_CFID) && fault_addr == fault_addr2 && fault_bit == fault_bit2) begin
      $error("%s: fault '%s' couples a bit to itself", scope, setting);
      fault_kind = FAULT_NONE;
    end
    if (fault_addr >= WORD_DEPTH || fault_addr2 >= WORD_DEPTH || fault_bit >= BITS || fault_bit2 >= BITS) begin
      $error("%s: fault '%s' lies outside the array", scope, setting);
      fault_kind = FAULT_NONE;
    end
    // A cell that cannot fall, or an aggressor that couples on its fall, starts
    // at 0, so the first miscompare does not depend on the simulator's initial
    // contents.
    fault_start_low = fault_kind == FAULT_TFF || ((fault_kind == FAULT_CFIN || fault_kind == FAULT_CFID) && !fault_rise);
    if (fault_kind == FAULT_CFIN || fault_kind == FAULT_CFID) begin
      $display("%s: injected %s, aggressor address %0d bit %0d (%s), victim address %0d bit %0d%s",
               scope, fields[1], fault_addr, fault_bit, fault_rise ? "rise" : "fall", fault_addr2, fault_bit2,
               fault_kind == FAULT_CFID ? $sformatf(" forced to %0d", fault_value) : "");
    end else if (fault_kind != FAULT_NONE) begin
      $display("%s: injected %s at address %0d bit %0d (second %0d bit %0d)",
               scope, fields[1], fault_addr, fault_bit, fault_addr2, fault_bit2);
    end
  endfunction

  // The name is taken here, outside any block scope, so that %m gives the instance.
  initial begin
    instance_name = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_setting)) begin
      configure_fault(fault_setting, instance_name);
      if (fault_start_low) begin
        mem[fault_addr][fault_bit] = 1'b0;
      end
    end
  end

  // READ
  function automatic logic [BITS-1:0] read_word(logic [ADDR_WIDTH-1:0] address);
    logic [BITS-1:0] word = mem[address];
    if (address == ADDR_WIDTH'(fault_addr)) begin
      case (fault_kind)
        FAULT_SA0: word[fault_bit] = 1'b0;
        FAULT_SA1: word[fault_bit] = 1'b1;
        FAULT_ADF: word = word & mem[fault_addr2];
        default:   ;
      endcase
    end
    return word;
  endfunction

  // ACCESS
  // Read data is the word before the write, and rd_out holds while ce_in is low.
  // A coupling acts on the write that makes the aggressor bit take its
  // transition. When the victim lies in the same word, it first takes the
  // written value and the coupling then inverts or forces it.
  always @(posedge clk) begin
    logic [BITS-1:0] old_word;
    logic [BITS-1:0] new_word;
    logic            coupled;

    if (sram_test_pkg::fault_changes != fault_changes_seen) begin
      fault_changes_seen = sram_test_pkg::fault_changes;
      configure_fault(sram_test_pkg::fault_setting, instance_name);
      if (fault_start_low) begin
        mem[fault_addr][fault_bit] <= 1'b0;
      end
    end

    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int i = 0; i < WORD_DEPTH; i++) begin
          mem[i] <= 'x;
        end
      end
    end else if (ce_in) begin
      rd_out <= read_word(addr_in);
      if (we_in) begin
        old_word = mem[addr_in];
        new_word = wd_in;
        if (addr_in == ADDR_WIDTH'(fault_addr)) begin
          case (fault_kind)
            FAULT_SA0: new_word[fault_bit] = 1'b0;
            FAULT_SA1: new_word[fault_bit] = 1'b1;
            FAULT_TFR: begin
              if (old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
                new_word[fault_bit] = 1'b0;
              end
            end
            FAULT_TFF: begin
              if (old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0) begin
                new_word[fault_bit] = 1'b1;
              end
            end
            FAULT_CFIN,
            FAULT_CFID: begin
              coupled = old_word[fault_bit] === ~fault_rise && new_word[fault_bit] === fault_rise;
              if (coupled && fault_addr2 == fault_addr) begin
                new_word[fault_bit2] = (fault_kind == FAULT_CFIN) ? ~new_word[fault_bit2] : fault_value;
              end else if (coupled) begin
                mem[fault_addr2][fault_bit2] <= (fault_kind == FAULT_CFIN) ? ~mem[fault_addr2][fault_bit2] : fault_value;
              end
            end
            FAULT_ADF: mem[fault_addr2] <= new_word;
            default:   ;
          endcase
        end
        mem[addr_in] <= new_word;
      end
    end
  end

  // TEST MODE WATCH
  always @(posedge clk) begin
    if (sram_test_pkg::test_mode_watch && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      $error("%s: ce_in %b we_in %b at %0.3f ns while test_mode is high", instance_name, ce_in, we_in, $realtime);
    end
  end

endmodule
