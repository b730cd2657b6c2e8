// Release netlist of the ECO scripts' test: r0 resets to 0, r1 follows b
module t (clk, a, b, rst_n, scan_en, scan_in, q0, q1);
  input clk, a, b, rst_n, scan_en, scan_in;
  output q0, q1;
  wire d0, d1, q0n, q1n;
  AND2x2_ASAP7_75t_R g0 (.A(a), .B(rst_n), .Y(d0));
  BUFx2_ASAP7_75t_R g1 (.A(b), .Y(d1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .QN(q0n));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d1), .QN(q1n));
  INVx1_ASAP7_75t_R g2 (.A(q0n), .Y(q0));
  INVx1_ASAP7_75t_R g3 (.A(q1n), .Y(q1));
endmodule
