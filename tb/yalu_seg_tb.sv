// ============================================================================
// yalu_seg_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module yalu_seg_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  BEATS          = 512;
  localparam int  MAP_WORDS      = 512;
  localparam int  LINE_CYCLES    = 576;
  localparam int  PIX_WORDS      = 131072;
  localparam int  REC_WORDS      = 16384;
  localparam int  CFG_WORDS      = 7;
  localparam int  COUNTERS       = 8;
  localparam int  SHORT_BEATS    = 12;
  localparam int  SMALL_BEATS    = 3;
  localparam int  FULL_LINES     = 520;
  localparam int  SWEEP_SPECKS   = 80;
  localparam int  READ_SPECKS    = 100;
  localparam int  TEETH_BEATS    = 384;
  localparam int  HELD_BARS      = 20;
  localparam int  WAIT_SPECKS    = 100;
  localparam int  LABEL_WAIT     = 1000;

  localparam real PCLK_PERIOD    = 20.0;
  localparam real PCLK_PHASE     = 3.3;
  localparam real APB_SKEW       = 2.0;
  localparam real APB_SAMPLE     = 17.0;

  localparam int  RESET_CYCLES   = 20;
  localparam int  STALL_LIMIT    = 20000;
  localparam int  APB_WAIT_LIMIT = 1000;
  localparam int  DRAIN_LIMIT    = 20000;
  localparam int  IDLE_CYCLES    = 1000;
  localparam int  ERROR_LIMIT    = 10;
  localparam real WATCHDOG_NS    = 8.0e6;
  localparam real RESET_OFFSET   = 0.3;

  // Register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_MIN_AREA     = 12'h004;
  localparam logic [11:0] REG_MAP_ADDR     = 12'h008;
  localparam logic [11:0] REG_MAP_WDATA_LO = 12'h00C;
  localparam logic [11:0] REG_MAP_WDATA_HI = 12'h010;
  localparam logic [11:0] REG_MAP_READ     = 12'h014;
  localparam logic [11:0] REG_MAP_RDATA_LO = 12'h018;
  localparam logic [11:0] REG_MAP_RDATA_HI = 12'h01C;
  localparam logic [11:0] REG_STATUS       = 12'h020;
  localparam logic [11:0] REG_COUNT_SNAP   = 12'h024;
  localparam logic [11:0] REG_COUNT        = 12'h040;

  // Directed thresholds: low 0x20 and high 0x80 in every column
  localparam logic [63:0] PLAIN_WORD = 64'h8020_8020_8020_8020;

  // Counter indices
  localparam int COUNT_FRAMES     = 0;
  localparam int COUNT_LINES      = 1;
  localparam int COUNT_RECORDS    = 2;
  localparam int COUNT_DROPPED    = 3;
  localparam int COUNT_OVERFLOW   = 4;
  localparam int COUNT_QUEUE_HOLD = 5;
  localparam int COUNT_INPUT_HOLD = 6;
  localparam int COUNT_MARKER     = 7;

  // Record sink behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_LIGHT  = 1;
  localparam int READY_LONG   = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        pix_valid   = 1'b0;
  wire         pix_ready;
  logic [31:0] pix_data    = '0;
  logic        pix_eol     = 1'b0;
  logic        pix_eof     = 1'b0;
  wire         rec_tvalid;
  logic        rec_tready  = 1'b0;
  wire  [63:0] rec_tdata;
  wire         rec_tlast;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic  [7:0] scan_in     = '0;
  wire   [7:0] scan_out;

  yalu_seg dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_eol     (pix_eol),
    .pix_eof     (pix_eof),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Every variable is set explicitly, because gate-level runs start the bench
  // from random values too.
  real         clk_period      = 8.7;
  real         clk_skew        = 1.74;
  real         reset_skew      = 0.87;
  realtime     clk_edge_time   = 0.0;
  realtime     pclk_edge_time  = 0.0;
  longint      cycle           = 0;
  string       test_name       = "";
  string       case_dir        = "tests/cases";
  string       case_name       = "";
  int          errors          = 0;
  bit          judging         = 1'b0;

  // Case files
  logic [35:0]  pix_mem [PIX_WORDS];
  logic [147:0] rec_mem [REC_WORDS];
  logic [63:0]  map_mem [MAP_WORDS];
  logic [31:0]  cfg_mem [CFG_WORDS];
  int           pix_count = 0;
  int           rec_count = 0;

  // Pixel source and its view of the stream
  bit           source_paced     = 1'b1;
  bit           source_gaps      = 1'b0;
  bit           measuring        = 1'b0;
  int           source_index     = -1;
  longint       next_line_cycle  = 0;
  logic [31:0]  source_random    = 32'h1234_5678;
  bit           discarding       = 1'b1;
  int           column           = 0;
  int           line_ends        = 0;
  int           frames_labeled   = 0;
  longint       beats_accepted   = 0;
  longint       input_stalls     = 0;
  longint       line_first_cycle [$];
  int           line_beat        = 0;
  longint       last_beat_stalls = 0;

  // Record sink
  int           ready_mode       = READY_LIGHT;
  int           ready_phase_left = 0;
  bit           ready_phase_low  = 1'b0;
  logic [31:0]  sink_random      = 32'h9E37_79B9;
  bit           sink_half        = 1'b0;
  int           records_received = 0;
  bit           sink_blocked     = 1'b0;
  bit           sink_cut_second  = 1'b0;

  // Expected records, in group order
  logic [127:0] expect_record [$];
  int           expect_group  [$];
  bit           expect_seen   [$];
  int           expect_head   = 0;
  int           expect_open   = 0;

  // Expected counters
  longint       expect_count [COUNTERS];
  bit           expect_known [COUNTERS];

  // Records checked by rule alone, while the stream position is unknown
  bit           loose_records    = 1'b0;
  logic [127:0] loose_record     = '0;
  int           loose_min_area   = 0;
  int           loose_seen       = 0;

  // Directed lines, one pixel a column
  logic [7:0]   line_pixels [BEATS * 4];

  // Resets and APB
  realtime      clk_reset_edge   = 0.0;
  realtime      apb_done_time    = 0.0;
  int           apb_last_waits   = 0;
  bit           apb_checks_done  = 1'b0;
  logic [31:0]  apb_random       = 32'h0BAD_F00D;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.7;
    clk_skew   = 0.2 * clk_period;
    reset_skew = 0.1 * clk_period;
    forever begin
      #(clk_period / 2.0);
      clk_edge_time = $realtime;
      cycle = cycle + 1;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase so that its edges drift against clk
  initial begin : apb_clock
    #(PCLK_PHASE);
    forever begin
      pclk_edge_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // The design's own assertions are judged only once reset has acted
  initial begin : assertion_window
    $assertoff;
    wait (judging);
    $asserton;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.1f ns (clk cycle %0d): %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic string describe(input logic [127:0] record);
    return $sformatf("area %0d sum %0d peak %0d seeds %0d overflow %0d saturated %0d x %0d..%0d y %0d..%0d (%032h)",
                     record[19:0], record[47:20], record[55:48], record[61:56], record[62], record[63],
                     record[74:64], record[90:80], record[111:96], record[127:112], record);
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      COUNT_FRAMES:     return "frames";
      COUNT_LINES:      return "lines";
      COUNT_RECORDS:    return "records";
      COUNT_DROPPED:    return "dropped";
      COUNT_OVERFLOW:   return "overflow runs";
      COUNT_QUEUE_HOLD: return "queue holds";
      COUNT_INPUT_HOLD: return "input holds";
      default:          return "marker errors";
    endcase
  endfunction

  function automatic string access_kind(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stem;
    int    last_group;
    case_name = name;
    stem = {case_dir, "/", name};
    foreach (pix_mem[i]) pix_mem[i] = '0;
    foreach (rec_mem[i]) rec_mem[i] = '0;
    foreach (map_mem[i]) map_mem[i] = '0;
    foreach (cfg_mem[i]) cfg_mem[i] = '0;
    if (!file_exists({stem, ".map"}) || !file_exists({stem, ".pix"}) ||
        !file_exists({stem, ".rec"}) || !file_exists({stem, ".cfg"})) begin
      fail($sformatf("case %s is incomplete: need %s.map, .pix, .rec and .cfg", name, stem));
      finish_run();
    end
    $readmemh({stem, ".map"}, map_mem);
    $readmemh({stem, ".pix"}, pix_mem);
    $readmemh({stem, ".rec"}, rec_mem);
    $readmemh({stem, ".cfg"}, cfg_mem);

    // Beats up to the sentinel
    pix_count = -1;
    for (int i = 0; i < PIX_WORDS; i++) begin
      if (pix_mem[i][35]) begin
        pix_count = i;
        break;
      end
    end
    if (pix_count < 1) begin
      fail($sformatf("case %s: no beats before the end sentinel in %s.pix", name, stem));
      finish_run();
    end

    // Records up to the end tag, in group order
    rec_count = -1;
    last_group = 0;
    for (int i = 0; i < REC_WORDS; i++) begin
      if (rec_mem[i][147:144] == 4'hF) begin
        rec_count = i;
        break;
      end
      if (rec_mem[i][147:144] != 4'h1 || int'(rec_mem[i][143:128]) < last_group) begin
        fail($sformatf("case %s: record line %0d of %s.rec is malformed or out of group order", name, i, stem));
        finish_run();
      end
      last_group = int'(rec_mem[i][143:128]);
    end
    if (rec_count < 0) begin
      fail($sformatf("case %s: no end tag in %s.rec", name, stem));
      finish_run();
    end
    $display("case %s: %0d beats, %0d records, MIN_AREA %0d", name, pix_count, rec_count, cfg_mem[0]);
  endtask

  // First beat of source line n (lines end at a beat with eol or eof)
  function automatic int source_line_start(input int line);
    int count;
    count = 0;
    if (line == 0) begin
      return 0;
    end
    for (int i = 0; i < pix_count; i++) begin
      if (pix_mem[i][32] || pix_mem[i][33]) begin
        count++;
        if (count == line) begin
          return i + 1;
        end
      end
    end
    return pix_count;
  endfunction

  function automatic int source_line_last(input int line);
    return source_line_start(line + 1) - 1;
  endfunction

  // Source lines before the first beat of frame f
  function automatic int frame_first_line(input int frame);
    int lines;
    int frames;
    lines = 0;
    frames = 0;
    for (int i = 0; i < pix_count && frames < frame; i++) begin
      if (pix_mem[i][32] || pix_mem[i][33]) begin
        lines++;
      end
      if (pix_mem[i][33]) begin
        frames++;
      end
    end
    return lines;
  endfunction

  // Line ends by the marker rules in beats [0, upto)
  function automatic int case_line_ends(input int upto);
    int ends;
    int col;
    ends = 0;
    col = 0;
    for (int i = 0; i < upto; i++) begin
      if (pix_mem[i][32] || pix_mem[i][33] || col == BEATS - 1) begin
        ends++;
        col = 0;
      end else begin
        col++;
      end
    end
    return ends;
  endfunction

  // ==========================================================================
  // Expected records
  // ==========================================================================

  // Queue the records of case groups first..last as global groups from base,
  // keeping those at or above min_area
  function automatic int arm_groups(input int first, input int last, input int base, input int min_area);
    int armed;
    int group;
    armed = 0;
    for (int i = 0; i < rec_count; i++) begin
      group = int'(rec_mem[i][143:128]);
      if (group >= first && group <= last && int'(rec_mem[i][19:0]) >= min_area) begin
        expect_record.push_back(rec_mem[i][127:0]);
        expect_group.push_back(base + group - first);
        expect_seen.push_back(1'b0);
        armed++;
      end
    end
    expect_open = expect_open + armed;
    return armed;
  endfunction

  function automatic void drop_expectations();
    expect_record.delete();
    expect_group.delete();
    expect_seen.delete();
    expect_head = 0;
    expect_open = 0;
  endfunction

  function automatic void receive_record(input logic [127:0] record);
    int group;
    int found;
    int later;
    int next;
    int shown;
    records_received++;
    if (loose_records) begin
      loose_seen++;
      if (int'(record[19:0]) < loose_min_area) begin
        fail($sformatf("record below MIN_AREA %0d after a clk reset: %s", loose_min_area, describe(record)));
      end else if (record !== loose_record) begin
        fail($sformatf("record not expected after a clk reset: %s", describe(record)));
      end
      return;
    end
    while (expect_head < expect_record.size() && expect_seen[expect_head]) begin
      expect_head++;
    end
    if (expect_head >= expect_record.size()) begin
      fail($sformatf("record not expected (none outstanding): %s", describe(record)));
      return;
    end
    group = expect_group[expect_head];
    found = -1;
    for (int i = expect_head; i < expect_record.size() && expect_group[i] == group; i++) begin
      if (!expect_seen[i] && expect_record[i] == record) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      // Only the next line end, once sent, can hold a record that overtook
      later = -1;
      next = expect_head;
      while (next < expect_record.size() && expect_group[next] == group) begin
        next++;
      end
      for (int i = next; i < expect_record.size() && expect_group[i] == expect_group[next]; i++) begin
        if (!expect_seen[i] && expect_record[i] == record && line_ends > expect_group[i]) begin
          later = i;
          break;
        end
      end
      if (later >= 0) begin
        fail($sformatf("record of line end %0d arrived while line end %0d still has records outstanding: %s",
                       expect_group[later], group, describe(record)));
      end else begin
        fail($sformatf("record not expected at line end %0d: %s", group, describe(record)));
      end
      shown = 0;
      for (int i = expect_head; i < expect_record.size() && expect_group[i] == group && shown < 4; i++) begin
        if (!expect_seen[i]) begin
          $display("  outstanding at line end %0d: %s", group, describe(expect_record[i]));
          shown++;
        end
      end

      // Records of earlier line ends still outstanding are given up, so that
      // one fault does not fail every later line end
      if (later >= 0) begin
        for (int i = expect_head; i < later && expect_group[i] < expect_group[later]; i++) begin
          if (!expect_seen[i]) begin
            expect_seen[i] = 1'b1;
            expect_open--;
          end
        end
        expect_seen[later] = 1'b1;
        expect_open--;
      end
      return;
    end
    expect_seen[found] = 1'b1;
    expect_open--;
    if (line_ends <= group) begin
      fail($sformatf("record of line end %0d left before that line ended (%0d line ends so far): %s",
                     group, line_ends, describe(record)));
    end
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int i = expect_head; i < expect_record.size() && shown < 6; i++) begin
      if (!expect_seen[i]) begin
        $display("  missing at line end %0d: %s", expect_group[i], describe(expect_record[i]));
        shown++;
      end
    end
  endfunction

  // ==========================================================================
  // Expected counters
  // ==========================================================================

  function automatic void clear_counters();
    foreach (expect_count[n]) begin
      expect_count[n] = 0;
      expect_known[n] = 1'b1;
    end
    expect_known[COUNT_QUEUE_HOLD] = 1'b0;
    expect_known[COUNT_INPUT_HOLD] = 1'b0;
  endfunction

  function automatic void add_counters(input int records, input int dropped);
    expect_count[COUNT_FRAMES]  += cfg_mem[1];
    expect_count[COUNT_LINES]   += cfg_mem[2];
    expect_count[COUNT_RECORDS] += records;
    expect_count[COUNT_DROPPED] += dropped;
    expect_count[COUNT_MARKER]  += cfg_mem[6];
    if (cfg_mem[5] == 32'hFFFF_FFFF) begin
      expect_known[COUNT_OVERFLOW] = 1'b0;
    end else begin
      expect_count[COUNT_OVERFLOW] += cfg_mem[5];
    end
  endfunction

  // ==========================================================================
  // Stream tracking
  // ==========================================================================

  // A beat the design takes at the next clk edge
  function automatic void accept_beat(input logic [35:0] beat);
    beats_accepted++;

    // rst_n reaches the clk domain two edges late, so a beat can still be
    // taken after it falls. The reset then drops it, and it ends no window.
    if (!rst_n) begin
      return;
    end
    if (discarding) begin
      if (beat[33]) begin
        discarding = 1'b0;
        column = 0;
      end
      return;
    end
    if (beat[32] || beat[33] || column == BEATS - 1) begin
      line_ends++;
      column = 0;
      if (beat[33]) begin
        frames_labeled++;
      end
    end else begin
      column++;
    end
  endfunction

  // Called as rst_n falls, after the clk edge that it follows
  function automatic void on_clk_reset();
    clk_reset_edge = clk_edge_time + 2.0 * clk_period;
    discarding = 1'b1;
    column = 0;
    drop_expectations();
    clear_counters();
  endfunction

  // ==========================================================================
  // Clock steps
  // ==========================================================================

  // The bench samples outputs and drives inputs a fixed time after each edge
  task automatic clk_tick();
    @(posedge clk);
    #(clk_skew);
  endtask

  task automatic clk_ticks(input int count);
    repeat (count) clk_tick();
  endtask

  task automatic pclk_ticks(input int count);
    repeat (count) begin
      @(posedge pclk);
    end
    #(APB_SKEW);
  endtask

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  // Data and markers are scrambled while pix_valid is low, so that the design
  // is seen to ignore them
  task automatic source_idle();
    source_random = next_random(source_random);
    pix_valid = 1'b0;
    pix_data  = source_random;
    pix_eol   = source_random[3];
    pix_eof   = source_random[7];
    clk_tick();
  endtask

  task automatic present(input logic [35:0] beat);
    int stalled;
    pix_valid = 1'b1;
    pix_data  = beat[31:0];
    pix_eol   = beat[32];
    pix_eof   = beat[33];
    stalled   = 0;
    while (pix_ready !== 1'b1) begin
      clk_tick();
      stalled++;
      input_stalls++;
      if (stalled == STALL_LIMIT) begin
        fail($sformatf("pix_ready held low for %0d cycles with a beat offered (beat %0d of case %s)",
                       STALL_LIMIT, source_index, case_name));
        finish_run();
      end
    end
  endtask

  // Beats first..last of the case; a paced source offers a line every
  // LINE_CYCLES cycles and otherwise sends lines back to back
  task automatic send(input int first, input int last);
    bit          line_open;
    logic [35:0] beat;
    line_open = 1'b0;
    for (int index = first; index <= last; index++) begin
      beat = pix_mem[index];
      if (!line_open) begin
        if (source_paced) begin
          while (cycle < next_line_cycle) begin
            source_idle();
          end
        end
        next_line_cycle = cycle + LINE_CYCLES;
      end
      if (source_gaps) begin
        source_random = next_random(source_random);
        if (source_random[2:0] == 3'd0) begin
          source_idle();
        end
      end
      source_index = index;
      present(beat);
      if (!line_open && measuring) begin
        line_first_cycle.push_back(cycle + 1);
      end
      accept_beat(beat);
      line_open = !(beat[32] || beat[33]);
      clk_tick();
    end
    source_index = -1;
    pix_valid = 1'b0;
  endtask

  task automatic send_flush();
    source_index = -1;
    present(36'h3_0000_0000);
    accept_beat(36'h3_0000_0000);
    clk_tick();
    pix_valid = 1'b0;
  endtask

  // ==========================================================================
  // Directed lines
  // ==========================================================================

  function automatic void clear_line();
    foreach (line_pixels[i]) line_pixels[i] = 8'h00;
  endfunction

  function automatic void fill_line(input int first, input int last, input logic [7:0] value);
    for (int index = first; index <= last; index++) begin
      line_pixels[index] = value;
    end
  endfunction

  // The first beats of line_pixels as one line, paced like send. An
  // untracked line leaves the stream view alone, for beats that the design
  // may or may not discard.
  task automatic send_line(input int beats, input bit frame_end, input bit tracked);
    logic [35:0] beat;
    bit          last;
    longint      stalls_before;
    if (source_paced) begin
      while (cycle < next_line_cycle) begin
        source_idle();
      end
    end
    next_line_cycle = cycle + LINE_CYCLES;
    for (int index = 0; index < beats; index++) begin
      last = index == beats - 1;
      beat = {2'b00, frame_end && last, last, line_pixels[4 * index + 3], line_pixels[4 * index + 2],
              line_pixels[4 * index + 1], line_pixels[4 * index]};
      line_beat = index;
      stalls_before = input_stalls;
      present(beat);
      if (last) begin
        last_beat_stalls = input_stalls - stalls_before;
      end
      if (tracked) begin
        accept_beat(beat);
      end else begin
        beats_accepted++;
      end
      clk_tick();
    end
    pix_valid = 1'b0;
  endtask

  function automatic logic [127:0] make_record(input int area, input int sum, input int peak, input int seeds,
                                               input bit overflow, input bit saturated, input int x_min,
                                               input int x_max, input int y_min, input int y_max);
    logic [127:0] record;
    record = '0;
    record[19:0]    = 20'(area);
    record[47:20]   = 28'(sum);
    record[55:48]   = 8'(peak);
    record[61:56]   = 6'(seeds);
    record[62]      = overflow;
    record[63]      = saturated;
    record[74:64]   = 11'(x_min);
    record[90:80]   = 11'(x_max);
    record[111:96]  = 16'(y_min);
    record[127:112] = 16'(y_max);
    return record;
  endfunction

  // Records must be queued in line-end order
  function automatic void expect_one(input logic [127:0] record, input int group);
    expect_record.push_back(record);
    expect_group.push_back(group);
    expect_seen.push_back(1'b0);
    expect_open++;
  endfunction

  function automatic void add_frame_counts(input int lines, input int records, input int dropped,
                                           input int markers);
    expect_count[COUNT_FRAMES]  += 1;
    expect_count[COUNT_LINES]   += lines;
    expect_count[COUNT_RECORDS] += records;
    expect_count[COUNT_DROPPED] += dropped;
    expect_count[COUNT_MARKER]  += markers;
  endfunction

  // ==========================================================================
  // Record sink and output rules
  // ==========================================================================

  function automatic bit choose_ready();
    sink_random = next_random(sink_random);
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LIGHT:  return sink_random[2:0] != 3'd0;
      default: begin
        if (ready_phase_left == 0) begin
          ready_phase_low = !ready_phase_low;
          ready_phase_left = ready_phase_low ? 1000 + int'(sink_random[11:0]) : 200 + int'(sink_random[8:0]);
        end
        ready_phase_left--;
        return !ready_phase_low && sink_random[20:18] != 3'd0;
      end
    endcase
  endfunction

  initial begin : sink
    logic [63:0] held_data;
    logic        held_last;
    logic [63:0] first_beat;
    bit          stalled;
    bit          ready;
    held_data  = '0;
    held_last  = 1'b0;
    first_beat = '0;
    stalled    = 1'b0;
    ready      = 1'b0;
    forever begin
      clk_tick();
      if (!judging || !rst_n) begin
        stalled = 1'b0;
        sink_half = 1'b0;
        rec_tready = 1'b0;
        continue;
      end

      // Stable while waiting
      if (stalled) begin
        if (rec_tvalid !== 1'b1) begin
          fail("rec_tvalid fell while rec_tready was low, before the beat was taken");
        end else if (rec_tdata !== held_data || rec_tlast !== held_last) begin
          fail($sformatf("rec_tdata/rec_tlast changed while rec_tvalid was high and rec_tready low (%016h/%0d to %016h/%0d)",
                         held_data, held_last, rec_tdata, rec_tlast));
        end
      end

      // Two beats a record, tlast on the second
      ready = choose_ready();
      if (sink_blocked || (sink_cut_second && sink_half)) begin
        ready = 1'b0;
      end
      rec_tready = ready;
      if (rec_tvalid === 1'b1 && ready) begin
        if (!sink_half) begin
          if (rec_tlast !== 1'b0) begin
            fail($sformatf("rec_tlast set on the first beat of a record (%016h)", rec_tdata));
          end else begin
            first_beat = rec_tdata;
            sink_half = 1'b1;
          end
        end else begin
          sink_half = 1'b0;
          if (rec_tlast !== 1'b1) begin
            fail($sformatf("rec_tlast missing on the second beat of a record (%016h %016h)", rec_tdata, first_beat));
          end else begin
            receive_record({rec_tdata, first_beat});
          end
        end
      end
      stalled   = rec_tvalid === 1'b1 && !ready;
      held_data = rec_tdata;
      held_last = rec_tlast;
    end
  end

  // ==========================================================================
  // Port rules at resets and edges
  // ==========================================================================

  // The clk reset is modelled as two flops on rst_n: asserted at the second
  // rising edge after rst_n falls, released at the second after it rises
  initial begin : reset_monitor
    bit first_stage;
    bit second_stage;
    int released_edges;
    first_stage    = 1'b1;
    second_stage   = 1'b1;
    released_edges = 3;
    forever begin
      @(posedge clk);
      second_stage = first_stage;
      first_stage  = rst_n;
      if (!second_stage) begin
        released_edges = 0;
      end else if (released_edges < 3) begin
        released_edges++;
      end
      #(clk_skew);
      if (judging && (!second_stage || released_edges == 1)) begin
        if (pix_ready !== 1'b0) begin
          fail("pix_ready high while the clk domain is in reset");
        end
        if (rec_tvalid !== 1'b0) begin
          fail("rec_tvalid high while the clk domain is in reset");
        end
      end
      if (judging && released_edges == 2 && pix_ready !== 1'b1) begin
        fail("pix_ready did not rise at the third clk edge after rst_n rose");
      end
    end
  end

  // apb_pslverr is high only in the cycle in which a transfer completes
  initial begin : pslverr_monitor
    forever begin
      @(posedge pclk);
      #(APB_SAMPLE);
      if (judging && presetn && apb_pslverr === 1'b1 && !(apb_psel && apb_penable && apb_pready === 1'b1)) begin
        fail($sformatf("apb_pslverr high outside a completing transfer (psel %0d penable %0d pready %0d)",
                       apb_psel, apb_penable, apb_pready));
      end
    end
  end

  // Registered outputs may change only at a clk edge (or as rst_n asserts)
  function automatic void check_registered(input string port);
    if (judging && rst_n && $realtime != clk_edge_time) begin
      fail($sformatf("%s changed between clk edges (last edge at %0.3f ns)", port, clk_edge_time));
    end
  endfunction

  always @(pix_ready) check_registered("pix_ready");
  always @(rec_tvalid or rec_tlast or rec_tdata) check_registered("rec_tvalid/rec_tdata/rec_tlast");

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_align();
    realtime offset;
    offset = $realtime - pclk_edge_time;
    if (offset < APB_SKEW - 0.001 || offset > APB_SKEW + 0.001) begin
      @(posedge pclk);
      #(APB_SKEW);
    end
  endtask

  // One transfer. With immediate set the setup phase is driven at once, for
  // an access in the first cycle after a reset ends.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit immediate, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    int waits;
    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    waits   = 0;
    if (!immediate) begin
      apb_align();
    end
    apb_random  = next_random(apb_random);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : apb_random;
    @(posedge pclk);
    #(APB_SKEW);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #(APB_SAMPLE - APB_SKEW);
      if (!presetn) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h held by apb_pready for %0d cycles", address, waits));
        finish_run();
      end
      @(posedge pclk);
      #(APB_SKEW);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_done_time  = $realtime;
    apb_last_waits = waits;
    #(APB_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    apb_transfer(1'b1, address, data, 1'b0, unused, error, aborted);
    if (error) begin
      fail($sformatf("APB write of %08h to %03h completed with pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, aborted);
    if (error) begin
      fail($sformatf("APB read of %03h completed with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("APB read of %s (%03h): expected %08h, seen %08h", what, address, expected, data));
    end
  endtask

  // An access that must complete with pslverr, at once, and return zero
  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_transfer(write, address, data, 1'b0, rdata, error, aborted);
    if (!error) begin
      fail($sformatf("APB %s of %s (%03h) completed without pslverr", access_kind(write), what, address));
    end
    if (apb_last_waits > 1) begin
      fail($sformatf("APB %s of %s (%03h) with pslverr took %0d wait states", access_kind(write), what,
                     address, apb_last_waits));
    end
    if (!write && rdata !== 32'h0) begin
      fail($sformatf("APB read of %s (%03h) with pslverr returned %08h, not zero", what, address, rdata));
    end
  endtask

  task automatic wait_clk_side_ready();
    logic [31:0] status;
    status = 32'h1;
    for (int i = 0; i < 50 && status[0]; i++) begin
      apb_read(REG_STATUS, status);
    end
    if (status[0]) begin
      fail("STATUS[0] still reports the clk domain in reset 50 reads after rst_n was released");
    end
  endtask

  task automatic apb_reset_pulse();
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (4) begin
      @(posedge pclk);
    end
    #(APB_SKEW);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Map and counters over APB
  // ==========================================================================

  task automatic load_map();
    apb_write(REG_MAP_ADDR, 32'h0);
    for (int word = 0; word < MAP_WORDS; word++) begin
      if (word == 0 || map_mem[word][31:0] != map_mem[word - 1][31:0]) begin
        apb_write(REG_MAP_WDATA_LO, map_mem[word][31:0]);
      end
      apb_write(REG_MAP_WDATA_HI, map_mem[word][63:32]);
    end
    apb_expect(REG_MAP_ADDR, 32'h0, "MAP_ADDR after 512 map writes");
  endtask

  task automatic write_map_word(input int word, input logic [63:0] value);
    apb_write(REG_MAP_ADDR, word);
    apb_write(REG_MAP_WDATA_LO, value[31:0]);
    apb_write(REG_MAP_WDATA_HI, value[63:32]);
    map_mem[word] = value;
  endtask

  task automatic load_uniform_map(input logic [63:0] value);
    foreach (map_mem[word]) map_mem[word] = value;
    load_map();
  endtask

  task automatic read_map_word(input int word, input string when);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_MAP_ADDR, word);
    apb_write(REG_MAP_READ, 32'h1);
    apb_read(REG_MAP_RDATA_LO, low);
    apb_read(REG_MAP_RDATA_HI, high);
    if ({high, low} !== map_mem[word]) begin
      fail($sformatf("map word %0d read back %s: expected %016h, seen %016h", word, when, map_mem[word], {high, low}));
    end
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    apb_write(REG_COUNT_SNAP, 32'h1);
    for (int n = 0; n < COUNTERS; n++) begin
      apb_read(REG_COUNT + 12'(4 * n), values[n]);
    end
  endtask

  task automatic check_counters(input string when);
    logic [31:0] values [COUNTERS];
    read_counters(values);
    $display("counters %s: frames %0d lines %0d records %0d dropped %0d overflow %0d queue holds %0d input holds %0d markers %0d",
             when, values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
    for (int n = 0; n < COUNTERS; n++) begin
      if (expect_known[n] && values[n] !== 32'(expect_count[n])) begin
        fail($sformatf("counter %0d (%s) %s: expected %0d, seen %0d", n, counter_name(n), when,
                       32'(expect_count[n]), values[n]));
      end
    end
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  // Both resets are released for a few cycles first, so that the reset
  // synchronizers hold 1 and every register sees the reset fall
  task automatic power_up();
    logic [31:0] status;
    bit          error;
    bit          aborted;
    clear_counters();
    repeat (3) begin
      @(posedge pclk);
    end
    #(APB_SKEW);
    rst_n   = 1'b0;
    presetn = 1'b0;
    on_clk_reset();
    repeat (8) begin
      @(posedge clk);
    end
    repeat (4) begin
      @(posedge pclk);
    end
    judging = 1'b1;
    @(posedge pclk);
    #(APB_SKEW);
    presetn = 1'b1;

    // First access after presetn, with rst_n still asserted
    apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b1, status, error, aborted);
    if (error || status !== 32'h1) begin
      fail($sformatf("STATUS read in the first cycle after presetn with rst_n low: %08h, pslverr %0d", status, error));
    end

    @(posedge clk);
    #(reset_skew);
    rst_n = 1'b1;
    wait_clk_side_ready();
  endtask

  task automatic start_run(input string name);
    power_up();
    load_case(name);
    load_map();
    apb_write(REG_MIN_AREA, cfg_mem[0]);
    clk_tick();
    send_flush();
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expect_open > 0 && waited < DRAIN_LIMIT) begin
      clk_tick();
      waited++;
    end
    if (expect_open > 0) begin
      fail($sformatf("%0d record(s) of case %s missing %0d cycles after the last beat", expect_open, case_name, waited));
      report_missing();
      drop_expectations();
    end
    clk_ticks(IDLE_CYCLES);
    if (sink_half) begin
      fail("a record stopped after its first beat");
    end
  endtask

  // The whole loaded case from a frame start, every record expected
  task automatic run_case();
    int armed;
    armed = arm_groups(0, 32'h7FFF_FFFF, line_ends, 0);
    add_counters(armed, cfg_mem[4]);
    send(0, pix_count - 1);
    drain();
  endtask

  // Another case after a frame end, with its own map and MIN_AREA
  task automatic next_case(input string name);
    load_case(name);
    load_map();
    apb_write(REG_MIN_AREA, cfg_mem[0]);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_plain(input string name);
    start_run(name);
    run_case();
    check_counters("at the end");
  endtask

  task automatic test_workload();
    real mean;
    start_run("workload");
    measuring = 1'b1;
    run_case();
    measuring = 1'b0;
    if (line_first_cycle.size() < 2) begin
      fail("workload: fewer than two lines measured");
    end else begin
      mean = real'(line_first_cycle[line_first_cycle.size() - 1] - line_first_cycle[0]) / real'(line_first_cycle.size() - 1);
      $display("FIGURE line_cycles %0.2f", mean);
      if (mean > real'(LINE_CYCLES)) begin
        fail($sformatf("mean line interval %0.2f cycles exceeds %0d", mean, LINE_CYCLES));
      end
    end
    $display("input stalls %0d cycles", input_stalls);
    check_counters("at the end");
  endtask

  // Specks and overflow fill the record FIFO while many labels are live, so
  // the sweep stops and the input must wait for free labels
  task automatic test_backpressure();
    longint stalls_before;
    ready_mode = READY_LONG;
    start_run("workload");
    run_case();
    next_case("long_components");
    run_case();
    stalls_before = input_stalls;
    next_case("specks");
    run_case();
    if (input_stalls == stalls_before) begin
      fail("back-pressure never held the input during specks");
    end
    next_case("overflow");
    run_case();
    $display("input stalls %0d cycles", input_stalls);
    check_counters("at the end");
  endtask

  // The merged-label case fills the table exactly, so a merged label that is
  // not freed in time shows as an overflow run. The last two cases merge the
  // overflow label into a component, join it, free it and take it again.
  task automatic test_overflow();
    start_run("overflow");
    run_case();
    check_counters("after overflow");
    next_case("merged_labels");
    run_case();
    check_counters("after merged_labels");
    next_case("overflow_merged");
    run_case();
    check_counters("after overflow_merged");
    next_case("overflow_freed");
    run_case();
    check_counters("at the end");
  endtask

  // Beats with one or two unions, offered at full rate from the start of a
  // line and in its middle, and dense noise. The labeler's assertion
  // label_latency checks the seven-cycle label-write limit on every beat.
  // The run is at full rate with rec_tready high and starts at a frame end.
  task automatic test_latency();
    next_case("latency_unions");
    run_case();
    check_counters("after latency_unions");
    next_case("latency_line_start");
    run_case();
    check_counters("after latency_line_start");
    next_case("latency_one_union");
    run_case();
    check_counters("after latency_one_union");
    next_case("latency_noise");
    run_case();
    check_counters("at the end");
  endtask

  // A map write of word 5 with its own value starts at 40 offsets, 2 ns
  // apart, from six cycles after beat 500 of a line, so that it reaches the
  // map at every cycle around the start of the next line, whose first three
  // beats each have two possible unions. A write applied just before
  // the first beat restarts the threshold prefetch, and label_latency checks
  // that the beats let in around it keep the label-write limit. The run is
  // at full rate, on the uniform map of latency_noise (low 50, high 200).
  task automatic test_map_write_at_line_start();
    for (int offset = 0; offset < 40; offset++) begin
      apb_write(REG_MAP_ADDR, 32'h5);
      apb_write(REG_MAP_WDATA_LO, 32'hC832_C832);
      expect_one(make_record(13, 7 * 220 + 6 * 100, 220, 7, 1'b0, 1'b0, 0, 12, 0, 1), line_ends + 2);
      fork
        begin
          clear_line();
          for (int column = 0; column <= 12; column += 2) begin
            line_pixels[column] = 8'd220;
          end
          send_line(BEATS, 1'b0, 1'b1);
          clear_line();
          for (int column = 1; column <= 11; column += 2) begin
            line_pixels[column] = 8'd100;
          end
          send_line(BEATS, 1'b0, 1'b1);
        end
        begin
          wait (line_beat == BEATS - 12);
          clk_ticks(6);
          #(2.0 * offset);
          apb_write(REG_MAP_WDATA_HI, 32'hC832_C832);
        end
      join
      clear_line();
      send_line(BEATS, 1'b1, 1'b1);
      add_frame_counts(3, 1, 0, 0);
      drain();
    end
    check_counters("after map writes at line starts");
  endtask

  task automatic test_back_to_back();
    source_paced = 1'b0;
    ready_mode = READY_ALWAYS;
    start_run("long_components");
    run_case();
    check_counters("after long_components");
    next_case("workload");
    run_case();
    check_counters("at the end");
  endtask

  // rst_n asserted while an APB crossing write waits, with accesses to
  // clk-domain registers during the reset and in the first cycle after it
  task automatic clk_reset_in_line(input int word);
    logic [31:0] rdata;
    logic [31:0] values [COUNTERS];
    bit          error;
    bit          aborted;
    apb_checks_done = 1'b0;
    fork
      begin : apb_side
        apb_transfer(1'b1, REG_MIN_AREA, cfg_mem[0], 1'b0, rdata, error, aborted);
        if (!error && apb_done_time - clk_reset_edge > 3.0 * PCLK_PERIOD) begin
          fail("MIN_AREA write waiting when rst_n was asserted completed without pslverr");
        end
        pclk_ticks(6);
        apb_expect(REG_STATUS, 32'h1, "STATUS during a clk reset");
        apb_expect_error(1'b1, REG_COUNT_SNAP, 32'h1, "COUNT_SNAP during a clk reset");
        apb_expect_error(1'b0, REG_COUNT + 12'h4, 32'h0, "COUNT1 during a clk reset");
        apb_expect_error(1'b1, REG_MIN_AREA, 32'h000F_FFFF, "MIN_AREA during a clk reset");
        apb_expect(REG_MIN_AREA, cfg_mem[0], "MIN_AREA after a write refused in a clk reset");
        apb_write(REG_MAP_ADDR, word);
        apb_write(REG_MAP_WDATA_LO, 32'h0);
        apb_expect_error(1'b1, REG_MAP_WDATA_HI, 32'h0, "MAP_WDATA_HI during a clk reset");
        apb_expect(REG_MAP_ADDR, word, "MAP_ADDR after a map write refused in a clk reset");
        apb_checks_done = 1'b1;

        // Access in the first cycle after release
        @(posedge rst_n);
        apb_transfer(1'b1, REG_COUNT_SNAP, 32'h1, 1'b1, rdata, error, aborted);
        if (!error) begin
          for (int n = 0; n < COUNTERS; n++) begin
            apb_read(REG_COUNT + 12'(4 * n), values[n]);
            if (n != COUNT_QUEUE_HOLD && n != COUNT_INPUT_HOLD && values[n] != 32'h0) begin
              fail($sformatf("counter %0d (%s) is %0d right after a clk reset", n, counter_name(n), values[n]));
            end
          end
        end
        wait_clk_side_ready();
        read_map_word(word, "after a map write refused in a clk reset");
      end
      begin : clk_side
        wait (apb_psel && apb_penable);
        @(posedge pclk);
        @(posedge clk);
        #(reset_skew);
        rst_n = 1'b0;
        on_clk_reset();
        clk_ticks(RESET_CYCLES);
        wait (apb_checks_done);
        @(posedge clk);
        #(reset_skew);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic clk_reset_between_lines();
    @(posedge clk);
    #(reset_skew);
    rst_n = 1'b0;
    on_clk_reset();
    fork
      begin
        pclk_ticks(6);
        apb_expect(REG_STATUS, 32'h1, "STATUS during a clk reset");
        apb_expect_error(1'b1, REG_COUNT_SNAP, 32'h1, "COUNT_SNAP during a clk reset");
      end
      clk_ticks(RESET_CYCLES);
    join
    @(posedge clk);
    #(reset_skew);
    rst_n = 1'b1;
    wait_clk_side_ready();
  endtask

  // COUNTn reads around the start of a clk reset, with rst_n falling at 20
  // phases against pclk. The snapshot must not change while a read can
  // capture it without an error: a read returns the last snapshot, or 0
  // with pslverr once the pclk side reports the reset.
  task automatic test_count_read_at_clk_reset();
    logic [31:0] snapshot_lines;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          refused;
    int          kept;
    refused = 0;
    kept    = 0;
    wait_clk_side_ready();
    apb_write(REG_MIN_AREA, cfg_mem[0]);
    send_flush();
    clk_ticks(64);
    for (int phase = 0; phase < 20; phase++) begin
      clear_line();
      send_line(1, 1'b1, 1'b1);
      clk_ticks(64);
      apb_write(REG_COUNT_SNAP, 32'h1);
      apb_read(REG_COUNT + 12'h4, snapshot_lines);
      if (snapshot_lines == 32'h0) begin
        fail("COUNT1 reads 0 after a labeled line and COUNT_SNAP");
      end
      apb_align();
      fork
        begin
          #(real'(phase) * PCLK_PERIOD / 20.0);
          rst_n = 1'b0;
          on_clk_reset();
        end
        begin
          for (int read = 0; read < 6; read++) begin
            apb_transfer(1'b0, REG_COUNT + 12'h4, 32'h0, 1'b0, rdata, error, aborted);
            if (!error && rdata !== snapshot_lines) begin
              fail($sformatf("COUNT1 read %0d at phase %0d of a clk reset start returned %0d without pslverr, last snapshot %0d",
                             read, phase, rdata, snapshot_lines));
            end
            if (error && rdata !== 32'h0) begin
              fail($sformatf("COUNT1 read with pslverr at phase %0d returned %08h, not zero", phase, rdata));
            end
            if (error) begin
              refused++;
            end else begin
              kept++;
            end
          end
        end
      join
      clk_ticks(RESET_CYCLES);
      @(posedge clk);
      #(reset_skew);
      rst_n = 1'b1;
      wait_clk_side_ready();
      apb_write(REG_MIN_AREA, cfg_mem[0]);
      send_flush();
      clk_ticks(64);
    end
    if (refused == 0 || kept == 0) begin
      fail($sformatf("COUNT1 reads at a clk reset start: %0d kept the snapshot and %0d were refused, both kinds expected",
                     kept, refused));
    end
  endtask

  task automatic test_clk_reset();
    int frame1_line;
    int frame1_first;
    int frame0_groups;
    int held;
    int target;
    start_run("workload");
    frame1_line   = frame_first_line(1);
    frame1_first  = source_line_start(frame1_line);
    frame0_groups = case_line_ends(frame1_first);

    // Reset in mid-line; the rest of the frame is discarded
    held = arm_groups(0, frame0_groups - 1, line_ends, 0);
    target = source_line_start(3) + 200;
    fork
      send(0, source_line_last(4));
      begin
        wait (source_index == target);
        clk_reset_in_line(100);
      end
    join
    send(source_line_start(frame1_line - 1), frame1_first - 1);

    // Next frame labeled, then reset between two of its lines
    held = arm_groups(frame0_groups, 32'h7FFF_FFFF, line_ends, 0);
    send(frame1_first, source_line_last(frame1_line + 2));
    clk_reset_between_lines();
    send(source_line_start(frame1_line + 3), source_line_last(frame1_line + 3));
    send(source_line_start(frame_first_line(2) - 1), pix_count - 1);

    // Whole case after the second reset
    run_case();
    check_counters("at the end");
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] lines;
    bit          error;
    bit          aborted;
    int          armed;
    int          word;
    int          first_target;
    int          second_target;
    start_run("workload");
    word = 200;
    first_target = source_line_start(4);
    second_target = source_line_start(12);
    armed = arm_groups(0, 32'h7FFF_FFFF, line_ends, 0);
    add_counters(armed, cfg_mem[4]);
    fork
      send(0, pix_count - 1);
      begin
        // presetn while a map write waits for the clk side
        wait (source_index >= first_target);
        apb_write(REG_MAP_ADDR, word);
        apb_write(REG_MAP_WDATA_LO, map_mem[word][31:0]);
        fork
          apb_transfer(1'b1, REG_MAP_WDATA_HI, map_mem[word][63:32], 1'b0, rdata, error, aborted);
          begin
            wait (apb_psel && apb_penable);
            @(posedge pclk);
            #(APB_SKEW / 2.0);
            apb_reset_pulse();
          end
        join
        apb_transfer(1'b1, REG_MAP_ADDR, 32'h1A5, 1'b1, rdata, error, aborted);
        if (error || aborted) begin
          fail("MAP_ADDR write in the first cycle after presetn did not complete cleanly");
        end
        apb_expect(REG_MAP_ADDR, 32'h1A5, "MAP_ADDR written in the first cycle after presetn");
        apb_expect(REG_MIN_AREA, 32'h1, "MIN_AREA after presetn");
        apb_expect(REG_MAP_WDATA_LO, 32'h0, "MAP_WDATA_LO after presetn");
        read_map_word(word, "after presetn during its write");

        // presetn while a counter snapshot waits for the clk side
        wait (source_index >= second_target);
        fork
          apb_transfer(1'b1, REG_COUNT_SNAP, 32'h1, 1'b0, rdata, error, aborted);
          begin
            wait (apb_psel && apb_penable);
            @(posedge pclk);
            #(APB_SKEW / 2.0);
            apb_reset_pulse();
          end
        join
        apb_transfer(1'b1, REG_COUNT_SNAP, 32'h1, 1'b1, rdata, error, aborted);
        if (error || aborted) begin
          fail("COUNT_SNAP write in the first cycle after presetn did not complete cleanly");
        end
        apb_read(REG_COUNT + 12'h4, lines);
        if (lines == 0 || lines > line_ends) begin
          fail($sformatf("lines counter %0d after presetn, with %0d line ends sent", lines, line_ends));
        end
      end
    join
    drain();
    check_counters("at the end");
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] previous [COUNTERS];
    logic [31:0] values [COUNTERS];
    logic [31:0] again;
    logic [11:0] unmapped [6];
    int          areas [$];
    int          armed;
    int          snapshots;
    int          min_area;
    bit          streaming;
    power_up();
    load_case("apb");

    // Identification and reset values, local registers without wait states
    apb_read(REG_ID, data);
    if (data[31:16] !== 16'h5953 || data[15:8] !== 8'h01 || data[7:0] < 8'd128) begin
      fail($sformatf("ID reads %08h, expected 5953_01xx with a label capacity of 128 to 255", data));
    end
    $display("ID %08h: label capacity %0d", data, data[7:0]);
    if (apb_last_waits != 0) begin
      fail("ID read took wait states");
    end
    apb_expect(REG_MIN_AREA,     32'h1, "MIN_AREA reset value");
    apb_expect(REG_MAP_ADDR,     32'h0, "MAP_ADDR reset value");
    apb_expect(REG_MAP_WDATA_LO, 32'h0, "MAP_WDATA_LO reset value");
    apb_expect(REG_MAP_WDATA_HI, 32'h0, "MAP_WDATA_HI reset value");
    apb_expect(REG_MAP_RDATA_LO, 32'h0, "MAP_RDATA_LO reset value");
    apb_expect(REG_MAP_RDATA_HI, 32'h0, "MAP_RDATA_HI reset value");
    apb_expect(REG_STATUS,       32'h0, "STATUS with both domains running");
    for (int n = 0; n < COUNTERS; n++) begin
      apb_expect(REG_COUNT + 12'(4 * n), 32'h0, $sformatf("COUNT%0d reset value", n));
      if (apb_last_waits != 0) begin
        fail($sformatf("COUNT%0d read took wait states", n));
      end
    end

    // Unmapped addresses and aliases
    unmapped = '{12'h028, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0, "an unmapped address");
    end
    apb_expect_error(1'b1, 12'h804, 32'h0000_0055, "an alias of MIN_AREA");
    apb_expect_error(1'b1, 12'h808, 32'h0000_0033, "an alias of MAP_ADDR");
    apb_expect(REG_MIN_AREA, 32'h1, "MIN_AREA after a write to an unmapped address");
    apb_expect(REG_MAP_ADDR, 32'h0, "MAP_ADDR after a write to an unmapped address");

    // Read-back of MIN_AREA and of the whole map
    apb_write(REG_MIN_AREA, 32'h000A_BCDE);
    apb_expect(REG_MIN_AREA, 32'h000A_BCDE, "MIN_AREA read-back");
    apb_write(REG_MAP_ADDR, 32'h5);
    if (apb_last_waits != 0) begin
      fail("MAP_ADDR write took wait states");
    end
    apb_expect(REG_MAP_ADDR, 32'h5, "MAP_ADDR read-back");
    load_map();
    apb_write(REG_MAP_ADDR, 32'h0);
    for (int word = 0; word < MAP_WORDS; word++) begin
      apb_write(REG_MAP_READ, 32'h1);
      apb_read(REG_MAP_RDATA_LO, values[0]);
      apb_read(REG_MAP_RDATA_HI, values[1]);
      if ({values[1], values[0]} !== map_mem[word]) begin
        fail($sformatf("map word %0d read back: expected %016h, seen %016h", word, map_mem[word], {values[1], values[0]}));
      end
    end
    apb_expect(REG_MAP_ADDR, 32'h0, "MAP_ADDR after 512 map reads");
    apb_write(REG_MAP_ADDR, 32'h5);
    apb_write(REG_MAP_READ, 32'h1);
    apb_expect(REG_MAP_ADDR, 32'h6, "MAP_ADDR after one map read");

    // MIN_AREA and COUNT_SNAP cross with MAP_ADDR and MAP_WDATA set up
    apb_write(REG_MAP_ADDR, 32'h7);
    apb_write(REG_MAP_WDATA_LO, ~map_mem[7][31:0]);
    apb_write(REG_MIN_AREA, 32'h000F_FFFF);
    apb_write(REG_COUNT_SNAP, ~map_mem[7][63:32]);
    apb_expect(REG_MAP_ADDR, 32'h7, "MAP_ADDR after MIN_AREA and COUNT_SNAP writes");
    read_map_word(7, "after MIN_AREA and COUNT_SNAP writes");

    // Labeling with snapshots while the counters run
    apb_write(REG_MIN_AREA, cfg_mem[0]);
    clk_tick();
    send_flush();
    armed = arm_groups(0, 32'h7FFF_FFFF, line_ends, 0);
    add_counters(armed, cfg_mem[4]);
    foreach (previous[n]) previous[n] = '0;
    snapshots = 0;
    streaming = 1'b1;
    fork
      begin
        send(0, pix_count - 1);
        streaming = 1'b0;
      end
      while (streaming) begin
        pclk_ticks(40);
        read_counters(values);
        apb_read(REG_COUNT + 12'h4, again);
        if (again !== values[COUNT_LINES]) begin
          fail($sformatf("lines snapshot changed between two reads (%0d, %0d)", values[COUNT_LINES], again));
        end
        if (values[COUNT_LINES] > line_ends) begin
          fail($sformatf("lines snapshot %0d exceeds the %0d line ends sent", values[COUNT_LINES], line_ends));
        end
        for (int n = 0; n < COUNTERS; n++) begin
          if (values[n] < previous[n]) begin
            fail($sformatf("counter %0d (%s) fell from %0d to %0d while counting", n, counter_name(n), previous[n], values[n]));
          end
        end
        if (values[COUNT_LINES] != previous[COUNT_LINES]) begin
          snapshots++;
        end
        previous = values;

        // Rewrite a map word with its own value while the classifier reads
        apb_write(REG_MAP_ADDR, 32'd300 + snapshots);
        apb_write(REG_MAP_WDATA_LO, map_mem[300 + snapshots][31:0]);
        apb_write(REG_MAP_WDATA_HI, map_mem[300 + snapshots][63:32]);
        read_map_word(300 + snapshots, "while lines stream");
      end
    join
    if (snapshots < 2) begin
      fail($sformatf("the lines snapshot moved only %0d time(s) while the case streamed", snapshots));
    end
    drain();
    check_counters("after the first pass");

    // MIN_AREA at a record's area keeps it, one above drops it
    for (int i = 0; i < rec_count; i++) begin
      areas.push_back(int'(rec_mem[i][19:0]));
    end
    areas.sort();
    min_area = areas.size() > 0 ? areas[areas.size() / 2] : int'(cfg_mem[0]) + 1;
    for (int step = 0; step < 2; step++) begin
      apb_write(REG_MIN_AREA, min_area + step);
      armed = arm_groups(0, 32'h7FFF_FFFF, line_ends, min_area + step);
      $display("pass with MIN_AREA %0d: %0d of %0d records kept", min_area + step, armed, rec_count);
      add_counters(armed, cfg_mem[4] + rec_count - armed);
      send(0, pix_count - 1);
      drain();
      check_counters($sformatf("after the pass with MIN_AREA %0d", min_area + step));
    end
    apb_expect(REG_STATUS, 32'h0, "STATUS at the end");
  endtask

  // ==========================================================================
  // Directed runs
  // ==========================================================================

  // Two-line frame with a lone 0x80 pixel in column 2 of line pixel_line
  task automatic speck_frame(input int pixel_line, input bit seed, input string when);
    int base;
    base = line_ends;
    if (seed) begin
      expect_one(make_record(1, 8'h80, 8'h80, 1, 1'b0, 1'b0, 2, 2, pixel_line, pixel_line), base + 1);
    end
    for (int line = 0; line < 2; line++) begin
      clear_line();
      if (line == pixel_line) begin
        line_pixels[2] = 8'h80;
      end
      send_line(BEATS, line == 1, 1'b1);
    end
    add_frame_counts(2, seed ? 1 : 0, seed ? 0 : 1, 0);
    drain();
    check_counters(when);
  endtask

  // Map word 0 written after the last beat of line 0 and before line 1 is
  // offered, which waits for the write to complete
  task automatic gap_reload(input logic [63:0] value, input bit seed, input string when);
    int     base;
    longint line_end;
    base = line_ends;
    if (seed) begin
      expect_one(make_record(1, 8'h80, 8'h80, 1, 1'b0, 1'b0, 2, 2, 1, 1), base + 1);
    end
    apb_write(REG_MAP_ADDR, 32'h0);
    apb_write(REG_MAP_WDATA_LO, value[31:0]);
    clear_line();
    send_line(BEATS, 1'b0, 1'b1);
    line_end = cycle;
    apb_write(REG_MAP_WDATA_HI, value[63:32]);
    map_mem[0] = value;
    $display("map word 0 written %0d clk cycles after the last beat of line 0", cycle - line_end);
    line_pixels[2] = 8'h80;
    send_line(BEATS, 1'b1, 1'b1);
    add_frame_counts(2, seed ? 1 : 0, seed ? 0 : 1, 0);
    drain();
    check_counters(when);
  endtask

  // Column 2 of map word 0 has a seed threshold of 0xA0 or 0x60, so a 0x80
  // pixel there is foreground under both and a seed under the second only
  task automatic test_map_reload();
    logic [63:0] high_seed;
    logic [63:0] low_seed;
    high_seed = 64'h8020_A020_8020_8020;
    low_seed  = 64'h8020_6020_8020_8020;
    apb_write(REG_MIN_AREA, 32'h1);
    load_uniform_map(PLAIN_WORD);
    write_map_word(0, high_seed);

    // Reload between frames
    speck_frame(0, 1'b0, "after a frame with the high seed threshold");
    write_map_word(0, low_seed);
    speck_frame(0, 1'b1, "after a reload to the low seed threshold between frames");
    write_map_word(0, high_seed);
    speck_frame(0, 1'b0, "after a reload to the high seed threshold between frames");

    // Reload between line 0 and line 1
    gap_reload(low_seed, 1'b1, "after a reload to the low seed threshold between lines");
    gap_reload(high_seed, 1'b0, "after a reload to the high seed threshold between lines");
    read_map_word(0, "after the reloads");
  endtask

  // Area, sum and seed count saturate over a whole frame of 255s
  task automatic test_saturation();
    int base;
    apb_write(REG_MIN_AREA, 32'h1);
    load_uniform_map(PLAIN_WORD);

    base = line_ends;
    expect_one(make_record(20'hF_FFFF, 28'hFFF_FFFF, 255, 63, 1'b0, 1'b1, 0, 4 * BEATS - 1, 0, FULL_LINES - 1),
               base + FULL_LINES - 1);
    clear_line();
    fill_line(0, 4 * BEATS - 1, 8'hFF);
    for (int line = 0; line < FULL_LINES; line++) begin
      send_line(BEATS, line == FULL_LINES - 1, 1'b1);
    end
    add_frame_counts(FULL_LINES, 1, 0, 0);
    drain();
    check_counters("after the saturating frame");

    // 64 seeds in one run and in two merged runs, and 63 seeds
    base = line_ends;
    expect_one(make_record(80, 13856, 201, 63, 1'b0, 1'b1, 100, 171, 0, 1), base + 1);
    expect_one(make_record(73, 9712, 144, 63, 1'b0, 1'b0, 1000, 1062, 0, 1), base + 1);
    expect_one(make_record(64, 16320, 255, 63, 1'b0, 1'b1, 1500, 1563, 0, 0), base + 1);
    clear_line();
    fill_line(100, 131, 8'hC8);
    fill_line(140, 171, 8'hC9);
    fill_line(1000, 1062, 8'h90);
    fill_line(1500, 1563, 8'hFF);
    send_line(BEATS, 1'b0, 1'b1);
    clear_line();
    fill_line(128, 143, 8'h40);
    fill_line(1000, 1009, 8'h40);
    send_line(BEATS, 1'b1, 1'b1);
    add_frame_counts(2, 3, 0, 0);
    drain();
    check_counters("after the seed count frame");
  endtask

  // Lines 1 and 2 each push two RUNs on X three cycles apart, with idle
  // cycles or RUNs on two new labels between. The second RUN reads the word
  // of X while the first writes it, and only the record held in stage 4 of
  // the attribute unit is newer.
  task automatic test_held_record();
    int base;
    base = line_ends;
    expect_one(make_record(20, 20 * 255, 255, 20, 1'b0, 1'b0, 0, 15, 0, 2), base + 2);
    expect_one(speck_record(4, 2), base + 2);
    expect_one(speck_record(8, 2), base + 2);
    clear_line();
    fill_line(0, 15, 8'hFF);
    send_line(BEATS, 1'b0, 1'b1);
    clear_line();
    line_pixels[0]  = 8'hFF;
    line_pixels[12] = 8'hFF;
    send_line(BEATS, 1'b0, 1'b1);
    line_pixels[4] = 8'hFF;
    line_pixels[8] = 8'hFF;
    send_line(BEATS, 1'b1, 1'b1);
    add_frame_counts(3, 3, 0, 0);
    drain();
    check_counters("after the held-record frame");
  endtask

  // MIN_AREA of 20 after rst_n alone. The frames right after the reset may be
  // discarded or labeled, but none may emit the area-10 component.
  task automatic test_min_area_after_clk_reset();
    logic [127:0] kept_record;
    logic [31:0]  start_counts [COUNTERS];
    logic [31:0]  end_counts [COUNTERS];
    logic [31:0]  steps [COUNTERS];
    bit           settled;
    for (int word = 0; word < SHORT_BEATS; word++) begin
      write_map_word(word, PLAIN_WORD);
    end
    apb_write(REG_MIN_AREA, 32'd20);
    clear_line();
    line_pixels[0] = 8'hC0;
    fill_line(1, 9, 8'h40);
    fill_line(16, 45, 8'h50);
    line_pixels[30] = 8'hD0;
    kept_record = make_record(30, 2528, 8'hD0, 1, 1'b0, 1'b0, 16, 45, 0, 0);

    // Short one-line frames, each a marker error. The first SMALL_BEATS
    // beats hold the area-10 component alone.
    expect_one(kept_record, line_ends);
    send_line(SHORT_BEATS, 1'b1, 1'b1);
    add_frame_counts(1, 1, 1, 1);
    drain();
    check_counters("after a short frame with MIN_AREA 20");

    // rst_n alone, then a frame end offered from the first cycle after it
    @(posedge clk);
    #(RESET_OFFSET);
    rst_n = 1'b0;
    on_clk_reset();
    repeat (6) begin
      @(posedge clk);
    end
    #(RESET_OFFSET);
    rst_n          = 1'b1;
    loose_records  = 1'b1;
    loose_record   = kept_record;
    loose_min_area = 20;
    loose_seen     = 0;
    settled        = 1'b0;
    source_paced   = 1'b0;
    fork
      begin
        wait_clk_side_ready();
        pclk_ticks(40);
        settled = 1'b1;
      end
      begin
        present(36'h3_0000_0000);
        beats_accepted++;
        clk_tick();
        pix_valid = 1'b0;
        while (!settled) begin
          send_line(SMALL_BEATS, 1'b1, 1'b0);
          send_line(SHORT_BEATS, 1'b1, 1'b0);
        end

        // This frame starts once the clk side has MIN_AREA again, so its
        // end closes the discard window
        send_line(SHORT_BEATS, 1'b1, 1'b0);
      end
    join
    source_paced = 1'b1;
    clk_ticks(IDLE_CYCLES);
    loose_records = 1'b0;
    discarding    = 1'b0;
    column        = 0;
    $display("%0d record(s) of the area-30 component while the discard window could be open", loose_seen);

    // Labeled, with the area-10 component dropped
    read_counters(start_counts);
    expect_one(kept_record, line_ends);
    send_line(SHORT_BEATS, 1'b1, 1'b1);
    drain();
    read_counters(end_counts);
    steps = '{1, 1, 1, 1, 0, 0, 0, 1};
    foreach (end_counts[n]) begin
      if (n != COUNT_QUEUE_HOLD && n != COUNT_INPUT_HOLD && end_counts[n] - start_counts[n] !== steps[n]) begin
        fail($sformatf("counter %0d (%s) moved by %0d over a frame after a clk reset, expected %0d", n,
                       counter_name(n), end_counts[n] - start_counts[n], steps[n]));
      end
    end
    apb_expect(REG_MIN_AREA, 32'd20, "MIN_AREA after a clk reset alone");
  endtask

  // rst_n falls 0.3 ns after a clk edge at each clk cycle of a map write
  // and stays low for three to five cycles. Every other map word must keep
  // its value.
  task automatic test_map_write_under_clk_reset();
    logic [31:0] state;
    logic [63:0] value;
    logic [63:0] seen;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] held_high;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    realtime     access_start;
    int          window;
    int          word;
    int          refused;
    int          taken;

    // Distinct words, so that a write to the wrong word shows
    state = 32'h5EED_0001;
    foreach (map_mem[w]) begin
      state = next_random(state);
      map_mem[w][31:0] = state;
      state = next_random(state);
      map_mem[w][63:32] = state;
    end
    load_map();

    // Length of an undisturbed write from its access phase
    state = next_random(state);
    value[31:0] = state;
    state = next_random(state);
    value[63:32] = state;
    apb_write(REG_MAP_ADDR, 32'd5);
    apb_write(REG_MAP_WDATA_LO, value[31:0]);
    fork
      apb_write(REG_MAP_WDATA_HI, value[63:32]);
      begin
        wait (apb_psel && apb_penable);
        access_start = $realtime;
      end
    join
    map_mem[5] = value;
    window = int'((apb_done_time - access_start) / clk_period) + 2;
    $display("map write takes %0.1f ns from its access phase; reset at offsets 0 to %0d clk cycles",
             apb_done_time - access_start, window);

    refused = 0;
    taken   = 0;
    for (int offset = 0; offset <= window; offset++) begin
      word = (offset * 37 + 101) % MAP_WORDS;
      state = next_random(state);
      value[31:0] = state;
      state = next_random(state);
      value[63:32] = state;
      apb_read(REG_MAP_WDATA_HI, held_high);
      apb_write(REG_MAP_ADDR, word);
      apb_write(REG_MAP_WDATA_LO, value[31:0]);
      fork
        apb_transfer(1'b1, REG_MAP_WDATA_HI, value[63:32], 1'b0, rdata, error, aborted);
        begin
          wait (apb_psel && apb_penable);
          repeat (offset) begin
            @(posedge clk);
          end
          @(posedge clk);
          #(RESET_OFFSET);
          rst_n = 1'b0;
          on_clk_reset();
          repeat (3 + offset % 3) begin
            @(posedge clk);
          end
          #(RESET_OFFSET);
          rst_n = 1'b1;
        end
      join
      wait_clk_side_ready();

      // Pointer and held word by the outcome of the write
      if (error) begin
        refused++;
        apb_expect(REG_MAP_ADDR, word, "MAP_ADDR after a map write refused in a clk reset");
        apb_expect(REG_MAP_WDATA_HI, held_high, "MAP_WDATA_HI after a map write refused in a clk reset");
      end else begin
        apb_expect(REG_MAP_ADDR, (word + 1) % MAP_WORDS, "MAP_ADDR after a map write completed before a clk reset");
        apb_expect(REG_MAP_WDATA_HI, value[63:32], "MAP_WDATA_HI after a map write completed before a clk reset");
      end

      // Every word read back
      apb_write(REG_MAP_ADDR, 32'h0);
      for (int w = 0; w < MAP_WORDS; w++) begin
        apb_write(REG_MAP_READ, 32'h1);
        apb_read(REG_MAP_RDATA_LO, low);
        apb_read(REG_MAP_RDATA_HI, high);
        seen = {high, low};
        if (w == word) begin
          if (seen === value) begin
            taken++;
          end else if (seen !== map_mem[w] || !error) begin
            fail($sformatf("map word %0d after rst_n at offset %0d of its write (pslverr %0d): %016h, neither old %016h nor new %016h",
                           w, offset, error, seen, map_mem[w], value));
          end
          map_mem[w] = seen;
        end else if (seen !== map_mem[w]) begin
          fail($sformatf("map word %0d changed by rst_n at offset %0d of a write to word %0d: %016h, expected %016h",
                         w, offset, word, seen, map_mem[w]));
        end
      end
    end
    $display("map writes under rst_n: %0d offsets, %0d refused with pslverr, %0d took the new word",
             window + 1, refused, taken);
  endtask

  // ==========================================================================
  // Scan capture
  // ==========================================================================

  // scan_mode high, scan_en low and the bus idle. Every clock gate is open,
  // so the counter snapshots follow the counters and the APB read and map
  // staging registers load on every pclk edge with no transfer.
  task automatic test_scan_capture();
    logic [31:0] pattern;
    logic [31:0] map_address;
    logic [31:0] lines;
    apb_read(REG_MAP_ADDR, map_address);

    // Two lines counted after the last snapshot
    clear_line();
    send_line(BEATS, 1'b0, 1'b1);
    send_line(BEATS, 1'b1, 1'b1);
    add_frame_counts(2, 0, 0, 0);
    drain();
    lines = 32'(expect_count[COUNT_LINES]);
    apb_expect(REG_COUNT + 12'h4, lines - 32'd2, "COUNT1 before scan capture");

    // Capture with every functional enable low
    pattern = 32'h6C3A_95E1;
    apb_align();
    apb_paddr  = REG_COUNT + 12'h4;
    apb_pwrite = 1'b0;
    apb_pwdata = pattern;
    scan_mode  = 1'b1;
    pclk_ticks(4);
    if (apb_prdata !== lines) begin
      fail($sformatf("apb_prdata with scan_mode high and the bus idle: expected the live lines count %0d, seen %0d",
                     lines, apb_prdata));
    end
    scan_mode = 1'b0;
    pclk_ticks(1);
    $display("scan capture: apb_prdata %0d with the bus idle, lines counted %0d", apb_prdata, lines);

    // Captured values, and nothing else moved
    apb_expect(REG_COUNT + 12'h4, lines, "COUNT1 after scan capture");
    apb_expect(REG_MAP_WDATA_LO, pattern, "MAP_WDATA_LO after scan capture");
    apb_expect(REG_MAP_WDATA_HI, pattern, "MAP_WDATA_HI after scan capture");
    apb_expect(REG_MAP_ADDR, map_address, "MAP_ADDR after scan capture");
    check_counters("after scan capture");
  endtask

  // ==========================================================================
  // Sweep and record FIFO cases
  // ==========================================================================

  function automatic logic [127:0] speck_record(input int x, input int y);
    return make_record(1, 255, 255, 1, 1'b0, 1'b0, x, x, y, y);
  endfunction

  // The sweep of line 1 closes SWEEP_SPECKS specks of line 0, which takes
  // longer than line 2 sent at once, so line 2 must wait for it at its end.
  // Beat 511 must be held at the port, and the line close must not wait.
  task automatic test_beat_511_hold();
    logic [31:0] start_counts [COUNTERS];
    logic [31:0] end_counts [COUNTERS];
    longint      held;
    longint      close_wait;
    int          base;
    apb_write(REG_MIN_AREA, 32'h1);
    read_counters(start_counts);
    base = line_ends;
    clear_line();
    for (int k = 0; k < SWEEP_SPECKS; k++) begin
      line_pixels[8 * k + 1] = 8'hFF;
      expect_one(speck_record(8 * k + 1, 0), base + 1);
    end
    send_line(BEATS, 1'b0, 1'b1);
    clear_line();
    send_line(BEATS, 1'b0, 1'b1);
    send_line(BEATS, 1'b1, 1'b1);
    held = last_beat_stalls;
    add_frame_counts(3, SWEEP_SPECKS, 0, 0);
    drain();
    read_counters(end_counts);
    close_wait = longint'(end_counts[COUNT_INPUT_HOLD] - start_counts[COUNT_INPUT_HOLD]);
    $display("line end closing %0d specks, next line sent at once: beat 511 held %0d cycles, line close held %0d cycles (counter 6)",
             SWEEP_SPECKS, held, close_wait);
    if (held + close_wait == 0) begin
      fail($sformatf("line 2 ended while the sweep closing %0d specks was idle, so the case was not reached", SWEEP_SPECKS));
    end else if (held == 0 || close_wait != 0) begin
      fail($sformatf("beat 511 held %0d cycles and the line close %0d cycles: beat 511 must wait for the busy sweep instead of the close",
                     held, close_wait));
    end
    check_counters("after the line end closing 80 specks");
  endtask

  // Line 2 pushes one RUN a beat for TEETH_BEATS beats right after the line
  // end of line 1. With READ_SPECKS specks closing there, the sweep's record
  // reads take queue cycles and the queue fills.
  task automatic sweep_read_frame(input bit specks, output int holds);
    logic [31:0] start_counts [COUNTERS];
    logic [31:0] end_counts [COUNTERS];
    read_counters(start_counts);
    clear_line();
    if (specks) begin
      for (int k = 0; k < READ_SPECKS; k++) begin
        line_pixels[1600 + 4 * k] = 8'hFF;
      end
    end
    send_line(BEATS, 1'b0, 1'b1);
    clear_line();
    fill_line(0, 4 * TEETH_BEATS - 1, 8'h40);
    send_line(BEATS, 1'b0, 1'b1);
    clear_line();
    for (int beat = 0; beat < TEETH_BEATS; beat++) begin
      line_pixels[4 * beat + 1] = 8'h40;
    end
    send_line(BEATS, 1'b1, 1'b1);
    add_frame_counts(3, 0, specks ? READ_SPECKS + 1 : 1, 0);
    drain();
    read_counters(end_counts);
    holds = int'(end_counts[COUNT_QUEUE_HOLD] - start_counts[COUNT_QUEUE_HOLD]);
    check_counters(specks ? "after teeth behind a busy sweep" : "after teeth behind an idle sweep");
  endtask

  task automatic test_sweep_reads();
    int idle_holds;
    int busy_holds;
    sweep_read_frame(1'b0, idle_holds);
    sweep_read_frame(1'b1, busy_holds);
    $display("queue holds under one RUN a beat: %0d behind an idle sweep, %0d while the sweep reads %0d records",
             idle_holds, busy_holds, READ_SPECKS);
    if (busy_holds <= idle_holds) begin
      fail($sformatf("the sweep's record reads did not fill the queue (%0d holds, %0d without them)",
                     busy_holds, idle_holds));
    end
  endtask

  // Counter 5 read every 2,000 pclk cycles while 298 teeth lines hold the
  // queue. It must grow, by no more than the clk cycles between two reads,
  // and pass 2^17, so that every bit up to bit 17 is seen to count.
  task automatic test_queue_hold_count();
    logic [31:0] holds;
    logic [31:0] last_holds;
    longint      last_cycle;
    bit          streaming;
    next_case("queue_holds");
    apb_write(REG_COUNT_SNAP, 32'h1);
    apb_read(REG_COUNT + 12'(4 * COUNT_QUEUE_HOLD), last_holds);
    last_cycle = cycle;
    streaming  = 1'b1;
    fork
      begin
        run_case();
        run_case();
        streaming = 1'b0;
      end
      while (streaming) begin
        pclk_ticks(2000);
        apb_write(REG_COUNT_SNAP, 32'h1);
        apb_read(REG_COUNT + 12'(4 * COUNT_QUEUE_HOLD), holds);
        if (holds < last_holds || longint'(holds - last_holds) > cycle - last_cycle) begin
          fail($sformatf("counter 5 went from %0d to %0d in %0d clk cycles", last_holds, holds, cycle - last_cycle));
        end
        last_holds = holds;
        last_cycle = cycle;
      end
    join
    $display("queue holds after queue_holds: %0d", last_holds);
    if (last_holds < 32'h0002_0000) begin
      fail($sformatf("counter 5 reached only %0d under the teeth lines, below 2^17", last_holds));
    end
  endtask

  // rst_n asserted while the second beat of a record waits. The record is
  // lost, and the first beat after the reset starts the next record.
  task automatic test_record_cut_by_clk_reset();
    int received;
    bit cut;
    apb_write(REG_MIN_AREA, 32'h1);
    clear_line();
    line_pixels[2] = 8'hFF;
    expect_one(speck_record(2, 0), line_ends);
    sink_cut_second = 1'b1;
    send_line(BEATS, 1'b1, 1'b1);
    cut = 1'b0;
    for (int waited = 0; waited < DRAIN_LIMIT && !cut; waited++) begin
      clk_tick();
      cut = sink_half && rec_tvalid === 1'b1 && rec_tlast === 1'b1;
    end
    if (!cut) begin
      fail("no record waited with its second beat after the first was taken");
    end
    @(posedge clk);
    #(reset_skew);
    rst_n = 1'b0;
    on_clk_reset();
    clk_ticks(3);
    if (rec_tvalid !== 1'b0) begin
      fail("rec_tvalid still high with the second beat of a record in a clk reset");
    end
    @(posedge clk);
    #(reset_skew);
    rst_n = 1'b1;
    sink_cut_second = 1'b0;
    wait_clk_side_ready();
    pclk_ticks(40);

    // The next record whole, its first beat without rec_tlast
    send_flush();
    received = records_received;
    clear_line();
    line_pixels[6] = 8'hFF;
    expect_one(speck_record(6, 0), line_ends);
    send_line(BEATS, 1'b1, 1'b1);
    drain();
    $display("record cut by rst_n after its first beat: %0d, whole records after the reset: %0d",
             cut, records_received - received);
  endtask

  // HELD_BARS bars run through lines 0 to 3. The WAIT_SPECKS specks of line
  // 0 close at the end of line 1 with rec_tready low, so the FIFO fills and
  // stops the sweep, and the specks of line 2 need more labels than are
  // free. S2 must wait, with no overflow run, until rec_tready rises.
  task automatic test_labels_out_with_fifo_full();
    logic [31:0] start_counts [COUNTERS];
    logic [31:0] end_counts [COUNTERS];
    longint      stalls_before;
    int          base;
    int          stalled_line;
    int          stalled_beat;
    int          sent_lines;
    int          received;
    ready_mode = READY_ALWAYS;
    read_counters(start_counts);
    base = line_ends;
    for (int k = 0; k < WAIT_SPECKS; k++) begin
      expect_one(speck_record(100 + 2 * k, 0), base + 1);
    end
    for (int k = 0; k < HELD_BARS; k++) begin
      expect_one(make_record(4, 1020, 255, 4, 1'b0, 1'b0, 2 * k, 2 * k, 0, 3), base + 3);
    end
    for (int k = 0; k < WAIT_SPECKS; k++) begin
      expect_one(speck_record(400 + 2 * k, 2), base + 3);
    end
    add_frame_counts(4, WAIT_SPECKS * 2 + HELD_BARS, 0, 0);

    sink_blocked  = 1'b1;
    received      = records_received;
    stalls_before = input_stalls;
    sent_lines    = 0;
    stalled_line  = -1;
    stalled_beat  = -1;
    fork
      for (int line = 0; line < 4; line++) begin
        clear_line();
        for (int k = 0; k < HELD_BARS; k++) begin
          line_pixels[2 * k] = 8'hFF;
        end
        for (int k = 0; k < WAIT_SPECKS && (line == 0 || line == 2); k++) begin
          line_pixels[(line == 0 ? 100 : 400) + 2 * k] = 8'hFF;
        end
        send_line(BEATS, line == 3, 1'b1);
        sent_lines++;
      end
      begin
        wait (sent_lines == 4 || input_stalls - stalls_before >= LABEL_WAIT);
        stalled_line = sent_lines;
        stalled_beat = line_beat;
        received     = records_received - received;
        sink_blocked = 1'b0;
      end
    join
    drain();
    read_counters(end_counts);
    $display("labels out with rec_tready low: input held at line %0d beat %0d with %0d records out, counter 6 moved by %0d, overflow runs %0d",
             stalled_line, stalled_beat, received, end_counts[COUNT_INPUT_HOLD] - start_counts[COUNT_INPUT_HOLD],
             end_counts[COUNT_OVERFLOW] - start_counts[COUNT_OVERFLOW]);
    if (stalled_line != 2 || stalled_beat >= BEATS - 1) begin
      fail($sformatf("the input was not held in line 2 for free labels while the FIFO was full (line %0d beat %0d)",
                     stalled_line, stalled_beat));
    end
    if (end_counts[COUNT_INPUT_HOLD] == start_counts[COUNT_INPUT_HOLD]) begin
      fail("counter 6 did not count the wait for free labels");
    end
    if (end_counts[COUNT_OVERFLOW] !== start_counts[COUNT_OVERFLOW]) begin
      fail("runs took the overflow label while the sweep was held by a full FIFO");
    end
    check_counters("after labels ran out with the FIFO full");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    clear_counters();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("cases=%s", case_dir));
    $display("run %s, clk period %0.3f ns, cases in %s", test_name, clk_period, case_dir);
    case (test_name)
      "workload":        test_workload();
      "long_components": begin
        test_plain("long_components");
        test_saturation();
        test_held_record();
      end
      "reuse": begin
        source_gaps = 1'b1;
        test_plain("reuse");
        next_case("label_reuse");
        run_case();
        check_counters("after label_reuse");
      end
      "specks": begin
        test_plain("specks");
        next_case("neighbour_labels");
        run_case();
        check_counters("after neighbour_labels");
      end
      "comb": begin
        ready_mode = READY_ALWAYS;
        test_plain("comb");
        test_sweep_reads();
        test_queue_hold_count();
      end
      "backpressure": begin
        test_backpressure();
        test_labels_out_with_fifo_full();
      end
      "clk_reset": begin
        test_clk_reset();
        test_min_area_after_clk_reset();
        test_record_cut_by_clk_reset();
        test_map_write_under_clk_reset();
        test_count_read_at_clk_reset();
      end
      "back_to_back": begin
        test_back_to_back();
        test_latency();
        test_map_write_at_line_start();
        test_beat_511_hold();
      end
      "apb_reset":       test_apb_reset();
      "overflow":        test_overflow();
      "markers": begin
        source_gaps = 1'b1;
        test_plain("markers");
      end
      "apb": begin
        test_apb();
        test_map_reload();
        test_scan_capture();
      end
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    $display("run %s: %0d records checked, %0d frames and %0d line ends labeled, %0d beats taken, %0d input stall cycles, %0.0f ns",
             test_name, records_received, frames_labeled, line_ends, beats_accepted, input_stalls, $realtime);
    finish_run();
  end

endmodule
