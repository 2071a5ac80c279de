module toy (clk,
    enable,
    data,
    scan_en,
    out);
 input clk;
 input enable;
 input data;
 input scan_en;
 output out;

 wire clknet_0_clk;
 wire gated;
 wire held;
 wire loaded;
 wire read;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_unit.u_gate.u_icg  (.GCLK(gated),
    .CLK(clknet_0_clk),
    .ENA(enable),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_unit.held$_DFF_P_  (.CLK(gated),
    .QN(held),
    .D(data),
    .SE(scan_en),
    .SI(data));
 SDFHx1_ASAP7_75t_R \u_unit.loaded$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(loaded),
    .D(held),
    .SE(scan_en),
    .SI(held));
 INVx1_ASAP7_75t_R \u_unit._1_  (.A(loaded),
    .Y(out));
 toyram_16x8 \u_store.u_ram  (.clk(clknet_0_clk),
    .ce_in(enable),
    .we_in(data),
    .rd_out(read));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
