// Vault port write side

module vault_write
  import xbar_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Spine lanes
  input  logic [1023:0] lane_data,
  input  logic [3:0]    lane_head,
  input  logic [3:0]    lane_tail,
  input  logic [3:0]    lane_full,
  input  logic [3:0]    lane_error,
  input  logic [3:0]    lane_dest,

  // Queue write port
  output logic          queue_wen,
  output logic [5:0]    queue_waddr,
  output logic [255:0]  queue_wdata,

  // Read side
  input  logic          peer_ready,
  input  logic          peer_run,
  output logic          ready,
  output logic          run,
  output logic [6:0]    visible_gray,
  input  logic [6:0]    freed_gray,

  // Allocator and counters
  output logic          free_pulse,
  output logic          queue_ready,
  output logic          error_event
);

  // Beats that may still arrive after the allocator last saw the port ready: four registers
  // of the ready path (this side, the partition pin and two at the top), the grant cycle,
  // five core cycles from the grant to the partition input register and four more beats.
  // The writer refuses new packets for this many cycles after the queue starts running.
  localparam int QUIET_CYCLES = 16;

  logic         clear;
  logic         enabled;
  logic [4:0]   quiet;

  // Partition input register
  logic         in_valid;
  logic [1:0]   in_lane;
  logic         in_head;
  logic         in_tail;
  logic         in_full;
  logic         in_error;
  logic [255:0] in_data;

  // Header and data term stage
  logic         in_packet;
  logic         accept;
  logic [127:0] low_flit;
  logic [127:0] high_flit;
  logic         term_valid;
  logic         term_head;
  logic         term_tail;
  logic         term_full_beat;
  logic         term_error;
  logic [255:0] term_data;
  logic [31:0]  low_term;
  logic [31:0]  full_term;
  logic [31:0]  term_low;
  logic [31:0]  term_full;
  logic         term_clk;

  // State update and tail insertion
  logic [31:0]  crc_state;
  logic [31:0]  crc_start;
  logic [31:0]  crc_low;
  logic [31:0]  crc_full;
  logic [127:0] slid_change;
  logic [127:0] low_field;
  logic [127:0] high_field;
  logic [31:0]  crc_next;
  logic [31:0]  crc_field;
  logic         write;
  logic [255:0] write_data;
  logic         write_tail;
  logic         write_error;
  logic [6:0]   write_pointer;
  logic [6:0]   write_address;
  logic         write_clk;

  // Pointers
  logic [6:0]   committed;
  logic [6:0]   visible;
  logic [6:0]   visible_next;
  logic [6:0]   freed_sync;
  logic [6:0]   freed;
  logic [6:0]   freed_seen;

  // Take the selected lane into the partition input register
  vault_lane_select u_select (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_data  (lane_data),
    .lane_head  (lane_head),
    .lane_tail  (lane_tail),
    .lane_full  (lane_full),
    .lane_error (lane_error),
    .lane_dest  (lane_dest),
    .valid      (in_valid),
    .lane       (in_lane),
    .head       (in_head),
    .tail       (in_tail),
    .full       (in_full),
    .error      (in_error),
    .data       (in_data)
  );

  // Hand the queue over with the read side
  buffer_handshake u_handshake (
    .clk        (clk),
    .rst        (rst),
    .peer_ready (peer_ready),
    .peer_run   (peer_run),
    .flush_done (1'b1),
    .ready      (ready),
    .run        (run),
    .clear      (clear)
  );

  // Count the quiet period after the queue starts running
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      quiet <= '0;
      enabled <= 1'b0;
    end else begin
      if (quiet != 5'(QUIET_CYCLES)) begin
        quiet <= quiet + 5'd1;
      end
      enabled <= quiet == 5'(QUIET_CYCLES);
    end
  end

  assign queue_ready = enabled;

  // Accept a packet at its header only while enabled, and drop it from head to tail otherwise
  assign accept = in_valid & run & (in_head ? enabled : in_packet);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      in_packet <= 1'b0;
    end else if (in_valid) begin
      in_packet <= accept & ~in_tail;
    end
  end

  // Write the link number into the header and zero the tail's CRC field
  always_comb begin
    low_flit = in_data[127:0];
    high_flit = in_data[255:128];
    if (in_head) begin
      low_flit[HDR_SLID_MSB:HDR_SLID_LSB] = in_lane;
    end
    if (in_tail && !in_full) begin
      low_flit[TAIL_CRC_MSB:TAIL_CRC_LSB] = '0;
    end
    if (in_tail && in_full) begin
      high_flit[TAIL_CRC_MSB:TAIL_CRC_LSB] = '0;
    end
  end

  // Register the flags of the data term stage
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_head <= 1'b0;
      term_tail <= 1'b0;
      term_full_beat <= 1'b0;
      term_error <= 1'b0;
    end else begin
      term_valid <= accept;
      term_head <= in_head;
      term_tail <= in_tail;
      term_full_beat <= in_full;
      term_error <= in_error;
    end
  end

  // Register the beat and the data terms of its two flits
  clock_gate u_term_gate (
    .clk     (clk),
    .en      (in_valid | rst),
    .test_en (scan_en),
    .gclk    (term_clk)
  );

  // Take the data terms of the beat as received and correct them for the rewritten bits.
  // The CRC is linear, so the corrections are gated after their own small trees and the
  // wide trees see no select.
  always_comb begin
    slid_change = '0;
    slid_change[HDR_SLID_MSB:HDR_SLID_LSB] = in_data[HDR_SLID_MSB:HDR_SLID_LSB] ^ in_lane;
    low_field = '0;
    low_field[TAIL_CRC_MSB:TAIL_CRC_LSB] = in_data[TAIL_CRC_MSB:TAIL_CRC_LSB];
    high_field = '0;
    high_field[TAIL_CRC_MSB:TAIL_CRC_LSB] = in_data[FLIT_BITS+TAIL_CRC_MSB:FLIT_BITS+TAIL_CRC_LSB];
  end

  assign low_term = crc_flit(32'd0, in_data[127:0])
                  ^ (crc_flit(32'd0, slid_change) & {32{in_head}})
                  ^ (crc_flit(32'd0, low_field) & {32{in_tail & ~in_full}});

  assign full_term = crc_beat(32'd0, in_data)
                   ^ (crc_beat(32'd0, {128'd0, slid_change}) & {32{in_head}})
                   ^ (crc_beat(32'd0, {high_field, 128'd0}) & {32{in_tail & in_full}});

  always_ff @(posedge term_clk) begin
    term_data <= {high_flit, low_flit};
    term_low <= low_term;
    term_full <= full_term;
  end

  // Advance the CRC state over one or two flits
  assign crc_start = term_head ? 32'd0 : crc_state;
  assign crc_low = crc_flit(crc_start, '0) ^ term_low;
  assign crc_full = crc_beat(crc_start, '0) ^ term_full;
  assign crc_next = term_full_beat ? crc_full : crc_low;
  assign crc_field = crc_next ^ {32{term_error}};

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_state <= '0;
    end else if (term_valid) begin
      crc_state <= crc_next;
    end
  end

  // Insert the CRC into the tail flit
  always_comb begin
    write_data = term_data;
    if (term_tail && !term_full_beat) begin
      write_data[TAIL_CRC_MSB:TAIL_CRC_LSB] = crc_field;
    end
    if (term_tail && term_full_beat) begin
      write_data[FLIT_BITS+TAIL_CRC_MSB:FLIT_BITS+TAIL_CRC_LSB] = crc_field;
    end
  end

  // Register the queue write
  assign write = term_valid & run & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wen <= 1'b0;
      write_tail <= 1'b0;
      write_error <= 1'b0;
    end else begin
      queue_wen <= write;
      write_tail <= term_tail;
      write_error <= term_error;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_pointer;
  end

  assign queue_waddr = write_address[5:0];

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (term_valid | rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    queue_wdata <= write_data;
  end

  // Step the write pointer
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Commit a packet once the macro has taken its tail
  always_ff @(posedge clk) begin
    if (clear) begin
      committed <= '0;
    end else if (queue_wen && write_tail && run && !rst) begin
      committed <= write_address + 7'd1;
    end
  end

  assign error_event = queue_wen & write_tail & write_error & run & ~rst;

  // Publish committed beats one at a time, so that the Gray pointer changes one bit a cycle.
  // The pointer stops in the first cycle of a reset, a cycle before ready falls, so the read
  // side has its last value whenever it sees ready low.
  assign visible_next = visible + 7'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      visible <= '0;
      visible_gray <= '0;
    end else if (run && !rst && visible != committed) begin
      visible <= visible_next;
      visible_gray <= 7'(gray_encode({1'b0, visible_next}));
    end
  end

  // Synchronize the freed pointer of the read side
  gray_sync #(
    .N (7)
  ) u_freed_sync (
    .clk (clk),
    .d   (freed_gray),
    .q   (freed_sync)
  );

  always_ff @(posedge clk) begin
    freed <= 7'(gray_decode({1'b0, freed_sync}));
  end

  // Pulse once for every beat that the read side frees
  always_ff @(posedge clk) begin
    if (clear) begin
      freed_seen <= '0;
    end else if (run && !rst && freed_seen != freed) begin
      freed_seen <= freed_seen + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pulse <= 1'b0;
    end else begin
      free_pulse <= run & (freed_seen != freed);
    end
  end

  // Check the fixed latency from the spine to the queue write
  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_wen |-> $past(lane_dest != 4'd0, 3))
    else $error("queue write without a beat three cycles earlier");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(lane_dest != 4'd0, 2) && $past(accept) && run |=> queue_wen)
    else $error("accepted beat not written two cycles after the partition input register");

  // Check that the published pointer changes one bit at a time while the read side samples it
  assert property (@(posedge clk) disable iff (rst !== 1'b0) run && $past(run) |-> $countones(visible_gray ^ $past(visible_gray)) <= 1)
    else $error("visible pointer changed more than one bit");

endmodule
