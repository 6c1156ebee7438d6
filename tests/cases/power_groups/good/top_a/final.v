module rau (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire gclk;

 BUFx2_ASAP7_75t_R clk_root (.A(clk),
    .Y(n1));
 BUFx2_ASAP7_75t_R clk_delay_1 (.A(n1),
    .Y(n2));
 ICGx1_ASAP7_75t_R \u_tile.u_copy_cg.u_icg  (.CLK(n2),
    .ENA(d),
    .SE(1'b0),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_tile.copy[0]$_DFF_P_  (.CLK(gclk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q));
 DFFHQNx1_ASAP7_75t_R \u_sync.stage1$_DFF_PN_  (.CLK(n1),
    .D(d),
    .QN());
 rau_lane u_lane0 (.clk(n1),
    .d({d,
    d}));
 rau_lane u_lane1 (.clk(n1));
 rau_lane u_lane2 (.clk(n1));
 rau_lane u_lane3 (.clk(n1));
 rau_prefix u_prefix (.clk(n1));
endmodule
