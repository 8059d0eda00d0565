// y = a&b | !a&c with its consensus term b&c, which adds nothing to y
module kat_consensus (a, b, c, y);
  input a;
  input b;
  input c;
  output y;

  wire a_n;
  wire ab;
  wire nc;
  wire bc;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(a_n));
  AND2x2_ASAP7_75t_R u_ab (.A(a), .B(b), .Y(ab));
  AND2x2_ASAP7_75t_R u_nc (.A(a_n), .B(c), .Y(nc));
  AND2x2_ASAP7_75t_R u_bc (.A(b), .B(c), .Y(bc));
  OR3x1_ASAP7_75t_R u_or (.A(ab), .B(nc), .C(bc), .Y(y));
endmodule
