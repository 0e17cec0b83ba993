// Annotation case: an adder in a block under the top, with its carry output left open

module annotation_block (a, b, c, sum);
  input a, b, c;
  output sum;
  wire carry_n;

  FAx1_ASAP7_75t_L u_adder (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum));
endmodule

module annotation_case (a, b, c, y, z);
  input a, b, c;
  output y, z;
  wire a_buffered, sum_n;

  BUFx2_ASAP7_75t_L u_input (.A(a), .Y(a_buffered));
  annotation_block u_block (.a(a_buffered), .b(b), .c(c), .sum(sum_n));
  INVx1_ASAP7_75t_L u_output (.A(sum_n), .Y(y));
  BUFx2_ASAP7_75t_L \u_port.q[0] (.A(b), .Y(z));
endmodule
