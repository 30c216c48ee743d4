// Feeder: reads the words of the bank's started contexts and pushes them to the engine, two words
// ahead at most per context. A context is picked round robin among those with a credit and a word
// written, its read position is looked up and advanced along its page chain in the next cycle, and the
// read then waits for a cycle without a stream write. A page is released when its last word is read.
module rxa_feeder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         alloc_valid,
  input  wire [4:0]   alloc_ctx,
  input  wire [4:0]   alloc_page,
  input  wire         write_valid,
  input  wire         write_last,

  input  wire         start_valid,
  input  wire [4:0]   start_ctx,
  input  wire         crd_valid,
  input  wire [4:0]   crd_ctx,

  input  wire [159:0] page_next,
  input  wire [31:0]  page_final,
  input  wire [95:0]  page_last_word,
  input  wire [127:0] page_last_count,

  output reg          read_valid,
  output reg  [7:0]   read_addr,
  output reg          read_free,
  input  wire         read_grant,
  input  wire [63:0]  read_data,

  output reg          pld_valid,
  output reg  [4:0]   pld_ctx,
  output reg  [63:0]  pld_data,
  output reg  [3:0]   pld_count,
  output reg          pld_last,

  output reg          idle
);

  // Packet being written: a reader of its context stops where the writer is
  reg       writing;
  reg [4:0] writing_ctx;
  reg [8:0] written_ahead;

  // Credit return from the engine
  reg       credit_valid;
  reg [4:0] credit_ctx;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= crd_valid;
    end
  end

  always @(posedge clk) begin
    credit_ctx <= crd_ctx;
  end

  // Lookup stage, declared here for the per-context updates
  reg         step_valid;
  reg  [4:0]  step_ctx;
  wire        step_go;
  wire [159:0] ctx_page;
  wire [95:0]  ctx_word;
  wire [31:0]  ctx_started;
  wire [31:0]  ctx_credit;

  wire [4:0] step_page = ctx_page[5*step_ctx +: 5];
  wire [2:0] step_word = ctx_word[3*step_ctx +: 3];
  wire [4:0] step_next = page_next[5*step_page +: 5];
  wire       step_last = page_final[step_page] && step_word == page_last_word[3*step_page +: 3];
  wire [3:0] step_count = step_last ? page_last_count[4*step_page +: 4] : 4'd8;
  wire       step_writer = writing && step_ctx == writing_ctx;

  always @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      written_ahead <= 9'd0;
    end else if (alloc_valid) begin
      writing <= !write_last;
      written_ahead <= 9'd1;
    end else begin
      if (write_valid && write_last) begin
        writing <= 1'b0;
      end
      if (write_valid && !(step_go && step_writer)) begin
        written_ahead <= written_ahead + 9'd1;
      end else if (step_go && step_writer && !write_valid) begin
        written_ahead <= written_ahead - 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (alloc_valid) begin
      writing_ctx <= alloc_ctx;
    end
  end

  // Per-context read position, started flag and credits
  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_ctx
      wire       alloc_hit = alloc_valid && alloc_ctx == g;
      wire       start_hit = start_valid && start_ctx == g;
      wire       credit_hit = credit_valid && credit_ctx == g;
      wire       step_hit = step_go && step_ctx == g;
      wire       ctx_clk;
      reg        started;
      reg  [1:0] credit;
      reg  [4:0] page;
      reg  [2:0] word;

      rxa_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc_hit || start_hit || credit_hit || step_hit || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (ctx_clk)
      );

      always @(posedge ctx_clk) begin
        if (!rst_n) begin
          started <= 1'b0;
          credit <= 2'd0;
        end else if (start_hit) begin
          started <= 1'b1;
          credit <= 2'd2;
        end else begin
          if (step_hit && step_last) begin
            started <= 1'b0;
          end
          if (credit_hit && !step_hit) begin
            credit <= credit + 2'd1;
          end else if (step_hit && !credit_hit) begin
            credit <= credit - 2'd1;
          end
        end
      end

      always @(posedge ctx_clk) begin
        if (alloc_hit) begin
          page <= alloc_page;
          word <= 3'd0;
        end else if (step_hit) begin
          if (step_word == 3'd7) begin
            page <= step_next;
          end
          word <= step_word + 3'd1;
        end
      end

      assign ctx_page[5*g +: 5] = page;
      assign ctx_word[3*g +: 3] = word;
      assign ctx_started[g] = started;
      assign ctx_credit[g] = credit != 2'd0;
    end
  endgenerate

  // Pick: started, holding a credit, a word written, and not in the lookup stage already
  reg  [31:0] request;
  reg  [31:0] above_last;
  reg  [31:0] first_above;
  reg  [31:0] first_any;
  reg  [31:0] grant;
  reg  [31:0] above_grant;
  reg  [4:0]  grant_index;
  reg         seen_above;
  reg         seen_any;
  reg         seen_grant;
  integer     i;

  wire pick_enable = !step_valid || step_go;

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      request[i] = ctx_started[i] && ctx_credit[i]
                   && !(writing && writing_ctx == i[4:0] && written_ahead == 9'd0)
                   && !(step_valid && step_ctx == i[4:0]);
    end
    seen_above = 1'b0;
    seen_any = 1'b0;
    for (i = 0; i < 32; i = i + 1) begin
      first_above[i] = request[i] && above_last[i] && !seen_above;
      seen_above = seen_above || (request[i] && above_last[i]);
      first_any[i] = request[i] && !seen_any;
      seen_any = seen_any || request[i];
    end
    grant = seen_above ? first_above : first_any;
    grant_index = 5'd0;
    seen_grant = 1'b0;
    for (i = 0; i < 32; i = i + 1) begin
      grant_index = grant_index | ({5{grant[i]}} & i[4:0]);
      above_grant[i] = seen_grant;
      seen_grant = seen_grant || grant[i];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 32'd0;
      step_valid <= 1'b0;
    end else if (pick_enable) begin
      step_valid <= seen_any;
      if (seen_any) begin
        above_last <= above_grant;
      end
    end
  end

  always @(posedge clk) begin
    if (pick_enable && seen_any) begin
      step_ctx <= grant_index;
    end
  end

  // Read request, held until the port is free
  reg [4:0] read_ctx;
  reg [3:0] read_count;
  reg       read_last;

  assign step_go = step_valid && (!read_valid || read_grant);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (step_go) begin
      read_valid <= 1'b1;
    end else if (read_grant) begin
      read_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (step_go) begin
      read_addr <= {step_page, step_word};
      read_free <= step_last || step_word == 3'd7;
      read_ctx <= step_ctx;
      read_count <= step_count;
      read_last <= step_last;
    end
  end

  // Macro output, then the engine port register
  reg       data_valid;
  reg [4:0] data_ctx;
  reg [3:0] data_count;
  reg       data_last;
  wire      pld_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      pld_valid <= 1'b0;
    end else begin
      data_valid <= read_grant;
      pld_valid <= data_valid;
    end
  end

  always @(posedge clk) begin
    if (read_grant) begin
      data_ctx <= read_ctx;
      data_count <= read_count;
      data_last <= read_last;
    end
  end

  rxa_clock_gate u_pld_gate (
    .clk         (clk),
    .enable      (data_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (pld_clk)
  );

  always @(posedge pld_clk) begin
    pld_ctx <= data_ctx;
    pld_data <= read_data;
    pld_count <= data_count;
    pld_last <= data_last;
  end

  // Idle
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ctx_started == 32'd0 && !step_valid && !read_valid && !data_valid && !pld_valid;
    end
  end

endmodule
