// ============================================================================
// bist_gate_tb.sv : memory BIST from the pins of a netlist
// ============================================================================
`timescale 1ns/10ps

module bist_gate_tb;

    parameter real    CORE_PERIOD  = 7.5;
    parameter real    TX_PERIOD    = 10.0;
    parameter real    RX_PERIOD    = 10.0;
    parameter integer MACROS       = 9;
    parameter integer LIMIT_CYCLES = 20000;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    reg        clk_core = 0;
    reg        clk_tx   = 0;
    reg        clk_rx   = 0;
    reg        rst_n    = 0;
    reg        bist_en  = 0;
    reg        test_mode = 0;
    reg        scan_en  = 0;
    reg  [5:0] scan_in  = 0;
    reg        spi_sck  = 0;
    reg        spi_cs_n = 1;
    reg        spi_mosi = 0;
    reg  [3:0] spw_din  = 0;
    reg  [3:0] spw_sin  = 0;
    reg  [9:0] rx_sym   = 0;
    wire       bist_done;
    wire       bist_fail;
    wire       spi_miso;
    wire [3:0] spw_dout;
    wire [3:0] spw_sout;
    wire [9:0] tx_sym;
    wire       tx_clk_fwd;
    wire [5:0] scan_out;

    sfb_chip dut (
        .clk_core   (clk_core),
        .clk_tx     (clk_tx),
        .clk_rx     (clk_rx),
        .rst_n      (rst_n),
        .bist_en    (bist_en),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .spw0_din   (spw_din[0]),
        .spw0_sin   (spw_sin[0]),
        .spw0_dout  (spw_dout[0]),
        .spw0_sout  (spw_sout[0]),
        .spw1_din   (spw_din[1]),
        .spw1_sin   (spw_sin[1]),
        .spw1_dout  (spw_dout[1]),
        .spw1_sout  (spw_sout[1]),
        .spw2_din   (spw_din[2]),
        .spw2_sin   (spw_sin[2]),
        .spw2_dout  (spw_dout[2]),
        .spw2_sout  (spw_sout[2]),
        .spw3_din   (spw_din[3]),
        .spw3_sin   (spw_sin[3]),
        .spw3_dout  (spw_dout[3]),
        .spw3_sout  (spw_sout[3]),
        .tx_sym     (tx_sym),
        .tx_clk_fwd (tx_clk_fwd),
        .rx_sym     (rx_sym)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #1.3;
        forever #(TX_PERIOD / 2.0) clk_tx = ~clk_tx;
    end

    initial begin
        #2.6;
        forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
    end

    // ------------------------------------------------------------------------
    // Macro probes
    // ------------------------------------------------------------------------
    // The script writes one block for each macro: its fail flag, the
    // cycles with each port's BIST_EN pin high, a trace line for each BIST
    // access at its pins, and the forced read data bit of a fault run.
    integer cycle = -1;
    integer trace;
    wire    flag [0:MACROS-1];
    integer enabled_cycles [0:2*MACROS-1];
    integer flag_cycle [0:MACROS-1];
    integer index;

    initial begin
        trace = $fopen("trace.txt", "w");
        for (index = 0; index < MACROS; index = index + 1) begin
            enabled_cycles[2 * index] = 0;
            enabled_cycles[2 * index + 1] = 0;
            flag_cycle[index] = -1;
        end
    end

    always @(posedge clk_core)
        if (cycle >= 0)
            cycle = cycle + 1;

    always @(posedge clk_core)
        for (index = 0; index < MACROS; index = index + 1)
            if (cycle >= 0 && flag[index] === 1'b1 && flag_cycle[index] < 0)
                flag_cycle[index] = cycle;

    `include "bist_probes.vh"

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Chip reset of 200 ns, then bist_en low for 20 cycles and high until
    // the end, so both levels last well over the 30 ns that the interface
    // asks for. Cycles count from the bist_en edge.
    integer done_cycle = -1;

    initial begin
        #200 rst_n = 1;
        repeat (20) @(negedge clk_core);
        if (bist_done !== 1'b0)
            $display("RESULT early done=%b fail=%b", bist_done, bist_fail);
        bist_en = 1;
        cycle = 0;

        while (bist_done !== 1'b1 && cycle < LIMIT_CYCLES)
            @(negedge clk_core);
        if (bist_done !== 1'b1) begin
            $display("RESULT timeout cycles=%0d done=%b fail=%b", cycle, bist_done, bist_fail);
            $fclose(trace);
            $finish;
        end
        done_cycle = cycle;

        // Flags and pins after the compares have drained
        repeat (16) @(negedge clk_core);
        $display("RESULT pins done=%b fail=%b done_cycle=%0d", bist_done, bist_fail, done_cycle);
        for (index = 0; index < MACROS; index = index + 1)
            $display("RESULT macro %0d flag=%b flag_cycle=%0d enabled_a=%0d enabled_b=%0d",
                     index, flag[index], flag_cycle[index],
                     enabled_cycles[2 * index], enabled_cycles[2 * index + 1]);
        $display("RESULT end");
        $fclose(trace);
        $finish;
    end

endmodule
