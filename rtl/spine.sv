// Broadcast spine

module spine
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  input  logic [LINKS*BEAT_BITS-1:0] lane_data,
  input  logic [LINKS-1:0]           lane_head,
  input  logic [LINKS-1:0]           lane_tail,
  input  logic [LINKS-1:0]           lane_full,
  input  logic [LINKS-1:0]           lane_error,
  input  logic [LINKS*PORTS-1:0]     lane_dest,

  output logic [LINKS*BEAT_BITS-1:0] west_data,
  output logic [LINKS-1:0]           west_head,
  output logic [LINKS-1:0]           west_tail,
  output logic [LINKS-1:0]           west_full,
  output logic [LINKS-1:0]           west_error,
  output logic [LINKS*BEAT_BITS-1:0] east_data,
  output logic [LINKS-1:0]           east_head,
  output logic [LINKS-1:0]           east_tail,
  output logic [LINKS-1:0]           east_full,
  output logic [LINKS-1:0]           east_error,
  output logic [PAIRS*2*LINKS-1:0]   spine_dest,

  input  logic [PORTS-1:0]           pair_queue_free,
  input  logic [PORTS-1:0]           pair_queue_ready,
  output logic [PORTS-1:0]           queue_free,
  output logic [PORTS-1:0]           queue_ready
);

  logic [LINKS*PORTS/2-1:0] middle_dest;

  // Feed the western partitions from the launch registers. A partition needs only that its
  // four lanes arrive alike, so the western half takes the lanes one cycle earlier and the
  // lanes cross the west half of the die once, not out to the middle and back.
  assign west_data = lane_data;
  assign west_head = lane_head;
  assign west_tail = lane_tail;
  assign west_full = lane_full;
  assign west_error = lane_error;

  // Register every lane once more for the eastern partitions, with their destination bits
  for (genvar l = 0; l < LINKS; l++) begin : g_lane
    spine_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .in_data   (lane_data[l*BEAT_BITS +: BEAT_BITS]),
      .in_head   (lane_head[l]),
      .in_tail   (lane_tail[l]),
      .in_full   (lane_full[l]),
      .in_error  (lane_error[l]),
      .in_dest   (lane_dest[l*PORTS + PORTS/2 +: PORTS/2]),
      .out_data  (east_data[l*BEAT_BITS +: BEAT_BITS]),
      .out_head  (east_head[l]),
      .out_tail  (east_tail[l]),
      .out_full  (east_full[l]),
      .out_error (east_error[l]),
      .out_dest  (middle_dest[l*PORTS/2 +: PORTS/2])
    );
  end

  // Give each partition its two destination bits of every lane, from the stage that feeds it
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar l = 0; l < LINKS; l++) begin : g_lane_bits
      if (p < PAIRS / 2) begin : g_west
        assign spine_dest[p*2*LINKS + 2*l +: 2] = lane_dest[l*PORTS + 2*p +: 2];
      end else begin : g_east
        assign spine_dest[p*2*LINKS + 2*l +: 2] = middle_dest[l*PORTS/2 + 2*(p - PAIRS/2) +: 2];
      end
    end
  end

  // Register the freed beats and ready bits on their way back
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_free <= '0;
      queue_ready <= '0;
    end else begin
      queue_free <= pair_queue_free;
      queue_ready <= pair_queue_ready;
    end
  end

endmodule
