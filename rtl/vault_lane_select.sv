// Vault port lane select

module vault_lane_select (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1023:0] lane_data,
  input  logic [3:0]    lane_head,
  input  logic [3:0]    lane_tail,
  input  logic [3:0]    lane_full,
  input  logic [3:0]    lane_error,
  input  logic [3:0]    lane_dest,
  output logic          valid,
  output logic [1:0]    lane,
  output logic          head,
  output logic          tail,
  output logic          full,
  output logic          error,
  output logic [255:0]  data
);

  logic         any_dest;
  logic [255:0] data_select;
  logic         data_clk;

  assign any_dest = |lane_dest;

  // Select the lane whose destination bit is set
  always_comb begin
    data_select = '0;
    for (int l = 0; l < 4; l++) begin
      data_select = data_select | (lane_data[256*l +: 256] & {256{lane_dest[l]}});
    end
  end

  // Register the sideband of the selected lane
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      lane <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
      full <= 1'b0;
      error <= 1'b0;
    end else begin
      valid <= any_dest;
      lane <= {lane_dest[3] | lane_dest[2], lane_dest[3] | lane_dest[1]};
      head <= |(lane_head & lane_dest);
      tail <= |(lane_tail & lane_dest);
      full <= |(lane_full & lane_dest);
      error <= |(lane_error & lane_dest);
    end
  end

  // Load the beat only when one arrives. The spine's destination bits are zero in reset,
  // so the register loads zeros then.
  clock_gate u_data_gate (
    .clk     (clk),
    .en      (any_dest | rst),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_select;
  end

  // Check that one lane at most addresses the port
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(lane_dest))
    else $error("two lanes address one vault port");

endmodule
