// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // Build from library cells so that synthesis keeps the structure. The select is static
  // (test mode), so the AND-OR form needs no glitch protection.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A  (sel),
    .Y  (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk)
  );

endmodule
