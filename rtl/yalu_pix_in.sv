// ============================================================================
// yalu_pix_in.sv
// Pixel port registers, skid buffer and column counter
// ============================================================================

module yalu_pix_in
  import yalu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Pixel input pins
  input  logic                 pix_valid,
  output logic                 pix_ready,
  input  logic [31:0]          pix_data,
  input  logic                 pix_eol,
  input  logic                 pix_eof,

  // Beat at the head of S0
  output logic                 beat_valid,
  output logic [31:0]          beat_data,
  output logic [BEAT_BITS-1:0] beat_column,
  output logic                 beat_last,
  output logic                 beat_eof,
  input  logic                 beat_take,
  output logic                 beat_accepted,

  // Flow control from the labeler and the emitter
  input  logic                 hold_request,
  input  logic                 line_close,
  input  logic                 sweep_busy,
  input  logic                 min_area_received,

  // Counter event
  output logic                 count_marker
);

  localparam logic [BEAT_BITS-1:0] LAST_COLUMN = BEAT_BITS'(BEATS - 1);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Pin-side flops only; ready_seen keeps the value pix_ready had in the
  // cycle the other pins were sampled.
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_eol;
  logic        port_eof;
  logic        ready_seen;
  logic        ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
      port_eol   <= 1'b0;
      port_eof   <= 1'b0;
      pix_ready  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= pix_valid;
      port_data  <= pix_data;
      port_eol   <= pix_eol;
      port_eof   <= pix_eof;
      pix_ready  <= ready_next;
      ready_seen <= pix_ready;
    end
  end

  // ==========================================================================
  // Discard window and column counter
  // ==========================================================================

  logic                 port_beat;
  logic                 discarding;
  logic                 live;
  logic [BEAT_BITS-1:0] line_beats;
  logic [BEAT_BITS-1:0] line_beats_next;
  logic                 live_last;
  logic                 marker_error;

  assign port_beat = port_valid && ready_seen;
  assign live      = port_beat && !discarding;
  assign live_last = port_eol || port_eof || line_beats == LAST_COLUMN;

  // Marker errors, at most one a beat
  assign marker_error = ((port_eol || port_eof) && line_beats != LAST_COLUMN)
                     || (line_beats == LAST_COLUMN && !port_eol)
                     || (port_eof && !port_eol);

  always_comb begin
    line_beats_next = line_beats;
    if (live) begin
      line_beats_next = live_last ? '0 : line_beats + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding    <= 1'b1;
      line_beats    <= '0;
      count_marker  <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      if (port_beat && port_eof && min_area_received) begin
        discarding <= 1'b0;
      end
      line_beats    <= line_beats_next;
      count_marker  <= live && marker_error;
      beat_accepted <= live;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  typedef struct packed {
    logic [31:0]          data;
    logic [BEAT_BITS-1:0] column;
    logic                 last;
    logic                 eof;
  } beat_t;

  beat_t       port_entry;
  beat_t       skid [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_pop;
  logic        skid_push;
  beat_t       head;

  assign port_entry = '{data: port_data, column: line_beats, last: live_last, eof: port_eof};
  assign head       = (skid_count != 2'd0) ? skid[0] : port_entry;

  assign beat_valid  = (skid_count != 2'd0) || live;
  assign beat_data   = head.data;
  assign beat_column = head.column;
  assign beat_last   = head.last;
  assign beat_eof    = head.eof;

  assign skid_pop        = beat_take && skid_count != 2'd0;
  assign skid_push       = live && !(beat_take && skid_count == 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid[0]    <= '0;
      skid[1]    <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid[0] <= (skid_count == 2'd2) ? skid[1] : port_entry;
        if (skid_push && skid_count == 2'd2) begin
          skid[1] <= port_entry;
        end
      end else if (skid_push) begin
        if (skid_count == 2'd0) begin
          skid[0] <= port_entry;
        end else begin
          skid[1] <= port_entry;
        end
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // pix_ready is registered, so every decision covers a beat that may arrive
  // in the current cycle. A beat that can end the line is let in alone, and
  // no beat follows a line end until the cycle after the labeler closes that
  // line, so that the first beat of the next line reaches S1 with the first
  // previous-line words already fetched and stays inside its write latency.
  // While pix_ready is high, beat 510 may already be on its way, so beat 511
  // is held for a busy sweep from column 510 on.
  logic [1:0] ends_pending;
  logic [1:0] ends_pending_next;
  logic       next_is_last_column;
  logic       next_precedes_last;

  assign ends_pending_next   = ends_pending + {1'b0, live && live_last} - {1'b0, line_close};
  assign next_is_last_column = line_beats_next == LAST_COLUMN;
  assign next_precedes_last  = line_beats_next == LAST_COLUMN - 1;

  always_comb begin
    if (discarding && !(port_beat && port_eof && min_area_received)) begin
      ready_next = 1'b1;
    end else begin
      ready_next = skid_count_next == 2'd0
                && !hold_request
                && ends_pending_next == 2'd0
                && !line_close
                && !(next_is_last_column && (pix_ready || sweep_busy))
                && !(next_precedes_last && pix_ready && sweep_busy);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_pending <= '0;
    end else begin
      ends_pending <= ends_pending_next;
    end
  end

endmodule
