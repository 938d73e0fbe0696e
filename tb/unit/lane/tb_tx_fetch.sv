// ============================================================================
// tb_tx_fetch.sv : lane transmit fetch across core datapath resets
// ============================================================================
module tb_tx_fetch;

    import sfb_pkg::*;
    import lane_pkg::*;

    timeunit 1ps;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // clk_core starts 1.3 ns after a clk_tx edge, so at 7.5 ns no clk_core
    // edge meets a clk_tx edge. At 6.666 ns a few do, and they are counted
    // apart
    logic clk_core = 1'b0;
    logic clk_tx   = 1'b0;
    logic clk_rx   = 1'b0;
    int   core_half = 3750;

    initial begin
        #1300;
        forever begin
            clk_core = 1'b1;
            #(core_half);
            clk_core = 1'b0;
            #(core_half);
        end
    end

    initial begin
        forever begin
            #5000;
            clk_tx = ~clk_tx;
        end
    end

    initial begin
        #2700;
        forever begin
            #5000;
            clk_rx = ~clk_rx;
        end
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    logic       rst_n          = 1'b0;
    logic       core_reset_req = 1'b0;
    logic       clk_tx_root;
    logic       clk_rx_root;
    logic       tx_clk_fwd;
    logic       rst_cfg_n;
    logic       rst_core_n;
    logic       rst_tx_n;
    logic       rst_rx_n;

    logic       ltx_write = 1'b0;
    lane_word_t ltx_word  = '0;
    logic [3:0] ltx_used;
    logic       erx_valid;
    lane_word_t erx_word;
    logic       lane_aligned;
    logic       lane_code_error;
    logic [9:0] tx_sym;

    clk_rst u_clk_rst (
        .clk_core          (clk_core),
        .clk_tx            (clk_tx),
        .clk_rx            (clk_rx),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .core_reset_req    (core_reset_req),
        .lane_tx_reset_req (1'b0),
        .lane_rx_reset_req (1'b0),
        .bist_hold         (1'b0),
        .clk_tx_root       (clk_tx_root),
        .clk_rx_root       (clk_rx_root),
        .tx_clk_fwd        (tx_clk_fwd),
        .rst_cfg_n         (rst_cfg_n),
        .rst_core_n        (rst_core_n),
        .rst_tx_n          (rst_tx_n),
        .rst_rx_n          (rst_rx_n)
    );

    lane u_lane (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .clk_tx          (clk_tx_root),
        .rst_tx_n        (rst_tx_n),
        .clk_rx          (clk_rx_root),
        .rst_rx_n        (rst_rx_n),
        .test_mode       (1'b0),
        .ltx_write       (ltx_write),
        .ltx_word        (ltx_word),
        .ltx_used        (ltx_used),
        .erx_valid       (erx_valid),
        .erx_word        (erx_word),
        .lane_aligned    (lane_aligned),
        .lane_code_error (lane_code_error),
        .tx_sym          (tx_sym),
        .rx_sym          (10'd0)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int  errors;
    bit  checking;
    bit  writing;
    bit  verbose;
    int  resets;
    int  resets_apart;
    int  resets_in_flow;
    int  changes_checked;
    int  words_written;
    int  words_fetched;
    int  generation;
    int  written_in[int];
    int  last_fetched;
    int  rises_since_reset;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20 || verbose)
            $display("%t ERROR %s", $realtime, what);
    endtask

    // ------------------------------------------------------------------------
    // Writer: data words that carry their own number
    // ------------------------------------------------------------------------
    int next_number;

    function automatic lane_word_t make_word(input int number);
        lane_word_t word;
        word.k    = 4'b0000;
        word.data = {16'(number), 16'(number) ^ 16'hA5C3};
        return word;
    endfunction

    always @(negedge clk_core) begin
        ltx_word  = make_word(next_number);
        ltx_write = writing && ltx_used != 4'd8;
    end

    always @(posedge clk_core) begin
        if (ltx_write && ltx_used != 4'd8) begin
            written_in[next_number] = generation;
            next_number++;
            words_written++;
        end
    end

    // ------------------------------------------------------------------------
    // Timing of the clk_tx side of lane_tx_cdc
    // ------------------------------------------------------------------------
    // lane_tx samples read_valid and read_word at its fetch on clk_tx, so
    // both may change only at a clk_tx edge. read_word may follow a write on
    // clk_core while read_valid is low, since it is not taken then
    realtime last_rise;
    realtime changes[$];
    string   change_names[$];

    always @(u_lane.tx_fifo_valid) begin
        changes.push_back($realtime);
        change_names.push_back("read_valid");
    end

    always @(u_lane.tx_fifo_word) begin
        if (u_lane.tx_fifo_valid === 1'b1) begin
            changes.push_back($realtime);
            change_names.push_back("read_word");
        end
    end

    always @(posedge clk_tx_root) begin
        string during;
        during = rst_core_n ? "traffic" : "a core datapath reset";
        foreach (changes[i]) begin
            if (checking) begin
                changes_checked++;
                if (changes[i] != last_rise && changes[i] != $realtime)
                    fail($sformatf("lane_tx_cdc %s changed at %t, %t after the clk_tx edge, during %s: lane_tx samples it at a clk_tx edge, so it may change only there",
                                   change_names[i], changes[i], changes[i] - last_rise, during));
            end
        end
        changes.delete();
        change_names.delete();
        last_rise = $realtime;
    end

    // ------------------------------------------------------------------------
    // Words that lane_tx fetches
    // ------------------------------------------------------------------------
    // A fetched word must be whole, written and not fetched before, and in
    // order. Once the reset has held for four clk_tx cycles lane_tx fetches
    // nothing, and after it no word written before it comes out
    localparam int SETTLE_RISES = 4;

    always @(posedge clk_tx_root) begin
        if (checking && !rst_core_n)
            rises_since_reset++;
        if (checking && u_lane.tx_fifo_read) begin
            lane_word_t word;
            int         number;
            word = u_lane.tx_fifo_word;
            number = int'(word.data[31:16]);
            words_fetched++;
            if (!rst_core_n && rises_since_reset > SETTLE_RISES)
                fail($sformatf("word %0d fetched %0d clk_tx cycles into a core datapath reset: the lane sends IDLE during the reset (interface specification, section 8.2)",
                               number, rises_since_reset));
            if (word.k != 4'b0000 || word.data[15:0] != (16'(number) ^ 16'hA5C3)) begin
                fail($sformatf("fetched word %h is not a word that was written", word));
            end else if (!written_in.exists(number)) begin
                fail($sformatf("fetched word %0d was never written", number));
            end else begin
                if (number <= last_fetched)
                    fail($sformatf("word %0d fetched after word %0d", number, last_fetched));
                if (written_in[number] != generation && rises_since_reset > SETTLE_RISES)
                    fail($sformatf("word %0d, written before core datapath reset %0d, fetched after it", number, generation));
                last_fetched = number;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core datapath resets
    // ------------------------------------------------------------------------
    always @(negedge rst_core_n) begin
        if (checking) begin
            generation++;
            rises_since_reset = 0;
            if ($realtime != last_rise)
                resets_apart++;
            if (u_lane.tx_fifo_valid)
                resets_in_flow++;
        end
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // A request on one clk_core edge, so the reset asserts on a later one
    task automatic core_reset();
        @(posedge clk_core);
        core_reset_req <= 1'b1;
        @(posedge clk_core);
        core_reset_req <= 1'b0;
        resets++;
    endtask

    int seed;
    int count;
    int core_ps;
    bit glitch;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("resets=%d", count))
            count = 200;
        if ($value$plusargs("core_ps=%d", core_ps))
            core_half = core_ps / 2;
        verbose = $test$plusargs("verbose");
        glitch = $test$plusargs("glitch");
        void'($urandom(seed));
        last_fetched = -1;

        // Chip reset, then words flowing
        $timeformat(-9, 3, " ns", 0);
        #40000;
        rst_n = 1'b1;
        #2000000;
        writing  = 1'b1;
        checking = 1'b1;
        #20000000;
        if (words_fetched < 100)
            fail($sformatf("only %0d words fetched before the first reset", words_fetched));

        // Core datapath resets at random clk_core edges in mid-traffic
        for (int n = 0; n < count; n++) begin
            core_cycles($urandom_range(60, 180));
            if (glitch && n == count / 2) begin
                @(posedge clk_tx_root);
                #3000;
                force u_lane.tx_fifo_valid = 1'b0;
                #1000;
                release u_lane.tx_fifo_valid;
            end
            core_reset();
        end
        core_cycles(200);

        $display("tb_tx_fetch: seed %0d, clk_core %0d ps, %0d resets (%0d off clk_tx edges, %0d with a word waiting), %0d words written, %0d fetched, %0d changes checked",
                 seed, 2 * core_half, resets, resets_apart, resets_in_flow, words_written, words_fetched, changes_checked);
        if (resets_apart < count / 2 || resets_in_flow < count / 4)
            fail("too few resets off clk_tx edges while a word waits");
        if (words_fetched < 10 * count)
            fail($sformatf("only %0d words fetched", words_fetched));
        if (errors != 0)
            $fatal(1, "tb_tx_fetch FAILED with %0d errors", errors);
        $display("tb_tx_fetch PASSED");
        $finish;
    end

endmodule
