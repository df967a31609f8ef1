// Simulation model of the kit's 128x64 two-port register file.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        stuck;                 // bit 0 of every word reads 1
  logic        word_fault;            // one bit of one word reads fault_value
  logic [6:0]  fault_address;
  int          fault_bit;
  logic        fault_value;
  logic        coupling_fault;        // a rising aggressor bit sets the victim bit
  logic [6:0]  aggressor_address;
  logic [6:0]  victim_address;
  int          coupling_bit;
  int          aggressor_writes;

  // STUCK BIT INJECTION
  function automatic string letters_and_digits(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text[i];
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") || (character >= "0" && character <= "9")) begin
        result = $sformatf("%s%c", result, character);
      end
    end
    return result;
  endfunction

  // Each dot-separated part of the pattern must appear, in order, in the path. Netlist flows rename
  // flattened instances, for example with a prefix, so the parts are matched as substrings.
  function automatic logic path_matches(input string path, input string pattern);
    string haystack;
    string part;
    int from;
    int found;
    haystack = letters_and_digits(path);
    from = 0;
    part = "";
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ".") begin
        part = letters_and_digits(part);
        if (part.len() > 0) begin
          found = -1;
          for (int j = from; j + part.len() <= haystack.len() && found < 0; j++) begin
            if (haystack.substr(j, j + part.len() - 1) == part) begin
              found = j;
            end
          end
          if (found < 0) begin
            return 1'b0;
          end
          from = found + part.len();
        end
        part = "";
      end else begin
        part = $sformatf("%s%c", part, pattern[i]);
      end
    end
    return from > 0;
  endfunction

  initial begin
    string pattern;
    stuck = 1'b0;
    if ($value$plusargs("mbist_stuck=%s", pattern)) begin
      stuck = path_matches($sformatf("%m"), pattern);
    end
  end

  // WORD FAULT
  // A matching memory without a complete address, bit and value, or with one it does not hold, gets
  // no fault and says so.
  initial begin
    string pattern;
    int address;
    int value;
    word_fault = 1'b0;
    fault_address = '0;
    fault_bit = 0;
    fault_value = 1'b0;
    if ($value$plusargs("word_fault=%s", pattern) && path_matches($sformatf("%m"), pattern)) begin
      address = -1;
      fault_bit = -1;
      value = -1;
      void'($value$plusargs("word_fault_address=%d", address));
      void'($value$plusargs("word_fault_bit=%d", fault_bit));
      void'($value$plusargs("word_fault_value=%d", value));
      word_fault = address >= 0 && address < 128 && fault_bit >= 0 && fault_bit < 64 && (value == 0 || value == 1);
      fault_address = 7'(address);
      fault_value = value[0];
      if (word_fault) $display("%m: word %0d bit %0d stuck at %0d", address, fault_bit, value);
      else $display("%m: word fault address %0d bit %0d value %0d not held, no fault set", address, fault_bit, value);
      if (!word_fault) fault_bit = 0;
    end
  end

  // COUPLING FAULT
  // Bit B of the victim word is set whenever bit B of the aggressor word is written from 0 to 1. The
  // fault lasts for the aggressor's first five writes, which are those of one March C- pass, so a run
  // that starts MBIST ahead of any other write sees a sound memory afterwards.
  initial begin
    string pattern;
    int aggressor;
    int victim;
    coupling_fault = 1'b0;
    aggressor_address = '0;
    victim_address = '0;
    coupling_bit = 0;
    aggressor_writes = 0;
    if ($value$plusargs("coupling_fault=%s", pattern) && path_matches($sformatf("%m"), pattern)) begin
      aggressor = -1;
      victim = -1;
      coupling_bit = -1;
      void'($value$plusargs("coupling_fault_aggressor=%d", aggressor));
      void'($value$plusargs("coupling_fault_victim=%d", victim));
      void'($value$plusargs("coupling_fault_bit=%d", coupling_bit));
      coupling_fault = aggressor >= 0 && aggressor < 128 && victim >= 0 && victim < 128 && aggressor != victim
                       && coupling_bit >= 0 && coupling_bit < 64;
      aggressor_address = 7'(aggressor);
      victim_address = 7'(victim);
      if (coupling_fault) $display("%m: bit %0d of word %0d rising sets it in word %0d", coupling_bit, aggressor, victim);
      else $display("%m: coupling fault aggressor %0d victim %0d bit %0d not held, no fault set", aggressor, victim, coupling_bit);
      if (!coupling_fault) coupling_bit = 0;
    end
  end

  // READ PORT
  // Read during a write to the same address returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | {63'd0, stuck};
      if (word_fault && raddr_in == fault_address) begin
        rdata_out[fault_bit] <= fault_value;
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (coupling_fault && aggressor_writes < 5 && waddr_in == aggressor_address) begin
        if (!memory[waddr_in][coupling_bit] && wmask_in[coupling_bit] && wdata_in[coupling_bit])
          memory[victim_address][coupling_bit] <= 1'b1;
        aggressor_writes <= aggressor_writes + 1;
      end
    end
  end

endmodule
