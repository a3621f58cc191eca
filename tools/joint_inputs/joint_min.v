module joint_min (a, f, y);
  input a;
  input f;
  output y;
  wire n, nn, fb, m, low, j;
  BUFx2_ASAP7_75t_R in_a (.A(a), .Y(n));
  BUFx2_ASAP7_75t_R in_f (.A(f), .Y(fb));
  INVx1_ASAP7_75t_R invert (.A(n), .Y(nn));
  NOR2x1_ASAP7_75t_R side (.A(nn), .B(fb), .Y(m));
  TIELOx1_ASAP7_75t_R tie (.L(low));
  OA21x2_ASAP7_75t_L join (.A1(low), .A2(n), .B(m), .Y(j));
  BUFx2_ASAP7_75t_R out (.A(j), .Y(y));
endmodule
