// Two-clock buffer handshake

module buffer_handshake (
  input  logic clk,
  input  logic rst,
  input  logic peer_ready,
  input  logic peer_run,
  input  logic flush_done,
  output logic ready,
  output logic run,
  output logic clear
);

  logic peer_ready_sync;
  logic peer_run_sync;
  logic cleared;
  logic [3:0] down_count;
  logic held;

  // Synchronize the peer's state
  bit_sync u_ready_sync (
    .clk (clk),
    .d   (peer_ready),
    .q   (peer_ready_sync)
  );

  bit_sync u_run_sync (
    .clk (clk),
    .d   (peer_run),
    .q   (peer_run_sync)
  );

  // Stay down for 16 cycles before clearing. The peer may start running on a ready that it
  // has not yet seen fall; by the end of the hold it has seen the fall and left run again, so
  // its run flag, read here, tells whether it still samples the published pointers.
  assign held = (down_count == 4'd15);

  // Clear published pointers while down and the peer does not sample them
  assign clear = ~ready & held & flush_done & ~peer_run_sync;

  // Step the state: down (ready low), wait (ready only), run (both)
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      run <= 1'b0;
      cleared <= 1'b0;
      down_count <= 4'd0;
    end else if (!ready) begin
      if (!held) begin
        down_count <= down_count + 4'd1;
      end
      if (clear) begin
        cleared <= 1'b1;
      end
      if (cleared) begin
        ready <= 1'b1;
      end
    end else if (!run) begin
      if (peer_ready_sync) begin
        run <= 1'b1;
      end
    end else if (!peer_ready_sync) begin
      ready <= 1'b0;
      run <= 1'b0;
      cleared <= 1'b0;
      down_count <= 4'd0;
    end
  end

endmodule
