// ============================================================================
// yalu_labeler.sv
// Single-pass labeling pipeline, stages S1 to S4
// ============================================================================

module yalu_labeler
  import yalu_pkg::*;
#(
  parameter int LABELS = 192
) (
  input  logic                       clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                       rst_n,
  // verilator lint_on SYNCASYNCNET

  // Accepted beats, for the latency check only
  input  logic                       beat_accepted,

  // S1 from the classifier
  input  logic                       s1_valid,
  input  logic [31:0]                s1_data,
  input  logic [BEAT_BITS-1:0]       s1_column,
  input  logic                       s1_last,
  input  logic                       s1_eof,
  input  logic [3:0]                 s1_foreground,
  input  logic [3:0]                 s1_seed,
  output logic                       s1_advance,

  // Flow control
  output logic                       hold_request,
  output logic                       line_close,
  input  logic                       sweep_busy,

  // Label line SRAMs
  output logic                       lbl0_men,
  output logic                       lbl0_wen,
  output logic                       lbl0_ren,
  output logic [BEAT_BITS-1:0]       lbl0_addr,
  output logic [31:0]                lbl0_din,
  input  logic [31:0]                lbl0_dout,
  output logic                       lbl1_men,
  output logic                       lbl1_wen,
  output logic                       lbl1_ren,
  output logic [BEAT_BITS-1:0]       lbl1_addr,
  output logic [31:0]                lbl1_din,
  input  logic [31:0]                lbl1_dout,

  // Equivalence table
  output logic                       pipeline_active,
  output logic [1:0][LABEL_BITS-1:0] lookup_label,
  input  logic [1:0][LABEL_BITS-1:0] lookup_root,
  output logic                       union_valid,
  output logic [LABEL_BITS-1:0]      union_keep,
  output logic [LABEL_BITS-1:0]      union_merge,
  input  logic [LABEL_BITS-1:0]      free_low,
  input  logic [LABEL_BITS-1:0]      free_high,
  input  logic                       free_any,
  input  logic                       free_two,
  input  logic [LABEL_BITS-1:0]      overflow_root,
  input  logic                       overflow_free,
  output logic                       alloc_low,
  output logic                       alloc_high,
  output logic                       alloc_overflow,
  output logic [1:0]                 mark_valid,
  output logic [1:0][LABEL_BITS-1:0] mark_label,
  output logic [3:0][LABEL_BITS-1:0] fresh_label,
  input  logic [3:0]                 fresh,
  output logic [3:0]                 fresh_clear,

  // Attribute queue
  output logic                       op0_valid,
  output attr_op_t                   op0,
  output logic                       op1_valid,
  output attr_op_t                   op1,
  output logic                       op2_valid,
  output attr_op_t                   op2,
  input  logic [4:0]                 op_free,

  // Counter events
  output logic                       count_line,
  output logic                       count_frame,
  output logic [1:0]                 count_overflow,
  output logic                       count_queue_hold,
  output logic                       count_input_hold
);

  localparam logic [LABEL_BITS-1:0] OVERFLOW_LABEL = LABEL_BITS'(LABELS);
  localparam int                    FETCH_DEPTH    = 4;
  localparam int                    POSITIONS      = 7;
  localparam int                    PAIRS          = 14;

  typedef logic [LABEL_BITS-1:0] label_t;

  // Correction of a held label by the union applied in this cycle
  function automatic label_t corrected(input label_t label);
    return (union_valid && label == union_merge) ? union_keep : label;
  endfunction

  // ==========================================================================
  // Neighbourhood shape
  // ==========================================================================

  // Positions: 0 is the left neighbour, 1 to 6 the labels above columns
  // 4c-1 to 4c+4. Pixel i touches positions i+1 to i+3, pixel 0 also
  // position 0. Touching nonzero positions that are adjacent in the line
  // above belong to one run there and share a root, and the left neighbour
  // already shares a root with positions 1 and 2, so only the first of each
  // group (a head) needs a union with the head before it.
  typedef struct packed {
    logic [3:0]                        member;
    logic [1:0]                        exists;
    logic [1:0][POSITIONS-1:0]         head;
    logic [PAIRS-1:0]                  active;
    logic [PAIRS-1:0]                  active_second;
  } shape_t;

  // Pairs of heads that can follow each other
  localparam int PAIR_FIRST  [PAIRS] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4};
  localparam int PAIR_SECOND [PAIRS] = '{3, 4, 5, 6, 3, 4, 5, 6, 4, 5, 6, 5, 6, 6};

  function automatic shape_t shape(input logic [3:0] foreground, input logic [POSITIONS-1:0] nonzero);
    shape_t                          result;
    logic [1:0][3:0]                 pixels;
    logic [1:0][POSITIONS-1:0]       touch;
    logic                            between;

    // Component of each pixel, 1 for the second one
    result.member[0] = 1'b0;
    result.member[1] = 1'b0;
    result.member[2] = foreground[2] && !foreground[1] && foreground[0] && !nonzero[3];
    result.member[3] = foreground[3] && ((foreground[2] && result.member[2])
                                      || (!foreground[2] && foreground[1] && !nonzero[4])
                                      || (!foreground[2] && !foreground[1] && foreground[0]));
    pixels[0] = foreground & ~result.member;
    pixels[1] = foreground & result.member;
    result.exists[0] = |pixels[0];
    result.exists[1] = |pixels[1];

    // Touched nonzero positions and heads
    touch = '0;
    for (int component = 0; component < 2; component++) begin
      touch[component][0] = pixels[component][0];
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int offset = 1; offset <= 3; offset++) begin
          touch[component][pixel + offset] = touch[component][pixel + offset] || pixels[component][pixel];
        end
      end
      touch[component] = touch[component] & nonzero;
      result.head[component][0] = touch[component][0] && !touch[component][1] && !touch[component][2];
      result.head[component][1] = touch[component][1];
      for (int position = 2; position < POSITIONS; position++) begin
        result.head[component][position] = touch[component][position] && !touch[component][position - 1];
      end
    end

    // Consecutive heads of one component
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [1:0] found;
      for (int component = 0; component < 2; component++) begin
        between = 1'b0;
        for (int position = PAIR_FIRST[pair] + 1; position < PAIR_SECOND[pair]; position++) begin
          between = between || result.head[component][position];
        end
        found[component] = result.head[component][PAIR_FIRST[pair]] && result.head[component][PAIR_SECOND[pair]]
                        && !between;
      end
      result.active[pair]        = found[0] || found[1];
      result.active_second[pair] = found[1];
    end
    return result;
  endfunction

  // ==========================================================================
  // Label line SRAM output registers
  // ==========================================================================

  logic [31:0] lbl0_word;
  logic [31:0] lbl1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbl0_word <= '0;
      lbl1_word <= '0;
    end else begin
      lbl0_word <= lbl0_dout;
      lbl1_word <= lbl1_dout;
    end
  end

  // ==========================================================================
  // Previous-line fetch
  // ==========================================================================

  // The line being labeled writes SRAM write_select and reads the other one,
  // which holds the previous line. Words past the previous line's length
  // read as background without an SRAM access. At a line close the fetch
  // restarts on the SRAM just written, with its first read in that cycle.
  //
  // A word holds the labels of at most two components, so only its first
  // and last nonzero labels are looked up. Each word is reduced to those two
  // labels and a per-pixel code as it arrives, and the lookups in S1 start
  // from registers.
  typedef enum logic [1:0] {
    PIXEL_ZERO  = 2'd0,
    PIXEL_FIRST = 2'd1,
    PIXEL_LAST  = 2'd2
  } pixel_code_t;

  typedef struct packed {
    label_t                 first;
    label_t                 last;
    pixel_code_t [3:0]      code;
  } word_t;

  logic                 write_select;
  logic [BEAT_BITS:0]   previous_length;
  logic [BEAT_BITS:0]   close_length;
  logic [BEAT_BITS:0]   fetch_word;
  logic [1:0]           fetch_flight;
  logic                 fetch_issue;
  logic                 fetch_select;
  logic [BEAT_BITS:0]   fetch_address;
  word_t                raw_buffer [FETCH_DEPTH];
  logic [2:0]           raw_count;
  logic [31:0]          raw_arrival_word;
  word_t                raw_arrival;
  logic                 raw_ready;
  word_t                raw_head;
  logic                 raw_take;
  logic                 raw_push;
  logic [2:0]           raw_held;

  assign raw_arrival_word = write_select ? lbl0_word : lbl1_word;
  assign raw_ready        = raw_count != '0;
  assign raw_head         = raw_buffer[0];
  assign raw_push         = fetch_flight[1] && !line_close;
  assign raw_held         = raw_count + {2'b0, fetch_flight[0]} + {2'b0, fetch_flight[1]};

  always_comb begin
    raw_arrival = '0;
    for (int pixel = 3; pixel >= 0; pixel--) begin
      if (raw_arrival_word[8 * pixel +: 8] != '0) begin
        raw_arrival.first = raw_arrival_word[8 * pixel +: 8];
      end
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (raw_arrival_word[8 * pixel +: 8] != '0) begin
        raw_arrival.last = raw_arrival_word[8 * pixel +: 8];
      end
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (raw_arrival_word[8 * pixel +: 8] == '0) begin
        raw_arrival.code[pixel] = PIXEL_ZERO;
      end else if (raw_arrival_word[8 * pixel +: 8] == raw_arrival.first) begin
        raw_arrival.code[pixel] = PIXEL_FIRST;
      end else begin
        raw_arrival.code[pixel] = PIXEL_LAST;
      end
    end
  end

  always_comb begin
    if (line_close) begin
      fetch_issue   = close_length != '0;
      fetch_select  = write_select;
      fetch_address = '0;
    end else begin
      fetch_issue   = fetch_word < previous_length && raw_held < 3'(FETCH_DEPTH);
      fetch_select  = !write_select;
      fetch_address = fetch_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word   <= '0;
      fetch_flight <= '0;
      raw_count    <= '0;
      for (int entry = 0; entry < FETCH_DEPTH; entry++) begin
        raw_buffer[entry] <= '0;
      end
    end else begin
      fetch_word   <= fetch_address + {{BEAT_BITS{1'b0}}, fetch_issue};
      fetch_flight <= line_close ? {1'b0, fetch_issue} : {fetch_flight[0], fetch_issue};
      if (line_close) begin
        raw_count <= '0;
      end else begin
        raw_count <= raw_count + {2'b0, raw_push} - {2'b0, raw_take};
      end
      if (raw_take) begin
        for (int entry = 0; entry < FETCH_DEPTH - 1; entry++) begin
          raw_buffer[entry] <= raw_buffer[entry + 1];
        end
        if (raw_push) begin
          raw_buffer[raw_count[1:0] - 2'd1] <= raw_arrival;
        end
      end else if (raw_push) begin
        raw_buffer[raw_count[1:0]] <= raw_arrival;
      end
    end
  end

  // ==========================================================================
  // Window of previous-line roots and S1 lookups
  // ==========================================================================

  // window_word holds the roots above the S1 beat (word c), window_left the
  // root above column 4c-1. The S1 beat looks up word c+1.
  logic                      window_valid;
  logic                      window_wait;
  logic                      window_left_nonzero;
  logic [3:0]                window_word_nonzero;
  logic [3:0]                raw_nonzero;
  label_t                    window_left;
  label_t [3:0]              window_word;
  logic [BEAT_BITS:0]        window_next;
  logic                      lookup_needed;
  logic                      needed_now;
  logic                      needed_after;
  logic                      lookup_ready;
  logic                      prime;
  logic                      left_foreground;
  logic                      s2_accept;

  assign lookup_ready = !lookup_needed || raw_ready;
  assign prime        = !window_valid && !window_wait && lookup_ready;
  assign s1_advance   = s1_valid && window_valid && lookup_ready && s2_accept;
  assign raw_take     = (prime || s1_advance) && lookup_needed;

  // lookup_needed registers window_next < previous_length
  assign needed_now   = window_next < previous_length;
  assign needed_after = window_next + 1'b1 < previous_length;

  label_t [3:0] raw_root;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_raw_nonzero
    assign raw_nonzero[pixel] = lookup_needed && raw_head.code[pixel] != PIXEL_ZERO;
  end

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      case (raw_head.code[pixel])
        PIXEL_FIRST: raw_root[pixel] = lookup_needed ? lookup_root[0] : '0;
        PIXEL_LAST:  raw_root[pixel] = lookup_needed ? lookup_root[1] : '0;
        default:     raw_root[pixel] = '0;
      endcase
    end
  end

  assign lookup_label[0] = raw_head.first;
  assign lookup_label[1] = raw_head.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_needed <= 1'b0;
    end else if (line_close) begin
      lookup_needed <= close_length != '0;
    end else if (prime || s1_advance) begin
      lookup_needed <= needed_after;
    end else begin
      lookup_needed <= needed_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid        <= 1'b0;
      window_wait         <= 1'b0;
      window_left_nonzero <= 1'b0;
      window_word_nonzero <= '0;
      window_left         <= '0;
      window_word         <= '0;
      window_next         <= '0;
      left_foreground     <= 1'b0;
    end else begin
      if (prime) begin
        window_valid        <= 1'b1;
        window_left         <= '0;
        window_word         <= raw_root;
        window_left_nonzero <= 1'b0;
        window_word_nonzero <= raw_nonzero;
        window_next         <= (BEAT_BITS + 1)'(1);
      end else if (s1_advance) begin
        window_left         <= corrected(window_word[3]);
        window_word         <= raw_root;
        window_left_nonzero <= window_word_nonzero[3];
        window_word_nonzero <= raw_nonzero;
        window_next         <= window_next + 1'b1;
        if (s1_last) begin
          window_valid <= 1'b0;
        end
      end else begin
        window_left <= corrected(window_left);
        for (int port = 0; port < 4; port++) begin
          window_word[port] <= corrected(window_word[port]);
        end
      end

      if (s1_advance && s1_last) begin
        window_wait <= 1'b1;
      end else if (line_close) begin
        window_wait <= 1'b0;
      end
      if (line_close) begin
        window_next <= '0;
      end

      if (s1_advance) begin
        left_foreground <= s1_foreground[3] && !s1_last;
      end
    end
  end

  // Shape of the S1 beat, reduced for S2 to the selects it needs: up to two
  // unions (pairs of heads) and the first head of each component.
  shape_t                    s1_shape;
  logic [POSITIONS-1:0]      s1_nonzero;
  logic [PAIRS-1:0]          s1_pair_first;
  logic [PAIRS-1:0]          s1_pair_second;
  logic [1:0]                s1_pair_valid;
  logic [1:0]                s1_pair_component;
  logic [1:0][POSITIONS-1:0] s1_pair_low;
  logic [1:0][POSITIONS-1:0] s1_pair_high;
  logic [1:0][POSITIONS-1:0] s1_head_first;

  assign s1_nonzero[0] = s1_column != '0 && left_foreground;
  assign s1_nonzero[1] = window_left_nonzero;
  assign s1_nonzero[2] = window_word_nonzero[0];
  assign s1_nonzero[3] = window_word_nonzero[1];
  assign s1_nonzero[4] = window_word_nonzero[2];
  assign s1_nonzero[5] = window_word_nonzero[3];
  assign s1_nonzero[6] = raw_nonzero[0];
  assign s1_shape      = shape(s1_foreground, s1_nonzero);

  logic [PAIRS-1:0] earlier_active;

  assign earlier_active[0] = 1'b0;

  for (genvar pair = 1; pair < PAIRS; pair++) begin : g_earlier
    assign earlier_active[pair] = earlier_active[pair - 1] || s1_shape.active[pair - 1];
  end

  always_comb begin
    s1_pair_first  = s1_shape.active & ~earlier_active;
    s1_pair_second = s1_shape.active & earlier_active;
    s1_pair_valid[0] = |s1_pair_first;
    s1_pair_valid[1] = |s1_pair_second;
    s1_pair_component[0] = |(s1_pair_first & s1_shape.active_second);
    s1_pair_component[1] = |(s1_pair_second & s1_shape.active_second);
    s1_pair_low  = '0;
    s1_pair_high = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      s1_pair_low[0][PAIR_FIRST[pair]]   = s1_pair_low[0][PAIR_FIRST[pair]] || s1_pair_first[pair];
      s1_pair_high[0][PAIR_SECOND[pair]] = s1_pair_high[0][PAIR_SECOND[pair]] || s1_pair_first[pair];
      s1_pair_low[1][PAIR_FIRST[pair]]   = s1_pair_low[1][PAIR_FIRST[pair]] || s1_pair_second[pair];
      s1_pair_high[1][PAIR_SECOND[pair]] = s1_pair_high[1][PAIR_SECOND[pair]] || s1_pair_second[pair];
    end
    for (int component = 0; component < 2; component++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        s1_head_first[component][position] = s1_shape.head[component][position];
        for (int earlier = 0; earlier < position; earlier++) begin
          if (s1_shape.head[component][earlier]) begin
            s1_head_first[component][position] = 1'b0;
          end
        end
      end
    end
  end

  // Two unions ahead: lowers pix_ready while the S1 beat may hold S2
  assign hold_request = s1_valid && (!window_valid || !lookup_ready || s1_pair_valid[1]);

  // ==========================================================================
  // S2: label choice and unions
  // ==========================================================================

  logic                      s2_valid;
  logic [31:0]               s2_data;
  logic [BEAT_BITS-1:0]      s2_column;
  logic                      s2_last;
  logic                      s2_eof;
  logic [3:0]                s2_foreground;
  logic [3:0]                s2_seed;
  label_t [5:0]              s2_above;
  label_t                    left_label;
  logic                      s3_accept;
  logic [3:0]                s2_member;
  logic [1:0]                s2_exists;
  logic [1:0]                s2_needs;
  logic [1:0]                s2_pair_valid;
  logic [1:0]                s2_pair_component;
  logic [1:0][POSITIONS-1:0] s2_pair_low;
  logic [1:0][POSITIONS-1:0] s2_pair_high;
  logic [1:0][POSITIONS-1:0] s2_head_first;
  logic                      s2_second;

  label_t [POSITIONS-1:0]    position_root;
  label_t [1:0]              pair_low_root;
  label_t [1:0]              pair_high_root;
  logic [1:0]                pair_differs;
  logic [1:0]                pair_ordered;
  logic                      chosen_valid;
  logic                      chosen_second;
  label_t                    choose_keep;
  label_t                    choose_merge;
  logic                      s2_hold;
  label_t [1:0]              first_head_root;
  label_t [1:0]              component_label;
  logic [1:0]                component_union;
  logic [1:0]                needs_label;
  logic [1:0]                ordinary_ok;
  logic [1:0]                takes_overflow;
  logic                      overflow_needed;
  label_t                    overflow_label;
  logic                      s2_stall;
  logic                      s2_go;
  logic                      s2_complete;
  logic                      s2_union;
  label_t                    pixel3_label;

  always_comb begin
    position_root[0] = (s2_column == '0) ? '0 : corrected(left_label);
    for (int position = 1; position < POSITIONS; position++) begin
      position_root[position] = corrected(s2_above[position - 1]);
    end
  end

  // Roots at the selected positions
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_low_root[pair]  = '0;
      pair_high_root[pair] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        pair_low_root[pair]  = pair_low_root[pair] | (s2_pair_low[pair][position] ? position_root[position] : '0);
        pair_high_root[pair] = pair_high_root[pair] | (s2_pair_high[pair][position] ? position_root[position] : '0);
      end
      pair_differs[pair] = s2_pair_valid[pair] && pair_low_root[pair] != pair_high_root[pair];
      pair_ordered[pair] = pair_low_root[pair] < pair_high_root[pair];
    end
    for (int component = 0; component < 2; component++) begin
      first_head_root[component] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        first_head_root[component] = first_head_root[component]
                                   | (s2_head_first[component][position] ? position_root[position] : '0);
      end
    end
  end

  // Union: the first pair whose roots differ. A beat with two pairs spends
  // two cycles here; the second sees the first union through the correction.
  assign chosen_valid  = |pair_differs;
  assign chosen_second = pair_differs[0] ? s2_pair_component[0] : s2_pair_component[1];

  always_comb begin
    if (pair_differs[0]) begin
      choose_keep  = pair_ordered[0] ? pair_low_root[0] : pair_high_root[0];
      choose_merge = pair_ordered[0] ? pair_high_root[0] : pair_low_root[0];
    end else begin
      choose_keep  = pair_ordered[1] ? pair_low_root[1] : pair_high_root[1];
      choose_merge = pair_ordered[1] ? pair_high_root[1] : pair_low_root[1];
    end
  end

  assign s2_hold = s2_pair_valid[1] && !s2_second;

  assign component_union[0] = chosen_valid && !chosen_second;
  assign component_union[1] = chosen_valid && chosen_second;
  assign needs_label        = s2_needs;

  // New labels: lowest free for the first component, highest for the second
  always_comb begin
    ordinary_ok[0] = free_any;
    ordinary_ok[1] = needs_label[0] ? free_two : free_any;
  end

  assign takes_overflow[0] = needs_label[0] && !ordinary_ok[0];
  assign takes_overflow[1] = needs_label[1] && !ordinary_ok[1];
  assign overflow_needed   = |takes_overflow;
  assign overflow_label    = overflow_free ? OVERFLOW_LABEL : overflow_root;

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      if (takes_overflow[component]) begin
        component_label[component] = overflow_label;
      end else if (needs_label[component]) begin
        component_label[component] = (component == 0) ? free_low : free_high;
      end else if (component_union[component]) begin
        component_label[component] = choose_keep;
      end else begin
        component_label[component] = first_head_root[component];
      end
    end
  end

  // Labels stall only while the sweep can still free some
  assign s2_stall    = overflow_needed && sweep_busy;
  assign s2_go       = s2_valid && s3_accept;
  assign s2_complete = s2_go && !s2_hold && !s2_stall;
  assign s2_union    = s2_go && chosen_valid && (s2_hold || !s2_stall);
  assign s2_accept   = !s2_valid || s2_complete;

  assign alloc_low       = s2_complete && needs_label[0] && ordinary_ok[0];
  assign alloc_high      = s2_complete && needs_label[1] && ordinary_ok[1];
  assign alloc_overflow  = s2_complete && overflow_needed && overflow_free;
  assign pipeline_active = s2_valid;

  assign pixel3_label = s2_foreground[3] ? component_label[s2_member[3]] : '0;

  // Runs of the beat and their statistics: the first run, and a second one
  // after a gap
  typedef struct packed {
    logic [1:0] first;
    logic [1:0] final_pixel;
    logic [2:0] area;
    logic [9:0] sum;
    logic [7:0] peak;
    logic [2:0] seeds;
  } beat_stats_t;

  logic [3:0]         run_start;
  logic [3:0]         second_mask;
  logic [1:0][3:0]    s2_run_mask;
  beat_stats_t [1:0]  s2_run_stats;

  always_comb begin
    run_start[0] = s2_foreground[0];
    for (int pixel = 1; pixel < 4; pixel++) begin
      run_start[pixel] = s2_foreground[pixel] && !s2_foreground[pixel - 1];
    end
    second_mask[0] = 1'b0;
    second_mask[1] = 1'b0;
    second_mask[2] = s2_foreground[2] && run_start[2] && run_start[0];
    second_mask[3] = s2_foreground[3] && (second_mask[2] || (run_start[3] && (|run_start[1:0])));
    s2_run_mask[1] = second_mask;
    s2_run_mask[0] = s2_foreground & ~second_mask;

    for (int run = 0; run < 2; run++) begin
      logic [3:0][7:0] masked;
      logic [7:0]      peak_low;
      logic [7:0]      peak_high;
      for (int pixel = 0; pixel < 4; pixel++) begin
        masked[pixel] = s2_run_mask[run][pixel] ? s2_data[8 * pixel +: 8] : '0;
      end
      peak_low  = (masked[1] > masked[0]) ? masked[1] : masked[0];
      peak_high = (masked[3] > masked[2]) ? masked[3] : masked[2];

      s2_run_stats[run].first       = s2_run_mask[run][0] ? 2'd0 : s2_run_mask[run][1] ? 2'd1 : s2_run_mask[run][2] ? 2'd2 : 2'd3;
      s2_run_stats[run].final_pixel = s2_run_mask[run][3] ? 2'd3 : s2_run_mask[run][2] ? 2'd2 : s2_run_mask[run][1] ? 2'd1 : 2'd0;
      s2_run_stats[run].area        = 3'(s2_run_mask[run][0]) + 3'(s2_run_mask[run][1]) + 3'(s2_run_mask[run][2]) + 3'(s2_run_mask[run][3]);
      s2_run_stats[run].seeds       = 3'(s2_run_mask[run][0] && s2_seed[0]) + 3'(s2_run_mask[run][1] && s2_seed[1])
                                    + 3'(s2_run_mask[run][2] && s2_seed[2]) + 3'(s2_run_mask[run][3] && s2_seed[3]);
      s2_run_stats[run].sum         = (10'(masked[0]) + 10'(masked[1])) + (10'(masked[2]) + 10'(masked[3]));
      s2_run_stats[run].peak        = (peak_high > peak_low) ? peak_high : peak_low;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid          <= 1'b0;
      s2_data           <= '0;
      s2_column         <= '0;
      s2_last           <= 1'b0;
      s2_eof            <= 1'b0;
      s2_foreground     <= '0;
      s2_seed           <= '0;
      s2_above          <= '0;
      s2_member         <= '0;
      s2_exists         <= '0;
      s2_needs          <= '0;
      s2_pair_valid     <= '0;
      s2_pair_component <= '0;
      s2_pair_low       <= '0;
      s2_pair_high      <= '0;
      s2_head_first     <= '0;
      s2_second         <= 1'b0;
      left_label        <= '0;
      count_overflow    <= '0;
    end else begin
      if (s1_advance) begin
        s2_valid          <= 1'b1;
        s2_data           <= s1_data;
        s2_column         <= s1_column;
        s2_last           <= s1_last;
        s2_eof            <= s1_eof;
        s2_foreground     <= s1_foreground;
        s2_seed           <= s1_seed;
        s2_member         <= s1_shape.member;
        s2_exists         <= s1_shape.exists;
        s2_needs[0]       <= s1_shape.exists[0] && !(|s1_shape.head[0]);
        s2_needs[1]       <= s1_shape.exists[1] && !(|s1_shape.head[1]);
        s2_pair_valid     <= s1_pair_valid;
        s2_pair_component <= s1_pair_component;
        s2_pair_low       <= s1_pair_low;
        s2_pair_high      <= s1_pair_high;
        s2_head_first     <= s1_head_first;
        s2_second         <= 1'b0;
        s2_above[0]       <= corrected(window_left);
        for (int port = 0; port < 4; port++) begin
          s2_above[port + 1] <= corrected(window_word[port]);
        end
        s2_above[5]       <= raw_root[0];
      end else begin
        if (s2_complete) begin
          s2_valid <= 1'b0;
        end
        if (s2_go && s2_hold) begin
          s2_second <= 1'b1;
        end
        for (int position = 0; position < 6; position++) begin
          s2_above[position] <= corrected(s2_above[position]);
        end
      end

      if (s2_complete) begin
        left_label <= pixel3_label;
      end else begin
        left_label <= corrected(left_label);
      end

      count_overflow <= s2_complete ? {1'b0, takes_overflow[0]} + {1'b0, takes_overflow[1]} : 2'd0;
    end
  end

  // ==========================================================================
  // S3: union, label-line write, run statistics
  // ==========================================================================

  logic                   s3_valid;
  logic                   s3_beat;
  logic                   s3_fresh;
  logic                   s3_union;
  label_t                 s3_keep;
  label_t                 s3_merge;
  logic [BEAT_BITS-1:0]   s3_column;
  logic                   s3_last;
  logic                   s3_eof;
  logic [3:0]             s3_foreground;
  logic [3:0]             s3_member;
  logic [1:0]             s3_exists;
  logic [1:0]             s3_overflow;
  label_t [1:0]           s3_label;
  logic [1:0][3:0]        s3_run_mask;
  beat_stats_t [1:0]      s3_run_stats;
  logic                   s4_accept;
  logic                   s3_move;

  assign s3_move   = s3_valid && s4_accept;
  assign s3_accept = !s3_valid || s4_accept;

  // The union is applied once, in the first S3 cycle of its entry
  assign union_valid = s3_valid && s3_fresh && s3_union;
  assign union_keep  = s3_keep;
  assign union_merge = s3_merge;

  label_t [1:0] s3_label_now;
  label_t [3:0] s3_pixel_label;
  logic         s3_write;

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      s3_label_now[component] = corrected(s3_label[component]);
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      s3_pixel_label[pixel] = s3_foreground[pixel] ? s3_label_now[s3_member[pixel]] : '0;
    end
  end

  assign s3_write      = s3_valid && s3_fresh && s3_beat;
  assign mark_valid[0] = s3_write && s3_exists[0];
  assign mark_valid[1] = s3_write && s3_exists[1];
  assign mark_label    = s3_label_now;

  // Label-line write; the fetch owns the other SRAM
  always_comb begin
    lbl0_men  = 1'b0;
    lbl0_wen  = 1'b0;
    lbl0_ren  = 1'b0;
    lbl0_addr = s3_column;
    lbl0_din  = {s3_pixel_label[3], s3_pixel_label[2], s3_pixel_label[1], s3_pixel_label[0]};
    lbl1_men  = 1'b0;
    lbl1_wen  = 1'b0;
    lbl1_ren  = 1'b0;
    lbl1_addr = s3_column;
    lbl1_din  = {s3_pixel_label[3], s3_pixel_label[2], s3_pixel_label[1], s3_pixel_label[0]};
    if (s3_write) begin
      if (write_select) begin
        lbl1_men = 1'b1;
        lbl1_wen = 1'b1;
      end else begin
        lbl0_men = 1'b1;
        lbl0_wen = 1'b1;
      end
    end
    if (fetch_issue) begin
      if (fetch_select) begin
        lbl1_men  = 1'b1;
        lbl1_ren  = 1'b1;
        lbl1_addr = fetch_address[BEAT_BITS-1:0];
      end else begin
        lbl0_men  = 1'b1;
        lbl0_ren  = 1'b1;
        lbl0_addr = fetch_address[BEAT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_beat       <= 1'b0;
      s3_fresh      <= 1'b0;
      s3_union      <= 1'b0;
      s3_keep       <= '0;
      s3_merge      <= '0;
      s3_column     <= '0;
      s3_last       <= 1'b0;
      s3_eof        <= 1'b0;
      s3_foreground <= '0;
      s3_run_mask   <= '0;
      s3_run_stats  <= '0;
      s3_member     <= '0;
      s3_exists     <= '0;
      s3_overflow   <= '0;
      s3_label      <= '0;
    end else begin
      if (s3_accept) begin
        s3_valid      <= s2_complete || s2_union;
        s3_beat       <= s2_complete;
        s3_fresh      <= 1'b1;
        s3_union      <= s2_union;
        s3_keep       <= choose_keep;
        s3_merge      <= choose_merge;
        s3_column     <= s2_column;
        s3_last       <= s2_last;
        s3_eof        <= s2_eof;
        s3_foreground <= s2_foreground;
        s3_run_mask   <= s2_run_mask;
        s3_run_stats  <= s2_run_stats;
        s3_member     <= s2_member;
        s3_exists     <= s2_exists;
        s3_overflow   <= takes_overflow;
        s3_label      <= component_label;
      end else begin
        s3_fresh <= 1'b0;
        s3_label <= s3_label_now;
      end
    end
  end

  // Runs of the beat, from S2
  logic [1:0]  run_exists;
  logic [1:0]  run_closes;
  logic [1:0]  run_to_end;
  logic [1:0]  run_component;

  always_comb begin
    for (int run = 0; run < 2; run++) begin
      run_exists[run]    = |s3_run_mask[run];
      run_to_end[run]    = s3_run_mask[run][3];
      run_closes[run]    = run_exists[run] && (!run_to_end[run] || s3_last);
      run_component[run] = |(s3_run_mask[run] & s3_member);
    end
  end

  // Runs with their labels
  typedef struct packed {
    label_t                 label;
    logic [COLUMN_BITS-1:0] x_min;
    logic [COLUMN_BITS-1:0] x_max;
    logic [11:0]            area;
    logic [18:0]            sum;
    logic [7:0]             peak;
    logic [11:0]            seeds;
    logic                   overflow;
  } run_t;

  // Run totals grow by a few bits a beat: the upper bits take a carry
  // select so that the open run closes its loop in one cycle.
  function automatic logic [11:0] add_count(input logic [11:0] total, input logic [2:0] beat);
    logic [4:0] low;
    low = {1'b0, total[3:0]} + {2'b0, beat};
    return {low[4] ? total[11:4] + 8'd1 : total[11:4], low[3:0]};
  endfunction

  function automatic logic [18:0] add_sum(input logic [18:0] total, input logic [9:0] beat);
    logic [10:0] low;
    low = {1'b0, total[9:0]} + {1'b0, beat};
    return {low[10] ? total[18:10] + 9'd1 : total[18:10], low[9:0]};
  endfunction

  run_t [1:0] beat_run;
  run_t       open_run;
  logic       open_valid;
  run_t       first_run;
  logic       continues;
  logic       closes_open;

  always_comb begin
    for (int run = 0; run < 2; run++) begin
      beat_run[run].label    = s3_label_now[run_component[run]];
      beat_run[run].overflow = s3_overflow[run_component[run]];
      beat_run[run].x_min    = {s3_column, s3_run_stats[run].first};
      beat_run[run].x_max    = {s3_column, s3_run_stats[run].final_pixel};
      beat_run[run].area     = 12'(s3_run_stats[run].area);
      beat_run[run].sum      = 19'(s3_run_stats[run].sum);
      beat_run[run].peak     = s3_run_stats[run].peak;
      beat_run[run].seeds    = 12'(s3_run_stats[run].seeds);
    end
  end

  // A run that reaches pixel 0 continues the open run of the beat earlier_active
  assign continues   = open_valid && s3_foreground[0];
  assign closes_open = s3_beat && open_valid && !s3_foreground[0];

  always_comb begin
    first_run = beat_run[0];
    if (continues) begin
      first_run.x_min    = open_run.x_min;
      first_run.area     = add_count(open_run.area, s3_run_stats[0].area);
      first_run.sum      = add_sum(open_run.sum, s3_run_stats[0].sum);
      first_run.seeds    = add_count(open_run.seeds, s3_run_stats[0].seeds);
      first_run.peak     = (open_run.peak > beat_run[0].peak) ? open_run.peak : beat_run[0].peak;
      first_run.overflow = open_run.overflow || beat_run[0].overflow;
    end
  end

  function automatic attr_op_t run_operation(input run_t run);
    attr_op_t operation;
    operation          = '0;
    operation.kind     = OP_RUN;
    operation.label_a  = run.label;
    operation.x_min    = run.x_min;
    operation.x_max    = run.x_max;
    operation.area     = run.area;
    operation.sum      = run.sum;
    operation.peak     = run.peak;
    operation.seeds    = run.seeds;
    operation.overflow = run.overflow;
    return operation;
  endfunction

  // Operations of the entry in program order
  localparam int SLOTS = 5;

  attr_op_t [SLOTS-1:0] s3_slot;
  logic [SLOTS-1:0]     s3_slot_valid;
  run_t                 open_closing;

  always_comb begin
    open_closing       = open_run;
    open_closing.label = corrected(open_run.label);

    s3_slot          = '0;
    s3_slot[0].kind  = OP_UNION;
    s3_slot[0].label_a = s3_keep;
    s3_slot[0].label_b = s3_merge;
    s3_slot[1]       = run_operation(open_closing);
    s3_slot[2]       = run_operation(first_run);
    s3_slot[3]       = run_operation(beat_run[1]);
    s3_slot[4].kind  = OP_LINE_END;
    s3_slot[4].eof   = s3_eof;

    s3_slot_valid[0] = s3_union;
    s3_slot_valid[1] = closes_open;
    s3_slot_valid[2] = s3_beat && run_closes[0];
    s3_slot_valid[3] = s3_beat && run_closes[1];
    s3_slot_valid[4] = s3_beat && s3_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_run   <= '0;
    end else begin
      if (s3_move && s3_beat) begin
        if (s3_last) begin
          open_valid <= 1'b0;
        end else if (run_exists[1] && run_to_end[1]) begin
          open_valid <= 1'b1;
          open_run   <= beat_run[1];
        end else if (run_exists[0] && run_to_end[0]) begin
          open_valid <= 1'b1;
          open_run   <= first_run;
        end else begin
          open_valid <= 1'b0;
        end
      end else begin
        open_run.label <= corrected(open_run.label);
      end
    end
  end

  // ==========================================================================
  // S4: operations to the attribute queue, line close
  // ==========================================================================

  logic                 s4_valid;
  logic                 s4_last;
  logic                 s4_eof;
  logic [BEAT_BITS-1:0] s4_column;
  attr_op_t [SLOTS-1:0] s4_slot;
  logic [SLOTS-1:0]     s4_pending;
  logic [SLOTS-1:0]     s4_pending_next;
  logic [SLOTS-1:0]     first_select;
  logic [SLOTS-1:0]     second_select;
  logic [SLOTS-1:0]     third_select;
  logic                 has_first;
  logic                 has_second;
  logic                 has_third;
  attr_op_t             first_op;
  attr_op_t             second_op;
  attr_op_t             third_op;
  logic                 push_first;
  logic                 push_second;
  logic                 push_third;
  logic                 s4_drained;
  logic                 close_wait;

  // The three lowest pending slots go first. Every operation of an entry
  // that does not end a line fits in one cycle, because such an entry holds
  // at most three: a UNION and two RUN operations.
  always_comb begin
    first_select  = '0;
    second_select = '0;
    third_select  = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (s4_pending[slot]) begin
        third_select  = second_select;
        second_select = first_select;
        first_select  = '0;
        first_select[slot] = 1'b1;
      end
    end
    has_first  = |first_select;
    has_second = |second_select;
    has_third  = |third_select;
    first_op   = '0;
    second_op  = '0;
    third_op   = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (first_select[slot]) begin
        first_op = s4_slot[slot];
      end
      if (second_select[slot]) begin
        second_op = s4_slot[slot];
      end
      if (third_select[slot]) begin
        third_op = s4_slot[slot];
      end
    end
  end

  assign push_first  = s4_valid && has_first && op_free != 5'd0;
  assign push_second = s4_valid && has_second && op_free > 5'd1;
  assign push_third  = s4_valid && has_third && op_free > 5'd2;

  // Record-empty flags: the first operation that names a label takes it.
  // Only slot 0 holds a UNION, so only the first operation can be one.
  logic first_union;

  assign first_union    = first_op.kind == OP_UNION;
  assign fresh_label[0] = first_op.label_a;
  assign fresh_label[1] = first_union ? first_op.label_b : '0;
  assign fresh_label[2] = second_op.label_a;
  assign fresh_label[3] = third_op.label_a;
  assign fresh_clear[0] = push_first && first_op.label_a != '0;
  assign fresh_clear[1] = push_first && first_union;
  assign fresh_clear[2] = push_second && second_op.label_a != '0;
  assign fresh_clear[3] = push_third && third_op.label_a != '0;

  always_comb begin
    op0         = first_op;
    op0.fresh_a = fresh[0] && first_op.label_a != '0;
    op0.fresh_b = fresh[1] && first_union;
    op1         = second_op;
    op1.fresh_a = fresh[2] && second_op.label_a != '0
               && second_op.label_a != fresh_label[0] && second_op.label_a != fresh_label[1];
    op1.fresh_b = 1'b0;
    op2         = third_op;
    op2.fresh_a = fresh[3] && third_op.label_a != '0
               && third_op.label_a != fresh_label[0] && third_op.label_a != fresh_label[1]
               && third_op.label_a != fresh_label[2];
    op2.fresh_b = 1'b0;
  end

  assign op0_valid = push_first;
  assign op1_valid = push_second;
  assign op2_valid = push_third;

  assign s4_pending_next = s4_pending & ~(push_first ? first_select : '0) & ~(push_second ? second_select : '0)
                         & ~(push_third ? third_select : '0);
  // Drained when every pending operation goes this cycle, from registers only
  logic [2:0] pending_total;
  logic [2:0] slot_total;

  always_comb begin
    slot_total = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_total = slot_total + {2'b0, s3_slot_valid[slot]};
    end
  end

  assign s4_drained      = s4_valid && (pending_total == 3'd0
                                     || (pending_total == 3'd1 && op_free != 5'd0)
                                     || (pending_total == 3'd2 && op_free > 5'd1)
                                     || (pending_total == 3'd3 && op_free > 5'd2));
  assign close_wait      = s4_drained && s4_last && sweep_busy;
  assign line_close      = s4_drained && s4_last && !sweep_busy;
  assign s4_accept       = !s4_valid || (s4_drained && !close_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid   <= 1'b0;
      s4_last    <= 1'b0;
      s4_eof     <= 1'b0;
      s4_column  <= '0;
      s4_slot    <= '0;
      s4_pending <= '0;
      pending_total <= '0;
    end else begin
      if (s4_accept) begin
        s4_valid   <= s3_valid;
        s4_last    <= s3_valid && s3_beat && s3_last;
        s4_eof     <= s3_eof;
        s4_column  <= s3_column;
        s4_slot    <= s3_slot;
        s4_pending <= s3_valid ? s3_slot_valid : '0;
        pending_total <= s3_valid ? slot_total : '0;
      end else begin
        s4_pending <= s4_pending_next;
        pending_total <= pending_total - {2'b0, push_first} - {2'b0, push_second} - {2'b0, push_third};
      end
    end
  end

  // ==========================================================================
  // Line close
  // ==========================================================================

  assign close_length = s4_eof ? '0 : {1'b0, s4_column} + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select    <= 1'b0;
      previous_length <= '0;
    end else if (line_close) begin
      write_select    <= !write_select;
      previous_length <= close_length;
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  logic [1:0] pending_count;

  assign pending_count = (pending_total > 3'd3) ? 2'd3 : pending_total[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_line       <= 1'b0;
      count_frame      <= 1'b0;
      count_queue_hold <= 1'b0;
      count_input_hold <= 1'b0;
    end else begin
      count_line       <= line_close;
      count_frame      <= line_close && s4_eof;
      count_queue_hold <= s4_valid && {3'd0, pending_count} > op_free;
      count_input_hold <= close_wait || (s2_go && s2_stall);
    end
  end

  // ==========================================================================
  // Label-write latency
  // ==========================================================================

  // Every accepted beat must have its labels written within seven cycles of
  // its acceptance. Beats held by a full attribute queue, by a wait for the
  // sweep, or behind a line end that came earlier_active beat 511 are excused.
  logic [31:0] accepted_beats;
  logic [31:0] written_beats;
  logic [31:0] excused_beats;
  logic        excuse;

  assign excuse = (s4_valid && {3'd0, pending_count} > op_free) || close_wait || (s2_go && s2_stall)
               || (s1_valid && s1_last && s1_column != BEAT_BITS'(BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_beats <= '0;
      written_beats  <= '0;
      excused_beats  <= '0;
    end else begin
      accepted_beats <= accepted_beats + {31'd0, beat_accepted};
      written_beats  <= written_beats + {31'd0, s3_write};
      if (excuse) begin
        excused_beats <= accepted_beats + 32'd3;
      end
    end
  end

  logic word_two_labels;

  always_comb begin
    word_two_labels = 1'b1;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (raw_arrival_word[8 * pixel +: 8] != '0 && raw_arrival_word[8 * pixel +: 8] != raw_arrival.first
          && raw_arrival_word[8 * pixel +: 8] != raw_arrival.last) begin
        word_two_labels = 1'b0;
      end
    end
  end

  word_labels : assert property (@(posedge clk) disable iff (!rst_n)
    !raw_push || word_two_labels);

  single_union : assert property (@(posedge clk) disable iff (!rst_n)
    !s2_complete || !(pair_differs[0] && pair_differs[1]));

  pending_match : assert property (@(posedge clk) disable iff (!rst_n)
    pending_total == 3'($countones(s4_pending)));

  // An entry that does not end a line leaves S4 in one cycle when the queue
  // has room
  entry_fits : assert property (@(posedge clk) disable iff (!rst_n)
    !s3_valid || (s3_beat && s3_last) || slot_total <= 3'd3);

  // The history of the check starts five cycles after a reset, because a
  // reset of three cycles leaves older counts in it.
  logic [2:0] history_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_cycles <= '0;
    end else if (history_cycles != 3'd5) begin
      history_cycles <= history_cycles + 3'd1;
    end
  end

  label_latency : assert property (@(posedge clk) disable iff (!rst_n)
    history_cycles != 3'd5
    || written_beats >= $past(accepted_beats, 5) || $past(accepted_beats, 5) <= excused_beats);

endmodule
