// A netlist that the hold buffer count cannot read: a port driven by an assign
module hold_bad (clk,
    scan_in,
    scan_out);
 input clk;
 input scan_in;
 output scan_out;

 wire net1;
 wire net2;

 BUFx2_ASAP7_75t_L hold1 (.A(scan_in),
    .Y(net1));
 SDFHx1_ASAP7_75t_L flop (.CLK(clk),
    .D(net1),
    .QN(net2),
    .SE(net1),
    .SI(net1));
 assign scan_out = net2;
endmodule
