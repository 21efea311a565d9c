// Partition with its spine data masked by the destination bits

module vault_pair
  import xbar_pkg::*;
(
  input  logic                 cclk,
  input  logic                 crst_n,
  input  logic                 rclk,
  input  logic                 rrst_n,
  input  logic                 vclk,
  input  logic                 vrst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Spine
  input  logic [1023:0]        spine_data,
  input  logic [3:0]           spine_head,
  input  logic [3:0]           spine_tail,
  input  logic [3:0]           spine_full,
  input  logic [3:0]           spine_error,
  input  logic [7:0]           spine_dest,

  // Allocator
  output logic [1:0]           queue_free,
  output logic [1:0]           queue_ready,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Vault controllers
  output logic                 vault0_valid,
  output logic [127:0]         vault0_flit,
  input  logic                 vault0_credit,
  output logic                 vault0_ready,
  output logic                 vault1_valid,
  output logic [127:0]         vault1_flit,
  input  logic                 vault1_credit,
  output logic                 vault1_ready
);

  logic [1023:0] masked_data;

  // Hide each lane's data while none of its destination bits is set
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign masked_data[256*l +: 256] = spine_data[256*l +: 256] & {256{|spine_dest[2*l +: 2]}};
  end

  vault_pair_core u_core (
    .cclk           (cclk),
    .crst_n         (crst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .vclk           (vclk),
    .vrst_n         (vrst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .spine_data     (masked_data),
    .spine_head     (spine_head),
    .spine_tail     (spine_tail),
    .spine_full     (spine_full),
    .spine_error    (spine_error),
    .spine_dest     (spine_dest),
    .queue_free     (queue_free),
    .queue_ready    (queue_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .vault0_valid   (vault0_valid),
    .vault0_flit    (vault0_flit),
    .vault0_credit  (vault0_credit),
    .vault0_ready   (vault0_ready),
    .vault1_valid   (vault1_valid),
    .vault1_flit    (vault1_flit),
    .vault1_credit  (vault1_credit),
    .vault1_ready   (vault1_ready)
  );

endmodule

// Partition as a black box

module vault_pair_core
  import xbar_pkg::*;
(
  input  logic                 cclk,
  input  logic                 crst_n,
  input  logic                 rclk,
  input  logic                 rrst_n,
  input  logic                 vclk,
  input  logic                 vrst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // Spine
  input  logic [1023:0]        spine_data,
  input  logic [3:0]           spine_head,
  input  logic [3:0]           spine_tail,
  input  logic [3:0]           spine_full,
  input  logic [3:0]           spine_error,
  input  logic [7:0]           spine_dest,

  // Allocator
  output logic [1:0]           queue_free,
  output logic [1:0]           queue_ready,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Vault controllers
  output logic                 vault0_valid,
  output logic [127:0]         vault0_flit,
  input  logic                 vault0_credit,
  output logic                 vault0_ready,
  output logic                 vault1_valid,
  output logic [127:0]         vault1_flit,
  input  logic                 vault1_credit,
  output logic                 vault1_ready
);

endmodule
