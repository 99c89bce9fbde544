// A cell from outside the kit

module pme (a, y);
  input a;
  output y;

  INVX1_OTHERLIB g1 (.A(a), .Y(y));
endmodule
