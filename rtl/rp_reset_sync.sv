module rp_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n_async;
    stage2_n <= stage1_n;
  end

  // scan mode drives the reset from the port so that test can control it
  assign reset = scan_mode ? !reset_n_async : !stage2_n;

endmodule
