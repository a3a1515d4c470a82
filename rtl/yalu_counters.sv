// ============================================================================
// yalu_counters.sv
// Event counters and their snapshot registers
// ============================================================================

module yalu_counters
  import yalu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic [COUNTERS-1:0][1:0]       count_add,
  input  logic                           snapshot,
  input  logic                           reset_seen,
  output logic [COUNTERS-1:0][31:0]      count_snapshot
);

  logic [COUNTERS-1:0][31:0] count;
  logic                      count_clk;
  logic                      snapshot_clk;

  // Counters
  yalu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (|count_add),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= count[index] + 32'(count_add[index]);
      end
    end
  end

  // Snapshots
  // The snapshot registers are read from the pclk domain, so they have no
  // reset that could change them under a read, and their clock gate stays
  // closed during a clk reset. They are cleared after the reset, in the
  // cycle in which the clk side learns that the pclk side has seen it. From
  // then until it sees the reset end, the pclk side refuses COUNTn reads.
  yalu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | reset_seen),
    .test_enable (test_enable),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    count_snapshot <= reset_seen ? '0 : count;
  end

endmodule
