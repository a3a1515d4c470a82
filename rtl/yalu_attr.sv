// ============================================================================
// yalu_attr.sv
// Attribute records with queued read-merge-write
// ============================================================================

module yalu_attr
  import yalu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Operation queue
  input  logic                  op0_valid,
  input  attr_op_t              op0,
  input  logic                  op1_valid,
  input  attr_op_t              op1,
  input  logic                  op2_valid,
  input  attr_op_t              op2,
  output logic [4:0]            op_free,

  // Emitter
  output logic                  line_end,
  output logic                  line_eof,
  input  logic                  rd_req,
  input  logic [LABEL_BITS-1:0] rd_label,
  output logic                  rd_gnt,
  output logic                  rd_valid,
  output logic [127:0]          rd_data,

  // Statistics slice SRAMs (record bits 31:0 and 63:32)
  output logic                  attr0_rd_men,
  output logic [7:0]            attr0_rd_addr,
  input  logic [31:0]           attr0_rd_dout,
  output logic                  attr0_wr_men,
  output logic [7:0]            attr0_wr_addr,
  output logic [31:0]           attr0_wr_din,
  output logic                  attr1_rd_men,
  output logic [7:0]            attr1_rd_addr,
  input  logic [31:0]           attr1_rd_dout,
  output logic                  attr1_wr_men,
  output logic [7:0]            attr1_wr_addr,
  output logic [31:0]           attr1_wr_din,

  // Bounding-box slice SRAMs (record bits 95:64 and 127:96)
  output logic                  attr2_rd_men,
  output logic [7:0]            attr2_rd_addr,
  input  logic [31:0]           attr2_rd_dout,
  output logic                  attr2_wr_men,
  output logic [7:0]            attr2_wr_addr,
  output logic [31:0]           attr2_wr_din,
  output logic                  attr3_rd_men,
  output logic [7:0]            attr3_rd_addr,
  input  logic [31:0]           attr3_rd_dout,
  output logic                  attr3_wr_men,
  output logic [7:0]            attr3_wr_addr,
  output logic [31:0]           attr3_wr_din
);

  localparam int QUEUE_DEPTH = 16;

  // Identity of the merge: statistics zero, bounding box inverted
  localparam record_t EMPTY_RECORD = {
    16'h0000,    // y_max
    16'hFFFF,    // y_min
    5'd0,        // x_max_pad
    11'h000,     // x_max
    5'd0,        // x_min_pad
    11'h7FF,     // x_min
    64'd0        // statistics
  };

  // ==========================================================================
  // Operation queue
  // ==========================================================================

  attr_op_t                 queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   entry_write;
  logic [3:0]               write_pointer;
  logic [3:0]               read_pointer;
  logic [4:0]               queue_count;
  logic [1:0]               push_count;
  logic                     pop;
  attr_op_t                 first_push;
  attr_op_t                 head;
  logic                     queue_empty;

  assign push_count = {1'b0, op0_valid} + {1'b0, op1_valid} + {1'b0, op2_valid};
  assign first_push = op0_valid ? op0 : op1;

  // Entry write, one clock gate per entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic take_first;
    logic take_second;
    logic take_third;
    logic entry_clk;

    assign take_first         = (push_count != 2'd0) && (write_pointer == 4'(entry));
    assign take_second        = (push_count >= 2'd2) && (write_pointer + 4'd1 == 4'(entry));
    assign take_third         = (push_count == 2'd3) && (write_pointer + 4'd2 == 4'(entry));
    assign entry_write[entry] = take_first | take_second | take_third;

    yalu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    attr_op_t entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= take_third ? op2 : take_second ? op1 : first_push;
    end

    assign queue_entry[entry] = entry_data;
  end

  assign head        = queue_entry[read_pointer];
  assign queue_empty = (queue_count == 5'd0);

  // Pointers and free count
  logic [4:0] queue_count_next;

  assign queue_count_next = queue_count + 5'(push_count) - 5'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      op_free       <= 5'(QUEUE_DEPTH);
    end else begin
      write_pointer <= write_pointer + 4'(push_count);
      read_pointer  <= read_pointer + 4'(pop);
      queue_count   <= queue_count_next;
      op_free       <= 5'(QUEUE_DEPTH) - queue_count_next;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A union takes two slots: label_b is read first, then label_a is read and
  // the merge is written to it. The second slot always follows the first, so
  // the record of label_b is in stage 3 when label_a merges.
  logic                  union_second;
  logic                  grant_read;
  logic                  issue_op;
  logic                  issue_run;
  logic                  issue_union_first;
  logic                  issue_union_second;
  logic                  issue_line_end;
  logic                  issue_read;
  logic [LABEL_BITS-1:0] issue_label;
  logic                  issue_fresh;
  logic [LINE_BITS-1:0]  line_index;

  assign grant_read         = rd_req && !union_second;
  assign issue_op           = !grant_read && !queue_empty;
  assign issue_union_second = issue_op && union_second;
  assign issue_union_first  = issue_op && !union_second && (head.kind == OP_UNION);
  assign issue_run          = issue_op && !union_second && (head.kind == OP_RUN);
  assign issue_line_end     = issue_op && !union_second && (head.kind == OP_LINE_END);
  assign issue_read         = grant_read || issue_run || issue_union_first || issue_union_second;
  assign pop                = issue_op && !issue_union_first;
  assign rd_gnt             = grant_read;

  always_comb begin
    if (grant_read) begin
      issue_label = rd_label;
      issue_fresh = 1'b0;
    end else if (issue_union_first) begin
      issue_label = head.label_b;
      issue_fresh = head.fresh_b;
    end else begin
      issue_label = head.label_a;
      issue_fresh = head.fresh_a;
    end
  end

  // Line index and line-end pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      union_second <= 1'b0;
      line_index   <= '0;
      line_end     <= 1'b0;
      line_eof     <= 1'b0;
    end else begin
      union_second <= issue_union_first;
      line_end     <= issue_line_end;
      line_eof     <= issue_line_end && head.eof;
      if (issue_line_end) begin
        line_index <= head.eof ? '0 : line_index + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // Stage 0 holds the address at the macro pins, stage 1 is the SRAM access,
  // stage 2 the merge, stage 3 the SRAM write. Stage 4 keeps the record
  // written last, because a read in the cycle of a write to the same word
  // returns the old word. A merge takes the newest copy: stage 3, else the
  // copy picked from stages 3 and 4 while it was in stage 1, else the SRAM
  // word.
  logic                  s0_valid;
  logic                  s0_write;
  logic                  s0_run;
  logic                  s0_union_second;
  logic                  s0_emit;
  logic                  s0_fresh;
  logic [LABEL_BITS-1:0] s0_label;
  logic [3:0]            s0_entry;

  logic                  s1_valid;
  logic                  s1_write;
  logic                  s1_run;
  logic                  s1_union_second;
  logic                  s1_emit;
  logic                  s1_fresh;
  logic [LABEL_BITS-1:0] s1_label;

  logic                  s2_valid;
  logic                  s2_write;
  logic                  s2_run;
  logic                  s2_union_second;
  logic                  s2_emit;
  logic                  s2_fresh;
  logic [LABEL_BITS-1:0] s2_label;
  logic                  s2_from_stage3;
  logic                  s2_from_held;
  logic                  s2_from_capture;
  logic                  s2_no_operand;

  logic                  s3_write;
  logic                  s3_emit;
  logic [LABEL_BITS-1:0] s3_label;
  logic                  s4_write;
  logic [LABEL_BITS-1:0] s4_label;
  logic                  stage2_match;
  logic                  stage3_match;
  logic                  stage4_match;

  assign stage2_match = s2_write && (s2_label == s1_label);
  assign stage3_match = s3_write && (s3_label == s1_label);
  assign stage4_match = s4_write && (s4_label == s1_label);

  // Stages 0 and 3 repeat the port registers for the pipeline's own loads.
  // Synthesis merges registers that take the same input, so this block and
  // each port block below are kept apart.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid        <= 1'b0;
      s0_write        <= 1'b0;
      s0_run          <= 1'b0;
      s0_union_second <= 1'b0;
      s0_emit         <= 1'b0;
      s0_fresh        <= 1'b0;
      s0_label        <= '0;
      s0_entry        <= '0;
      s1_valid        <= 1'b0;
      s1_write        <= 1'b0;
      s1_run          <= 1'b0;
      s1_union_second <= 1'b0;
      s1_emit         <= 1'b0;
      s1_fresh        <= 1'b0;
      s1_label        <= '0;
      s2_valid        <= 1'b0;
      s2_write        <= 1'b0;
      s2_run          <= 1'b0;
      s2_union_second <= 1'b0;
      s2_emit         <= 1'b0;
      s2_fresh        <= 1'b0;
      s2_label        <= '0;
      s2_from_stage3  <= 1'b0;
      s2_from_held    <= 1'b0;
      s2_from_capture <= 1'b0;
      s2_no_operand   <= 1'b0;
      s3_write        <= 1'b0;
      s3_emit         <= 1'b0;
      s3_label        <= '0;
      s4_write        <= 1'b0;
      s4_label        <= '0;
    end else begin
      s0_valid        <= issue_read;
      s0_write        <= issue_run || issue_union_second;
      s0_run          <= issue_run;
      s0_union_second <= issue_union_second;
      s0_emit         <= grant_read;
      s0_fresh        <= issue_fresh;
      s0_label        <= issue_label;
      s0_entry        <= read_pointer;

      s1_valid        <= s0_valid;
      s1_write        <= s0_write;
      s1_run          <= s0_run;
      s1_union_second <= s0_union_second;
      s1_emit         <= s0_emit;
      s1_fresh        <= s0_fresh;
      s1_label        <= s0_label;

      // Forwarding sources, decided one cycle ahead of the merge
      s2_valid        <= s1_valid;
      s2_write        <= s1_write;
      s2_run          <= s1_run;
      s2_union_second <= s1_union_second;
      s2_emit         <= s1_emit;
      s2_fresh        <= s1_fresh;
      s2_label        <= s1_label;
      s2_from_stage3  <= !s1_fresh && stage2_match;
      s2_from_held    <= !s1_fresh && !stage2_match && (stage3_match || stage4_match);
      s2_from_capture <= !s1_fresh && !stage2_match && !stage3_match && !stage4_match;
      s2_no_operand   <= !s1_run && !s1_union_second;

      s3_write        <= s2_write;
      s3_emit         <= s2_emit;
      s3_label        <= s2_label;
      s4_write        <= s3_write;
      s4_label        <= s3_label;
    end
  end

  // Run fields travel beside the control, without reset
  logic [COLUMN_BITS-1:0] s1_x_min;
  logic [COLUMN_BITS-1:0] s1_x_max;
  logic [11:0]            s1_area;
  logic [18:0]            s1_sum;
  logic [7:0]             s1_peak;
  logic [11:0]            s1_seeds;
  logic                   s1_overflow;
  logic [LINE_BITS-1:0]   s1_y;
  logic [COLUMN_BITS-1:0] s2_x_min;
  logic [COLUMN_BITS-1:0] s2_x_max;
  logic [11:0]            s2_area;
  logic [18:0]            s2_sum;
  logic [7:0]             s2_peak;
  logic [11:0]            s2_seeds;
  logic                   s2_overflow;
  logic [LINE_BITS-1:0]   s2_y;
  attr_op_t               run_entry;
  logic                   run_clk;

  // The run is read from its queue entry one cycle after the pop. A push can
  // overwrite that entry at this edge at the earliest, because op_free is a
  // register and counts the entry free only after the pop. The line index
  // has not moved since the issue, which was not a LINE_END.
  assign run_entry = queue_entry[s0_entry];

  yalu_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (s0_run | s1_run),
    .test_enable (test_enable),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk) begin
    s1_x_min    <= run_entry.x_min;
    s1_x_max    <= run_entry.x_max;
    s1_area     <= run_entry.area;
    s1_sum      <= run_entry.sum;
    s1_peak     <= run_entry.peak;
    s1_seeds    <= run_entry.seeds;
    s1_overflow <= run_entry.overflow;
    s1_y        <= line_index;
    s2_x_min    <= s1_x_min;
    s2_x_max    <= s1_x_max;
    s2_area     <= s1_area;
    s2_sum      <= s1_sum;
    s2_peak     <= s1_peak;
    s2_seeds    <= s1_seeds;
    s2_overflow <= s1_overflow;
    s2_y        <= s1_y;
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Carry-select add in blocks of four bits. Each block sums both ways, and
  // the block carries come from a three-level prefix, because the merge
  // closes a one-cycle loop through stage 3 and a 28-bit ripple is too slow.
  function automatic logic [28:0] add_select(logic [27:0] a, logic [27:0] b, logic carry_in);
    logic [4:0]  sum_clear [7];
    logic [4:0]  sum_set [7];
    logic [6:0]  out_clear;
    logic [6:0]  out_set;
    logic [6:0]  next_clear;
    logic [6:0]  next_set;
    logic [7:0]  carry;
    logic [28:0] result;

    // Block sums for a carry in of 0 and of 1
    for (int block = 0; block < 7; block++) begin
      sum_clear[block] = {1'b0, a[4*block +: 4]} + {1'b0, b[4*block +: 4]};
      sum_set[block]   = {1'b0, a[4*block +: 4]} + {1'b0, b[4*block +: 4]} + 5'd1;
      out_clear[block] = sum_clear[block][4];
      out_set[block]   = sum_set[block][4];
    end

    // Carry out of blocks 0 to k, for a carry in of 0 and of 1
    for (int distance = 1; distance < 7; distance *= 2) begin
      next_clear = out_clear;
      next_set   = out_set;
      for (int block = distance; block < 7; block++) begin
        next_clear[block] = out_clear[block] | (out_clear[block - distance] & out_set[block]);
        next_set[block]   = out_clear[block] | (out_set[block - distance] & out_set[block]);
      end
      out_clear = next_clear;
      out_set   = next_set;
    end

    // Select each block
    carry[0] = carry_in;
    for (int block = 0; block < 7; block++) begin
      carry[block + 1]     = carry_in ? out_set[block] : out_clear[block];
      result[4*block +: 4] = carry[block] ? sum_set[block][3:0] : sum_clear[block][3:0];
    end
    result[28] = carry[7];
    return result;
  endfunction

  // a < b, from the carry of a - b
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic below(logic [27:0] a, logic [27:0] b);
    logic [28:0] difference;
    difference = add_select(a, ~b, 1'b1);
    return !difference[28];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0] stat_capture;
  logic [63:0] stat_held;
  logic [63:0] stat_s3;
  logic [63:0] stat_s4;
  logic [63:0] box_capture;
  logic [63:0] box_held;
  logic [63:0] box_s3;
  logic [63:0] box_s4;

  record_t     base;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t     operand;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] operand_seeds;
  record_t     merged;

  // Base record: the newest copy of the word, or empty for a fresh label
  assign base = ({box_s3, stat_s3} & {128{s2_from_stage3}})
              | ({box_held, stat_held} & {128{s2_from_held}})
              | ({box_capture, stat_capture} & {128{s2_from_capture}})
              | (EMPTY_RECORD & {128{s2_fresh}});

  // Operand: the run, the record of label_b held in stage 3, or nothing
  record_t     run_operand;

  always_comb begin
    run_operand          = EMPTY_RECORD;
    run_operand.area     = AREA_BITS'(s2_area);
    run_operand.sum      = SUM_BITS'(s2_sum);
    run_operand.peak     = s2_peak;
    run_operand.overflow = s2_overflow;
    run_operand.x_min    = s2_x_min;
    run_operand.x_max    = s2_x_max;
    run_operand.y_min    = s2_y;
    run_operand.y_max    = s2_y;
  end

  assign operand = ({box_s3, stat_s3} & {128{s2_union_second}})
                 | (run_operand & {128{s2_run}})
                 | (EMPTY_RECORD & {128{s2_no_operand}});

  assign operand_seeds = ({6'd0, stat_s3[61:56]} & {12{s2_union_second}})
                       | (s2_seeds & {12{s2_run}});

  // Statistics, where the upper bits of the area and seed sums stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0]        area_total;
  logic [28:0]        seeds_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [28:0]        sum_total;
  logic               area_clipped;
  logic               sum_clipped;
  logic               seeds_clipped;

  assign area_total    = add_select(28'(base.area), 28'(operand.area), 1'b0);
  assign sum_total     = add_select(base.sum, operand.sum, 1'b0);
  assign seeds_total   = add_select(28'(base.seeds), 28'(operand_seeds), 1'b0);
  assign area_clipped  = area_total[AREA_BITS];
  assign sum_clipped   = sum_total[SUM_BITS];
  assign seeds_clipped = (seeds_total[12:SEED_BITS] != '0);

  always_comb begin
    merged           = base;
    merged.area      = area_total[AREA_BITS-1:0] | {AREA_BITS{area_clipped}};
    merged.sum       = sum_total[SUM_BITS-1:0] | {SUM_BITS{sum_clipped}};
    merged.seeds     = seeds_total[SEED_BITS-1:0] | {SEED_BITS{seeds_clipped}};
    merged.peak      = below(28'(base.peak), 28'(operand.peak)) ? operand.peak : base.peak;
    merged.overflow  = base.overflow | operand.overflow;
    merged.saturated = base.saturated | operand.saturated | area_clipped | sum_clipped | seeds_clipped;

    // Bounding box
    merged.x_min_pad = '0;
    merged.x_max_pad = '0;
    merged.x_min     = below(28'(operand.x_min), 28'(base.x_min)) ? operand.x_min : base.x_min;
    merged.x_max     = below(28'(base.x_max), 28'(operand.x_max)) ? operand.x_max : base.x_max;
    merged.y_min     = below(28'(operand.y_min), 28'(base.y_min)) ? operand.y_min : base.y_min;
    merged.y_max     = below(28'(base.y_max), 28'(operand.y_max)) ? operand.y_max : base.y_max;
  end

  // ==========================================================================
  // Slice registers
  // ==========================================================================

  // Both slices load on every active cycle. Stage flags qualify the contents,
  // and the capture registers take the SRAM outputs with no logic between.
  logic slice_enable;
  logic stat_clk;
  logic box_clk;

  assign slice_enable = s1_valid | s2_valid | s3_write | s4_write;

  yalu_clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (test_enable),
    .gclk        (stat_clk)
  );

  yalu_clock_gate u_box_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (test_enable),
    .gclk        (box_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_capture <= {attr1_rd_dout, attr0_rd_dout};
    stat_held    <= stage3_match ? stat_s3 : stat_s4;
    stat_s3      <= merged[63:0];
    stat_s4      <= stat_s3;
  end

  always_ff @(posedge box_clk) begin
    box_capture <= {attr3_rd_dout, attr2_rd_dout};
    box_held    <= stage3_match ? box_s3 : box_s4;
    box_s3      <= merged[127:64];
    box_s4      <= box_s3;
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  // Every address and enable pin of a macro has a flop of its own, with no
  // logic after it. The upper and lower macro pairs face opposite bands of
  // logic, so one shared register would cross the die on long wires. Each
  // bit of stat_s3 and box_s3 already feeds one macro's data pin alone.
  logic       attr0_rd_men_q;
  logic [7:0] attr0_rd_addr_q;
  logic       attr0_wr_men_q;
  logic [7:0] attr0_wr_addr_q;
  logic       attr1_rd_men_q;
  logic [7:0] attr1_rd_addr_q;
  logic       attr1_wr_men_q;
  logic [7:0] attr1_wr_addr_q;
  logic       attr2_rd_men_q;
  logic [7:0] attr2_rd_addr_q;
  logic       attr2_wr_men_q;
  logic [7:0] attr2_wr_addr_q;
  logic       attr3_rd_men_q;
  logic [7:0] attr3_rd_addr_q;
  logic       attr3_wr_men_q;
  logic [7:0] attr3_wr_addr_q;

  // Statistics, bits 31:0
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr0_rd_men_q  <= 1'b0;
      attr0_rd_addr_q <= '0;
      attr0_wr_men_q  <= 1'b0;
      attr0_wr_addr_q <= '0;
    end else begin
      attr0_rd_men_q <= issue_read;
      attr0_wr_men_q <= s2_write;
      if (issue_read) begin
        attr0_rd_addr_q <= issue_label;
      end
      if (s2_write) begin
        attr0_wr_addr_q <= s2_label;
      end
    end
  end

  // Statistics, bits 63:32
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr1_rd_men_q  <= 1'b0;
      attr1_rd_addr_q <= '0;
      attr1_wr_men_q  <= 1'b0;
      attr1_wr_addr_q <= '0;
    end else begin
      attr1_rd_men_q <= issue_read;
      attr1_wr_men_q <= s2_write;
      if (issue_read) begin
        attr1_rd_addr_q <= issue_label;
      end
      if (s2_write) begin
        attr1_wr_addr_q <= s2_label;
      end
    end
  end

  // Bounding box, bits 95:64
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr2_rd_men_q  <= 1'b0;
      attr2_rd_addr_q <= '0;
      attr2_wr_men_q  <= 1'b0;
      attr2_wr_addr_q <= '0;
    end else begin
      attr2_rd_men_q <= issue_read;
      attr2_wr_men_q <= s2_write;
      if (issue_read) begin
        attr2_rd_addr_q <= issue_label;
      end
      if (s2_write) begin
        attr2_wr_addr_q <= s2_label;
      end
    end
  end

  // Bounding box, bits 127:96
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr3_rd_men_q  <= 1'b0;
      attr3_rd_addr_q <= '0;
      attr3_wr_men_q  <= 1'b0;
      attr3_wr_addr_q <= '0;
    end else begin
      attr3_rd_men_q <= issue_read;
      attr3_wr_men_q <= s2_write;
      if (issue_read) begin
        attr3_rd_addr_q <= issue_label;
      end
      if (s2_write) begin
        attr3_wr_addr_q <= s2_label;
      end
    end
  end

  assign attr0_rd_men  = attr0_rd_men_q;
  assign attr0_rd_addr = attr0_rd_addr_q;
  assign attr0_wr_men  = attr0_wr_men_q;
  assign attr0_wr_addr = attr0_wr_addr_q;
  assign attr0_wr_din  = stat_s3[31:0];
  assign attr1_rd_men  = attr1_rd_men_q;
  assign attr1_rd_addr = attr1_rd_addr_q;
  assign attr1_wr_men  = attr1_wr_men_q;
  assign attr1_wr_addr = attr1_wr_addr_q;
  assign attr1_wr_din  = stat_s3[63:32];
  assign attr2_rd_men  = attr2_rd_men_q;
  assign attr2_rd_addr = attr2_rd_addr_q;
  assign attr2_wr_men  = attr2_wr_men_q;
  assign attr2_wr_addr = attr2_wr_addr_q;
  assign attr2_wr_din  = box_s3[31:0];
  assign attr3_rd_men  = attr3_rd_men_q;
  assign attr3_rd_addr = attr3_rd_addr_q;
  assign attr3_wr_men  = attr3_wr_men_q;
  assign attr3_wr_addr = attr3_wr_addr_q;
  assign attr3_wr_din  = box_s3[63:32];

  // Emitter read data
  assign rd_valid = s3_emit;
  assign rd_data  = {box_s3, stat_s3};

  // ==========================================================================
  // Checks
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  push_within_free : assert property (@(posedge clk) disable iff (!rst_n)
    ({3'd0, push_count} <= op_free))
    else $error("yalu_attr: push of %0d with %0d entries free", push_count, op_free);

  pushes_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (op1_valid -> op0_valid))
    else $error("yalu_attr: op1 pushed without op0");

  pushes_in_order_third : assert property (@(posedge clk) disable iff (!rst_n)
    (op2_valid -> op1_valid))
    else $error("yalu_attr: op2 pushed without op1");

  // The run fields are read from the queue in stage 0
  popped_entry_kept : assert property (@(posedge clk) disable iff (!rst_n)
    (issue_run -> !entry_write[read_pointer]))
    else $error("yalu_attr: entry %0d of a run written at its pop", read_pointer);

  // Each port copy carries the operation of its stage
  read_port_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    {attr0_rd_men_q, attr1_rd_men_q, attr2_rd_men_q, attr3_rd_men_q} == {4{s0_valid}}
    && (!s0_valid || {attr0_rd_addr_q, attr1_rd_addr_q, attr2_rd_addr_q, attr3_rd_addr_q} == {4{s0_label}}))
    else $error("yalu_attr: read port registers differ from stage 0 (label %0d)", s0_label);

  write_port_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    {attr0_wr_men_q, attr1_wr_men_q, attr2_wr_men_q, attr3_wr_men_q} == {4{s3_write}}
    && (!s3_write || {attr0_wr_addr_q, attr1_wr_addr_q, attr2_wr_addr_q, attr3_wr_addr_q} == {4{s3_label}}))
    else $error("yalu_attr: write port registers differ from stage 3 (label %0d)", s3_label);

  // A read that meets a write to its word at the macro pins gets the old
  // word, so its merge must not take the capture registers
  same_word_forwarded : assert property (@(posedge clk) disable iff (!rst_n)
    ($past((attr0_rd_men_q && attr0_wr_men_q && attr0_rd_addr_q == attr0_wr_addr_q)
           || (attr2_rd_men_q && attr2_wr_men_q && attr2_rd_addr_q == attr2_wr_addr_q), 2)
     -> !s2_from_capture))
    else $error("yalu_attr: merge of label %0d took the word read during its write", s2_label);

  // Totals saturate instead of wrapping, in every run and every union
  merge_saturates : assert property (@(posedge clk) disable iff (!rst_n)
    merged.area >= base.area && merged.area >= operand.area
    && merged.sum >= base.sum && merged.sum >= operand.sum
    && merged.seeds >= base.seeds && (merged.seeds == '1 || 12'(merged.seeds) >= operand_seeds))
    else $error("yalu_attr: merge wrapped (area %0d, sum %0d, seeds %0d)", merged.area, merged.sum, merged.seeds);
  /* verilator lint_on SYNCASYNCNET */

endmodule
