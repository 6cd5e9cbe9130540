module parity_tap (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;
 wire ab;

 NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(ab));
 XOR2x2_ASAP7_75t_SL u_parity (.A(ab), .B(c), .Y(y));
 INVx2_ASAP7_75t_R u_invert (.A(ab), .Y(z));
endmodule
