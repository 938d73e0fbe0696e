// ============================================================================
// forwarded_case.v : padded register with a forwarded clock
// ============================================================================
module forwarded_case (clk, data_in, clk_fwd, data_out);
    input clk;
    input data_in;
    output clk_fwd;
    output data_out;

    wire clk_core;
    wire data_core;
    wire launched;

    sg13g2_IOPadIn u_clk_pad (.pad(clk), .p2c(clk_core));
    sg13g2_IOPadIn u_data_pad (.pad(data_in), .p2c(data_core));

    sg13g2_dfrbpq_1 u_launch (.CLK(clk_core), .D(data_core), .RESET_B(1'b1), .Q(launched));

    sg13g2_IOPadOut16mA u_data_out_pad (.c2p(launched), .pad(data_out));
    sg13g2_IOPadOut16mA u_clk_fwd_pad (.c2p(clk_core), .pad(clk_fwd));
endmodule
