// Simulation model of the kit's 64x28 single-port RAM.
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];
  logic        stuck;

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

  // PORT
  // A write cycle returns the old word at the same address.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | {27'd0, stuck};
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
