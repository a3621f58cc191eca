module joint_min_wrapper (a, f, y);
  input a;
  input f;
  output y;
  joint_min u_joint_min (.a(a), .f(f), .y(y));
endmodule
