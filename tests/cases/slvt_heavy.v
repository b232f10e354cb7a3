// Netlist with three SLVT cells in five, above the 28% limit of the SLVT share check.
module slvt_heavy (a, b, c, y);
  input a, b, c;
  output y;
  wire n1, n2, n3, n4;
  NAND2x1_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_invert (
    .A(n1),
    .Y(n2)
  );
  NOR2x1_ASAP7_75t_SL u_nor (
    .A(n2),
    .B(c),
    .Y(n3)
  );
  BUFx2_ASAP7_75t_L u_buffer (
    .A(n3),
    .Y(n4)
  );
  INVx1_ASAP7_75t_R u_output (
    .A(n4),
    .Y(y)
  );
endmodule
