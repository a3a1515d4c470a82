// ============================================================================
// yalu_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module yalu_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // With SYNC_ASSERT the pin is sampled like any other input, so the reset
  // reaches the flops only after a clock edge. Flops that drive macro pins
  // then never change inside the macro's hold window.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      first_stage  <= rst_n_in;
      second_stage <= first_stage;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end

  // The pin drives the reset directly in scan mode, so shifting a zero through
  // the two flops never clears the chains.
  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
