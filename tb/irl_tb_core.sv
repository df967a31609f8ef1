module irl_tb_core (
  input  logic         clk,
  output logic         rst_n,
  output logic [7:0]   desc_valid,
  output logic [511:0] desc_src,
  output logic [511:0] desc_dst,
  output logic [95:0]  desc_vrf,
  output logic [23:0]  desc_class,
  output logic [127:0] desc_icmp,
  input  logic [7:0]   verdict_valid,
  input  logic [7:0]   verdict_allow,
  input  logic [23:0]  verdict_reason
);

  timeunit 1ns;
  timeprecision 1ps;

  import irl_hash_pkg::*;
  import irl_model_pkg::*;
  import irl_tb_pkg::*;

  typedef struct {
    int count;
    descriptor_t group [PIPES];
  } taken_t;

  // EDGE COUNTING
  int fall_edges = 0;
  int edge_count = -1;
  bit checking = 0;
  bit zero_expected = 1;
  taken_t taken [$];
  int outstanding [PIPES][$];
  bit unavailable [PIPES];

  // last driven inputs, sampled at the next rising edge
  descriptor_t driven [PIPES];

  initial rst_n = 1'b1;
  always @(core_pins_changed) rst_n = core_reset_level;

  initial begin
    desc_valid = '0;
    desc_src = '0;
    desc_dst = '0;
    desc_vrf = '0;
    desc_class = '0;
    desc_icmp = '0;
    for (int p = 0; p < PIPES; p++) begin
      driven[p] = '0;
      measure_verdicts[p] = 0;
      unavailable[p] = 0;
      for (int k = 0; k < 8; k++) pipe_reason_seen[p][k] = 0;
    end
    for (int k = 0; k < 8; k++) reason_seen[k] = 0;
  end

  // DRIVING
  // Idle pipes carry random fields with desc_valid low, which must be ignored.
  function automatic void apply(descriptor_t group [PIPES]);
    descriptor_t d;
    for (int p = 0; p < PIPES; p++) begin
      d = group[p];
      if (!d.valid && noise_on_idle) begin
        d = random_descriptor();
        d.valid = 0;
      end
      driven[p] = d;
      desc_valid[p] = d.valid;
      desc_src[64*p +: 64] = d.src;
      desc_dst[64*p +: 64] = d.dst;
      desc_vrf[12*p +: 12] = d.vrf;
      desc_class[3*p +: 3] = d.class_id;
      desc_icmp[16*p +: 16] = d.icmp;
    end
  endfunction

  // SAMPLING
  always @(posedge clk) begin
    taken_t item;
    bit any;
    last_rise = $realtime;
    if (rst_n) begin
      rise_edges++;
      fall_edges = 0;
      if (rise_edges >= 6) edge_count = rise_edges - 6;
      else edge_count = -1;
      core_count = edge_count;
      zero_expected = edge_count < 0;
      any = 0;
      if (edge_count >= 0) begin
        item.count = edge_count;
        for (int p = 0; p < PIPES; p++) begin
          item.group[p] = driven[p];
          if (driven[p].valid) begin
            any = 1;
            outstanding[p].push_back(edge_count);
          end
        end
        if (any) taken.push_back(item);
      end
    end
    else begin
      rise_edges = 0;
      fall_edges++;
      core_count = -1;
      if (edge_count >= 0) edge_count++;
      if (fall_edges >= 4) begin
        zero_expected = 1;
        edge_count = -1;
        if (fall_edges == 4) begin
          taken.delete();
          for (int p = 0; p < PIPES; p++) outstanding[p].delete();
          model.reset();
        end
        checking = 1;
      end
    end
    core_fall = 1'b0;
    core_rise = 1'b1;
  end

  // CHECKING AND DRIVING
  always @(negedge clk) begin
    verdict_t seen [PIPES];
    verdict_t expected [PIPES];
    descriptor_t none [PIPES];
    taken_t item;
    int target;
    bit unknown;

    unknown = $isunknown({verdict_valid, verdict_allow, verdict_reason});
    for (int p = 0; p < PIPES; p++) begin
      seen[p].valid = verdict_valid[p];
      seen[p].allow = verdict_allow[p];
      seen[p].reason = verdict_reason[3*p +: 3];
      expected[p] = '0;
      none[p] = '0;
    end

    if (checking) begin
      if (!zero_expected) begin
        target = edge_count - LATENCY;
        while (taken.size() > 0 && taken[0].count < target) begin
          report_error($sformatf("bench: descriptors of count %0d were never checked", taken[0].count));
          void'(taken.pop_front());
        end
        if (taken.size() > 0 && taken[0].count == target) begin
          item = taken.pop_front();
          model.process(target, item.group, seen, expected);
          while (model.errors.size() > 0) report_error(model.errors.pop_front());
        end
      end
      check_count++;
      if (unknown) report_error($sformatf("verdict outputs unknown at count %0d: valid %b allow %b reason %b",
                                          edge_count, verdict_valid, verdict_allow, verdict_reason));
      for (int p = 0; p < PIPES; p++)
        if (seen[p] != expected[p])
          report_error($sformatf("verdict at count %0d (descriptor count %0d) pipe %0d: expected valid %0d allow %0d reason %0d, got valid %0d allow %0d reason %0d",
                                 edge_count, edge_count - LATENCY, p, expected[p].valid, expected[p].allow,
                                 expected[p].reason, seen[p].valid, seen[p].allow, seen[p].reason));

      // latency and throughput
      for (int p = 0; p < PIPES; p++)
        if (seen[p].valid && !zero_expected) begin
          verdicts_seen++;
          reason_seen[seen[p].reason]++;
          pipe_reason_seen[p][seen[p].reason]++;
          if ((seen[p].reason == REASON_UNAVAILABLE) != unavailable[p]) begin
            unavailable[p] = seen[p].reason == REASON_UNAVAILABLE;
            if (p == 0 && !unavailable[p]) available_count = edge_count - LATENCY;
            if (p == 0) note($sformatf("pipe 0 %s reason 7 from descriptor count %0d", unavailable[p] ? "starts" : "ends",
                                       edge_count - LATENCY));
          end
          if (outstanding[p].size() > 0) begin
            if (edge_count - outstanding[p][0] > latency_max) latency_max = edge_count - outstanding[p][0];
            void'(outstanding[p].pop_front());
          end
          if (measuring) measure_verdicts[p]++;
        end
      if (measuring) measure_cycles++;
    end

    if (next_ready) begin
      apply(next_group);
      next_ready = 0;
    end
    else apply(none);
    core_rise = 1'b0;
    core_fall = 1'b1;
  end

endmodule
