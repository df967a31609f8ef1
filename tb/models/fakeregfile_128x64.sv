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

  // READ PORT
  // Read during a write to the same address returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | {63'd0, stuck};
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
