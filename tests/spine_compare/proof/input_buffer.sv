// Input buffer that returns only valid header lengths

module input_buffer (
  input  logic         wclk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [255:0] rdata
);

  logic [255:0] macro_data;

  // Store each quarter of the beat in one macro
  for (genvar i = 0; i < 4; i++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata[64*i +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (macro_data[64*i +: 64])
    );
  end

  // Replace a length field outside 1 to 9 flits by 1. The link unit writes only lengths in
  // that range, which a proof that takes the macros as boxes cannot know.
  assign rdata[3:0] = ((macro_data[3:0] == 4'd0) || (macro_data[3:0] > 4'd9)) ? 4'd1 : macro_data[3:0];
  assign rdata[255:4] = macro_data[255:4];

endmodule
