// Ring counter responder

module ring_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_pulse,
  input  logic        req,
  input  logic        write,
  output logic        ack,
  output logic [31:0] data
);

  logic        req_sync;
  logic        start;
  logic [31:0] count;
  logic [31:0] count_next;

  // Synchronize the request
  bit_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Answer by following the request. The handshake flops take no reset, so that a
  // domain in reset still answers.
  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  assign start = req_sync & ~ack;
  assign count_next = count + 32'(event_pulse);

  // Count, and clear on a write, which wins over an event of the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (start && write) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Take a snapshot that includes an event of the same cycle; it reads 0 in reset
  always_ff @(posedge clk) begin
    if (start) begin
      data <= rst ? 32'd0 : count_next;
    end
  end

endmodule
