// Netlist with two SLVT cells of three, which the SLVT share check must reject
module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(y));
 TAPCELL_ASAP7_75t_L u_tap ();
endmodule
