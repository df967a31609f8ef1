// Counts of memory accesses, and of accesses whose result no later stage uses, for the workload's power.

// WINDOW
module power_window (
  input  logic clk,
  output logic in_window
);
  real from_ns, to_ns;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = 1.0e12;
  end

  always @(posedge clk) in_window = $realtime > from_ns && $realtime <= to_ns;
endmodule

// REGISTER FILE PORTS
module power_regfile_probe (input logic clk);
  longint whole [6], window [6];
  logic in_window;
  string names [6] = '{"edges", "reads", "writes", "both", "idle", "same_writes"};

  power_window u_window (.clk(clk), .in_window(in_window));

  initial foreach (whole[i]) begin whole[i] = 0; window[i] = 0; end

  // The window flag is set in the same time step, so the counts wait for it.
  always @(posedge clk) begin
    logic [5:0] hits;
    #0;
    hits[0] = 1'b1;
    hits[1] = irl_sram_2p_128x64.macro_read_enable === 1'b1;
    hits[2] = irl_sram_2p_128x64.macro_write_enable === 1'b1;
    hits[3] = hits[1] && hits[2];
    hits[4] = !hits[1] && !hits[2];
    hits[5] = hits[2] && irl_sram_2p_128x64.u_macro.memory[irl_sram_2p_128x64.macro_write_address] === irl_sram_2p_128x64.macro_write_data;
    foreach (whole[i]) begin
      whole[i] += hits[i];
      if (in_window) window[i] += hits[i];
    end
  end

  final foreach (whole[i]) $display("POWER_SRAM %m %s %0d %0d", names[i], whole[i], window[i]);
endmodule

// SINGLE-PORT RAM
module power_ram_probe (input logic clk);
  longint whole [5], window [5];
  logic in_window;
  string names [5] = '{"edges", "reads", "writes", "idle", "same_writes"};

  power_window u_window (.clk(clk), .in_window(in_window));

  initial foreach (whole[i]) begin whole[i] = 0; window[i] = 0; end

  always @(posedge clk) begin
    logic [4:0] hits;
    #0;
    hits[0] = 1'b1;
    hits[1] = irl_sram_1p_64x28.macro_enable === 1'b1 && irl_sram_1p_64x28.macro_write !== 1'b1;
    hits[2] = irl_sram_1p_64x28.macro_enable === 1'b1 && irl_sram_1p_64x28.macro_write === 1'b1;
    hits[3] = irl_sram_1p_64x28.macro_enable !== 1'b1;
    hits[4] = hits[2] && irl_sram_1p_64x28.u_macro.memory[irl_sram_1p_64x28.macro_address] === irl_sram_1p_64x28.macro_write_data;
    foreach (whole[i]) begin
      whole[i] += hits[i];
      if (in_window) window[i] += hits[i];
    end
  end

  final foreach (whole[i]) $display("POWER_SRAM %m %s %0d %0d", names[i], whole[i], window[i]);
endmodule

// SKETCH ROW READS
// The update stage takes the word from a bypass entry, or zero when the stored age is 3, and then the
// memory's read data goes unused.
module power_sketch_probe (input logic clk);
  longint whole [3], window [3];
  logic in_window;
  string names [3] = '{"lookups", "read_bypassed", "read_stale"};

  power_window u_window (.clk(clk), .in_window(in_window));

  initial foreach (whole[i]) begin whole[i] = 0; window[i] = 0; end

  always @(posedge clk) begin
    logic [2:0] hits;
    #0;
    hits[0] = irl_sketch_row.update_valid_q === 1'b1;
    hits[1] = hits[0] && (irl_sketch_row.from_write_q || irl_sketch_row.from_first_q || irl_sketch_row.from_second_q);
    hits[2] = hits[0] && !hits[1] && irl_sketch_row.update_age_q == 2'd3;
    foreach (whole[i]) begin
      whole[i] += hits[i];
      if (in_window) window[i] += hits[i];
    end
  end

  final foreach (whole[i]) $display("POWER_SRAM %m %s %0d %0d", names[i], whole[i], window[i]);
endmodule

// BUCKET TABLE READS AND WRITES
// A bucket word goes unused when one of the five in-flight entries matches its row, when the row's age is
// 3, or when the descriptor is dropped (stolen read or unwritten profile). A profile word goes unused
// when the buffer forwards it or the profile is unwritten. Accesses of a descriptor that an earlier check
// has failed only refill the row, which the next access would do as well.
module power_bucket_probe (input logic clk);
  longint whole [9], window [9];
  logic in_window;
  logic fetch_valid;
  string names [9] = '{"lookups", "bucket_bypassed", "bucket_stale", "bucket_dropped", "profile_forwarded",
                       "profile_unwritten", "stolen", "failed_earlier", "loops"};

  power_window u_window (.clk(clk), .in_window(in_window));

  initial begin
    foreach (whole[i]) begin whole[i] = 0; window[i] = 0; end
    fetch_valid = 1'b0;
  end

  always @(posedge clk) begin
    logic [8:0] hits;
    logic any_hit;
    #0;
    any_hit = irl_bucket_table.hit_write || irl_bucket_table.hit_first || irl_bucket_table.hit_second || (irl_bucket_table.refill_writes_q && irl_bucket_table.refill_row_q == irl_bucket_table.fetch_row_q)
      || (irl_bucket_table.compare_writes_q && irl_bucket_table.compare_row_q == irl_bucket_table.fetch_row_q);
    hits[0] = irl_bucket_table.read_valid_q === 1'b1;
    hits[1] = fetch_valid && irl_bucket_table.fetch_writes_q && any_hit;
    hits[2] = fetch_valid && irl_bucket_table.fetch_writes_q && !any_hit && !irl_bucket_table.fetch_live_q;
    hits[3] = fetch_valid && !irl_bucket_table.fetch_writes_q;
    hits[4] = hits[0] && !irl_bucket_table.steal && irl_bucket_table.read_forward_q;
    hits[5] = hits[0] && !irl_bucket_table.steal && !irl_bucket_table.read_forward_q && !irl_bucket_table.read_profile_valid_q;
    hits[6] = hits[0] && irl_bucket_table.steal;
    hits[7] = irl_bucket_table.refill_writes_q === 1'b1 && !irl_bucket_table.debit_allow;
    hits[8] = irl_bucket_table.refill_writes_q === 1'b1;
    foreach (whole[i]) begin
      whole[i] += hits[i];
      if (in_window) window[i] += hits[i];
    end
    fetch_valid <= irl_bucket_table.read_valid_q === 1'b1;
  end

  final foreach (whole[i]) $display("POWER_SRAM %m %s %0d %0d", names[i], whole[i], window[i]);
endmodule

bind irl_sram_2p_128x64 power_regfile_probe u_power_probe (.clk(clk));
bind irl_sram_1p_64x28 power_ram_probe u_power_probe (.clk(clk));
bind irl_sketch_row power_sketch_probe u_power_probe (.clk(clk));
bind irl_bucket_table power_bucket_probe u_power_probe (.clk(clk));
