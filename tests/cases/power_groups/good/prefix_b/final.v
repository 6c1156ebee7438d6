module rau_prefix (clk, d, q, q2);
 input clk;
 input d;
 output q;
 output q2;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire gclk;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(n1));
 ICGx1_ASAP7_75t_R \u_value.u_ring_cg.u_icg  (.CLK(n1),
    .ENA(d),
    .SE(1'b0),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_value.ring[0]$_DFF_P_  (.CLK(gclk),
    .D(n2),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q2));
 SDFHx1_ASAP7_75t_R \u_value.ring[1]$_DFF_P_  (.CLK(n1),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(n2));
 NAND2xp33_ASAP7_75t_R _1_ (.A(d),
    .B(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R hold1 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(n4),
    .Y(q));
 fakeram_256x128 \u_bank.u_sram.u_mem  (.clk(n1),
    .ce_in(d));
endmodule
