// Partition scan shift bench

module vault_pair_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int SCLK_PS = 10000;

  logic sclk = 0;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  always #(SCLK_PS / 2 * 1ps) sclk = ~sclk;

  // Shift on every clock pin, with the functional inputs idle
  vault_pair dut (
    .cclk           (sclk),
    .crst_n         (1'b0),
    .rclk           (sclk),
    .rrst_n         (1'b0),
    .vclk           (sclk),
    .vrst_n         (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .spine_data     (1024'd0),
    .spine_head     (4'd0),
    .spine_tail     (4'd0),
    .spine_full     (4'd0),
    .spine_error    (4'd0),
    .spine_dest     (8'd0),
    .queue_free     (),
    .queue_ready    (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (42'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .vault0_valid   (),
    .vault0_flit    (),
    .vault0_credit  (1'b0),
    .vault0_ready   (),
    .vault1_valid   (),
    .vault1_flit    (),
    .vault1_credit  (1'b0),
    .vault1_ready   ()
  );

  scan_shifter #(
    .LEVEL  ("vault_pair"),
    .CHAINS (CHAINS),
    .LENGTH (CHAIN_LENGTH),
    .INVERT (CHAIN_INVERT)
  ) u_shifter (
    .sclk     (sclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
