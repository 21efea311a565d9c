// Spine east register of one lane

module spine_lane
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_head,
  input  logic                 in_tail,
  input  logic                 in_full,
  input  logic                 in_error,
  input  logic [PORTS/2-1:0]  in_dest,

  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_head,
  output logic                 out_tail,
  output logic                 out_full,
  output logic                 out_error,
  output logic [PORTS/2-1:0]  out_dest
);

  logic data_clk;

  // Register the sideband
  always_ff @(posedge clk) begin
    if (rst) begin
      out_dest <= '0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
      out_full <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_dest <= in_dest;
      out_head <= in_head;
      out_tail <= in_tail;
      out_full <= in_full;
      out_error <= in_error;
    end
  end

  // Register the beat only when it goes to an eastern partition
  clock_gate u_data_gate (
    .clk     (clk),
    .en      ((in_dest != '0) | rst),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
