// ============================================================================
// yalu_equiv.sv
// Equivalence table with label roots and flags
// ============================================================================

module yalu_equiv
  import yalu_pkg::*;
#(
  parameter int LABELS = 192
) (
  input  logic                            clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                            rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                            test_enable,
  input  logic                            pipeline_active,

  // Lookups of previous-line labels
  input  logic [1:0][LABEL_BITS-1:0]      lookup_label,
  output logic [1:0][LABEL_BITS-1:0]      lookup_root,

  // Union from S3, applied at the end of the cycle
  input  logic                            union_valid,
  input  logic [LABEL_BITS-1:0]           union_keep,
  input  logic [LABEL_BITS-1:0]           union_merge,

  // Free labels and allocation from S2
  output logic [LABEL_BITS-1:0]           free_low,
  output logic [LABEL_BITS-1:0]           free_high,
  output logic                            free_any,
  output logic                            free_two,
  output logic [LABEL_BITS-1:0]           overflow_root,
  output logic                            overflow_free,
  input  logic                            alloc_low,
  input  logic                            alloc_high,
  input  logic                            alloc_overflow,

  // Labels written by S3 in the streaming line
  input  logic [1:0]                      mark_valid,
  input  logic [1:0][LABEL_BITS-1:0]      mark_label,

  // Record-empty flags, read and cleared by S4
  input  logic [3:0][LABEL_BITS-1:0]      fresh_label,
  output logic [3:0]                      fresh,
  input  logic [3:0]                      fresh_clear,

  // Line end: flag move and snapshot
  input  logic                            line_close,

  // Sweep by the emitter: entry read and action on separate labels
  input  logic [LABEL_BITS-1:0]           entry_label,
  input  logic [LABEL_BITS-1:0]           sweep_label,
  input  logic                            sweep_keep,
  input  logic                            sweep_free_single,
  input  logic                            sweep_free_component,
  output logic                            sweep_free_grant,
  output logic                            entry_snap,
  output logic                            entry_root,
  output logic                            entry_touched,
  output logic                            entry_stored_finished,
  output logic                            entry_stored_streaming
);

  localparam int SPAN = 1 << LABEL_BITS;

  // ==========================================================================
  // Table state
  // ==========================================================================

  logic [LABEL_BITS-1:0] root_of [1:LABELS];
  logic [LABELS:1]       allocated;
  logic [LABELS:1]       record_empty;
  logic [LABELS:1]       touched_streaming;
  logic [LABELS:1]       touched_finished;
  logic [LABELS:1]       stored_streaming;
  logic [LABELS:1]       stored_finished;
  logic [LABELS:1]       snapshot;

  // Views padded to every 8-bit label; label 0 and unused labels read as zero
  logic [LABEL_BITS-1:0] root_view [SPAN];
  logic [SPAN-1:0]       empty_view;
  logic [SPAN-1:0]       snapshot_view;
  logic [SPAN-1:0]       touched_view;
  logic [SPAN-1:0]       stored_finished_view;
  logic [SPAN-1:0]       stored_streaming_view;
  logic [SPAN-1:0]       free_view;
  logic [SPAN-1:0]       root_flag_view;

  for (genvar index = 0; index < SPAN; index++) begin : g_view
    if (index >= 1 && index <= LABELS) begin : g_entry
      assign root_view[index]             = root_of[index];
      assign empty_view[index]            = record_empty[index];
      assign snapshot_view[index]         = snapshot[index];
      assign touched_view[index]          = touched_finished[index];
      assign stored_finished_view[index]  = stored_finished[index];
      assign stored_streaming_view[index] = stored_streaming[index];
      assign root_flag_view[index]        = allocated[index] && root_of[index] == LABEL_BITS'(index);
    end else begin : g_pad
      assign root_view[index]             = '0;
      assign empty_view[index]            = 1'b0;
      assign snapshot_view[index]         = 1'b0;
      assign touched_view[index]          = 1'b0;
      assign stored_finished_view[index]  = 1'b0;
      assign stored_streaming_view[index] = 1'b0;
      assign root_flag_view[index]        = 1'b0;
    end
    if (index >= 1 && index < LABELS) begin : g_ordinary
      assign free_view[index] = !allocated[index];
    end else begin : g_reserved
      assign free_view[index] = 1'b0;
    end
  end

  // ==========================================================================
  // Lowest and highest free label
  // ==========================================================================

  // Binary trees in heap order: node 1 is the root, the leaves start at SPAN
  localparam int NODES = 2 * SPAN;

  logic                  free_node_any  [1:NODES-1];
  logic                  free_node_two  [1:NODES-1];
  logic [LABEL_BITS-1:0] free_node_low  [1:NODES-1];
  logic [LABEL_BITS-1:0] free_node_high [1:NODES-1];

  for (genvar index = 0; index < SPAN; index++) begin : g_free_leaf
    assign free_node_any[SPAN + index]  = free_view[index];
    assign free_node_two[SPAN + index]  = 1'b0;
    assign free_node_low[SPAN + index]  = '0;
    assign free_node_high[SPAN + index] = '0;
  end

  // A node at depth d decides index bit LABEL_BITS-1-d and passes on the
  // lower bits of the chosen child.
  for (genvar node = 1; node < SPAN; node++) begin : g_free_node
    localparam int DECIDE = LABEL_BITS - $clog2(node + 1);
    localparam logic [LABEL_BITS-1:0] BIT = LABEL_BITS'(1) << DECIDE;
    assign free_node_any[node]  = free_node_any[2 * node] || free_node_any[2 * node + 1];
    assign free_node_two[node]  = free_node_two[2 * node] || free_node_two[2 * node + 1]
                                || (free_node_any[2 * node] && free_node_any[2 * node + 1]);
    assign free_node_low[node]  = free_node_any[2 * node]
                                ? free_node_low[2 * node]
                                : (free_node_low[2 * node + 1] | BIT);
    assign free_node_high[node] = free_node_any[2 * node + 1]
                                ? (free_node_high[2 * node + 1] | BIT)
                                : free_node_high[2 * node];
  end

  assign free_any  = free_node_any[1];
  assign free_low  = free_node_low[1];
  assign free_high = free_node_high[1];
  assign free_two  = free_node_two[1];

  // ==========================================================================
  // Decoders
  // ==========================================================================

  // Port order: sweep, two marks, union keep, four fresh clears, low, high
  localparam int DECODERS = 10;

  logic [DECODERS-1:0][LABEL_BITS-1:0] decode_label;
  logic [DECODERS-1:0][15:0]           decode_upper;
  logic [DECODERS-1:0][15:0]           decode_lower;
  logic [DECODERS-1:0][LABELS:1]       decode_onehot;

  assign decode_label[0] = sweep_label;
  assign decode_label[1] = mark_label[0];
  assign decode_label[2] = mark_label[1];
  assign decode_label[3] = union_keep;
  assign decode_label[4] = fresh_label[0];
  assign decode_label[5] = fresh_label[1];
  assign decode_label[6] = fresh_label[2];
  assign decode_label[7] = fresh_label[3];
  assign decode_label[8] = free_low;
  assign decode_label[9] = free_high;

  for (genvar port = 0; port < DECODERS; port++) begin : g_decode
    assign decode_upper[port] = 16'b1 << decode_label[port][7:4];
    assign decode_lower[port] = 16'b1 << decode_label[port][3:0];
    for (genvar index = 1; index <= LABELS; index++) begin : g_bit
      assign decode_onehot[port][index] = decode_upper[port][index / 16] && decode_lower[port][index % 16];
    end
  end

  // ==========================================================================
  // Read multiplexers
  // ==========================================================================

  // Lookups
  logic [1:0][LABEL_BITS-1:0] lookup_table;

  for (genvar port = 0; port < 2; port++) begin : g_lookup
    logic [LABEL_BITS-1:0] root_node [1:NODES-1];
    for (genvar index = 0; index < SPAN; index++) begin : g_leaf
      assign root_node[SPAN + index] = root_view[index];
    end
    for (genvar node = 1; node < SPAN; node++) begin : g_node
      localparam int SELECT = LABEL_BITS - $clog2(node + 1);
      assign root_node[node] = lookup_label[port][SELECT] ? root_node[2 * node + 1] : root_node[2 * node];
    end
    assign lookup_table[port] = root_node[1];
  end

  // Record-empty reads
  for (genvar port = 0; port < 4; port++) begin : g_fresh
    logic empty_node [1:NODES-1];
    for (genvar index = 0; index < SPAN; index++) begin : g_leaf
      assign empty_node[SPAN + index] = empty_view[index];
    end
    for (genvar node = 1; node < SPAN; node++) begin : g_node
      localparam int SELECT = LABEL_BITS - $clog2(node + 1);
      assign empty_node[node] = fresh_label[port][SELECT] ? empty_node[2 * node + 1] : empty_node[2 * node];
    end
    assign fresh[port] = empty_node[1];
  end

  // Sweep entry read
  localparam int ENTRY_BITS = 5;

  logic [ENTRY_BITS-1:0] entry_node [1:NODES-1];
  logic [ENTRY_BITS-1:0] entry_word;

  for (genvar index = 0; index < SPAN; index++) begin : g_entry_leaf
    assign entry_node[SPAN + index] = {root_flag_view[index], snapshot_view[index], touched_view[index],
                                       stored_finished_view[index], stored_streaming_view[index]};
  end
  for (genvar node = 1; node < SPAN; node++) begin : g_entry_node
    localparam int SELECT = LABEL_BITS - $clog2(node + 1);
    assign entry_node[node] = entry_label[SELECT] ? entry_node[2 * node + 1] : entry_node[2 * node];
  end

  assign entry_word             = entry_node[1];
  assign entry_root             = entry_word[4];
  assign entry_snap             = entry_word[3];
  assign entry_touched          = entry_word[2];
  assign entry_stored_finished  = entry_word[1];
  assign entry_stored_streaming = entry_word[0];

  // ==========================================================================
  // Lookup correction by the union of this cycle
  // ==========================================================================

  for (genvar port = 0; port < 2; port++) begin : g_correct
    assign lookup_root[port] = (union_valid && lookup_table[port] == union_merge) ? union_keep : lookup_table[port];
  end

  assign overflow_root = (union_valid && root_of[LABELS] == union_merge) ? union_keep : root_of[LABELS];
  assign overflow_free = !allocated[LABELS];

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  // A union and a component free share one comparator per entry, so a
  // component free waits for a cycle without a union.
  logic [LABEL_BITS-1:0] compare_key;
  logic                  component_free;
  logic [LABELS:1]       sweep_hits;
  logic [LABELS:1]       mark_hits;
  logic [LABELS:1]       keep_hits;
  logic [LABELS:1]       clear_hits;
  logic [LABELS-1:1]     low_hits;
  logic [LABELS-1:1]     high_hits;

  assign compare_key      = union_valid ? union_merge : sweep_label;
  assign component_free   = sweep_free_component && !union_valid;
  assign sweep_free_grant = !union_valid;

  always_comb begin
    for (int index = 1; index <= LABELS; index++) begin
      sweep_hits[index] = decode_onehot[0][index];
      mark_hits[index]  = (mark_valid[0] && decode_onehot[1][index]) || (mark_valid[1] && decode_onehot[2][index]);
      keep_hits[index]  = union_valid && decode_onehot[3][index];
      clear_hits[index] = (fresh_clear[0] && decode_onehot[4][index]) || (fresh_clear[1] && decode_onehot[5][index])
                       || (fresh_clear[2] && decode_onehot[6][index]) || (fresh_clear[3] && decode_onehot[7][index]);
    end
    for (int index = 1; index < LABELS; index++) begin
      low_hits[index]  = alloc_low && decode_onehot[8][index];
      high_hits[index] = alloc_high && decode_onehot[9][index];
    end
  end

  logic [LABEL_BITS-1:0] root_next [1:LABELS];
  logic [LABELS:1]       allocated_next;
  logic [LABELS:1]       record_empty_next;
  logic [LABELS:1]       touched_streaming_next;
  logic [LABELS:1]       touched_finished_next;
  logic [LABELS:1]       stored_streaming_next;
  logic [LABELS:1]       stored_finished_next;
  logic [LABELS:1]       snapshot_next;

  for (genvar index = 1; index <= LABELS; index++) begin : g_update
    logic match;
    logic release_entry;
    logic take_entry;
    logic clear_lines;

    // A free entry keeps a stale root, so it must never match
    assign match         = allocated[index] && root_of[index] == compare_key;
    assign release_entry = (component_free && match) || (sweep_free_single && sweep_hits[index]);
    assign clear_lines   = release_entry || take_entry;

    if (index == LABELS) begin : g_overflow
      assign take_entry = alloc_overflow;
    end else begin : g_ordinary
      assign take_entry = low_hits[index] || high_hits[index];
    end

    always_comb begin
      if (take_entry) begin
        root_next[index] = LABEL_BITS'(index);
      end else if (union_valid && match) begin
        root_next[index] = union_keep;
      end else begin
        root_next[index] = root_of[index];
      end
    end

    assign allocated_next[index]    = !release_entry && (take_entry || allocated[index]);
    assign record_empty_next[index] = !release_entry && (take_entry || (record_empty[index] && !clear_hits[index]));

    // Flags of the streaming line move to the finished line at line end
    always_comb begin
      if (clear_lines) begin
        touched_streaming_next[index] = 1'b0;
        touched_finished_next[index]  = 1'b0;
        stored_streaming_next[index]  = 1'b0;
        stored_finished_next[index]   = 1'b0;
      end else if (line_close) begin
        touched_streaming_next[index] = mark_hits[index] || keep_hits[index];
        touched_finished_next[index]  = touched_streaming[index];
        stored_streaming_next[index]  = mark_hits[index];
        stored_finished_next[index]   = stored_streaming[index];
      end else begin
        touched_streaming_next[index] = touched_streaming[index] || mark_hits[index] || keep_hits[index];
        touched_finished_next[index]  = touched_finished[index];
        stored_streaming_next[index]  = stored_streaming[index] || mark_hits[index];
        stored_finished_next[index]   = stored_finished[index];
      end
    end

    // A label freed during a sweep can be taken again before the sweep
    // reaches it. Its snapshot flag was cleared with the free, so the sweep
    // never judges the new owner against the finished line.
    taken_unjudged : assert property (@(posedge clk) disable iff (!rst_n)
      !(take_entry && snapshot[index]))
      else $error("yalu_equiv: label %0d taken while still in the snapshot", index);

    // Snapshot of allocated labels, cleared as the sweep passes
    always_comb begin
      if (release_entry) begin
        snapshot_next[index] = 1'b0;
      end else if (line_close) begin
        snapshot_next[index] = allocated[index];
      end else if (sweep_keep && sweep_hits[index]) begin
        snapshot_next[index] = 1'b0;
      end else begin
        snapshot_next[index] = snapshot[index];
      end
    end
  end

  // ==========================================================================
  // Registers on the table clock
  // ==========================================================================

  logic table_enable;
  logic table_clk;

  assign table_enable = pipeline_active || union_valid || (|mark_valid) || (|fresh_clear) || line_close
                        || sweep_keep || sweep_free_single || sweep_free_component;

  yalu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (test_enable),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= LABELS; index++) begin
        root_of[index] <= '0;
      end
      allocated         <= '0;
      record_empty      <= '0;
      touched_streaming <= '0;
      touched_finished  <= '0;
      stored_streaming  <= '0;
      stored_finished   <= '0;
      snapshot          <= '0;
    end else begin
      for (int index = 1; index <= LABELS; index++) begin
        root_of[index] <= root_next[index];
      end
      allocated         <= allocated_next;
      record_empty      <= record_empty_next;
      touched_streaming <= touched_streaming_next;
      touched_finished  <= touched_finished_next;
      stored_streaming  <= stored_streaming_next;
      stored_finished   <= stored_finished_next;
      snapshot          <= snapshot_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  union_order : assert property (@(posedge clk) disable iff (!rst_n)
    !union_valid || (union_keep < union_merge && union_keep != '0));
  low_available : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_low || free_any);
  high_available : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_high || free_any);
  two_available : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_low && alloc_high) || free_two);
  overflow_available : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_overflow || overflow_free);

endmodule
