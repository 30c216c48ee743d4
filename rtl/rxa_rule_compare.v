// Four-rule bucket compare straight from the rule macro outputs, giving the one-hot winner;
// each slot's key is rule bits 63:31 (valid, priority, state tag, byte value, byte mask)
module rxa_rule_compare (
  input  wire         enable,
  input  wire [11:0]  state,
  input  wire [7:0]   data_byte,
  input  wire [131:0] keys,
  output wire [3:0]   winner
);

  wire [3:0]  slot_hit;
  wire [15:0] slot_rank;

  // per-slot match
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      wire tag_equal = keys[33*s+16 +: 12] == state;
      wire byte_equal = ((data_byte ^ keys[33*s+8 +: 8]) & keys[33*s +: 8]) == 8'h00;

      assign slot_hit[s] = enable & keys[33*s+32] & tag_equal & byte_equal;
      assign slot_rank[4*s +: 4] = keys[33*s+28 +: 4];
    end
  endgenerate

  // Priority is compared pairwise in parallel with the match, so only two gate levels follow the hit
  genvar w;
  genvar o;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_win
      wire [3:0] beaten;
      for (o = 0; o < 4; o = o + 1) begin : g_other
        if (o < w) begin : g_lower
          assign beaten[o] = slot_hit[o] & (slot_rank[4*o +: 4] >= slot_rank[4*w +: 4]);
        end else if (o > w) begin : g_higher
          assign beaten[o] = slot_hit[o] & (slot_rank[4*o +: 4] > slot_rank[4*w +: 4]);
        end else begin : g_self
          assign beaten[o] = 1'b0;
        end
      end
      assign winner[w] = slot_hit[w] & ~(|beaten);
    end
  endgenerate

endmodule
