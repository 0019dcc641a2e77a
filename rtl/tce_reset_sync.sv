// Reset synchronizer: assertion and release both take effect on an edge of clk
module tce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // The tester drives the reset straight through in scan mode
  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
