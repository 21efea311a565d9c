// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Synchronize the pin
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  // Follow the pin in test mode
  assign rst = test_mode ? ~rst_n_in : ~stage2_n;

endmodule
