// Netlist with one unapproved cell (nand2_1) for the approved cell check
module check_cells_unapproved (a, b, clk, rst_n, q);
  input a;
  input b;
  input clk;
  input rst_n;
  output q;
  wire n1;
  wire n2;

  sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__inv_2 u_inv (.A(n1), .Y(n2));
  sky130_fd_sc_hd__dfrtp_1 \q_reg[0] (.CLK(clk), .D(n2), .RESET_B(rst_n), .Q(q));
endmodule
