// ============================================================================
// yalu_seg.sv
// Hysteresis defect segmenter, top level
// ============================================================================

module yalu_seg
  import yalu_pkg::*;
#(
  parameter int LABELS = 128
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Pixel input
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_eol,
  input  logic        pix_eof,

  // Record output
  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic [63:0] rec_tdata,
  output logic        rec_tlast,

  // APB slave
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets and test controls
  // ==========================================================================

  logic clk_rst_n;
  logic pclk_rst_n;
  logic test_enable;

  yalu_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_rst_n)
  );

  yalu_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_rst_n)
  );

  // Clock gates open for shift and for every test mode
  assign test_enable = scan_en | scan_mode;

  // Chains are stitched by the flow; the RTL holds the outputs low
  assign scan_out = '0;

  // ==========================================================================
  // Pixel input
  // ==========================================================================

  logic                 beat_valid;
  logic [31:0]          beat_data;
  logic [BEAT_BITS-1:0] beat_column;
  logic                 beat_last;
  logic                 beat_eof;
  logic                 beat_take;
  logic                 beat_accepted;
  logic                 hold_request;
  logic                 prefetch_restart;
  logic                 input_hold;
  logic                 line_close;
  logic                 sweep_busy;
  logic                 min_area_received;
  logic                 count_marker;

  yalu_pix_in u_pix_in (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_eol           (pix_eol),
    .pix_eof           (pix_eof),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_column       (beat_column),
    .beat_last         (beat_last),
    .beat_eof          (beat_eof),
    .beat_take         (beat_take),
    .beat_accepted     (beat_accepted),
    .hold_request      (input_hold),
    .line_close        (line_close),
    .sweep_busy        (sweep_busy),
    .min_area_received (min_area_received),
    .count_marker      (count_marker)
  );

  assign input_hold = hold_request || prefetch_restart;

  // ==========================================================================
  // Classifier and threshold map
  // ==========================================================================

  logic                 s1_valid;
  logic [31:0]          s1_data;
  logic [BEAT_BITS-1:0] s1_column;
  logic                 s1_last;
  logic                 s1_eof;
  logic [3:0]           s1_foreground;
  logic [3:0]           s1_seed;
  logic                 s1_advance;

  logic                 cmd_valid;
  logic [1:0]           cmd_kind;
  logic [BEAT_BITS-1:0] cmd_addr;
  logic [63:0]          cmd_data;
  logic                 cmd_done;
  logic [63:0]          map_rdata;
  logic [AREA_BITS-1:0] min_area;
  logic                 snapshot;
  logic                 reset_seen;

  logic                 tmap_men;
  logic                 tmap_wen;
  logic                 tmap_ren;
  logic [BEAT_BITS-1:0] tmap_addr;
  logic [63:0]          tmap_din;
  logic [63:0]          tmap_dout;

  yalu_classify u_classify (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_column   (beat_column),
    .beat_last     (beat_last),
    .beat_eof      (beat_eof),
    .beat_take     (beat_take),
    .line_close    (line_close),
    .prefetch_restart (prefetch_restart),
    .s1_valid      (s1_valid),
    .s1_data       (s1_data),
    .s1_column     (s1_column),
    .s1_last       (s1_last),
    .s1_eof        (s1_eof),
    .s1_foreground (s1_foreground),
    .s1_seed       (s1_seed),
    .s1_advance    (s1_advance),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .map_done      (cmd_done),
    .map_rdata     (map_rdata),
    .tmap_men      (tmap_men),
    .tmap_wen      (tmap_wen),
    .tmap_ren      (tmap_ren),
    .tmap_addr     (tmap_addr),
    .tmap_din      (tmap_din),
    .tmap_dout     (tmap_dout)
  );

  yalu_sram_1p #(.WORDS(512), .BITS(64)) u_tmap (
    .clk  (clk),
    .men  (tmap_men),
    .wen  (tmap_wen),
    .ren  (tmap_ren),
    .addr (tmap_addr),
    .din  (tmap_din),
    .dout (tmap_dout)
  );

  // ==========================================================================
  // Labeler and label lines
  // ==========================================================================

  logic                       lbl0_men;
  logic                       lbl0_wen;
  logic                       lbl0_ren;
  logic [BEAT_BITS-1:0]       lbl0_addr;
  logic [31:0]                lbl0_din;
  logic [31:0]                lbl0_dout;
  logic                       lbl1_men;
  logic                       lbl1_wen;
  logic                       lbl1_ren;
  logic [BEAT_BITS-1:0]       lbl1_addr;
  logic [31:0]                lbl1_din;
  logic [31:0]                lbl1_dout;

  logic                       pipeline_active;
  logic [1:0][LABEL_BITS-1:0] lookup_label;
  logic [1:0][LABEL_BITS-1:0] lookup_root;
  logic                       union_valid;
  logic [LABEL_BITS-1:0]      union_keep;
  logic [LABEL_BITS-1:0]      union_merge;
  logic [LABEL_BITS-1:0]      free_low;
  logic [LABEL_BITS-1:0]      free_high;
  logic                       free_any;
  logic                       free_two;
  logic [LABEL_BITS-1:0]      overflow_root;
  logic                       overflow_free;
  logic                       alloc_low;
  logic                       alloc_high;
  logic                       alloc_overflow;
  logic [1:0]                 mark_valid;
  logic [1:0][LABEL_BITS-1:0] mark_label;
  logic [3:0][LABEL_BITS-1:0] fresh_label;
  logic [3:0]                 fresh;
  logic [3:0]                 fresh_clear;

  logic                       op0_valid;
  attr_op_t                   op0;
  logic                       op1_valid;
  attr_op_t                   op1;
  logic                       op2_valid;
  attr_op_t                   op2;
  logic [4:0]                 op_free;

  logic                       count_line;
  logic                       count_frame;
  logic [1:0]                 count_overflow;
  logic                       count_queue_hold;
  logic                       count_input_hold;

  yalu_labeler #(.LABELS(LABELS)) u_labeler (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .beat_accepted    (beat_accepted),
    .s1_valid         (s1_valid),
    .s1_data          (s1_data),
    .s1_column        (s1_column),
    .s1_last          (s1_last),
    .s1_eof           (s1_eof),
    .s1_foreground    (s1_foreground),
    .s1_seed          (s1_seed),
    .s1_advance       (s1_advance),
    .hold_request     (hold_request),
    .line_close       (line_close),
    .sweep_busy       (sweep_busy),
    .lbl0_men         (lbl0_men),
    .lbl0_wen         (lbl0_wen),
    .lbl0_ren         (lbl0_ren),
    .lbl0_addr        (lbl0_addr),
    .lbl0_din         (lbl0_din),
    .lbl0_dout        (lbl0_dout),
    .lbl1_men         (lbl1_men),
    .lbl1_wen         (lbl1_wen),
    .lbl1_ren         (lbl1_ren),
    .lbl1_addr        (lbl1_addr),
    .lbl1_din         (lbl1_din),
    .lbl1_dout        (lbl1_dout),
    .pipeline_active  (pipeline_active),
    .lookup_label     (lookup_label),
    .lookup_root      (lookup_root),
    .union_valid      (union_valid),
    .union_keep       (union_keep),
    .union_merge      (union_merge),
    .free_low         (free_low),
    .free_high        (free_high),
    .free_any         (free_any),
    .free_two         (free_two),
    .overflow_root    (overflow_root),
    .overflow_free    (overflow_free),
    .alloc_low        (alloc_low),
    .alloc_high       (alloc_high),
    .alloc_overflow   (alloc_overflow),
    .mark_valid       (mark_valid),
    .mark_label       (mark_label),
    .fresh_label      (fresh_label),
    .fresh            (fresh),
    .fresh_clear      (fresh_clear),
    .op0_valid        (op0_valid),
    .op0              (op0),
    .op1_valid        (op1_valid),
    .op1              (op1),
    .op2_valid        (op2_valid),
    .op2              (op2),
    .op_free          (op_free),
    .count_line       (count_line),
    .count_frame      (count_frame),
    .count_overflow   (count_overflow),
    .count_queue_hold (count_queue_hold),
    .count_input_hold (count_input_hold)
  );

  yalu_sram_1p #(.WORDS(512), .BITS(32)) u_lbl0 (
    .clk  (clk),
    .men  (lbl0_men),
    .wen  (lbl0_wen),
    .ren  (lbl0_ren),
    .addr (lbl0_addr),
    .din  (lbl0_din),
    .dout (lbl0_dout)
  );

  yalu_sram_1p #(.WORDS(512), .BITS(32)) u_lbl1 (
    .clk  (clk),
    .men  (lbl1_men),
    .wen  (lbl1_wen),
    .ren  (lbl1_ren),
    .addr (lbl1_addr),
    .din  (lbl1_din),
    .dout (lbl1_dout)
  );

  // ==========================================================================
  // Equivalence table
  // ==========================================================================

  logic [LABEL_BITS-1:0] entry_label;
  logic [LABEL_BITS-1:0] sweep_label;
  logic                  sweep_keep;
  logic                  sweep_free_single;
  logic                  sweep_free_component;
  logic                  sweep_free_grant;
  logic                  entry_snap;
  logic                  entry_root;
  logic                  entry_touched;
  logic                  entry_stored_finished;
  logic                  entry_stored_streaming;

  yalu_equiv #(.LABELS(LABELS)) u_equiv (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .test_enable            (test_enable),
    .pipeline_active        (pipeline_active),
    .lookup_label           (lookup_label),
    .lookup_root            (lookup_root),
    .union_valid            (union_valid),
    .union_keep             (union_keep),
    .union_merge            (union_merge),
    .free_low               (free_low),
    .free_high              (free_high),
    .free_any               (free_any),
    .free_two               (free_two),
    .overflow_root          (overflow_root),
    .overflow_free          (overflow_free),
    .alloc_low              (alloc_low),
    .alloc_high             (alloc_high),
    .alloc_overflow         (alloc_overflow),
    .mark_valid             (mark_valid),
    .mark_label             (mark_label),
    .fresh_label            (fresh_label),
    .fresh                  (fresh),
    .fresh_clear            (fresh_clear),
    .line_close             (line_close),
    .entry_label            (entry_label),
    .sweep_label            (sweep_label),
    .sweep_keep             (sweep_keep),
    .sweep_free_single      (sweep_free_single),
    .sweep_free_component   (sweep_free_component),
    .sweep_free_grant       (sweep_free_grant),
    .entry_snap             (entry_snap),
    .entry_root             (entry_root),
    .entry_touched          (entry_touched),
    .entry_stored_finished  (entry_stored_finished),
    .entry_stored_streaming (entry_stored_streaming)
  );

  // ==========================================================================
  // Emitter
  // ==========================================================================

  logic                  attr_line_end;
  logic                  attr_line_eof;
  logic                  record_rd_req;
  logic [LABEL_BITS-1:0] record_rd_label;
  logic                  record_rd_gnt;
  logic                  record_rd_valid;
  logic [127:0]          record_rd_data;
  logic                  fifo_wr_valid;
  logic [127:0]          fifo_wr_data;
  logic                  fifo_wr_ready;
  logic                  count_record;
  logic                  count_dropped;

  yalu_emit #(.LABELS(LABELS)) u_emit (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .test_enable            (test_enable),
    .line_close             (line_close),
    .line_end               (attr_line_end),
    .line_eof               (attr_line_eof),
    .sweep_busy             (sweep_busy),
    .min_area               (min_area),
    .entry_label            (entry_label),
    .entry_snap             (entry_snap),
    .entry_root             (entry_root),
    .entry_touched          (entry_touched),
    .entry_stored_finished  (entry_stored_finished),
    .entry_stored_streaming (entry_stored_streaming),
    .sweep_label            (sweep_label),
    .sweep_keep             (sweep_keep),
    .sweep_free_single      (sweep_free_single),
    .sweep_free_component   (sweep_free_component),
    .sweep_free_grant       (sweep_free_grant),
    .rd_req                 (record_rd_req),
    .rd_label               (record_rd_label),
    .rd_gnt                 (record_rd_gnt),
    .rd_valid               (record_rd_valid),
    .rd_data                (record_rd_data),
    .wr_valid               (fifo_wr_valid),
    .wr_data                (fifo_wr_data),
    .wr_ready               (fifo_wr_ready),
    .count_record           (count_record),
    .count_dropped          (count_dropped)
  );

  // ==========================================================================
  // Attribute records
  // ==========================================================================

  logic [3:0]       attr_rd_men;
  logic [3:0][7:0]  attr_rd_addr;
  logic [3:0][31:0] attr_rd_dout;
  logic [3:0]       attr_wr_men;
  logic [3:0][7:0]  attr_wr_addr;
  logic [3:0][31:0] attr_wr_din;

  yalu_attr u_attr_unit (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_enable   (test_enable),
    .op0_valid     (op0_valid),
    .op0           (op0),
    .op1_valid     (op1_valid),
    .op1           (op1),
    .op2_valid     (op2_valid),
    .op2           (op2),
    .op_free       (op_free),
    .line_end      (attr_line_end),
    .line_eof      (attr_line_eof),
    .rd_req        (record_rd_req),
    .rd_label      (record_rd_label),
    .rd_gnt        (record_rd_gnt),
    .rd_valid      (record_rd_valid),
    .rd_data       (record_rd_data),
    .attr0_rd_men  (attr_rd_men[0]),
    .attr0_rd_addr (attr_rd_addr[0]),
    .attr0_rd_dout (attr_rd_dout[0]),
    .attr0_wr_men  (attr_wr_men[0]),
    .attr0_wr_addr (attr_wr_addr[0]),
    .attr0_wr_din  (attr_wr_din[0]),
    .attr1_rd_men  (attr_rd_men[1]),
    .attr1_rd_addr (attr_rd_addr[1]),
    .attr1_rd_dout (attr_rd_dout[1]),
    .attr1_wr_men  (attr_wr_men[1]),
    .attr1_wr_addr (attr_wr_addr[1]),
    .attr1_wr_din  (attr_wr_din[1]),
    .attr2_rd_men  (attr_rd_men[2]),
    .attr2_rd_addr (attr_rd_addr[2]),
    .attr2_rd_dout (attr_rd_dout[2]),
    .attr2_wr_men  (attr_wr_men[2]),
    .attr2_wr_addr (attr_wr_addr[2]),
    .attr2_wr_din  (attr_wr_din[2]),
    .attr3_rd_men  (attr_rd_men[3]),
    .attr3_rd_addr (attr_rd_addr[3]),
    .attr3_rd_dout (attr_rd_dout[3]),
    .attr3_wr_men  (attr_wr_men[3]),
    .attr3_wr_addr (attr_wr_addr[3]),
    .attr3_wr_din  (attr_wr_din[3])
  );

  yalu_sram_2p #(.WORDS(256), .BITS(32)) u_attr0 (
    .clk     (clk),
    .rd_men  (attr_rd_men[0]),
    .rd_addr (attr_rd_addr[0]),
    .rd_dout (attr_rd_dout[0]),
    .wr_men  (attr_wr_men[0]),
    .wr_addr (attr_wr_addr[0]),
    .wr_din  (attr_wr_din[0])
  );

  yalu_sram_2p #(.WORDS(256), .BITS(32)) u_attr1 (
    .clk     (clk),
    .rd_men  (attr_rd_men[1]),
    .rd_addr (attr_rd_addr[1]),
    .rd_dout (attr_rd_dout[1]),
    .wr_men  (attr_wr_men[1]),
    .wr_addr (attr_wr_addr[1]),
    .wr_din  (attr_wr_din[1])
  );

  yalu_sram_2p #(.WORDS(256), .BITS(32)) u_attr2 (
    .clk     (clk),
    .rd_men  (attr_rd_men[2]),
    .rd_addr (attr_rd_addr[2]),
    .rd_dout (attr_rd_dout[2]),
    .wr_men  (attr_wr_men[2]),
    .wr_addr (attr_wr_addr[2]),
    .wr_din  (attr_wr_din[2])
  );

  yalu_sram_2p #(.WORDS(256), .BITS(32)) u_attr3 (
    .clk     (clk),
    .rd_men  (attr_rd_men[3]),
    .rd_addr (attr_rd_addr[3]),
    .rd_dout (attr_rd_dout[3]),
    .wr_men  (attr_wr_men[3]),
    .wr_addr (attr_wr_addr[3]),
    .wr_din  (attr_wr_din[3])
  );

  // ==========================================================================
  // Record FIFO and stream output
  // ==========================================================================

  logic        fifo_men;
  logic        fifo_wen;
  logic        fifo_ren;
  logic [5:0]  fifo_addr;
  logic [63:0] fifo0_din;
  logic [63:0] fifo0_dout;
  logic [63:0] fifo1_din;
  logic [63:0] fifo1_dout;

  yalu_rec_fifo u_rec_fifo (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_enable (test_enable),
    .wr_valid    (fifo_wr_valid),
    .wr_data     (fifo_wr_data),
    .wr_ready    (fifo_wr_ready),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .fifo_men    (fifo_men),
    .fifo_wen    (fifo_wen),
    .fifo_ren    (fifo_ren),
    .fifo_addr   (fifo_addr),
    .fifo0_din   (fifo0_din),
    .fifo0_dout  (fifo0_dout),
    .fifo1_din   (fifo1_din),
    .fifo1_dout  (fifo1_dout)
  );

  yalu_sram_1p #(.WORDS(64), .BITS(64)) u_fifo0 (
    .clk  (clk),
    .men  (fifo_men),
    .wen  (fifo_wen),
    .ren  (fifo_ren),
    .addr (fifo_addr),
    .din  (fifo0_din),
    .dout (fifo0_dout)
  );

  yalu_sram_1p #(.WORDS(64), .BITS(64)) u_fifo1 (
    .clk  (clk),
    .men  (fifo_men),
    .wen  (fifo_wen),
    .ren  (fifo_ren),
    .addr (fifo_addr),
    .din  (fifo1_din),
    .dout (fifo1_dout)
  );

  // ==========================================================================
  // Counter events
  // ==========================================================================

  logic [COUNTERS-1:0][1:0] count_add;

  assign count_add[COUNT_FRAMES]     = {1'b0, count_frame};
  assign count_add[COUNT_LINES]      = {1'b0, count_line};
  assign count_add[COUNT_RECORDS]    = {1'b0, count_record};
  assign count_add[COUNT_DROPPED]    = {1'b0, count_dropped};
  assign count_add[COUNT_OVERFLOW]   = count_overflow;
  assign count_add[COUNT_QUEUE_HOLD] = {1'b0, count_queue_hold};
  assign count_add[COUNT_INPUT_HOLD] = {1'b0, count_input_hold};
  assign count_add[COUNT_MARKER]     = {1'b0, count_marker};

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0][31:0] count_snapshot;

  yalu_counters u_counters (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .test_enable    (test_enable),
    .count_add      (count_add),
    .snapshot       (snapshot),
    .reset_seen     (reset_seen),
    .count_snapshot (count_snapshot)
  );

  // ==========================================================================
  // APB slave and clock crossing
  // ==========================================================================

  logic                 xfer_start;
  logic [1:0]           xfer_kind;
  logic [BEAT_BITS-1:0] xfer_addr;
  logic [63:0]          xfer_data;
  logic [AREA_BITS-1:0] min_area_value;
  logic                 xfer_idle;
  logic                 xfer_done;
  logic                 xfer_fail;
  logic                 link_ready;
  logic                 clk_in_reset;
  logic [63:0]          xfer_rdata;

  yalu_apb #(.LABELS(LABELS)) u_apb (
    .pclk           (pclk),
    .presetn        (pclk_rst_n),
    .test_enable    (test_enable),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .xfer_start     (xfer_start),
    .xfer_kind      (xfer_kind),
    .xfer_addr      (xfer_addr),
    .xfer_data      (xfer_data),
    .min_area_value (min_area_value),
    .xfer_idle      (xfer_idle),
    .xfer_done      (xfer_done),
    .xfer_fail      (xfer_fail),
    .link_ready     (link_ready),
    .clk_in_reset   (clk_in_reset),
    .xfer_rdata     (xfer_rdata),
    .count_snapshot (count_snapshot)
  );

  yalu_cdc u_cdc (
    .pclk              (pclk),
    .presetn           (pclk_rst_n),
    .test_enable       (test_enable),
    .xfer_start        (xfer_start),
    .xfer_kind         (xfer_kind),
    .xfer_addr         (xfer_addr),
    .xfer_data         (xfer_data),
    .min_area_value    (min_area_value),
    .xfer_idle         (xfer_idle),
    .xfer_done         (xfer_done),
    .xfer_fail         (xfer_fail),
    .link_ready        (link_ready),
    .clk_in_reset      (clk_in_reset),
    .xfer_rdata        (xfer_rdata),
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .cmd_addr          (cmd_addr),
    .cmd_data          (cmd_data),
    .cmd_done          (cmd_done),
    .map_rdata         (map_rdata),
    .min_area          (min_area),
    .min_area_received (min_area_received),
    .snapshot          (snapshot),
    .reset_seen        (reset_seen)
  );

endmodule
