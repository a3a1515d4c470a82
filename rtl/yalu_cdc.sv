// ============================================================================
// yalu_cdc.sv
// Command handshake between the pclk and clk domains
// ============================================================================

module yalu_cdc
  import yalu_pkg::*;
(
  // pclk side
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 test_enable,
  input  logic                 xfer_start,
  input  logic [1:0]           xfer_kind,
  input  logic [BEAT_BITS-1:0] xfer_addr,
  input  logic [63:0]          xfer_data,
  input  logic [AREA_BITS-1:0] min_area_value,
  output logic                 xfer_idle,
  output logic                 xfer_done,
  output logic                 xfer_fail,
  output logic                 link_ready,
  output logic                 clk_in_reset,
  output logic [63:0]          xfer_rdata,

  // clk side
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 cmd_valid,
  output logic [1:0]           cmd_kind,
  output logic [BEAT_BITS-1:0] cmd_addr,
  output logic [63:0]          cmd_data,
  input  logic                 cmd_done,
  input  logic [63:0]          map_rdata,
  output logic [AREA_BITS-1:0] min_area,
  output logic                 min_area_received,
  output logic                 snapshot,
  output logic                 reset_seen
);

  logic request;
  logic acknowledge;
  logic clk_down;
  logic down_seen;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  typedef enum logic [1:0] {
    LINK    = 2'd0,
    IDLE    = 2'd1,
    REQUEST = 2'd2,
    RELEASE = 2'd3
  } link_state_t;

  link_state_t state;
  logic [1:0]  settle_count;
  logic        acknowledge_sync;
  logic        down_sync;
  logic        resend_pending;
  logic        resending;
  logic        start_resend;
  logic        start_access;
  logic        load_held;
  logic        held_clk;

  yalu_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  yalu_sync u_down_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (clk_down),
    .q     (down_sync)
  );

  assign start_resend = (state == IDLE) && resend_pending && !down_sync;
  assign start_access = (state == IDLE) && !resend_pending && xfer_start;
  assign load_held    = start_resend || start_access;
  assign xfer_idle    = (state == IDLE) && !resend_pending;
  assign xfer_done    = (state == REQUEST) && !resending && acknowledge_sync && !down_sync;
  assign xfer_fail    = (state == REQUEST) && !resending && down_sync;
  assign link_ready   = (state != LINK);
  assign clk_in_reset = down_sync;

  // After a pclk reset the clk side may still finish a command taken before
  // it, and the acknowledge synchronizer starts from zero. Wait four cycles,
  // longer than the round trip through both synchronizers, before trusting
  // the acknowledge.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state          <= LINK;
      settle_count   <= '0;
      request        <= 1'b0;
      resending      <= 1'b0;
      resend_pending <= 1'b0;
      down_seen      <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end

      // Report of a clk reset back to the clk side, sent only once the
      // request is low so that no old request is taken after that reset
      down_seen <= down_sync && !request;
      if (down_sync) begin
        resend_pending <= 1'b1;
      end

      case (state)
        LINK: begin
          if (settle_count == 2'd3 && !acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (load_held) begin
            state     <= REQUEST;
            request   <= 1'b1;
            resending <= start_resend;
          end
        end
        REQUEST: begin
          if (down_sync) begin
            state   <= RELEASE;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state   <= RELEASE;
            request <= 1'b0;
            if (resending) begin
              resend_pending <= 1'b0;
            end
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= LINK;
        end
      endcase
    end
  end

  // Held command, read by the clk side while the request is high. No reset,
  // so a pclk reset cannot change it under the clk side.
  yalu_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (load_held),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (start_resend) begin
      cmd_kind <= CMD_MIN_AREA;
      cmd_addr <= '0;
      cmd_data <= 64'(min_area_value);
    end else begin
      cmd_kind <= xfer_kind;
      cmd_addr <= xfer_addr;
      cmd_data <= xfer_data;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  typedef enum logic [1:0] {
    WAIT    = 2'd0,
    APPLY   = 2'd1,
    ANSWER  = 2'd2
  } apply_state_t;

  apply_state_t apply_state;
  logic         request_sync;
  logic         down_seen_sync;
  logic         take;
  logic         rdata_clk;
  logic         capture_rdata;

  yalu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  yalu_sync u_down_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (down_seen),
    .q     (down_seen_sync)
  );

  assign take          = (apply_state == WAIT) && !clk_down && request_sync;

  // The cycle in which the clk side learns that the pclk side has seen its
  // reset; clk_down falls at the end of it.
  assign reset_seen    = clk_down && down_seen_sync;
  assign capture_rdata = (apply_state == APPLY) && cmd_done && (cmd_kind == CMD_MAP_READ);

  // clk_down stays high after a reset until the pclk side has seen it, so a
  // short reset is never missed there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_down          <= 1'b1;
      apply_state       <= WAIT;
      acknowledge       <= 1'b0;
      cmd_valid         <= 1'b0;
      snapshot          <= 1'b0;
      min_area          <= AREA_BITS'(1);
      min_area_received <= 1'b0;
    end else begin
      clk_down  <= clk_down && !down_seen_sync;
      cmd_valid <= take;
      snapshot  <= take && (cmd_kind == CMD_SNAPSHOT);
      if (take && cmd_kind == CMD_MIN_AREA) begin
        min_area          <= cmd_data[AREA_BITS-1:0];
        min_area_received <= 1'b1;
      end

      case (apply_state)
        WAIT: begin
          if (take) begin
            if (cmd_kind == CMD_MAP_WRITE || cmd_kind == CMD_MAP_READ) begin
              apply_state <= APPLY;
            end else begin
              apply_state <= ANSWER;
              acknowledge <= 1'b1;
            end
          end
        end
        APPLY: begin
          // A request dropped by a pclk reset is still finished here, and the
          // raised acknowledge keeps the pclk side waiting until it is.
          if (cmd_done) begin
            apply_state <= ANSWER;
            acknowledge <= 1'b1;
          end else begin
            acknowledge <= !request_sync;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            apply_state <= WAIT;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          apply_state <= WAIT;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Map read data, held for the pclk side without reset
  yalu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (capture_rdata),
    .test_enable (test_enable),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    xfer_rdata <= map_rdata;
  end

endmodule
