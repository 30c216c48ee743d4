// Stream ingress: a skid buffer on the stream, then a packer that fills payload words with the bytes of
// each packet, so that every word but the last of a packet carries eight bytes. The first word of a
// packet waits here until the dispatcher offers a context and that engine's bank a free page, and a later
// word waits here when its bank has no page left, which keeps both waits out of the flow-table pipeline.
module rxa_ingress (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [63:0] s_axis_tdata,
  input  wire [7:0]  s_axis_tkeep,
  input  wire        s_axis_tlast,
  input  wire [15:0] s_axis_tuser,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,

  input  wire        core_enable,
  input  wire        clear_done,

  input  wire        cand_valid,
  input  wire [1:0]  cand_engine,
  input  wire        cand_lane,
  input  wire [3:0]  cand_ctx,
  output wire        alloc_valid,
  output wire [15:0] alloc_flow,

  input  wire [3:0]  page_ready,
  input  wire [3:0]  page_end,
  output wire [3:0]  wr_valid,
  output wire        wr_first,
  output wire        wr_last,
  output wire [3:0]  wr_count,
  output wire [63:0] wr_data,
  output wire [4:0]  wr_ctx,

  output reg         idle
);

  // Skid buffer
  reg        head_valid;
  reg [63:0] head_data;
  reg [7:0]  head_keep;
  reg        head_last;
  reg [15:0] head_user;
  reg        skid_valid;
  reg [63:0] skid_data;
  reg [7:0]  skid_keep;
  reg        skid_last;
  reg [15:0] skid_user;
  reg        in_packet;
  reg        ready;

  // The reset gates TREADY at once, so no beat is taken at the edge that clears the flops.
  assign s_axis_tready = ready && rst_n;

  wire head_pop;
  wire head_free = !head_valid || head_pop;
  wire accept = s_axis_tvalid && s_axis_tready;
  wire skid_next = skid_valid ? !head_free : (accept && !head_free);
  wire in_packet_next = accept ? !s_axis_tlast : in_packet;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_packet <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      in_packet <= in_packet_next;
      ready <= !skid_next && clear_done && (in_packet_next || core_enable);
    end
  end

  // The data registers load without looking at TVALID, so no enable logic sits behind the input pins.
  always @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_last <= s_axis_tlast;
      skid_user <= s_axis_tuser;
    end
    if (head_free) begin
      head_data <= skid_valid ? skid_data : s_axis_tdata;
      head_keep <= skid_valid ? skid_keep : s_axis_tkeep;
      head_last <= skid_valid ? skid_last : s_axis_tlast;
      head_user <= skid_valid ? skid_user : s_axis_tuser;
    end
  end

  // Byte count. Bytes at and above the lowest clear TKEEP bit are not taken.
  reg        spill;
  reg [7:0]  keep_prefix;
  reg [3:0]  beat_count;
  reg [63:0] beat_bytes;
  integer    k;

  always @* begin
    keep_prefix[0] = head_keep[0] && !spill;
    for (k = 1; k < 8; k = k + 1) begin
      keep_prefix[k] = keep_prefix[k-1] && head_keep[k];
    end
    beat_count = 4'd0;
    for (k = 0; k < 8; k = k + 1) begin
      beat_count = beat_count + {3'd0, keep_prefix[k]};
      beat_bytes[8*k +: 8] = head_data[8*k +: 8] & {8{keep_prefix[k]}};
    end
  end

  // Packing
  reg  [55:0] hold_data;
  reg  [2:0]  hold_count;
  reg         packet_open;
  reg         packet_has_word;
  reg  [15:0] packet_flow;

  // Only the held bytes below hold_count count, so nothing stale survives a packet end or a reset.
  reg  [55:0]  hold_bytes;
  integer      j;

  always @* begin
    for (j = 0; j < 7; j = j + 1) begin
      hold_bytes[8*j +: 8] = hold_data[8*j +: 8] & {8{hold_count > j[2:0]}};
    end
  end

  wire [119:0] shifted = {56'd0, beat_bytes} << {hold_count, 3'd0};
  wire [119:0] combined = shifted | {64'd0, hold_bytes};
  wire [4:0]   total = {2'd0, hold_count} + {1'b0, beat_count};
  wire         total_full = total[4] || total[3];
  wire         split = head_last && total_full && total[2:0] != 3'd0;
  wire         emit = head_last ? (total != 5'd0 || packet_has_word) : total_full;

  reg         word_valid;
  reg  [63:0] word_data;
  reg  [3:0]  word_count;
  reg         word_last;
  reg         word_first;
  reg  [15:0] word_flow;
  wire        word_accept;
  wire        word_free = !word_valid || word_accept;

  wire consume = head_valid && (!emit || word_free);
  assign head_pop = consume && !split;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
      spill <= 1'b0;
      packet_open <= 1'b0;
      packet_has_word <= 1'b0;
    end else if (consume) begin
      if (head_last && !split) begin
        hold_count <= 3'd0;
        spill <= 1'b0;
        packet_open <= 1'b0;
        packet_has_word <= 1'b0;
      end else begin
        hold_count <= total[2:0];
        spill <= split;
        packet_open <= 1'b1;
        packet_has_word <= packet_has_word || emit;
      end
    end
  end

  always @(posedge clk) begin
    if (consume) begin
      if (emit) begin
        hold_data <= combined[119:64];
      end else begin
        hold_data <= combined[55:0];
      end
      if (!packet_open) begin
        packet_flow <= head_user;
      end
    end
  end

  // Word register
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_free) begin
      word_valid <= consume && emit;
    end
  end

  always @(posedge clk) begin
    if (consume && emit) begin
      word_data <= combined[63:0];
      word_count <= (head_last && !split) ? total[3:0] : 4'd8;
      word_last <= head_last && !split;
      word_first <= !packet_has_word;
      word_flow <= packet_open ? packet_flow : head_user;
    end
  end

  // Bank write. A page is taken for the first word of a packet and, ahead of time, when a word that is
  // not the last fills its page, so the next page is linked before it can be read.
  reg  [1:0] engine;
  wire [1:0] target = word_first ? cand_engine : engine;
  wire       page_needed = word_first || (page_end[target] && !word_last);
  wire       target_ready = !word_first || cand_valid;

  assign word_accept = word_valid && target_ready && (page_ready[target] || !page_needed);

  always @(posedge clk) begin
    if (word_accept && word_first) begin
      engine <= cand_engine;
    end
  end

  assign wr_valid = word_accept ? (4'd1 << target) : 4'd0;
  assign wr_first = word_first;
  assign wr_last = word_last;
  assign wr_count = word_count;
  assign wr_data = word_data;
  assign wr_ctx = {cand_lane, cand_ctx};

  assign alloc_valid = word_accept && word_first;
  assign alloc_flow = word_flow;

  // Idle
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= clear_done && !in_packet && !head_valid && !skid_valid && !word_valid && !packet_open;
    end
  end

endmodule
