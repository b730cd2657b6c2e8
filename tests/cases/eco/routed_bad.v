// Bad routed netlist of the ECO scripts' test: r1 reads b inverted, which
// no patch of r0 mends
module t (clk, a, b, rst_n, scan_en, scan_in, q0, q1);
  input clk, a, b, rst_n, scan_en, scan_in;
  output q0, q1;
  wire d0, d1, q0n, q1n, ab;
  BUFx4_ASAP7_75t_R rebuffer0 (.A(a), .Y(ab));
  AND2x4_ASAP7_75t_R g0 (.A(ab), .B(rst_n), .Y(d0));
  INVx1_ASAP7_75t_R g1 (.A(b), .Y(d1));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in), .QN(q0n));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0n), .QN(q1n));
  INVx1_ASAP7_75t_R g2 (.A(q0n), .Y(q0));
  INVx1_ASAP7_75t_R g3 (.A(q1n), .Y(q1));
endmodule
