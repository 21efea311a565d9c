// Vault partition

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

  logic       core_rst;
  logic       ring_rst;
  logic       vault_rst;
  logic [1:0] free_pulse;
  logic [1:0] port_ready;
  logic [3:0] counter_req;
  logic       counter_write;
  logic [3:0] counter_ack;
  logic [127:0] counter_data;
  logic [3:0] port0_dest;
  logic [3:0] port1_dest;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Register the core and ring resets at the pin
  always_ff @(posedge cclk) begin
    core_rst <= ~crst_n;
  end

  always_ff @(posedge rclk) begin
    ring_rst <= ~rrst_n;
  end

  // Synchronize the vault reset
  reset_sync u_vault_reset_sync (
    .clk       (vclk),
    .rst_n_in  (vrst_n),
    .test_mode (test_mode),
    .rst       (vault_rst)
  );

  // Split the destination bits by port
  for (genvar l = 0; l < 4; l++) begin : g_dest
    assign port0_dest[l] = spine_dest[2*l];
    assign port1_dest[l] = spine_dest[2*l+1];
  end

  vault_port u_port0 (
    .cclk          (cclk),
    .core_rst      (core_rst),
    .vclk          (vclk),
    .vault_rst     (vault_rst),
    .scan_en       (scan_en),
    .lane_data     (spine_data),
    .lane_head     (spine_head),
    .lane_tail     (spine_tail),
    .lane_full     (spine_full),
    .lane_error    (spine_error),
    .lane_dest     (port0_dest),
    .free_pulse    (free_pulse[0]),
    .queue_ready   (port_ready[0]),
    .vault_valid   (vault0_valid),
    .vault_flit    (vault0_flit),
    .vault_credit  (vault0_credit),
    .vault_ready   (vault0_ready),
    .counter_req   ({counter_req[2], counter_req[0]}),
    .counter_write (counter_write),
    .counter_ack   ({counter_ack[2], counter_ack[0]}),
    .counter_data  ({counter_data[95:64], counter_data[31:0]})
  );

  vault_port u_port1 (
    .cclk          (cclk),
    .core_rst      (core_rst),
    .vclk          (vclk),
    .vault_rst     (vault_rst),
    .scan_en       (scan_en),
    .lane_data     (spine_data),
    .lane_head     (spine_head),
    .lane_tail     (spine_tail),
    .lane_full     (spine_full),
    .lane_error    (spine_error),
    .lane_dest     (port1_dest),
    .free_pulse    (free_pulse[1]),
    .queue_ready   (port_ready[1]),
    .vault_valid   (vault1_valid),
    .vault_flit    (vault1_flit),
    .vault_credit  (vault1_credit),
    .vault_ready   (vault1_ready),
    .counter_req   ({counter_req[3], counter_req[1]}),
    .counter_write (counter_write),
    .counter_ack   ({counter_ack[3], counter_ack[1]}),
    .counter_data  ({counter_data[127:96], counter_data[63:32]})
  );

  // Register the allocator's signals at the pin
  always_ff @(posedge cclk) begin
    if (core_rst) begin
      queue_free <= 2'd0;
      queue_ready <= 2'd0;
    end else begin
      queue_free <= free_pulse;
      queue_ready <= port_ready;
    end
  end

  // Registers of this partition on the ring: 0 and 1 delivered packets, 2 and 3 error packets
  ring_node #(
    .COUNTERS (4),
    .HAS_ID   (1'b0)
  ) u_ring_node (
    .clk           (rclk),
    .rst           (ring_rst),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .ready         (),
    .counter_req   (counter_req),
    .counter_write (counter_write),
    .counter_ack   (counter_ack),
    .counter_data  (counter_data)
  );

endmodule
