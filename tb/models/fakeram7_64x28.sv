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

  function automatic logic path_matches(input string path, input string pattern);
    string haystack;
    string needle;
    haystack = letters_and_digits(path);
    needle = letters_and_digits(pattern);
    if (needle.len() == 0 || needle.len() > haystack.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + needle.len() <= haystack.len(); i++) begin
      if (haystack.substr(i, i + needle.len() - 1) == needle) begin
        return 1'b1;
      end
    end
    return 1'b0;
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
