// Vault port

module vault_port (
  input  logic          cclk,
  input  logic          core_rst,
  input  logic          vclk,
  input  logic          vault_rst,
  input  logic          scan_en,

  // Spine lanes
  input  logic [1023:0] lane_data,
  input  logic [3:0]    lane_head,
  input  logic [3:0]    lane_tail,
  input  logic [3:0]    lane_full,
  input  logic [3:0]    lane_error,
  input  logic [3:0]    lane_dest,

  // Allocator
  output logic          free_pulse,
  output logic          queue_ready,

  // Vault controller
  output logic          vault_valid,
  output logic [127:0]  vault_flit,
  input  logic          vault_credit,
  output logic          vault_ready,

  // Counters: 0 delivered packets, 1 error packets
  input  logic [1:0]    counter_req,
  input  logic          counter_write,
  output logic [1:0]    counter_ack,
  output logic [63:0]   counter_data
);

  logic         write_ready;
  logic         write_run;
  logic         read_ready;
  logic         read_run;
  logic [6:0]   visible_gray;
  logic [6:0]   freed_gray;
  logic         queue_wen;
  logic [5:0]   queue_waddr;
  logic [255:0] queue_wdata;
  logic         queue_ren;
  logic [5:0]   queue_raddr;
  logic [255:0] queue_rdata;
  logic         queue_wclk;
  logic         queue_rclk;
  logic         error_event;
  logic         delivered_event;

  // Core clock side
  vault_write u_write (
    .clk          (cclk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lane_data    (lane_data),
    .lane_head    (lane_head),
    .lane_tail    (lane_tail),
    .lane_full    (lane_full),
    .lane_error   (lane_error),
    .lane_dest    (lane_dest),
    .queue_wen    (queue_wen),
    .queue_waddr  (queue_waddr),
    .queue_wdata  (queue_wdata),
    .peer_ready   (read_ready),
    .peer_run     (read_run),
    .ready        (write_ready),
    .run          (write_run),
    .visible_gray (visible_gray),
    .freed_gray   (freed_gray),
    .free_pulse   (free_pulse),
    .queue_ready  (queue_ready),
    .error_event  (error_event)
  );

  // Gate the queue clocks to the cycles that use them
  clock_gate u_wclk_gate (
    .clk     (cclk),
    .en      (queue_wen | core_rst),
    .test_en (scan_en),
    .gclk    (queue_wclk)
  );

  clock_gate u_rclk_gate (
    .clk     (vclk),
    .en      (queue_ren | vault_rst),
    .test_en (scan_en),
    .gclk    (queue_rclk)
  );

  vault_queue u_queue (
    .wclk  (queue_wclk),
    .wen   (queue_wen),
    .waddr (queue_waddr),
    .wdata (queue_wdata),
    .rclk  (queue_rclk),
    .ren   (queue_ren),
    .raddr (queue_raddr),
    .rdata (queue_rdata)
  );

  // Vault clock side
  vault_read u_read (
    .clk             (vclk),
    .rst             (vault_rst),
    .scan_en         (scan_en),
    .queue_ren       (queue_ren),
    .queue_raddr     (queue_raddr),
    .queue_rdata     (queue_rdata),
    .peer_ready      (write_ready),
    .peer_run        (write_run),
    .ready           (read_ready),
    .run             (read_run),
    .visible_gray    (visible_gray),
    .freed_gray      (freed_gray),
    .vault_valid     (vault_valid),
    .vault_flit      (vault_flit),
    .vault_credit    (vault_credit),
    .vault_ready     (vault_ready),
    .delivered_event (delivered_event)
  );

  // Count delivered packets on the vault clock and error packets on the core clock
  ring_counter u_delivered_counter (
    .clk         (vclk),
    .rst         (vault_rst),
    .event_pulse (delivered_event),
    .req         (counter_req[0]),
    .write       (counter_write),
    .ack         (counter_ack[0]),
    .data        (counter_data[31:0])
  );

  ring_counter u_error_counter (
    .clk         (cclk),
    .rst         (core_rst),
    .event_pulse (error_event),
    .req         (counter_req[1]),
    .write       (counter_write),
    .ack         (counter_ack[1]),
    .data        (counter_data[63:32])
  );

endmodule
