// DFFHQN with its input inverted, so that QN carries the register's value.
module \$_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire D_n;

  \$_NOT_ u_invert (
    .A (D),
    .Y (D_n)
  );

  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D_n),
    .QN  (Q)
  );

endmodule
