// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic pin_rst;
  logic sync_rst;
  logic test_mode_n;

  // Synchronize the pin
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  // Follow the pin in test mode
  // The bypass is built from library cells, so that synthesis cannot merge the raw pin into the
  // logic of the synchronized reset, where the pin would reach the next register's input in
  // functional mode.
  INVx2_ASAP7_75t_R u_pin_inv (
    .A  (rst_n_in),
    .Y  (pin_rst)
  );

  INVx2_ASAP7_75t_R u_sync_inv (
    .A  (stage2_n),
    .Y  (sync_rst)
  );

  INVx2_ASAP7_75t_R u_test_inv (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (sync_rst),
    .A2 (test_mode_n),
    .B1 (pin_rst),
    .B2 (test_mode),
    .Y  (rst)
  );

endmodule
