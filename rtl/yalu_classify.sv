// ============================================================================
// yalu_classify.sv
// Threshold prefetch, pixel compare and map access
// ============================================================================

module yalu_classify
  import yalu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Beat at the head of S0
  input  logic                 beat_valid,
  input  logic [31:0]          beat_data,
  input  logic [BEAT_BITS-1:0] beat_column,
  input  logic                 beat_last,
  input  logic                 beat_eof,
  output logic                 beat_take,
  input  logic                 line_close,
  output logic                 prefetch_restart,

  // S1
  output logic                 s1_valid,
  output logic [31:0]          s1_data,
  output logic [BEAT_BITS-1:0] s1_column,
  output logic                 s1_last,
  output logic                 s1_eof,
  output logic [3:0]           s1_foreground,
  output logic [3:0]           s1_seed,
  input  logic                 s1_advance,

  // Map commands from the clock crossing
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_kind,
  input  logic [BEAT_BITS-1:0] cmd_addr,
  input  logic [63:0]          cmd_data,
  output logic                 map_done,
  output logic [63:0]          map_rdata,

  // Threshold map SRAM
  output logic                 tmap_men,
  output logic                 tmap_wen,
  output logic                 tmap_ren,
  output logic [BEAT_BITS-1:0] tmap_addr,
  output logic [63:0]          tmap_din,
  input  logic [63:0]          tmap_dout
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // SRAM output register
  // ==========================================================================

  logic [63:0] tmap_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmap_word <= '0;
    end else begin
      tmap_word <= tmap_dout;
    end
  end

  // ==========================================================================
  // Threshold prefetch
  // ==========================================================================

  // Words are read in column order and reach tmap_word two cycles after the
  // read. The buffer restarts at column 0 when the last beat of a line
  // enters S1.
  logic [BEAT_BITS:0]  fetch_column;
  logic                fetch_issue;
  logic [1:0]          fetch_flight;
  logic [1:0]          command_flight;
  logic [63:0]         buffer [DEPTH];
  logic [2:0]          buffer_count;
  logic [2:0]          buffer_count_next;
  logic                arrival;
  logic                word_ready;
  logic [63:0]         head_word;
  logic                take_word;
  logic                push_word;
  logic                flush;
  logic [2:0]          held_words;
  logic                await_close;
  logic                line_started;
  logic                refetch;

  assign arrival    = fetch_flight[1];
  assign word_ready = buffer_count != '0 || arrival;
  assign head_word  = (buffer_count != '0) ? buffer[0] : tmap_word;

  assign beat_take = beat_valid && word_ready && (!s1_valid || s1_advance) && (!await_close || line_close);
  assign take_word = beat_take;
  assign push_word = arrival && !(take_word && buffer_count == '0) && !flush;
  assign flush     = (beat_take && beat_last) || refetch;

  // The issue ignores this cycle's take, which keeps the S2 stall chain out
  // of the SRAM address path; the fourth entry covers it.
  assign held_words  = buffer_count + {2'b0, fetch_flight[0]} + {2'b0, fetch_flight[1]};
  assign fetch_issue = !fetch_column[BEAT_BITS] && held_words < 3'(DEPTH);

  always_comb begin
    buffer_count_next = buffer_count;
    if (flush) begin
      buffer_count_next = '0;
    end else begin
      buffer_count_next = buffer_count + {2'b0, push_word} - {2'b0, take_word && buffer_count != '0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_column <= '0;
      fetch_flight <= '0;
      buffer_count <= '0;
      await_close  <= 1'b0;
      line_started <= 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        buffer[entry] <= '0;
      end
    end else begin
      buffer_count <= buffer_count_next;
      if (flush) begin
        fetch_column <= '0;
        fetch_flight <= '0;
      end else begin
        fetch_column <= fetch_column + {{BEAT_BITS{1'b0}}, fetch_issue};
        fetch_flight <= {fetch_flight[0], fetch_issue};
      end

      // Shift on take, then write the arriving word behind the survivors
      if (take_word && buffer_count != '0) begin
        for (int entry = 0; entry < DEPTH - 1; entry++) begin
          buffer[entry] <= buffer[entry + 1];
        end
        if (push_word) begin
          buffer[buffer_count[1:0] - 2'd1] <= tmap_word;
        end
      end else if (push_word) begin
        buffer[buffer_count[1:0]] <= tmap_word;
      end

      if (beat_take && beat_last) begin
        await_close <= 1'b1;
      end else if (line_close) begin
        await_close <= 1'b0;
      end

      if (flush) begin
        line_started <= 1'b0;
      end else if (beat_take) begin
        line_started <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Compare into S1
  // ==========================================================================

  // The compare runs as the beat leaves S0, so S1 starts from registered
  // foreground and seed bits.
  logic [3:0] foreground;
  logic [3:0] seed;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_compare
    assign foreground[pixel] = beat_data[8 * pixel +: 8] >= head_word[16 * pixel +: 8];
    assign seed[pixel]       = beat_data[8 * pixel +: 8] >= head_word[16 * pixel + 8 +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_data       <= '0;
      s1_column     <= '0;
      s1_last       <= 1'b0;
      s1_eof        <= 1'b0;
      s1_foreground <= '0;
      s1_seed       <= '0;
    end else begin
      if (beat_take) begin
        s1_valid      <= 1'b1;
        s1_data       <= beat_data;
        s1_column     <= beat_column;
        s1_last       <= beat_last;
        s1_eof        <= beat_eof;
        s1_foreground <= foreground;
        s1_seed       <= seed;
      end else if (s1_advance) begin
        s1_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Map commands
  // ==========================================================================

  // A command waits for a cycle without a prefetch read.
  logic                 command_pending;
  logic                 command_read;
  logic [BEAT_BITS-1:0] command_addr;
  logic [63:0]          command_data;
  logic                 command_issue;
  logic                 write_blocked;
  logic                 write_done;

  // Words fetched before the line's first beat may predate a map write, so a
  // write in that window restarts the prefetch from column 0. Later in a
  // line the words already fetched keep their old thresholds. A write waits
  // while the first beat waits in S0, and pix_ready falls in the cycle of a
  // restart, so that at most one beat waits for the new words.
  assign write_blocked    = !command_read && !line_started && beat_valid && !beat_take;
  assign command_issue    = command_pending && !fetch_issue && !write_blocked;
  assign refetch          = command_issue && !command_read && !line_started && !beat_take;
  assign prefetch_restart = refetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_read    <= 1'b0;
      command_addr    <= '0;
      command_data    <= '0;
      command_flight  <= '0;
      write_done      <= 1'b0;
      map_done        <= 1'b0;
      map_rdata       <= '0;
    end else begin
      if (cmd_valid && (cmd_kind == CMD_MAP_WRITE || cmd_kind == CMD_MAP_READ)) begin
        command_pending <= 1'b1;
        command_read    <= cmd_kind == CMD_MAP_READ;
        command_addr    <= cmd_addr;
        command_data    <= cmd_data;
      end else if (command_issue) begin
        command_pending <= 1'b0;
      end
      command_flight <= {command_flight[0], command_issue && command_read};
      write_done     <= command_issue && !command_read;
      map_done       <= write_done || command_flight[1];
      if (command_flight[1]) begin
        map_rdata <= tmap_word;
      end
    end
  end

  // ==========================================================================
  // SRAM access
  // ==========================================================================

  always_comb begin
    tmap_men  = fetch_issue || command_issue;
    tmap_wen  = command_issue && !command_read;
    tmap_ren  = fetch_issue || (command_issue && command_read);
    tmap_addr = fetch_issue ? fetch_column[BEAT_BITS-1:0] : command_addr;
    tmap_din  = command_data;
  end

endmodule
