// Reference model of the scan: flow table, hash, rule compare and reports
`timescale 1ns/1ps

package rxa_model_pkg;

  typedef struct packed {
    logic [15:0] flow;
    logic [15:0] offset;
    logic [9:0]  id;
  } report_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  priority_level;
    logic [11:0] tag;
    logic [7:0]  byte_value;
    logic [7:0]  byte_mask;
    logic [11:0] next_state;
    logic [7:0]  next_mask;
    logic        report;
    logic [9:0]  id;
  } rule_t;

  function automatic logic [7:0] hash(logic [11:0] state, logic [7:0] data, logic [7:0] mask);
    return state[7:0] ^ {state[11:8], state[11:8]} ^ (data & mask);
  endfunction

  function automatic logic rule_hits(rule_t rule, logic [11:0] state, logic [7:0] data);
    return rule.valid && rule.tag == state && ((data ^ rule.byte_value) & rule.byte_mask) == 8'h00;
  endfunction

  class rxa_model;

    rule_t       rules [1024];
    logic        entry_valid [1024];
    logic [5:0]  entry_tag [1024];
    logic [11:0] entry_state [1024];
    logic [7:0]  entry_mask [1024];

    int          bytes_scanned;
    int          rule_hits_seen;

    function new();
      clear_rules();
      clear_flows();
    endfunction

    function void clear_rules();
      for (int i = 0; i < 1024; i++)
        rules[i] = '0;
    endfunction

    function void write_rule(int index, logic [63:0] word);
      rules[index] = word;
    endfunction

    function logic [63:0] read_rule(int index);
      return rules[index];
    endfunction

    function void clear_flows();
      for (int i = 0; i < 1024; i++) begin
        entry_valid[i] = 1'b0;
        entry_tag[i] = '0;
        entry_state[i] = '0;
        entry_mask[i] = '0;
      end
    endfunction

    // State and mask a packet of this flow would start with
    function void start_of(logic [15:0] flow, output logic [11:0] state, output logic [7:0] mask);
      int index = flow[9:0];
      if (entry_valid[index] && entry_tag[index] == flow[15:10]) begin
        state = entry_state[index];
        mask = entry_mask[index];
      end else begin
        state = 12'h000;
        mask = 8'hFF;
      end
    endfunction

    // One byte: the highest priority hit wins, the lower slot on a tie
    function void step(inout logic [11:0] state, inout logic [7:0] mask, input logic [7:0] data,
                       output logic report, output logic [9:0] id);
      logic [7:0] bucket;
      int         best;
      rule_t      rule;

      bucket = hash(state, data, mask);
      best = -1;
      for (int slot = 0; slot < 4; slot++) begin
        rule = rules[bucket * 4 + slot];
        if (rule_hits(rule, state, data)) begin
          if (best < 0 || rule.priority_level > rules[bucket * 4 + best].priority_level)
            best = slot;
        end
      end

      report = 1'b0;
      id = '0;
      if (best >= 0) begin
        rule = rules[bucket * 4 + best];
        state = rule.next_state;
        mask = rule.next_mask;
        report = rule.report;
        id = rule.id;
        rule_hits_seen++;
      end
      bytes_scanned++;
    endfunction

    // Scan a whole packet in arrival order and append its reports; an empty packet changes nothing
    function void scan(logic [15:0] flow, logic [7:0] data [$], ref report_t reports [$]);
      logic [11:0] state;
      logic [7:0]  mask;
      logic        report;
      logic [9:0]  id;
      int          index;

      if (data.size() == 0)
        return;

      start_of(flow, state, mask);
      for (int k = 0; k < data.size(); k++) begin
        step(state, mask, data[k], report, id);
        if (report)
          reports.push_back('{flow: flow, offset: k[15:0], id: id});
      end

      index = flow[9:0];
      entry_valid[index] = 1'b1;
      entry_tag[index] = flow[15:10];
      entry_state[index] = state;
      entry_mask[index] = mask;
    endfunction

  endclass

endpackage
