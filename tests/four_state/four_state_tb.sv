// ============================================================================
// four_state_tb.sv
// Control outputs stay known from reset on
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF     = 4.35;
  localparam real PCLK_HALF    = 10.0;
  localparam real PCLK_PHASE   = 3.3;
  localparam int  BEATS        = 512;
  localparam int  MAP_WORDS    = 512;
  localparam int  RESET_CYCLES = 20;
  localparam int  WAIT_LIMIT   = 20000;
  localparam int  ERROR_LIMIT  = 20;
  localparam real WATCHDOG_NS  = 1.0e6;

  // Register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_MIN_AREA     = 12'h004;
  localparam logic [11:0] REG_MAP_ADDR     = 12'h008;
  localparam logic [11:0] REG_MAP_WDATA_LO = 12'h00C;
  localparam logic [11:0] REG_MAP_WDATA_HI = 12'h010;
  localparam logic [11:0] REG_MAP_READ     = 12'h014;
  localparam logic [11:0] REG_MAP_RDATA_LO = 12'h018;
  localparam logic [11:0] REG_STATUS       = 12'h020;
  localparam logic [11:0] REG_COUNT_SNAP   = 12'h024;
  localparam logic [11:0] REG_COUNT        = 12'h040;
  localparam logic [11:0] REG_UNMAPPED     = 12'h3F0;

  // Low threshold 0x40 and high threshold 0x80 in every column
  localparam logic [31:0] MAP_HALF = 32'h8040_8040;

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
  logic        rec_tready  = 1'b1;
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
  wire  [7:0]  scan_out;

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("four_state: watchdog at %0t", $realtime);
    $display("FOUR STATE FAIL");
    $finish;
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Checked at every falling edge of either clock once the resets have
  // acted, which is mid-cycle for every register behind these outputs.
  int  errors   = 0;
  int  checks   = 0;
  bit  judging  = 1'b0;

  // A reduction XOR, because Icarus gives $isunknown of a concatenation as 1
  task automatic check_outputs(input string edge_name);
    checks++;
    if ((^{pix_ready, rec_tvalid, rec_tlast, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("four_state: unknown at %0t (%s): pix_ready %b rec_tvalid %b rec_tlast %b apb_pready %b apb_pslverr %b scan_out %b",
                 $realtime, edge_name, pix_ready, rec_tvalid, rec_tlast, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(negedge clk)  if (judging) check_outputs("clk");
  always @(negedge pclk) if (judging) check_outputs("pclk");

  // ==========================================================================
  // Record sink
  // ==========================================================================

  // Ready three cycles in four, so the FIFO also sees back-pressure
  int records = 0;
  int sink_count = 0;

  always @(negedge clk) begin
    sink_count = sink_count + 1;
    rec_tready = (sink_count % 4) != 0;
  end

  always @(posedge clk) begin
    if (rec_tvalid === 1'b1 && rec_tready && rec_tlast === 1'b1) records = records + 1;
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  task automatic send_beat(input logic [31:0] data, input logic eol, input logic eof);
    int waited;
    @(negedge clk);
    pix_valid = 1'b1;
    pix_data  = data;
    pix_eol   = eol;
    pix_eof   = eof;
    waited    = 0;
    @(posedge clk);
    while (pix_ready !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("four_state: pix_ready low for %0d cycles at %0t", WAIT_LIMIT, $realtime);
        $display("FOUR STATE FAIL");
        $finish;
      end
      @(posedge clk);
    end
  endtask

  task automatic source_idle();
    @(negedge clk);
    pix_valid = 1'b0;
    pix_eol   = 1'b0;
    pix_eof   = 1'b0;
  endtask

  // One seeded defect over columns 40 to 47 and a weak one at 100 and 101
  function automatic logic [31:0] beat_data(input int beat);
    if (beat == 10 || beat == 11) return 32'h9090_9090;
    if (beat == 25) return 32'h0000_5050;
    return 32'h0000_0000;
  endfunction

  task automatic send_frame(input int lines);
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        send_beat(beat_data(beat), beat == BEATS - 1, beat == BEATS - 1 && line == lines - 1);
      end
    end
    source_idle();
  endtask

  // Ends the discard window that follows a clk reset
  task automatic send_flush();
    send_beat(32'd0, 1'b1, 1'b1);
    source_idle();
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("four_state: apb_pready low for %0d cycles at %0t", WAIT_LIMIT, $realtime);
        $display("FOUR STATE FAIL");
        $finish;
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b0, address, 32'd0, data, error);
  endtask

  task automatic load_map();
    apb_write(REG_MAP_ADDR, 32'd0);
    apb_write(REG_MAP_WDATA_LO, MAP_HALF);
    for (int word = 0; word < MAP_WORDS; word++) apb_write(REG_MAP_WDATA_HI, MAP_HALF);
  endtask

  task automatic read_counters();
    apb_write(REG_COUNT_SNAP, 32'd1);
    for (int index = 0; index < 8; index++) apb_read(REG_COUNT + 12'(4 * index));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 2, " ns", 12);

    // Both resets
    // rst_n acts at the second rising clk edge after it falls
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    judging = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // Configuration and map
    apb_read(REG_ID);
    apb_read(REG_STATUS);
    apb_write(REG_MIN_AREA, 32'd4);
    load_map();
    apb_write(REG_MAP_ADDR, 32'd5);
    apb_write(REG_MAP_READ, 32'd1);
    apb_read(REG_MAP_RDATA_LO);
    apb_read(REG_UNMAPPED);

    // Two frames of traffic with counter reads alongside
    fork
      begin
        send_flush();
        send_frame(2);
        send_frame(2);
      end
      read_counters();
    join

    // clk reset alone in mid-line, with a crossing write waiting
    fork
      begin
        for (int beat = 0; beat < 200; beat++) send_beat(beat_data(beat), 1'b0, 1'b0);
        source_idle();
      end
      begin
        repeat (120) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (110) @(negedge clk);
        apb_write(REG_MIN_AREA, 32'd2);
        apb_read(REG_COUNT);
      end
    join

    // pclk reset alone while pixels flow
    fork
      begin
        send_flush();
        send_frame(2);
      end
      begin
        repeat (50) @(negedge pclk);
        presetn = 1'b0;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
        apb_read(REG_ID);
        apb_write(REG_MAP_ADDR, 32'd0);
      end
    join

    read_counters();
    repeat (200) @(negedge clk);

    $display("four_state: %0d checks, %0d with an unknown output, %0d records", checks, errors, records);
    if (records == 0) begin
      $display("four_state: no record left the block, so the traffic did not reach the output");
      errors++;
    end
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
