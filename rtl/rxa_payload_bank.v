// Payload bank of one engine: 32 pages of eight words in one 256 x 64 macro, handed out from a free-page
// map, with the pages of a context chained through the page table. A word that fills its page without
// ending the packet already takes and links the next page, so the reader always finds the link. Stream
// writes own the macro port, and the feeder reads in the cycles between them.
module rxa_payload_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        wr_valid,
  input  wire        wr_first,
  input  wire        wr_last,
  input  wire [3:0]  wr_count,
  input  wire [63:0] wr_data,
  input  wire [4:0]  wr_ctx,
  output reg         page_ready,
  output wire        page_end,

  input  wire        start_valid,
  input  wire [4:0]  start_ctx,
  input  wire        crd_valid,
  input  wire [4:0]  crd_ctx,

  output wire        pld_valid,
  output wire [4:0]  pld_ctx,
  output wire [63:0] pld_data,
  output wire [3:0]  pld_count,
  output wire        pld_last,

  output reg         idle
);

  // Writer
  reg  [4:0] page_candidate;
  reg  [4:0] write_page;
  reg  [2:0] write_word;
  wire       take = wr_valid && (wr_first || (!wr_last && write_word == 3'd7));

  assign page_end = write_word == 3'd7;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 3'd0;
    end else if (wr_valid) begin
      if (wr_first) begin
        write_word <= 3'd1;
      end else begin
        write_word <= write_word + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      write_page <= page_candidate;
    end
  end

  // Free pages
  reg  [31:0] free_map;
  wire        read_grant;
  wire        read_free;
  wire [4:0]  read_page;
  wire [31:0] take_mask = take ? (32'd1 << page_candidate) : 32'd0;
  wire [31:0] release_mask = (read_grant && read_free) ? (32'd1 << read_page) : 32'd0;
  wire [31:0] available = (free_map & ~take_mask) | release_mask;
  reg  [4:0]  first_available;
  integer     p;

  always @* begin
    first_available = 5'd0;
    for (p = 31; p >= 0; p = p - 1) begin
      if (available[p]) begin
        first_available = p[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= 32'hFFFF_FFFF;
      page_ready <= 1'b0;
    end else begin
      free_map <= available;
      page_ready <= available != 32'd0;
    end
  end

  always @(posedge clk) begin
    page_candidate <= first_available;
  end

  // Page table: next page, and for the page holding a packet's last word, its index and byte count
  wire [159:0] page_next;
  wire [31:0]  page_final;
  wire [95:0]  page_last_word;
  wire [127:0] page_last_count;

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_page
      wire       as_new = take && page_candidate == g;
      wire       as_current = wr_valid && !wr_first && write_page == g && (wr_last || write_word == 3'd7);
      wire       page_clk;
      reg  [4:0] next;
      reg        final_word;
      reg  [2:0] last_word;
      reg  [3:0] last_count;

      rxa_clock_gate u_gate (
        .clk         (clk),
        .enable      (as_new || as_current || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (page_clk)
      );

      always @(posedge page_clk) begin
        next <= page_candidate;
        final_word <= as_new ? (wr_first && wr_last) : wr_last;
        last_word <= as_new ? 3'd0 : write_word;
        last_count <= wr_count;
      end

      assign page_next[5*g +: 5] = next;
      assign page_final[g] = final_word;
      assign page_last_word[3*g +: 3] = last_word;
      assign page_last_count[4*g +: 4] = last_count;
    end
  endgenerate

  // Stream write, one cycle after the ingress hands the word over
  reg        write_valid;
  reg [7:0]  write_addr;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always @(posedge clk) begin
    if (wr_valid) begin
      write_addr <= wr_first ? {page_candidate, 3'd0} : {write_page, write_word};
      write_data <= wr_data;
    end
  end

  // Macro port
  wire        read_valid;
  wire [7:0]  read_addr;
  wire [63:0] read_data;

  assign read_grant = read_valid && !write_valid;

  rxa_sram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (write_valid || read_valid),
    .we_in   (write_valid),
    .addr_in (write_valid ? write_addr : read_addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Feeder
  wire feeder_idle;

  rxa_feeder u_feeder (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .alloc_valid     (wr_valid && wr_first),
    .alloc_ctx       (wr_ctx),
    .alloc_page      (page_candidate),
    .write_valid     (wr_valid && !wr_first),
    .write_last      (wr_last),
    .start_valid     (start_valid),
    .start_ctx       (start_ctx),
    .crd_valid       (crd_valid),
    .crd_ctx         (crd_ctx),
    .page_next       (page_next),
    .page_final      (page_final),
    .page_last_word  (page_last_word),
    .page_last_count (page_last_count),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_free       (read_free),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .pld_valid       (pld_valid),
    .pld_ctx         (pld_ctx),
    .pld_data        (pld_data),
    .pld_count       (pld_count),
    .pld_last        (pld_last),
    .idle            (feeder_idle)
  );

  assign read_page = read_addr[7:3];

  // Idle
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= feeder_idle && !write_valid;
    end
  end

endmodule
