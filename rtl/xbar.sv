// Crossbar top

module xbar
  import xbar_pkg::*;
(
  input  logic         cclk,
  input  logic         crst_n,
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         lclk0,
  input  logic         lrst0_n,
  input  logic         lclk1,
  input  logic         lrst1_n,
  input  logic         lclk2,
  input  logic         lrst2_n,
  input  logic         lclk3,
  input  logic         lrst3_n,
  input  logic         link0_valid,
  input  logic         link0_start,
  input  logic [255:0] link0_data,
  output logic [2:0]   link0_token_count,
  input  logic         link1_valid,
  input  logic         link1_start,
  input  logic [255:0] link1_data,
  output logic [2:0]   link1_token_count,
  input  logic         link2_valid,
  input  logic         link2_start,
  input  logic [255:0] link2_data,
  output logic [2:0]   link2_token_count,
  input  logic         link3_valid,
  input  logic         link3_start,
  input  logic [255:0] link3_data,
  output logic [2:0]   link3_token_count,
  input  logic         vclk0,
  input  logic         vrst0_n,
  input  logic         vclk1,
  input  logic         vrst1_n,
  input  logic         vclk2,
  input  logic         vrst2_n,
  input  logic         vclk3,
  input  logic         vrst3_n,
  input  logic         vclk4,
  input  logic         vrst4_n,
  input  logic         vclk5,
  input  logic         vrst5_n,
  input  logic         vclk6,
  input  logic         vrst6_n,
  input  logic         vclk7,
  input  logic         vrst7_n,
  output logic         vault0_valid,
  output logic [127:0] vault0_flit,
  input  logic         vault0_credit,
  output logic         vault0_ready,
  output logic         vault1_valid,
  output logic [127:0] vault1_flit,
  input  logic         vault1_credit,
  output logic         vault1_ready,
  output logic         vault2_valid,
  output logic [127:0] vault2_flit,
  input  logic         vault2_credit,
  output logic         vault2_ready,
  output logic         vault3_valid,
  output logic [127:0] vault3_flit,
  input  logic         vault3_credit,
  output logic         vault3_ready,
  output logic         vault4_valid,
  output logic [127:0] vault4_flit,
  input  logic         vault4_credit,
  output logic         vault4_ready,
  output logic         vault5_valid,
  output logic [127:0] vault5_flit,
  input  logic         vault5_credit,
  output logic         vault5_ready,
  output logic         vault6_valid,
  output logic [127:0] vault6_flit,
  input  logic         vault6_credit,
  output logic         vault6_ready,
  output logic         vault7_valid,
  output logic [127:0] vault7_flit,
  input  logic         vault7_credit,
  output logic         vault7_ready,
  output logic         vault8_valid,
  output logic [127:0] vault8_flit,
  input  logic         vault8_credit,
  output logic         vault8_ready,
  output logic         vault9_valid,
  output logic [127:0] vault9_flit,
  input  logic         vault9_credit,
  output logic         vault9_ready,
  output logic         vault10_valid,
  output logic [127:0] vault10_flit,
  input  logic         vault10_credit,
  output logic         vault10_ready,
  output logic         vault11_valid,
  output logic [127:0] vault11_flit,
  input  logic         vault11_credit,
  output logic         vault11_ready,
  output logic         vault12_valid,
  output logic [127:0] vault12_flit,
  input  logic         vault12_credit,
  output logic         vault12_ready,
  output logic         vault13_valid,
  output logic [127:0] vault13_flit,
  input  logic         vault13_credit,
  output logic         vault13_ready,
  output logic         vault14_valid,
  output logic [127:0] vault14_flit,
  input  logic         vault14_credit,
  output logic         vault14_ready,
  output logic         vault15_valid,
  output logic [127:0] vault15_flit,
  input  logic         vault15_credit,
  output logic         vault15_ready,
  input  logic         ring_in_valid,
  input  logic [41:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [41:0]  ring_out_data,
  output logic         ring_ready,
  input  logic         sclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                       core_clk;
  logic                       ring_clk;
  logic [LINKS-1:0]           link_clk;
  logic [PAIRS-1:0]           vault_clk;

  logic                       core_rst_sync;
  logic                       core_rst_pin;
  logic                       core_rst;
  logic                       ring_rst_sync;
  logic                       ring_rst_pin;
  logic                       ring_rst;
  logic [LINKS-1:0]           link_rst;

  logic [LINKS-1:0]           link_valid;
  logic [LINKS-1:0]           link_start;
  logic [LINKS*BEAT_BITS-1:0] link_data;
  logic [LINKS*3-1:0]         link_token_count;

  logic [LINKS*PORTS-1:0]     request_dest;
  logic [LINKS*3-1:0]         request_beats;
  logic [LINKS-1:0]           grant;

  logic [LINKS*BEAT_BITS-1:0] lane_data;
  logic [LINKS-1:0]           lane_head;
  logic [LINKS-1:0]           lane_tail;
  logic [LINKS-1:0]           lane_full;
  logic [LINKS-1:0]           lane_error;
  logic [LINKS*PORTS-1:0]     lane_dest;

  logic [LINKS*BEAT_BITS-1:0] west_data;
  logic [LINKS-1:0]           west_head;
  logic [LINKS-1:0]           west_tail;
  logic [LINKS-1:0]           west_full;
  logic [LINKS-1:0]           west_error;
  logic [LINKS*BEAT_BITS-1:0] east_data;
  logic [LINKS-1:0]           east_head;
  logic [LINKS-1:0]           east_tail;
  logic [LINKS-1:0]           east_full;
  logic [LINKS-1:0]           east_error;
  logic [PAIRS*2*LINKS-1:0]   spine_dest;

  logic [PORTS-1:0]           pair_queue_free;
  logic [PORTS-1:0]           pair_queue_ready;
  logic [PORTS-1:0]           queue_free;
  logic [PORTS-1:0]           queue_ready;

  logic [2*LINKS-1:0]         node_counter_req;
  logic [2*LINKS-1:0]         node_counter_ack;
  logic [64*LINKS-1:0]        node_counter_data;
  logic [2*LINKS-1:0]         counter_req;
  logic                       counter_write;
  logic [2*LINKS-1:0]         counter_ack;
  logic [64*LINKS-1:0]        counter_data;

  logic [PAIRS:0]             ring_valid;
  logic [RING_BITS*(PAIRS+1)-1:0] ring_data;

  logic [PAIRS-1:0]           vclk_pin;
  logic [PAIRS-1:0]           vrst_n;
  logic [PORTS-1:0]           pair_vault_valid;
  logic [PORTS*128-1:0]       pair_vault_flit;
  logic [PORTS-1:0]           pair_vault_ready;
  logic [PORTS-1:0]           pair_vault_credit;
  logic [PORTS-1:0]           vault_valid;
  logic [PORTS*128-1:0]       vault_flit;
  logic [PORTS-1:0]           vault_ready;
  logic [PORTS-1:0]           vault_credit;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Gather the link pins
  assign link_valid[0] = link0_valid;
  assign link_valid[1] = link1_valid;
  assign link_valid[2] = link2_valid;
  assign link_valid[3] = link3_valid;
  assign link_start[0] = link0_start;
  assign link_start[1] = link1_start;
  assign link_start[2] = link2_start;
  assign link_start[3] = link3_start;
  assign link_data[0*BEAT_BITS +: BEAT_BITS] = link0_data;
  assign link_data[1*BEAT_BITS +: BEAT_BITS] = link1_data;
  assign link_data[2*BEAT_BITS +: BEAT_BITS] = link2_data;
  assign link_data[3*BEAT_BITS +: BEAT_BITS] = link3_data;
  assign link0_token_count = link_token_count[0*3 +: 3];
  assign link1_token_count = link_token_count[1*3 +: 3];
  assign link2_token_count = link_token_count[2*3 +: 3];
  assign link3_token_count = link_token_count[3*3 +: 3];

  // Gather the vault pins
  assign vclk_pin[0] = vclk0;
  assign vclk_pin[1] = vclk1;
  assign vclk_pin[2] = vclk2;
  assign vclk_pin[3] = vclk3;
  assign vclk_pin[4] = vclk4;
  assign vclk_pin[5] = vclk5;
  assign vclk_pin[6] = vclk6;
  assign vclk_pin[7] = vclk7;
  assign vrst_n[0] = vrst0_n;
  assign vrst_n[1] = vrst1_n;
  assign vrst_n[2] = vrst2_n;
  assign vrst_n[3] = vrst3_n;
  assign vrst_n[4] = vrst4_n;
  assign vrst_n[5] = vrst5_n;
  assign vrst_n[6] = vrst6_n;
  assign vrst_n[7] = vrst7_n;
  assign vault0_valid = vault_valid[0];
  assign vault1_valid = vault_valid[1];
  assign vault2_valid = vault_valid[2];
  assign vault3_valid = vault_valid[3];
  assign vault4_valid = vault_valid[4];
  assign vault5_valid = vault_valid[5];
  assign vault6_valid = vault_valid[6];
  assign vault7_valid = vault_valid[7];
  assign vault8_valid = vault_valid[8];
  assign vault9_valid = vault_valid[9];
  assign vault10_valid = vault_valid[10];
  assign vault11_valid = vault_valid[11];
  assign vault12_valid = vault_valid[12];
  assign vault13_valid = vault_valid[13];
  assign vault14_valid = vault_valid[14];
  assign vault15_valid = vault_valid[15];
  assign vault0_flit = vault_flit[0*128 +: 128];
  assign vault1_flit = vault_flit[1*128 +: 128];
  assign vault2_flit = vault_flit[2*128 +: 128];
  assign vault3_flit = vault_flit[3*128 +: 128];
  assign vault4_flit = vault_flit[4*128 +: 128];
  assign vault5_flit = vault_flit[5*128 +: 128];
  assign vault6_flit = vault_flit[6*128 +: 128];
  assign vault7_flit = vault_flit[7*128 +: 128];
  assign vault8_flit = vault_flit[8*128 +: 128];
  assign vault9_flit = vault_flit[9*128 +: 128];
  assign vault10_flit = vault_flit[10*128 +: 128];
  assign vault11_flit = vault_flit[11*128 +: 128];
  assign vault12_flit = vault_flit[12*128 +: 128];
  assign vault13_flit = vault_flit[13*128 +: 128];
  assign vault14_flit = vault_flit[14*128 +: 128];
  assign vault15_flit = vault_flit[15*128 +: 128];
  assign vault0_ready = vault_ready[0];
  assign vault1_ready = vault_ready[1];
  assign vault2_ready = vault_ready[2];
  assign vault3_ready = vault_ready[3];
  assign vault4_ready = vault_ready[4];
  assign vault5_ready = vault_ready[5];
  assign vault6_ready = vault_ready[6];
  assign vault7_ready = vault_ready[7];
  assign vault8_ready = vault_ready[8];
  assign vault9_ready = vault_ready[9];
  assign vault10_ready = vault_ready[10];
  assign vault11_ready = vault_ready[11];
  assign vault12_ready = vault_ready[12];
  assign vault13_ready = vault_ready[13];
  assign vault14_ready = vault_ready[14];
  assign vault15_ready = vault_ready[15];
  assign vault_credit[0] = vault0_credit;
  assign vault_credit[1] = vault1_credit;
  assign vault_credit[2] = vault2_credit;
  assign vault_credit[3] = vault3_credit;
  assign vault_credit[4] = vault4_credit;
  assign vault_credit[5] = vault5_credit;
  assign vault_credit[6] = vault6_credit;
  assign vault_credit[7] = vault7_credit;
  assign vault_credit[8] = vault8_credit;
  assign vault_credit[9] = vault9_credit;
  assign vault_credit[10] = vault10_credit;
  assign vault_credit[11] = vault11_credit;
  assign vault_credit[12] = vault12_credit;
  assign vault_credit[13] = vault13_credit;
  assign vault_credit[14] = vault14_credit;
  assign vault_credit[15] = vault15_credit;

  // Select the core, ring and link clock roots; the vault roots are in the south strip
  clock_mux u_core_clock_mux (
    .clk0 (cclk),
    .clk1 (sclk),
    .sel  (test_mode),
    .clk  (core_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0 (rclk),
    .clk1 (sclk),
    .sel  (test_mode),
    .clk  (ring_clk)
  );

  clock_mux u_link0_clock_mux (
    .clk0 (lclk0),
    .clk1 (sclk),
    .sel  (test_mode),
    .clk  (link_clk[0])
  );

  clock_mux u_link1_clock_mux (
    .clk0 (lclk1),
    .clk1 (sclk),
    .sel  (test_mode),
    .clk  (link_clk[1])
  );

  clock_mux u_link2_clock_mux (
    .clk0 (lclk2),
    .clk1 (sclk),
    .sel  (test_mode),
    .clk  (link_clk[2])
  );

  clock_mux u_link3_clock_mux (
    .clk0 (lclk3),
    .clk1 (sclk),
    .sel  (test_mode),
    .clk  (link_clk[3])
  );

  // Synchronize the core and ring resets once and pipeline them, so that the top and every
  // partition leave reset in the same cycle
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (crst_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_pin <= core_rst_sync;
    core_rst <= core_rst_pin;
  end

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (rrst_n),
    .test_mode (test_mode),
    .rst       (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_pin <= ring_rst_sync;
    ring_rst <= ring_rst_pin;
  end

  // Synchronize each link reset

  reset_sync u_link0_reset_sync (
    .clk       (link_clk[0]),
    .rst_n_in  (lrst0_n),
    .test_mode (test_mode),
    .rst       (link_rst[0])
  );

  reset_sync u_link1_reset_sync (
    .clk       (link_clk[1]),
    .rst_n_in  (lrst1_n),
    .test_mode (test_mode),
    .rst       (link_rst[1])
  );

  reset_sync u_link2_reset_sync (
    .clk       (link_clk[2]),
    .rst_n_in  (lrst2_n),
    .test_mode (test_mode),
    .rst       (link_rst[2])
  );

  reset_sync u_link3_reset_sync (
    .clk       (link_clk[3]),
    .rst_n_in  (lrst3_n),
    .test_mode (test_mode),
    .rst       (link_rst[3])
  );

  // Link units
  link_unit u_link0 (
    .lclk             (link_clk[0]),
    .lrst             (link_rst[0]),
    .cclk             (core_clk),
    .crst             (core_rst),
    .test_en          (scan_en),
    .link_valid       (link_valid[0]),
    .link_start       (link_start[0]),
    .link_data        (link_data[0*BEAT_BITS +: BEAT_BITS]),
    .link_token_count (link_token_count[0*3 +: 3]),
    .request_dest     (request_dest[0*PORTS +: PORTS]),
    .request_beats    (request_beats[0*3 +: 3]),
    .grant            (grant[0]),
    .lane_data        (lane_data[0*BEAT_BITS +: BEAT_BITS]),
    .lane_head        (lane_head[0]),
    .lane_tail        (lane_tail[0]),
    .lane_full        (lane_full[0]),
    .lane_error       (lane_error[0]),
    .lane_dest        (lane_dest[0*PORTS +: PORTS]),
    .counter_req      (counter_req[2*0 +: 2]),
    .counter_write    (counter_write),
    .counter_ack      (counter_ack[2*0 +: 2]),
    .counter_data     (counter_data[64*0 +: 64])
  );

  link_unit u_link1 (
    .lclk             (link_clk[1]),
    .lrst             (link_rst[1]),
    .cclk             (core_clk),
    .crst             (core_rst),
    .test_en          (scan_en),
    .link_valid       (link_valid[1]),
    .link_start       (link_start[1]),
    .link_data        (link_data[1*BEAT_BITS +: BEAT_BITS]),
    .link_token_count (link_token_count[1*3 +: 3]),
    .request_dest     (request_dest[1*PORTS +: PORTS]),
    .request_beats    (request_beats[1*3 +: 3]),
    .grant            (grant[1]),
    .lane_data        (lane_data[1*BEAT_BITS +: BEAT_BITS]),
    .lane_head        (lane_head[1]),
    .lane_tail        (lane_tail[1]),
    .lane_full        (lane_full[1]),
    .lane_error       (lane_error[1]),
    .lane_dest        (lane_dest[1*PORTS +: PORTS]),
    .counter_req      (counter_req[2*1 +: 2]),
    .counter_write    (counter_write),
    .counter_ack      (counter_ack[2*1 +: 2]),
    .counter_data     (counter_data[64*1 +: 64])
  );

  link_unit u_link2 (
    .lclk             (link_clk[2]),
    .lrst             (link_rst[2]),
    .cclk             (core_clk),
    .crst             (core_rst),
    .test_en          (scan_en),
    .link_valid       (link_valid[2]),
    .link_start       (link_start[2]),
    .link_data        (link_data[2*BEAT_BITS +: BEAT_BITS]),
    .link_token_count (link_token_count[2*3 +: 3]),
    .request_dest     (request_dest[2*PORTS +: PORTS]),
    .request_beats    (request_beats[2*3 +: 3]),
    .grant            (grant[2]),
    .lane_data        (lane_data[2*BEAT_BITS +: BEAT_BITS]),
    .lane_head        (lane_head[2]),
    .lane_tail        (lane_tail[2]),
    .lane_full        (lane_full[2]),
    .lane_error       (lane_error[2]),
    .lane_dest        (lane_dest[2*PORTS +: PORTS]),
    .counter_req      (counter_req[2*2 +: 2]),
    .counter_write    (counter_write),
    .counter_ack      (counter_ack[2*2 +: 2]),
    .counter_data     (counter_data[64*2 +: 64])
  );

  link_unit u_link3 (
    .lclk             (link_clk[3]),
    .lrst             (link_rst[3]),
    .cclk             (core_clk),
    .crst             (core_rst),
    .test_en          (scan_en),
    .link_valid       (link_valid[3]),
    .link_start       (link_start[3]),
    .link_data        (link_data[3*BEAT_BITS +: BEAT_BITS]),
    .link_token_count (link_token_count[3*3 +: 3]),
    .request_dest     (request_dest[3*PORTS +: PORTS]),
    .request_beats    (request_beats[3*3 +: 3]),
    .grant            (grant[3]),
    .lane_data        (lane_data[3*BEAT_BITS +: BEAT_BITS]),
    .lane_head        (lane_head[3]),
    .lane_tail        (lane_tail[3]),
    .lane_full        (lane_full[3]),
    .lane_error       (lane_error[3]),
    .lane_dest        (lane_dest[3*PORTS +: PORTS]),
    .counter_req      (counter_req[2*3 +: 2]),
    .counter_write    (counter_write),
    .counter_ack      (counter_ack[2*3 +: 2]),
    .counter_data     (counter_data[64*3 +: 64])
  );

  // Allocate vault ports
  allocator u_allocator (
    .clk           (core_clk),
    .rst           (core_rst),
    .request_dest  (request_dest),
    .request_beats (request_beats),
    .grant         (grant),
    .queue_free    (queue_free),
    .queue_ready   (queue_ready)
  );

  // Carry the lanes to the partitions
  spine u_spine (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .lane_data        (lane_data),
    .lane_head        (lane_head),
    .lane_tail        (lane_tail),
    .lane_full        (lane_full),
    .lane_error       (lane_error),
    .lane_dest        (lane_dest),
    .west_data        (west_data),
    .west_head        (west_head),
    .west_tail        (west_tail),
    .west_full        (west_full),
    .west_error       (west_error),
    .east_data        (east_data),
    .east_head        (east_head),
    .east_tail        (east_tail),
    .east_full        (east_full),
    .east_error       (east_error),
    .spine_dest       (spine_dest),
    .pair_queue_free  (pair_queue_free),
    .pair_queue_ready (pair_queue_ready),
    .queue_free       (queue_free),
    .queue_ready      (queue_ready)
  );

  // Serve the identification register and the link counters at ring position 0
  // Counters 0 to 3 are the links' packets and 4 to 7 their ingress errors.
  ring_node #(
    .COUNTERS (2 * LINKS),
    .HAS_ID   (1'b1),
    .ID       (RING_ID)
  ) u_ring_node (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_valid[0]),
    .out_data      (ring_data[0 +: RING_BITS]),
    .ready         (ring_ready),
    .counter_req   (node_counter_req),
    .counter_write (counter_write),
    .counter_ack   (node_counter_ack),
    .counter_data  (node_counter_data)
  );

  // Order the node's counters by kind, then link
  assign counter_req[2*0] = node_counter_req[0];
  assign counter_req[2*0+1] = node_counter_req[LINKS+0];
  assign node_counter_ack[0] = counter_ack[2*0];
  assign node_counter_ack[LINKS+0] = counter_ack[2*0+1];
  assign node_counter_data[32*0 +: 32] = counter_data[64*0 +: 32];
  assign node_counter_data[32*(LINKS+0) +: 32] = counter_data[64*0+32 +: 32];
  assign counter_req[2*1] = node_counter_req[1];
  assign counter_req[2*1+1] = node_counter_req[LINKS+1];
  assign node_counter_ack[1] = counter_ack[2*1];
  assign node_counter_ack[LINKS+1] = counter_ack[2*1+1];
  assign node_counter_data[32*1 +: 32] = counter_data[64*1 +: 32];
  assign node_counter_data[32*(LINKS+1) +: 32] = counter_data[64*1+32 +: 32];
  assign counter_req[2*2] = node_counter_req[2];
  assign counter_req[2*2+1] = node_counter_req[LINKS+2];
  assign node_counter_ack[2] = counter_ack[2*2];
  assign node_counter_ack[LINKS+2] = counter_ack[2*2+1];
  assign node_counter_data[32*2 +: 32] = counter_data[64*2 +: 32];
  assign node_counter_data[32*(LINKS+2) +: 32] = counter_data[64*2+32 +: 32];
  assign counter_req[2*3] = node_counter_req[3];
  assign counter_req[2*3+1] = node_counter_req[LINKS+3];
  assign node_counter_ack[3] = counter_ack[2*3];
  assign node_counter_ack[LINKS+3] = counter_ack[2*3+1];
  assign node_counter_data[32*3 +: 32] = counter_data[64*3 +: 32];
  assign node_counter_data[32*(LINKS+3) +: 32] = counter_data[64*3+32 +: 32];

  // Return the ring through one register to the north pins
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_valid[PAIRS];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[PAIRS*RING_BITS +: RING_BITS];
  end

  // Vault pin registers in the south strip
  vault_strip u_strip0 (
    .vclk_in      (vclk_pin[0]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[0]),
    .vclk         (vault_clk[0]),
    .pair_valid   (pair_vault_valid[2*0 +: 2]),
    .pair0_flit   (pair_vault_flit[256*0 +: 128]),
    .pair1_flit   (pair_vault_flit[256*0+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*0 +: 2]),
    .pair_credit  (pair_vault_credit[2*0 +: 2]),
    .vault_valid  (vault_valid[2*0 +: 2]),
    .vault0_flit  (vault_flit[256*0 +: 128]),
    .vault1_flit  (vault_flit[256*0+128 +: 128]),
    .vault_ready  (vault_ready[2*0 +: 2]),
    .vault_credit (vault_credit[2*0 +: 2])
  );

  vault_strip u_strip1 (
    .vclk_in      (vclk_pin[1]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[1]),
    .vclk         (vault_clk[1]),
    .pair_valid   (pair_vault_valid[2*1 +: 2]),
    .pair0_flit   (pair_vault_flit[256*1 +: 128]),
    .pair1_flit   (pair_vault_flit[256*1+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*1 +: 2]),
    .pair_credit  (pair_vault_credit[2*1 +: 2]),
    .vault_valid  (vault_valid[2*1 +: 2]),
    .vault0_flit  (vault_flit[256*1 +: 128]),
    .vault1_flit  (vault_flit[256*1+128 +: 128]),
    .vault_ready  (vault_ready[2*1 +: 2]),
    .vault_credit (vault_credit[2*1 +: 2])
  );

  vault_strip u_strip2 (
    .vclk_in      (vclk_pin[2]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[2]),
    .vclk         (vault_clk[2]),
    .pair_valid   (pair_vault_valid[2*2 +: 2]),
    .pair0_flit   (pair_vault_flit[256*2 +: 128]),
    .pair1_flit   (pair_vault_flit[256*2+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*2 +: 2]),
    .pair_credit  (pair_vault_credit[2*2 +: 2]),
    .vault_valid  (vault_valid[2*2 +: 2]),
    .vault0_flit  (vault_flit[256*2 +: 128]),
    .vault1_flit  (vault_flit[256*2+128 +: 128]),
    .vault_ready  (vault_ready[2*2 +: 2]),
    .vault_credit (vault_credit[2*2 +: 2])
  );

  vault_strip u_strip3 (
    .vclk_in      (vclk_pin[3]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[3]),
    .vclk         (vault_clk[3]),
    .pair_valid   (pair_vault_valid[2*3 +: 2]),
    .pair0_flit   (pair_vault_flit[256*3 +: 128]),
    .pair1_flit   (pair_vault_flit[256*3+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*3 +: 2]),
    .pair_credit  (pair_vault_credit[2*3 +: 2]),
    .vault_valid  (vault_valid[2*3 +: 2]),
    .vault0_flit  (vault_flit[256*3 +: 128]),
    .vault1_flit  (vault_flit[256*3+128 +: 128]),
    .vault_ready  (vault_ready[2*3 +: 2]),
    .vault_credit (vault_credit[2*3 +: 2])
  );

  vault_strip u_strip4 (
    .vclk_in      (vclk_pin[4]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[4]),
    .vclk         (vault_clk[4]),
    .pair_valid   (pair_vault_valid[2*4 +: 2]),
    .pair0_flit   (pair_vault_flit[256*4 +: 128]),
    .pair1_flit   (pair_vault_flit[256*4+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*4 +: 2]),
    .pair_credit  (pair_vault_credit[2*4 +: 2]),
    .vault_valid  (vault_valid[2*4 +: 2]),
    .vault0_flit  (vault_flit[256*4 +: 128]),
    .vault1_flit  (vault_flit[256*4+128 +: 128]),
    .vault_ready  (vault_ready[2*4 +: 2]),
    .vault_credit (vault_credit[2*4 +: 2])
  );

  vault_strip u_strip5 (
    .vclk_in      (vclk_pin[5]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[5]),
    .vclk         (vault_clk[5]),
    .pair_valid   (pair_vault_valid[2*5 +: 2]),
    .pair0_flit   (pair_vault_flit[256*5 +: 128]),
    .pair1_flit   (pair_vault_flit[256*5+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*5 +: 2]),
    .pair_credit  (pair_vault_credit[2*5 +: 2]),
    .vault_valid  (vault_valid[2*5 +: 2]),
    .vault0_flit  (vault_flit[256*5 +: 128]),
    .vault1_flit  (vault_flit[256*5+128 +: 128]),
    .vault_ready  (vault_ready[2*5 +: 2]),
    .vault_credit (vault_credit[2*5 +: 2])
  );

  vault_strip u_strip6 (
    .vclk_in      (vclk_pin[6]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[6]),
    .vclk         (vault_clk[6]),
    .pair_valid   (pair_vault_valid[2*6 +: 2]),
    .pair0_flit   (pair_vault_flit[256*6 +: 128]),
    .pair1_flit   (pair_vault_flit[256*6+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*6 +: 2]),
    .pair_credit  (pair_vault_credit[2*6 +: 2]),
    .vault_valid  (vault_valid[2*6 +: 2]),
    .vault0_flit  (vault_flit[256*6 +: 128]),
    .vault1_flit  (vault_flit[256*6+128 +: 128]),
    .vault_ready  (vault_ready[2*6 +: 2]),
    .vault_credit (vault_credit[2*6 +: 2])
  );

  vault_strip u_strip7 (
    .vclk_in      (vclk_pin[7]),
    .sclk         (sclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .vrst_n       (vrst_n[7]),
    .vclk         (vault_clk[7]),
    .pair_valid   (pair_vault_valid[2*7 +: 2]),
    .pair0_flit   (pair_vault_flit[256*7 +: 128]),
    .pair1_flit   (pair_vault_flit[256*7+128 +: 128]),
    .pair_ready   (pair_vault_ready[2*7 +: 2]),
    .pair_credit  (pair_vault_credit[2*7 +: 2]),
    .vault_valid  (vault_valid[2*7 +: 2]),
    .vault0_flit  (vault_flit[256*7 +: 128]),
    .vault1_flit  (vault_flit[256*7+128 +: 128]),
    .vault_ready  (vault_ready[2*7 +: 2]),
    .vault_credit (vault_credit[2*7 +: 2])
  );

  // Partitions, each holding vault ports 2p and 2p+1 and ring position p+1
  vault_pair u_pair0 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[0]),
    .vrst_n         (vrst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (west_data),
    .spine_head     (west_head),
    .spine_tail     (west_tail),
    .spine_full     (west_full),
    .spine_error    (west_error),
    .spine_dest     (spine_dest[2*LINKS*0 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*0 +: 2]),
    .queue_ready    (pair_queue_ready[2*0 +: 2]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[RING_BITS*0 +: RING_BITS]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[RING_BITS*1 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*0]),
    .vault0_flit    (pair_vault_flit[256*0 +: 128]),
    .vault0_credit  (pair_vault_credit[2*0]),
    .vault0_ready   (pair_vault_ready[2*0]),
    .vault1_valid   (pair_vault_valid[2*0+1]),
    .vault1_flit    (pair_vault_flit[256*0+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*0+1]),
    .vault1_ready   (pair_vault_ready[2*0+1])
  );

  vault_pair u_pair1 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[1]),
    .vrst_n         (vrst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (west_data),
    .spine_head     (west_head),
    .spine_tail     (west_tail),
    .spine_full     (west_full),
    .spine_error    (west_error),
    .spine_dest     (spine_dest[2*LINKS*1 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*1 +: 2]),
    .queue_ready    (pair_queue_ready[2*1 +: 2]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[RING_BITS*1 +: RING_BITS]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[RING_BITS*2 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*1]),
    .vault0_flit    (pair_vault_flit[256*1 +: 128]),
    .vault0_credit  (pair_vault_credit[2*1]),
    .vault0_ready   (pair_vault_ready[2*1]),
    .vault1_valid   (pair_vault_valid[2*1+1]),
    .vault1_flit    (pair_vault_flit[256*1+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*1+1]),
    .vault1_ready   (pair_vault_ready[2*1+1])
  );

  vault_pair u_pair2 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[2]),
    .vrst_n         (vrst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (west_data),
    .spine_head     (west_head),
    .spine_tail     (west_tail),
    .spine_full     (west_full),
    .spine_error    (west_error),
    .spine_dest     (spine_dest[2*LINKS*2 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*2 +: 2]),
    .queue_ready    (pair_queue_ready[2*2 +: 2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[RING_BITS*2 +: RING_BITS]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[RING_BITS*3 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*2]),
    .vault0_flit    (pair_vault_flit[256*2 +: 128]),
    .vault0_credit  (pair_vault_credit[2*2]),
    .vault0_ready   (pair_vault_ready[2*2]),
    .vault1_valid   (pair_vault_valid[2*2+1]),
    .vault1_flit    (pair_vault_flit[256*2+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*2+1]),
    .vault1_ready   (pair_vault_ready[2*2+1])
  );

  vault_pair u_pair3 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[3]),
    .vrst_n         (vrst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (west_data),
    .spine_head     (west_head),
    .spine_tail     (west_tail),
    .spine_full     (west_full),
    .spine_error    (west_error),
    .spine_dest     (spine_dest[2*LINKS*3 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*3 +: 2]),
    .queue_ready    (pair_queue_ready[2*3 +: 2]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[RING_BITS*3 +: RING_BITS]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[RING_BITS*4 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*3]),
    .vault0_flit    (pair_vault_flit[256*3 +: 128]),
    .vault0_credit  (pair_vault_credit[2*3]),
    .vault0_ready   (pair_vault_ready[2*3]),
    .vault1_valid   (pair_vault_valid[2*3+1]),
    .vault1_flit    (pair_vault_flit[256*3+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*3+1]),
    .vault1_ready   (pair_vault_ready[2*3+1])
  );

  vault_pair u_pair4 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[4]),
    .vrst_n         (vrst_n[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (east_data),
    .spine_head     (east_head),
    .spine_tail     (east_tail),
    .spine_full     (east_full),
    .spine_error    (east_error),
    .spine_dest     (spine_dest[2*LINKS*4 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*4 +: 2]),
    .queue_ready    (pair_queue_ready[2*4 +: 2]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[RING_BITS*4 +: RING_BITS]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[RING_BITS*5 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*4]),
    .vault0_flit    (pair_vault_flit[256*4 +: 128]),
    .vault0_credit  (pair_vault_credit[2*4]),
    .vault0_ready   (pair_vault_ready[2*4]),
    .vault1_valid   (pair_vault_valid[2*4+1]),
    .vault1_flit    (pair_vault_flit[256*4+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*4+1]),
    .vault1_ready   (pair_vault_ready[2*4+1])
  );

  vault_pair u_pair5 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[5]),
    .vrst_n         (vrst_n[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (east_data),
    .spine_head     (east_head),
    .spine_tail     (east_tail),
    .spine_full     (east_full),
    .spine_error    (east_error),
    .spine_dest     (spine_dest[2*LINKS*5 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*5 +: 2]),
    .queue_ready    (pair_queue_ready[2*5 +: 2]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[RING_BITS*5 +: RING_BITS]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[RING_BITS*6 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*5]),
    .vault0_flit    (pair_vault_flit[256*5 +: 128]),
    .vault0_credit  (pair_vault_credit[2*5]),
    .vault0_ready   (pair_vault_ready[2*5]),
    .vault1_valid   (pair_vault_valid[2*5+1]),
    .vault1_flit    (pair_vault_flit[256*5+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*5+1]),
    .vault1_ready   (pair_vault_ready[2*5+1])
  );

  vault_pair u_pair6 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[6]),
    .vrst_n         (vrst_n[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (east_data),
    .spine_head     (east_head),
    .spine_tail     (east_tail),
    .spine_full     (east_full),
    .spine_error    (east_error),
    .spine_dest     (spine_dest[2*LINKS*6 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*6 +: 2]),
    .queue_ready    (pair_queue_ready[2*6 +: 2]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[RING_BITS*6 +: RING_BITS]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[RING_BITS*7 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*6]),
    .vault0_flit    (pair_vault_flit[256*6 +: 128]),
    .vault0_credit  (pair_vault_credit[2*6]),
    .vault0_ready   (pair_vault_ready[2*6]),
    .vault1_valid   (pair_vault_valid[2*6+1]),
    .vault1_flit    (pair_vault_flit[256*6+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*6+1]),
    .vault1_ready   (pair_vault_ready[2*6+1])
  );

  vault_pair u_pair7 (
    .cclk           (core_clk),
    .crst_n         (~core_rst_pin),
    .rclk           (ring_clk),
    .rrst_n         (~ring_rst_pin),
    .vclk           (vault_clk[7]),
    .vrst_n         (vrst_n[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (),
    .spine_data     (east_data),
    .spine_head     (east_head),
    .spine_tail     (east_tail),
    .spine_full     (east_full),
    .spine_error    (east_error),
    .spine_dest     (spine_dest[2*LINKS*7 +: 2*LINKS]),
    .queue_free     (pair_queue_free[2*7 +: 2]),
    .queue_ready    (pair_queue_ready[2*7 +: 2]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[RING_BITS*7 +: RING_BITS]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[RING_BITS*8 +: RING_BITS]),
    .vault0_valid   (pair_vault_valid[2*7]),
    .vault0_flit    (pair_vault_flit[256*7 +: 128]),
    .vault0_credit  (pair_vault_credit[2*7]),
    .vault0_ready   (pair_vault_ready[2*7]),
    .vault1_valid   (pair_vault_valid[2*7+1]),
    .vault1_flit    (pair_vault_flit[256*7+128 +: 128]),
    .vault1_credit  (pair_vault_credit[2*7+1]),
    .vault1_ready   (pair_vault_ready[2*7+1])
  );

endmodule
