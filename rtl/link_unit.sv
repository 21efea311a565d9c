// Link unit

module link_unit
  import xbar_pkg::*;
(
  input  logic                 lclk,
  input  logic                 lrst,
  input  logic                 cclk,
  input  logic                 crst,
  input  logic                 test_en,

  input  logic                 link_valid,
  input  logic                 link_start,
  input  logic [BEAT_BITS-1:0] link_data,
  output logic [2:0]           link_token_count,

  output logic [PORTS-1:0]     request_dest,
  output logic [2:0]           request_beats,
  input  logic                 grant,

  output logic [BEAT_BITS-1:0] lane_data,
  output logic                 lane_head,
  output logic                 lane_tail,
  output logic                 lane_full,
  output logic                 lane_error,
  output logic [PORTS-1:0]     lane_dest,

  input  logic [1:0]           counter_req,
  input  logic                 counter_write,
  output logic [1:0]           counter_ack,
  output logic [63:0]          counter_data
);

  logic                 link_ready;
  logic                 link_run;
  logic                 link_clear;
  logic                 core_ready;
  logic                 core_run;
  logic                 core_clear;
  logic                 core_flush_done;

  logic [7:0]           visible_gray;
  logic [7:0]           freed_gray;

  logic                 buffer_wen;
  logic [6:0]           buffer_waddr;
  logic [BEAT_BITS-1:0] buffer_wdata;
  logic                 buffer_ren;
  logic [6:0]           buffer_raddr;
  logic [BEAT_BITS-1:0] buffer_rdata;
  logic                 buffer_wclk;
  logic                 buffer_rclk;

  // Hand the buffer between the two sides
  buffer_handshake u_link_handshake (
    .clk        (lclk),
    .rst        (lrst),
    .peer_ready (core_ready),
    .peer_run   (core_run),
    .flush_done (1'b1),
    .ready      (link_ready),
    .run        (link_run),
    .clear      (link_clear)
  );

  buffer_handshake u_core_handshake (
    .clk        (cclk),
    .rst        (crst),
    .peer_ready (link_ready),
    .peer_run   (link_run),
    .flush_done (core_flush_done),
    .ready      (core_ready),
    .run        (core_run),
    .clear      (core_clear)
  );

  // Receive on the link clock
  link_receive u_receive (
    .clk              (lclk),
    .rst              (lrst),
    .test_en          (test_en),
    .link_valid       (link_valid),
    .link_start       (link_start),
    .link_data        (link_data),
    .link_token_count (link_token_count),
    .run              (link_run),
    .clear            (link_clear),
    .freed_gray       (freed_gray),
    .visible_gray     (visible_gray),
    .buffer_wen       (buffer_wen),
    .buffer_waddr     (buffer_waddr),
    .buffer_wdata     (buffer_wdata),
    .counter_req      (counter_req),
    .counter_write    (counter_write),
    .counter_ack      (counter_ack),
    .counter_data     (counter_data)
  );

  // Gate the buffer's clocks
  clock_gate u_write_gate (
    .clk     (lclk),
    .en      (buffer_wen | lrst),
    .test_en (test_en),
    .gclk    (buffer_wclk)
  );

  clock_gate u_read_gate (
    .clk     (cclk),
    .en      (buffer_ren | crst),
    .test_en (test_en),
    .gclk    (buffer_rclk)
  );

  input_buffer u_buffer (
    .wclk  (buffer_wclk),
    .wen   (buffer_wen),
    .waddr (buffer_waddr),
    .wdata (buffer_wdata),
    .rclk  (buffer_rclk),
    .ren   (buffer_ren),
    .raddr (buffer_raddr),
    .rdata (buffer_rdata)
  );

  // Read and launch on the core clock
  link_read u_read (
    .clk           (cclk),
    .rst           (crst),
    .test_en       (test_en),
    .run           (core_run),
    .clear         (core_clear),
    .flush_done    (core_flush_done),
    .visible_gray  (visible_gray),
    .freed_gray    (freed_gray),
    .buffer_ren    (buffer_ren),
    .buffer_raddr  (buffer_raddr),
    .buffer_rdata  (buffer_rdata),
    .request_dest  (request_dest),
    .request_beats (request_beats),
    .grant         (grant),
    .lane_data     (lane_data),
    .lane_head     (lane_head),
    .lane_tail     (lane_tail),
    .lane_full     (lane_full),
    .lane_error    (lane_error),
    .lane_dest     (lane_dest)
  );

endmodule
