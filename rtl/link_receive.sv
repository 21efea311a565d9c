// Link receive side

module link_receive
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 link_valid,
  input  logic                 link_start,
  input  logic [BEAT_BITS-1:0] link_data,
  output logic [2:0]           link_token_count,

  input  logic                 run,
  input  logic                 clear,
  input  logic [7:0]           freed_gray,
  output logic [7:0]           visible_gray,

  output logic                 buffer_wen,
  output logic [6:0]           buffer_waddr,
  output logic [BEAT_BITS-1:0] buffer_wdata,

  input  logic [1:0]           counter_req,
  input  logic                 counter_write,
  output logic [1:0]           counter_ack,
  output logic [63:0]          counter_data
);

  logic                 beat_valid;
  logic                 beat_start;
  logic [BEAT_BITS-1:0] beat_data;

  logic [7:0]           phy_tokens;
  logic                 framed;
  logic                 overflow;
  logic                 start_beat;
  logic                 body_beat;
  logic                 stray_beat;
  logic [3:0]           new_length;
  logic                 new_length_ok;
  logic [2:0]           new_expected;
  logic                 header_keep;
  logic                 body_keep;
  logic                 body_last;
  logic                 beat_drop;
  logic                 cut_write;
  logic                 close_now;

  logic                 in_packet;
  logic                 drop_packet;
  logic [2:0]           expected_beats;
  logic [2:0]           received_beats;
  logic [3:0]           length;
  logic                 length_ok;
  logic [7:0]           header_pointer;
  logic [7:0]           write_pointer;

  logic                 hold_clk;
  logic [BEAT_BITS-1:0] hold;

  logic                 close_due;
  logic [7:0]           close_pointer;
  logic [7:0]           close_end;
  logic [3:0]           close_length;
  logic                 close_error;
  logic                 close_check;
  logic                 crc_match;
  logic                 header_write;
  logic                 header_error;

  logic                 write_clk;
  logic                 commit_due;
  logic [7:0]           commit_end;
  logic [7:0]           committed;
  logic [7:0]           visible_binary;
  logic [7:0]           visible_next;

  logic [7:0]           freed_sync;
  logic [7:0]           freed_binary;
  logic [7:0]           freed_seen;
  logic                 run_last;
  logic                 run_fall;
  logic                 issue_due;
  logic                 issue_now;
  logic [7:0]           pointer_return;
  logic [7:0]           pending;
  logic [2:0]           returned;

  logic                 packet_event;
  logic                 error_event;
  logic                 stray_event;
  logic [2:0]           errors_owed;
  logic                 error_pulse;

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= link_valid;
      beat_start <= link_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= link_data;
  end

  // Classify the beat
  assign framed = beat_valid & (phy_tokens != 8'd0);
  assign overflow = beat_valid & (phy_tokens == 8'd0);
  assign start_beat = framed & beat_start;
  assign body_beat = framed & ~beat_start & in_packet;
  assign stray_beat = framed & ~beat_start & ~in_packet;

  assign new_length = beat_data[HDR_LNG_MSB:HDR_LNG_LSB];
  assign new_length_ok = (new_length != 4'd0) & (new_length <= 4'(MAX_FLITS));
  assign new_expected = new_length_ok ? 3'((new_length + 4'd1) >> 1) : 3'(MAX_BEATS);

  assign header_keep = start_beat & run;
  assign body_keep = body_beat & run & ~drop_packet;
  assign body_last = body_beat & (received_beats + 3'd1 == expected_beats);
  assign beat_drop = stray_beat | (start_beat & ~run) | (body_beat & ~body_keep);
  assign cut_write = start_beat & in_packet & run & ~drop_packet;
  assign close_now = (header_keep & (new_expected == 3'd1)) | (body_keep & body_last);

  // Frame by start flag and length
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      drop_packet <= 1'b0;
      expected_beats <= 3'd1;
      received_beats <= 3'd1;
      length <= 4'd1;
      length_ok <= 1'b1;
    end else if (start_beat) begin
      in_packet <= (new_expected != 3'd1);
      drop_packet <= ~run;
      expected_beats <= new_expected;
      received_beats <= 3'd1;
      length <= new_length;
      length_ok <= new_length_ok;
    end else begin
      if (body_beat) begin
        received_beats <= received_beats + 3'd1;
      end
      if (body_last) begin
        in_packet <= 1'b0;
      end
      // Lose the packet in progress whenever the core side is not running
      if (!run) begin
        drop_packet <= 1'b1;
      end
    end
  end

  // Reserve buffer entries
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= 8'd0;
      header_pointer <= 8'd0;
    end else begin
      if (header_keep) begin
        header_pointer <= write_pointer;
      end
      if (header_keep || body_keep) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // Hold the header until the packet ends
  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (header_keep | rst),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= beat_data;
  end

  // Check the CRC over each packet
  link_crc_check u_crc (
    .clk   (clk),
    .rst   (rst),
    .data  (beat_data),
    .step  (start_beat | body_beat),
    .first (start_beat),
    .odd   (start_beat ? new_length[0] : length[0]),
    .match (crc_match)
  );

  // Close a complete packet one cycle after its tail
  always_ff @(posedge clk) begin
    if (rst) begin
      close_due <= 1'b0;
    end else begin
      close_due <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      close_end <= write_pointer + 8'd1;
      if (header_keep) begin
        close_pointer <= write_pointer;
        close_length <= new_length;
        close_error <= 1'b0;
        close_check <= 1'b1;
      end else begin
        close_pointer <= header_pointer;
        close_length <= length_ok ? length : 4'(MAX_FLITS);
        close_error <= ~length_ok;
        close_check <= length_ok;
      end
    end
  end

  assign header_write = close_due & run;
  assign header_error = close_error | (close_check & ~crc_match);

  // Write body beats on arrival and each header last
  clock_gate u_write_gate (
    .clk     (clk),
    .en      (header_write | cut_write | body_keep | rst),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_wen <= 1'b0;
    end else begin
      buffer_wen <= header_write | cut_write | body_keep;
    end
  end

  always_ff @(posedge write_clk) begin
    if (header_write) begin
      buffer_waddr <= close_pointer[6:0];
      buffer_wdata <= {hold[BEAT_BITS-1:HDR_ERROR_BIT+1], header_error, hold[HDR_ERROR_BIT-1:HDR_LNG_MSB+1], close_length};
    end else if (cut_write) begin
      buffer_waddr <= header_pointer[6:0];
      buffer_wdata <= {hold[BEAT_BITS-1:HDR_ERROR_BIT+1], 1'b1, hold[HDR_ERROR_BIT-1:HDR_LNG_MSB+1], received_beats, 1'b0};
    end else begin
      buffer_waddr <= write_pointer[6:0];
      buffer_wdata <= beat_data;
    end
  end

  // Commit after the header is in the buffer
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      commit_due <= 1'b0;
      committed <= 8'd0;
    end else begin
      commit_due <= header_write | cut_write;
      if (commit_due) begin
        committed <= commit_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      commit_end <= close_end;
    end else if (cut_write) begin
      commit_end <= write_pointer;
    end
  end

  // Step the visible pointer toward the committed one, one beat a cycle
  assign visible_next = visible_binary + 8'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      visible_binary <= 8'd0;
      visible_gray <= 8'd0;
    end else if (run && (visible_binary != committed)) begin
      visible_binary <= visible_next;
      visible_gray <= visible_next ^ (visible_next >> 1);
    end
  end

  // Take the freed pointer from the core side
  gray_sync #(
    .N (8)
  ) u_freed_sync (
    .clk (clk),
    .d   (freed_gray),
    .q   (freed_sync)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      freed_binary[i] <= ^(freed_sync >> i);
    end
  end

  // Count tokens to return: freed beats, dropped beats, and every held beat when the core side stops
  assign run_fall = run_last & ~run;
  assign issue_now = run & issue_due;

  always_comb begin
    if (run) begin
      pointer_return = freed_binary - freed_seen;
    end else if (run_fall) begin
      pointer_return = write_pointer - freed_seen;
    end else begin
      pointer_return = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      freed_seen <= 8'd0;
    end else if (run) begin
      freed_seen <= freed_binary;
    end else if (run_fall) begin
      freed_seen <= write_pointer;
    end
  end

  assign returned = (pending > 8'd7) ? 3'd7 : pending[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      run_last <= 1'b0;
      issue_due <= 1'b1;
      pending <= 8'd0;
      phy_tokens <= 8'd0;
      link_token_count <= 3'd0;
    end else begin
      run_last <= run;
      if (issue_now) begin
        issue_due <= 1'b0;
      end
      pending <= pending - 8'(returned) + pointer_return + 8'(beat_drop) + (issue_now ? 8'(IB_DEPTH) : 8'd0);
      phy_tokens <= phy_tokens + 8'(link_token_count) - 8'(framed);
      link_token_count <= returned;
    end
  end

  // Register counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_event <= 1'b0;
      error_event <= 1'b0;
      stray_event <= 1'b0;
    end else begin
      packet_event <= header_write | cut_write;
      error_event <= (header_write & header_error) | cut_write;
      stray_event <= stray_beat | overflow;
    end
  end

  // Defer the second of two error events in one cycle to a quiet cycle
  assign error_pulse = error_event | stray_event | (errors_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      errors_owed <= 3'd0;
    end else if (error_event && stray_event) begin
      errors_owed <= errors_owed + 3'd1;
    end else if (!error_event && !stray_event && (errors_owed != 3'd0)) begin
      errors_owed <= errors_owed - 3'd1;
    end
  end

  // Count packets and ingress errors for the ring
  ring_counter u_packet_counter (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (packet_event),
    .req         (counter_req[0]),
    .write       (counter_write),
    .ack         (counter_ack[0]),
    .data        (counter_data[31:0])
  );

  ring_counter u_error_counter (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (error_pulse),
    .req         (counter_req[1]),
    .write       (counter_write),
    .ack         (counter_ack[1]),
    .data        (counter_data[63:32])
  );

  // Check framing and pointer invariants
  property p_one_write_source;
    @(posedge clk) disable iff (rst !== 1'b0)
      $onehot0({header_write, cut_write, body_keep});
  endproperty
  a_one_write_source: assert property (p_one_write_source);

  property p_visible_steps_by_one;
    @(posedge clk) disable iff (rst !== 1'b0)
      !$past(clear) |-> $onehot0(visible_gray ^ $past(visible_gray));
  endproperty
  a_visible_steps_by_one: assert property (p_visible_steps_by_one);

  property p_tokens_bounded;
    @(posedge clk) disable iff (rst !== 1'b0)
      (phy_tokens <= 8'(IB_DEPTH)) && (pending <= 8'(IB_DEPTH));
  endproperty
  a_tokens_bounded: assert property (p_tokens_bounded);

endmodule
