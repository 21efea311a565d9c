// Vault port read side

module vault_read
  import xbar_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Queue read port
  output logic         queue_ren,
  output logic [5:0]   queue_raddr,
  input  logic [255:0] queue_rdata,

  // Write side
  input  logic         peer_ready,
  input  logic         peer_run,
  output logic         ready,
  output logic         run,
  input  logic [6:0]   visible_gray,
  output logic [6:0]   freed_gray,

  // Vault controller
  output logic         vault_valid,
  output logic [127:0] vault_flit,
  input  logic         vault_credit,
  output logic         vault_ready,

  // Counter
  output logic         delivered_event
);

  localparam int CREDIT_BITS = 8;

  logic                   clear;
  logic                   active;
  logic                   flush_done;
  logic [6:0]             visible_sync;
  logic [6:0]             visible;
  logic [6:0]             read_pointer;
  logic [6:0]             freed;
  logic [6:0]             freed_next;
  logic [6:0]             available;
  logic [6:0]             visible_update;
  logic [6:0]             distance;
  logic                   read_last;

  // Loaded beat
  logic                   loaded;
  logic                   at_head;
  logic                   high;
  logic [3:0]             remaining;
  logic [3:0]             length;
  logic                   whole;
  logic [3:0]             count;
  logic                   last;

  // Flow control
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_received;
  logic                   send;
  logic                   beat_done;
  logic                   read;
  logic                   flit_clk;

  // Hand the queue over with the write side
  buffer_handshake u_handshake (
    .clk        (clk),
    .rst        (rst),
    .peer_ready (peer_ready),
    .peer_run   (peer_run),
    .flush_done (flush_done),
    .ready      (ready),
    .run        (run),
    .clear      (clear)
  );

  // Keep reading after the write side goes down, until the visible packets are sent
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= run | (active & ~clear);
    end
  end

  // Synchronize the visible pointer, and hold it once the write side is down
  gray_sync #(
    .N (7)
  ) u_visible_sync (
    .clk (clk),
    .d   (visible_gray),
    .q   (visible_sync)
  );

  assign visible_update = run ? 7'(gray_decode({1'b0, visible_sync})) : visible;

  always_ff @(posedge clk) begin
    if (clear) begin
      visible <= '0;
    end else begin
      visible <= visible_update;
    end
  end

  // Count the visible beats not yet read. The distance is registered before this cycle's
  // read is known, and the read is taken off in the next cycle, so that the late read data
  // of the macro feeds no subtraction.
  always_ff @(posedge clk) begin
    if (clear) begin
      distance <= '0;
      read_last <= 1'b0;
    end else begin
      distance <= visible_update - read_pointer;
      read_last <= read;
    end
  end

  assign available = distance - 7'(read_last);

  // Take the length from a loaded header; the link unit stores only 1 to 9
  assign length = queue_rdata[HDR_LNG_MSB:HDR_LNG_LSB];

  // Compare the visible beats with each packet size ahead of the header, since the macro's
  // read data arrives late in the cycle
  always_comb begin
    case (queue_rdata[HDR_LNG_MSB:HDR_LNG_LSB])
      4'd0, 4'd1, 4'd2: whole = 1'b1;
      4'd3, 4'd4: whole = available >= 7'd1;
      4'd5, 4'd6: whole = available >= 7'd2;
      4'd7, 4'd8: whole = available >= 7'd3;
      default: whole = available >= 7'd4;
    endcase
  end

  assign count = at_head ? length : remaining;
  assign last = count == 4'd1;

  // Send one flit a cycle while holding a credit, a header only once its packet is whole
  assign send = active & ~rst & loaded & (credits != '0) & (~at_head | whole);
  assign beat_done = send & (high | last);
  assign read = active & ~rst & (available != 7'd0) & (~loaded | beat_done);

  assign queue_ren = read;
  assign queue_raddr = read_pointer[5:0];

  // Track the loaded beat
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      loaded <= 1'b0;
      at_head <= 1'b0;
      high <= 1'b0;
      remaining <= '0;
    end else begin
      if (read) begin
        loaded <= 1'b1;
        at_head <= ~loaded | last;
        high <= 1'b0;
      end else if (beat_done) begin
        loaded <= 1'b0;
        at_head <= 1'b0;
      end else if (send) begin
        at_head <= 1'b0;
        high <= 1'b1;
      end
      if (send) begin
        remaining <= count - 4'd1;
      end
    end
  end

  // Step the read pointer and publish freed beats one at a time
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  assign freed_next = freed + 7'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      freed <= '0;
      freed_gray <= '0;
    end else if (beat_done) begin
      freed <= freed_next;
      freed_gray <= 7'(gray_encode({1'b0, freed_next}));
    end
  end

  // Clear only at a packet boundary with no whole packet left to send
  assign flush_done = ~active | (loaded ? (at_head & ~whole) : (available == 7'd0));

  // Count controller credits
  assign credits_received = credits + CREDIT_BITS'(credit_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= '0;
      vault_ready <= 1'b0;
    end else begin
      credit_in <= vault_credit;
      if (send) begin
        credits <= credits_received - CREDIT_BITS'(1);
      end else begin
        credits <= credits_received;
      end
      vault_ready <= 1'b1;
    end
  end

  // Register the flit
  always_ff @(posedge clk) begin
    if (rst) begin
    end else begin
      vault_valid <= send;
    end
  end

  clock_gate u_flit_gate (
    .clk     (clk),
    .en      (send | rst),
    .test_en (scan_en),
    .gclk    (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (rst) begin
      vault_flit <= '0;
    end else if (high) begin
      vault_flit <= queue_rdata[255:128];
    end else begin
      vault_flit <= queue_rdata[127:0];
    end
  end

  assign delivered_event = send & last;

  // Check the credit count and the published pointer
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(credit_in && !send && credits == '1))
    else $error("controller credits overflow");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) send |-> credits != '0)
    else $error("flit sent without a credit");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) active && $past(active) |-> $countones(freed_gray ^ $past(freed_gray)) <= 1)
    else $error("freed pointer changed more than one bit");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) active && loaded && at_head |-> queue_rdata[3:0] inside {[4'd1:4'd9]})
    else $error("header length out of range");

endmodule
