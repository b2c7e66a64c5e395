module pfu (a, b, y, z);
 input a;
 input b;
 output y;
 output z;
 wire n1;
 wire n2;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer_y (.A(n2),
    .Y(y));
 BUFx2_ASAP7_75t_L u_buffer_z (.A(n1),
    .Y(z));
endmodule
