// Link read side

module link_read
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 run,
  input  logic                 clear,
  output logic                 flush_done,
  input  logic [7:0]           visible_gray,
  output logic [7:0]           freed_gray,

  output logic                 buffer_ren,
  output logic [6:0]           buffer_raddr,
  input  logic [BEAT_BITS-1:0] buffer_rdata,

  output logic [PORTS-1:0]     request_dest,
  output logic [2:0]           request_beats,
  input  logic                 grant,

  output logic [BEAT_BITS-1:0] lane_data,
  output logic                 lane_head,
  output logic                 lane_tail,
  output logic                 lane_full,
  output logic                 lane_error,
  output logic [PORTS-1:0]     lane_dest
);

  logic                 run_last;
  logic                 drain;
  logic                 active;

  logic [7:0]           visible_sync;
  logic [7:0]           visible_binary;

  logic                 request_loaded;
  logic                 request_fresh;
  logic [7:0]           request_pointer;
  logic [3:0]           request_length;
  logic [PORTS-1:0]     request_onehot;
  logic                 request_error;
  logic                 request_valid;

  logic [7:0]           header_pointer;
  logic [7:0]           sequence_pointer;
  logic [7:0]           spin_pointer;
  logic [7:0]           go_pointer;
  logic [7:0]           spin_distance;
  logic [7:0]           go_distance;
  logic [7:0]           sequence_distance;
  logic                 spin_visible;
  logic                 go_visible;
  logic                 sequence_visible;
  logic                 header_visible;
  logic                 at_header;
  logic [7:0]           issue_pointer;
  logic                 issue_visible;
  logic [7:0]           issued_pointer;
  logic                 issued_visible;

  logic                 output_header;
  logic                 load;
  logic [3:0]           new_length;
  logic [2:0]           new_beats;
  logic [PORTS-1:0]     new_onehot;
  logic [7:0]           new_available;
  logic                 new_whole;
  logic [7:0]           next_header [1:MAX_BEATS];
  logic [MAX_BEATS:1]   whole_at;
  logic [7:0]           new_header_pointer;
  logic [7:0]           request_available;
  logic                 request_whole;
  logic                 request_clk;

  logic [2:0]           body_left;
  logic [PORTS-1:0]     stream_dest;
  logic                 stream_error;
  logic                 stream_odd;
  logic                 stream_clk;
  logic                 launch;

  logic                 read_clk;
  logic [BEAT_BITS-1:0] read_data;
  logic                 lane_clk;

  logic [7:0]           freed_binary;
  logic [7:0]           freed_next;
  logic                 drained;
  logic                 drained_last;

  // Track the handshake: drain visible packets after the link side stops
  always_ff @(posedge clk) begin
    if (rst) begin
      run_last <= 1'b0;
      drain <= 1'b0;
    end else begin
      run_last <= run;
      if (clear) begin
        drain <= 1'b0;
      end else if (run_last && !run) begin
        drain <= 1'b1;
      end
    end
  end

  assign active = run | run_last | drain;

  // Take the visible pointer, frozen once the link side stops
  gray_sync #(
    .N (8)
  ) u_visible_sync (
    .clk (clk),
    .d   (visible_gray),
    .q   (visible_sync)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      visible_binary <= 8'd0;
    end else if (run) begin
      for (int i = 0; i < 8; i++) begin
        visible_binary[i] <= ^(visible_sync >> i);
      end
    end
  end

  // Find the candidate read addresses and whether they are visible
  assign spin_pointer = request_pointer + 8'd1;
  assign go_pointer = request_pointer + 8'd2;
  assign spin_distance = visible_binary - spin_pointer - 8'd1;
  assign go_distance = visible_binary - go_pointer - 8'd1;
  assign sequence_distance = visible_binary - sequence_pointer - 8'd1;
  assign spin_visible = ~spin_distance[7];
  assign go_visible = ~go_distance[7];
  assign sequence_visible = ~sequence_distance[7];
  assign header_visible = (visible_binary != header_pointer);
  assign at_header = (sequence_pointer == header_pointer);

  // Choose the read: spin on the first body beat while a request waits, and move on at its grant
  always_comb begin
    if (request_loaded && grant) begin
      issue_pointer = go_pointer;
      issue_visible = go_visible;
    end else if (request_loaded) begin
      issue_pointer = spin_pointer;
      issue_visible = spin_visible;
    end else begin
      issue_pointer = sequence_pointer;
      issue_visible = sequence_visible;
    end
  end

  assign buffer_ren = active & (request_loaded | ~at_header | header_visible);
  assign buffer_raddr = issue_pointer[6:0];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issued_pointer <= 8'd0;
      issued_visible <= 1'b0;
    end else begin
      issued_pointer <= issue_pointer;
      issued_visible <= issue_visible & buffer_ren;
    end
  end

  // Advance the sequential pointer through body beats and stop at an invisible header
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sequence_pointer <= 8'd0;
    end else if (request_loaded && grant) begin
      if ((request_beats == 3'd1) || ((request_beats == 3'd2) && !go_visible)) begin
        sequence_pointer <= header_pointer;
      end else begin
        sequence_pointer <= request_pointer + 8'd3;
      end
    end else if (!request_loaded && active && !(at_header && !header_visible)) begin
      sequence_pointer <= sequence_pointer + 8'd1;
    end
  end

  // Decode the header leaving the buffer
  assign output_header = issued_visible & (issued_pointer == header_pointer);
  assign load = output_header & (~request_loaded | grant);

  assign new_length = buffer_rdata[HDR_LNG_MSB:HDR_LNG_LSB];
  assign new_beats = 3'((new_length + 4'd1) >> 1);
  assign new_onehot = PORTS'(1) << buffer_rdata[HDR_VAULT_MSB:HDR_VAULT_LSB];
  assign new_available = visible_binary - issued_pointer;

  // Work out the next header and the visible check for every packet size while the macro
  // reads, so that its late read data only selects among them
  for (genvar k = 1; k <= MAX_BEATS; k++) begin : g_size
    assign next_header[k] = issued_pointer + 8'(k);
    assign whole_at[k] = new_available >= 8'(k);
  end

  always_comb begin
    case (new_beats)
      3'd1: new_header_pointer = next_header[1];
      3'd2: new_header_pointer = next_header[2];
      3'd3: new_header_pointer = next_header[3];
      3'd4: new_header_pointer = next_header[4];
      default: new_header_pointer = next_header[5];
    endcase
  end

  always_comb begin
    case (new_beats)
      3'd1: new_whole = whole_at[1];
      3'd2: new_whole = whole_at[2];
      3'd3: new_whole = whole_at[3];
      3'd4: new_whole = whole_at[4];
      default: new_whole = whole_at[5];
    endcase
  end

  assign request_available = visible_binary - request_pointer;
  assign request_whole = (request_available > 8'd4) | (request_available[2:0] >= request_beats);

  // Hold the request of the next packet
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      request_loaded <= 1'b0;
      request_fresh <= 1'b0;
      request_valid <= 1'b0;
      request_dest <= '0;
      header_pointer <= 8'd0;
    end else begin
      request_fresh <= load;
      if (load) begin
        request_loaded <= 1'b1;
        request_valid <= new_whole;
        request_dest <= new_whole ? new_onehot : '0;
        header_pointer <= new_header_pointer;
      end else if (grant) begin
        request_loaded <= 1'b0;
        request_valid <= 1'b0;
        request_dest <= '0;
      end else begin
        request_valid <= request_loaded & request_whole;
        request_dest <= (request_loaded & request_whole) ? request_onehot : '0;
      end
    end
  end

  // Clock the request on every header that leaves the buffer. The gate leaves out the grant,
  // which arrives late from the allocator, so the load still selects.
  clock_gate u_request_gate (
    .clk     (clk),
    .en      (output_header | rst),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (load) begin
      request_pointer <= issued_pointer;
      request_length <= new_length;
      request_beats <= new_beats;
      request_onehot <= new_onehot;
      request_error <= buffer_rdata[HDR_ERROR_BIT];
    end
  end

  // Register the buffer's read data at its pins
  clock_gate u_read_gate (
    .clk     (clk),
    .en      (issued_visible | rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= buffer_rdata;
  end

  // Stream the granted packet without a gap
  assign launch = grant | (body_left != 3'd0);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      body_left <= 3'd0;
    end else if (grant) begin
      body_left <= request_beats - 3'd1;
    end else if (body_left != 3'd0) begin
      body_left <= body_left - 3'd1;
    end
  end

  // Clock the stream's sideband only while the link requests a port, since the allocator
  // grants only a request
  clock_gate u_stream_gate (
    .clk     (clk),
    .en      ((request_dest != '0) | rst),
    .test_en (test_en),
    .gclk    (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (grant) begin
      stream_dest <= request_onehot;
      stream_error <= request_error;
      stream_odd <= request_length[0];
    end
  end

  // Launch onto the lane with its sideband
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_dest <= '0;
      lane_head <= 1'b0;
      lane_tail <= 1'b0;
      lane_full <= 1'b0;
      lane_error <= 1'b0;
    end else if (grant) begin
      lane_dest <= request_onehot;
      lane_head <= 1'b1;
      lane_tail <= (request_beats == 3'd1);
      lane_full <= ~((request_beats == 3'd1) & request_length[0]);
      lane_error <= request_error;
    end else if (body_left != 3'd0) begin
      lane_dest <= stream_dest;
      lane_head <= 1'b0;
      lane_tail <= (body_left == 3'd1);
      lane_full <= ~((body_left == 3'd1) & stream_odd);
      lane_error <= stream_error;
    end else begin
      lane_dest <= '0;
      lane_head <= 1'b0;
      lane_tail <= 1'b0;
      lane_full <= 1'b0;
      lane_error <= 1'b0;
    end
  end

  // Load the lane with each fresh header and body beat; a header that waits for its grant stays
  // in the lane register, which the partitions ignore while no destination bit is set
  clock_gate u_lane_gate (
    .clk     (clk),
    .en      (request_fresh | (body_left != 3'd0) | rst),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= read_data;
  end

  // Free each beat as it is launched
  assign freed_next = freed_binary + 8'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      freed_binary <= 8'd0;
      freed_gray <= 8'd0;
    end else if (launch && !rst) begin
      freed_binary <= freed_next;
      freed_gray <= freed_next ^ (freed_next >> 1);
    end
  end

  // Finish draining once no complete packet is left, seen in two cycles in a row
  assign drained = (body_left == 3'd0) & (request_loaded ? ~request_valid : ~header_visible);

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_last <= 1'b0;
    end else begin
      drained_last <= drained & ~run;
    end
  end

  assign flush_done = rst | (drained & drained_last & ~run);

  // Check the read and launch pipeline
  logic [7:0] launch_pointer;
  logic       launch_fixed;

  always_ff @(posedge clk) begin
    launch_pointer <= freed_binary;
    launch_fixed <= (body_left != 3'd0) | (grant & request_fresh);
  end

  property p_fixed_read_latency;
    @(posedge clk) disable iff (rst !== 1'b0)
      ((lane_dest != '0) && launch_fixed) |-> (launch_pointer == $past(issued_pointer, 2));
  endproperty
  a_fixed_read_latency: assert property (p_fixed_read_latency);

  property p_grant_needs_request;
    @(posedge clk) disable iff (rst !== 1'b0)
      grant |-> (request_valid && (body_left == 3'd0));
  endproperty
  a_grant_needs_request: assert property (p_grant_needs_request);

  property p_freed_steps_by_one;
    @(posedge clk) disable iff (rst !== 1'b0)
      !$past(clear) |-> $onehot0(freed_gray ^ $past(freed_gray));
  endproperty
  a_freed_steps_by_one: assert property (p_freed_steps_by_one);

  property p_onehot_request;
    @(posedge clk) disable iff (rst !== 1'b0)
      $onehot0(request_dest);
  endproperty
  a_onehot_request: assert property (p_onehot_request);

endmodule
