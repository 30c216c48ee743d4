// Niaouli-RXA core: stream ingress, dispatcher and flow table, four payload banks, four scan engines,
// report merge and the rule-load control port.
module rxa_top (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [63:0] s_axis_tdata,
  input  wire [7:0]  s_axis_tkeep,
  input  wire        s_axis_tlast,
  input  wire [15:0] s_axis_tuser,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,

  output wire        rpt_valid,
  output wire [15:0] rpt_flow,
  output wire [15:0] rpt_offset,
  output wire [9:0]  rpt_id,
  input  wire        rpt_ready,

  input  wire        pclk,
  input  wire        presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [20:0] scan_in,
  output wire [20:0] scan_out
);

  // Resets
  wire core_rst_n;
  wire apb_rst_n;

  rxa_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rxa_reset_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Control port
  wire        ctrl_enable;
  wire        cmd_req;
  wire [1:0]  cmd_op;
  wire [12:0] cmd_addr;
  wire [63:0] cmd_wdata;
  wire        cmd_ack;
  wire        cmd_accept;
  wire [63:0] cmd_rdata;
  reg         core_idle;
  wire        core_enable;
  wire [3:0]  rule_valid;
  wire        rule_write;
  wire        rule_lane;
  wire [9:0]  rule_index;
  wire [63:0] rule_wdata;
  wire [3:0]  rule_rvalid;
  wire [255:0] rule_rdata;

  rxa_apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .rst_n_core_pin (rst_n),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .ctrl_enable    (ctrl_enable),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack        (cmd_ack),
    .cmd_accept     (cmd_accept),
    .cmd_rdata      (cmd_rdata),
    .core_idle      (core_idle)
  );

  rxa_rule_load u_rule_load (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ctrl_enable (ctrl_enable),
    .cmd_req     (cmd_req),
    .cmd_op      (cmd_op),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_ack     (cmd_ack),
    .cmd_accept  (cmd_accept),
    .cmd_rdata   (cmd_rdata),
    .core_idle   (core_idle),
    .core_enable (core_enable),
    .rule_valid  (rule_valid),
    .rule_write  (rule_write),
    .rule_lane   (rule_lane),
    .rule_index  (rule_index),
    .rule_wdata  (rule_wdata),
    .rule_rvalid (rule_rvalid),
    .rule_rdata  (rule_rdata)
  );

  // Ingress
  wire        clear_done;
  wire        cand_valid;
  wire [1:0]  cand_engine;
  wire        cand_lane;
  wire [3:0]  cand_ctx;
  wire        alloc_valid;
  wire [15:0] alloc_flow;
  wire [3:0]  page_ready;
  wire [3:0]  page_end;
  wire [3:0]  wr_valid;
  wire        wr_first;
  wire        wr_last;
  wire [3:0]  wr_count;
  wire [63:0] wr_data;
  wire [4:0]  wr_ctx;
  wire        ingress_idle;

  rxa_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .core_enable   (core_enable),
    .clear_done    (clear_done),
    .cand_valid    (cand_valid),
    .cand_engine   (cand_engine),
    .cand_lane     (cand_lane),
    .cand_ctx      (cand_ctx),
    .alloc_valid   (alloc_valid),
    .alloc_flow    (alloc_flow),
    .page_ready    (page_ready),
    .page_end      (page_end),
    .wr_valid      (wr_valid),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .wr_count      (wr_count),
    .wr_data       (wr_data),
    .wr_ctx        (wr_ctx),
    .idle          (ingress_idle)
  );

  // Dispatcher and flow table
  wire        end_valid;
  wire [1:0]  end_engine;
  wire [4:0]  end_ctx;
  wire [15:0] end_flow;
  wire [11:0] end_state;
  wire [7:0]  end_mask;
  wire        end_ready;
  wire        op_valid;
  wire        op_end;
  wire [15:0] op_flow;
  wire [6:0]  op_ctx;
  wire [11:0] op_state;
  wire [7:0]  op_mask;
  wire        op_ready;
  wire        start_valid;
  wire [6:0]  start_ctx;
  wire [15:0] start_flow;
  wire [11:0] start_state;
  wire [7:0]  start_mask;
  wire        free_valid;
  wire [6:0]  free_ctx;
  wire [3:0]  cmd_valid;
  wire [19:0] cmd_ctx;
  wire [63:0] cmd_flow;
  wire [47:0] cmd_state;
  wire [31:0] cmd_mask;
  wire        dispatch_idle;
  wire        flow_table_idle;

  rxa_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .page_ready  (page_ready),
    .cand_valid  (cand_valid),
    .cand_engine (cand_engine),
    .cand_lane   (cand_lane),
    .cand_ctx    (cand_ctx),
    .alloc_valid (alloc_valid),
    .alloc_flow  (alloc_flow),
    .end_valid   (end_valid),
    .end_engine  (end_engine),
    .end_ctx     (end_ctx),
    .end_flow    (end_flow),
    .end_state   (end_state),
    .end_mask    (end_mask),
    .end_ready   (end_ready),
    .op_valid    (op_valid),
    .op_end      (op_end),
    .op_flow     (op_flow),
    .op_ctx      (op_ctx),
    .op_state    (op_state),
    .op_mask     (op_mask),
    .op_ready    (op_ready),
    .start_valid (start_valid),
    .start_ctx   (start_ctx),
    .start_flow  (start_flow),
    .start_state (start_state),
    .start_mask  (start_mask),
    .free_valid  (free_valid),
    .free_ctx    (free_ctx),
    .cmd_valid   (cmd_valid),
    .cmd_ctx     (cmd_ctx),
    .cmd_flow    (cmd_flow),
    .cmd_state   (cmd_state),
    .cmd_mask    (cmd_mask),
    .idle        (dispatch_idle)
  );

  rxa_flow_table u_flow_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .op_valid    (op_valid),
    .op_end      (op_end),
    .op_flow     (op_flow),
    .op_ctx      (op_ctx),
    .op_state    (op_state),
    .op_mask     (op_mask),
    .op_ready    (op_ready),
    .start_valid (start_valid),
    .start_ctx   (start_ctx),
    .start_flow  (start_flow),
    .start_state (start_state),
    .start_mask  (start_mask),
    .free_valid  (free_valid),
    .free_ctx    (free_ctx),
    .clear_done  (clear_done),
    .idle        (flow_table_idle)
  );

  // Payload banks. A bank learns of a context start from the flow table, one cycle ahead of the engine,
  // and its first word still reaches the engine several cycles after the start.
  wire [3:0]   start_engine = start_valid ? (4'd1 << start_ctx[6:5]) : 4'd0;
  wire [3:0]   pld_valid;
  wire [19:0]  pld_ctx;
  wire [255:0] pld_data;
  wire [15:0]  pld_count;
  wire [3:0]   pld_last;
  wire [3:0]   crd_valid;
  wire [19:0]  crd_ctx;
  wire [3:0]   bank_idle;

  rxa_payload_bank u_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .wr_valid    (wr_valid[0]),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_count    (wr_count),
    .wr_data     (wr_data),
    .wr_ctx      (wr_ctx),
    .page_ready  (page_ready[0]),
    .page_end    (page_end[0]),
    .start_valid (start_engine[0]),
    .start_ctx   (start_ctx[4:0]),
    .crd_valid   (crd_valid[0]),
    .crd_ctx     (crd_ctx[4:0]),
    .pld_valid   (pld_valid[0]),
    .pld_ctx     (pld_ctx[4:0]),
    .pld_data    (pld_data[63:0]),
    .pld_count   (pld_count[3:0]),
    .pld_last    (pld_last[0]),
    .idle        (bank_idle[0])
  );

  rxa_payload_bank u_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .wr_valid    (wr_valid[1]),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_count    (wr_count),
    .wr_data     (wr_data),
    .wr_ctx      (wr_ctx),
    .page_ready  (page_ready[1]),
    .page_end    (page_end[1]),
    .start_valid (start_engine[1]),
    .start_ctx   (start_ctx[4:0]),
    .crd_valid   (crd_valid[1]),
    .crd_ctx     (crd_ctx[9:5]),
    .pld_valid   (pld_valid[1]),
    .pld_ctx     (pld_ctx[9:5]),
    .pld_data    (pld_data[127:64]),
    .pld_count   (pld_count[7:4]),
    .pld_last    (pld_last[1]),
    .idle        (bank_idle[1])
  );

  rxa_payload_bank u_bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .wr_valid    (wr_valid[2]),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_count    (wr_count),
    .wr_data     (wr_data),
    .wr_ctx      (wr_ctx),
    .page_ready  (page_ready[2]),
    .page_end    (page_end[2]),
    .start_valid (start_engine[2]),
    .start_ctx   (start_ctx[4:0]),
    .crd_valid   (crd_valid[2]),
    .crd_ctx     (crd_ctx[14:10]),
    .pld_valid   (pld_valid[2]),
    .pld_ctx     (pld_ctx[14:10]),
    .pld_data    (pld_data[191:128]),
    .pld_count   (pld_count[11:8]),
    .pld_last    (pld_last[2]),
    .idle        (bank_idle[2])
  );

  rxa_payload_bank u_bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .wr_valid    (wr_valid[3]),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_count    (wr_count),
    .wr_data     (wr_data),
    .wr_ctx      (wr_ctx),
    .page_ready  (page_ready[3]),
    .page_end    (page_end[3]),
    .start_valid (start_engine[3]),
    .start_ctx   (start_ctx[4:0]),
    .crd_valid   (crd_valid[3]),
    .crd_ctx     (crd_ctx[19:15]),
    .pld_valid   (pld_valid[3]),
    .pld_ctx     (pld_ctx[19:15]),
    .pld_data    (pld_data[255:192]),
    .pld_count   (pld_count[15:12]),
    .pld_last    (pld_last[3]),
    .idle        (bank_idle[3])
  );

  // Merge
  wire [3:0]  evt_valid;
  wire [3:0]  evt_end;
  wire [19:0] evt_ctx;
  wire [63:0] evt_flow;
  wire [63:0] evt_offset;
  wire [39:0] evt_id;
  wire [47:0] evt_state;
  wire [31:0] evt_mask;
  wire [3:0]  evt_credit;
  wire        merge_idle;

  rxa_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .evt_valid  (evt_valid),
    .evt_end    (evt_end),
    .evt_ctx    (evt_ctx),
    .evt_flow   (evt_flow),
    .evt_offset (evt_offset),
    .evt_id     (evt_id),
    .evt_state  (evt_state),
    .evt_mask   (evt_mask),
    .evt_credit (evt_credit),
    .rpt_valid  (rpt_valid),
    .rpt_flow   (rpt_flow),
    .rpt_offset (rpt_offset),
    .rpt_id     (rpt_id),
    .rpt_ready  (rpt_ready),
    .end_valid  (end_valid),
    .end_engine (end_engine),
    .end_ctx    (end_ctx),
    .end_flow   (end_flow),
    .end_state  (end_state),
    .end_mask   (end_mask),
    .end_ready  (end_ready),
    .idle       (merge_idle)
  );

  // Rule port registers next to each engine, both ways
  wire [3:0]   engine_rule_valid;
  wire [3:0]   engine_rule_write;
  wire [3:0]   engine_rule_lane;
  wire [39:0]  engine_rule_index;
  wire [255:0] engine_rule_wdata;
  wire [3:0]   engine_rule_rvalid;
  wire [255:0] engine_rule_rdata;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_rule
      wire        command_clk;
      wire        answer_clk;
      reg         valid_q;
      reg         write_q;
      reg         lane_q;
      reg  [9:0]  index_q;
      reg  [63:0] wdata_q;
      reg         rvalid_q;
      reg  [63:0] rdata_q;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          valid_q <= 1'b0;
          rvalid_q <= 1'b0;
        end else begin
          valid_q <= rule_valid[g];
          rvalid_q <= engine_rule_rvalid[g];
        end
      end

      rxa_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (rule_valid[g] || !core_rst_n),
        .test_enable (test_mode),
        .gated_clk   (command_clk)
      );

      always @(posedge command_clk) begin
        write_q <= rule_write;
        lane_q <= rule_lane;
        index_q <= rule_index;
        wdata_q <= rule_wdata;
      end

      rxa_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (engine_rule_rvalid[g] || !core_rst_n),
        .test_enable (test_mode),
        .gated_clk   (answer_clk)
      );

      always @(posedge answer_clk) begin
        rdata_q <= engine_rule_rdata[64*g +: 64];
      end

      assign engine_rule_valid[g] = valid_q;
      assign engine_rule_write[g] = write_q;
      assign engine_rule_lane[g] = lane_q;
      assign engine_rule_index[10*g +: 10] = index_q;
      assign engine_rule_wdata[64*g +: 64] = wdata_q;
      assign rule_rvalid[g] = rvalid_q;
      assign rule_rdata[64*g +: 64] = rdata_q;
    end
  endgenerate

  // Engines (NW, NE, SW, SE)
  wire [3:0] stat_idle;

  rxa_engine u_engine0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid[0]),
    .cmd_ctx     (cmd_ctx[4:0]),
    .cmd_flow    (cmd_flow[15:0]),
    .cmd_state   (cmd_state[11:0]),
    .cmd_mask    (cmd_mask[7:0]),
    .pld_valid   (pld_valid[0]),
    .pld_ctx     (pld_ctx[4:0]),
    .pld_data    (pld_data[63:0]),
    .pld_count   (pld_count[3:0]),
    .pld_last    (pld_last[0]),
    .crd_valid   (crd_valid[0]),
    .crd_ctx     (crd_ctx[4:0]),
    .evt_valid   (evt_valid[0]),
    .evt_end     (evt_end[0]),
    .evt_ctx     (evt_ctx[4:0]),
    .evt_flow    (evt_flow[15:0]),
    .evt_offset  (evt_offset[15:0]),
    .evt_id      (evt_id[9:0]),
    .evt_state   (evt_state[11:0]),
    .evt_mask    (evt_mask[7:0]),
    .evt_credit  (evt_credit[0]),
    .rule_valid  (engine_rule_valid[0]),
    .rule_write  (engine_rule_write[0]),
    .rule_lane   (engine_rule_lane[0]),
    .rule_index  (engine_rule_index[9:0]),
    .rule_wdata  (engine_rule_wdata[63:0]),
    .rule_rvalid (engine_rule_rvalid[0]),
    .rule_rdata  (engine_rule_rdata[63:0]),
    .stat_idle   (stat_idle[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  rxa_engine u_engine1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid[1]),
    .cmd_ctx     (cmd_ctx[9:5]),
    .cmd_flow    (cmd_flow[31:16]),
    .cmd_state   (cmd_state[23:12]),
    .cmd_mask    (cmd_mask[15:8]),
    .pld_valid   (pld_valid[1]),
    .pld_ctx     (pld_ctx[9:5]),
    .pld_data    (pld_data[127:64]),
    .pld_count   (pld_count[7:4]),
    .pld_last    (pld_last[1]),
    .crd_valid   (crd_valid[1]),
    .crd_ctx     (crd_ctx[9:5]),
    .evt_valid   (evt_valid[1]),
    .evt_end     (evt_end[1]),
    .evt_ctx     (evt_ctx[9:5]),
    .evt_flow    (evt_flow[31:16]),
    .evt_offset  (evt_offset[31:16]),
    .evt_id      (evt_id[19:10]),
    .evt_state   (evt_state[23:12]),
    .evt_mask    (evt_mask[15:8]),
    .evt_credit  (evt_credit[1]),
    .rule_valid  (engine_rule_valid[1]),
    .rule_write  (engine_rule_write[1]),
    .rule_lane   (engine_rule_lane[1]),
    .rule_index  (engine_rule_index[19:10]),
    .rule_wdata  (engine_rule_wdata[127:64]),
    .rule_rvalid (engine_rule_rvalid[1]),
    .rule_rdata  (engine_rule_rdata[127:64]),
    .stat_idle   (stat_idle[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  rxa_engine u_engine2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid[2]),
    .cmd_ctx     (cmd_ctx[14:10]),
    .cmd_flow    (cmd_flow[47:32]),
    .cmd_state   (cmd_state[35:24]),
    .cmd_mask    (cmd_mask[23:16]),
    .pld_valid   (pld_valid[2]),
    .pld_ctx     (pld_ctx[14:10]),
    .pld_data    (pld_data[191:128]),
    .pld_count   (pld_count[11:8]),
    .pld_last    (pld_last[2]),
    .crd_valid   (crd_valid[2]),
    .crd_ctx     (crd_ctx[14:10]),
    .evt_valid   (evt_valid[2]),
    .evt_end     (evt_end[2]),
    .evt_ctx     (evt_ctx[14:10]),
    .evt_flow    (evt_flow[47:32]),
    .evt_offset  (evt_offset[47:32]),
    .evt_id      (evt_id[29:20]),
    .evt_state   (evt_state[35:24]),
    .evt_mask    (evt_mask[23:16]),
    .evt_credit  (evt_credit[2]),
    .rule_valid  (engine_rule_valid[2]),
    .rule_write  (engine_rule_write[2]),
    .rule_lane   (engine_rule_lane[2]),
    .rule_index  (engine_rule_index[29:20]),
    .rule_wdata  (engine_rule_wdata[191:128]),
    .rule_rvalid (engine_rule_rvalid[2]),
    .rule_rdata  (engine_rule_rdata[191:128]),
    .stat_idle   (stat_idle[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  rxa_engine u_engine3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid[3]),
    .cmd_ctx     (cmd_ctx[19:15]),
    .cmd_flow    (cmd_flow[63:48]),
    .cmd_state   (cmd_state[47:36]),
    .cmd_mask    (cmd_mask[31:24]),
    .pld_valid   (pld_valid[3]),
    .pld_ctx     (pld_ctx[19:15]),
    .pld_data    (pld_data[255:192]),
    .pld_count   (pld_count[15:12]),
    .pld_last    (pld_last[3]),
    .crd_valid   (crd_valid[3]),
    .crd_ctx     (crd_ctx[19:15]),
    .evt_valid   (evt_valid[3]),
    .evt_end     (evt_end[3]),
    .evt_ctx     (evt_ctx[19:15]),
    .evt_flow    (evt_flow[63:48]),
    .evt_offset  (evt_offset[63:48]),
    .evt_id      (evt_id[39:30]),
    .evt_state   (evt_state[47:36]),
    .evt_mask    (evt_mask[31:24]),
    .evt_credit  (evt_credit[3]),
    .rule_valid  (engine_rule_valid[3]),
    .rule_write  (engine_rule_write[3]),
    .rule_lane   (engine_rule_lane[3]),
    .rule_index  (engine_rule_index[39:30]),
    .rule_wdata  (engine_rule_wdata[255:192]),
    .rule_rvalid (engine_rule_rvalid[3]),
    .rule_rdata  (engine_rule_rdata[255:192]),
    .stat_idle   (stat_idle[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Core scan chains are stitched after placement
  assign scan_out[20:16] = 5'd0;

  // Core idle
  reg [3:0] engine_idle;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      engine_idle <= 4'd0;
      core_idle <= 1'b0;
    end else begin
      engine_idle <= stat_idle;
      core_idle <= ingress_idle && dispatch_idle && flow_table_idle && bank_idle == 4'hF && merge_idle
                   && engine_idle == 4'hF;
    end
  end

endmodule
