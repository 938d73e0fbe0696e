// ============================================================================
// views_case.v : padded block of a few registers
// ============================================================================
module views_case (clk, mode, async_in, data, flag, result);
    input clk;
    input mode;
    input async_in;
    input [1:0] data;
    output flag;
    output result;

    wire clk_core;
    wire mode_core;
    wire async_core;
    wire data_core0;
    wire data_core1;
    wire stored0;
    wire stored1;
    wire synced;
    wire mixed;
    wire selected;
    wire result_core;
    wire flag_core;

    sg13g2_IOPadIn u_clk_pad (.pad(clk), .p2c(clk_core));
    sg13g2_IOPadIn u_mode_pad (.pad(mode), .p2c(mode_core));
    sg13g2_IOPadIn u_async_pad (.pad(async_in), .p2c(async_core));
    sg13g2_IOPadIn u_data0_pad (.pad(data[0]), .p2c(data_core0));
    sg13g2_IOPadIn u_data1_pad (.pad(data[1]), .p2c(data_core1));

    sg13g2_dfrbpq_1 u_capture0 (.CLK(clk_core), .D(data_core0), .RESET_B(1'b1), .Q(stored0));
    sg13g2_dfrbpq_1 u_capture1 (.CLK(clk_core), .D(data_core1), .RESET_B(1'b1), .Q(stored1));
    sg13g2_dfrbpq_1 u_sync (.CLK(clk_core), .D(async_core), .RESET_B(1'b1), .Q(synced));
    sg13g2_xor2_1 u_mix (.A(stored0), .B(stored1), .X(mixed));
    sg13g2_mux2_1 u_select (.A0(mixed), .A1(synced), .S(mode_core), .X(selected));
    sg13g2_dfrbpq_1 u_launch (.CLK(clk_core), .D(selected), .RESET_B(1'b1), .Q(result_core));
    sg13g2_dfrbpq_1 u_flag (.CLK(clk_core), .D(synced), .RESET_B(1'b1), .Q(flag_core));

    sg13g2_IOPadOut16mA u_result_pad (.c2p(result_core), .pad(result));
    sg13g2_IOPadOut4mA u_flag_pad (.c2p(flag_core), .pad(flag));
endmodule
