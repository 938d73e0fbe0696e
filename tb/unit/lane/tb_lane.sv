// ============================================================================
// tb_lane.sv : lane looped back through a line model, with resets
// ============================================================================
module tb_lane;

    import sfb_pkg::*;
    import lane_pkg::*;

    timeunit 1ps;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Clocks: core 133.33 MHz, tx 100 MHz, rx 99.99 MHz, phases apart
    // ------------------------------------------------------------------------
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
            clk_rx = 1'b1;
            #5000;
            clk_rx = 1'b0;
            #5001;
        end
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    logic       rst_n             = 1'b1;
    bit         checking          = 1'b0;
    logic       test_mode         = 1'b0;
    logic       core_reset_req    = 1'b0;
    logic       lane_tx_reset_req = 1'b0;
    logic       lane_rx_reset_req = 1'b0;
    logic       bist_hold         = 1'b0;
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
    logic [9:0] rx_sym = '0;

    clk_rst u_clk_rst (
        .clk_core          (clk_core),
        .clk_tx            (clk_tx),
        .clk_rx            (clk_rx),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .core_reset_req    (core_reset_req),
        .lane_tx_reset_req (lane_tx_reset_req),
        .lane_rx_reset_req (lane_rx_reset_req),
        .bist_hold         (bist_hold),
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
        .test_mode       (test_mode),
        .ltx_write       (ltx_write),
        .ltx_word        (ltx_word),
        .ltx_used        (ltx_used),
        .erx_valid       (erx_valid),
        .erx_word        (erx_word),
        .lane_aligned    (lane_aligned),
        .lane_code_error (lane_code_error),
        .tx_sym          (tx_sym),
        .rx_sym          (rx_sym)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int errors;
    int words_written;
    int words_checked;
    int idle_received;
    int idle_dropped;
    int idle_dropped_fast;
    int garbled;
    int events;
    int code_errors_total;
    int max_held;
    bit verbose;

    task automatic fail(input string what);
        errors++;
        if (errors <= 30 || verbose) $display("%t ERROR %s", $time, what);
    endtask

    // ------------------------------------------------------------------------
    // Line model: a bit queue, a in first; bit offset, slips and errors
    // ------------------------------------------------------------------------
    bit line [$];
    bit inject_error;

    initial begin
        int offset;
        offset = 3 + $urandom_range(0, 9);
        for (int i = 0; i < 20 + offset; i++) line.push_back(1'($urandom));
    end

    always @(posedge clk_tx) begin
        for (int i = 9; i >= 0; i--) line.push_back(tx_sym[i]);
    end

    always @(posedge clk_rx) begin
        logic [9:0] next;
        for (int i = 9; i >= 0; i--) next[i] = (line.size() > 0) ? line.pop_front() : 1'($urandom);
        #1500;
        rx_sym <= next;
    end

    // ------------------------------------------------------------------------
    // Disturbances and the resynchronization that ends them
    // ------------------------------------------------------------------------
    bit disturbed;
    bit saw_unaligned;
    bit ignore_all;
    bit need_resync;
    bit resync_known;
    int resync_seq;
    bit strict;
    int expected_seq;
    int last_seq;
    bit slow_core;
    int quiet_cycles;
    bit slip_pending;
    int slip_wait;

    // A slip is over only once the receiver has let go of the old offset,
    // after the symbols already in its pipeline
    always @(posedge clk_rx_root) begin
        if (slip_wait > 0) slip_wait--;
        else if (!u_lane.rx_aligned) slip_pending = 1'b0;
    end

    task automatic disturb(input bit slip);
        quiet_cycles  = 1000000;
        disturbed     = 1'b1;
        saw_unaligned = 1'b0;
        strict        = 1'b0;
        resync_known  = 1'b0;
        need_resync   = 1'b0;
        if (slip) begin
            ignore_all   = 1'b1;
            slip_pending = 1'b1;
            slip_wait    = 10;
        end
        events++;
    endtask

    // Once every reset is over and the receiver is aligned again, the writer
    // starts a frame, and from its SDF on every word must arrive in order
    always @(posedge clk_core) begin
        if (!lane_aligned) begin
            saw_unaligned = 1'b1;
        end
        if (quiet_cycles > 0) quiet_cycles--;
        if (disturbed && quiet_cycles == 0 && saw_unaligned && !slip_pending
            && rst_n && rst_core_n && rst_tx_n && rst_rx_n
            && ltx_used != 4'd8 && lane_aligned) begin
            disturbed   = 1'b0;
            ignore_all  = 1'b0;
            need_resync = 1'b1;
            if (verbose) $display("%t settled", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Writer: frames of an SDF, data and other control words
    // ------------------------------------------------------------------------
    bit         writing;
    bit         pending;
    lane_word_t pending_word;
    int         next_seq;
    int         frame_left;
    int         write_limit;
    int         write_odds = 3;

    // Sequence numbers ride in bytes 2 and 3, and data words check themselves
    function automatic lane_word_t make_word(input int seq, input int kind);
        lane_word_t word;
        logic [15:0] number;
        number = 16'(seq);
        case (kind)
            0: word = '{k: 4'b0000, data: {number, number ^ 16'hA5C3}};
            1: word = '{k: 4'b0001, data: {number, {CW_SDF, 4'h0}, K28_5}};
            default: word = '{k: 4'b0001, data: {number, {CW_ACK, 4'h2}, K28_5}};
        endcase
        return word;
    endfunction

    always @(negedge clk_core) begin
        if (writing && !pending && $urandom_range(0, 3) < write_odds) begin
            int kind;
            if (need_resync) begin
                frame_left   = 0;
                resync_seq   = next_seq;
                resync_known = 1'b1;
                need_resync  = 1'b0;
            end
            if (frame_left == 0) begin
                kind       = 1;
                frame_left = $urandom_range(1, 6);
            end else if ($urandom_range(0, 7) == 0) begin
                kind = 2;
            end else begin
                kind = 0;
                frame_left--;
            end
            pending_word = make_word(next_seq, kind);
            pending      = 1'b1;
            next_seq++;
        end
        if (!slow_core && $urandom_range(0, 63) == 0) write_limit = $urandom_range(1, 8);
        ltx_word  = pending_word;
        ltx_write = pending && (ltx_used < 4'(write_limit)) && (ltx_used != 4'd8);
    end

    // A write is taken exactly when the port shows room at the edge
    int in_fifo [$];
    bit flushed [int];

    always @(posedge clk_core) begin
        if (ltx_write && ltx_used != 4'd8) begin
            in_fifo.push_back(next_seq - 1);
            pending = 1'b0;
            words_written++;
        end
    end

    always @(posedge clk_tx_root) begin
        if (u_lane.tx_fifo_read) begin
            if (in_fifo.size() == 0) fail("lane_tx read from an empty FIFO");
            else void'(in_fifo.pop_front());
        end
    end

    // Words caught in the FIFO by a reset must never come out. A core
    // datapath reset drops them once the clk_tx side has seen it.
    always @(negedge u_lane.u_tx_cdc.tx_side_n or negedge u_lane.u_tx_cdc.drained) begin
        foreach (in_fifo[i]) flushed[in_fifo[i]] = 1'b1;
        in_fifo.delete();
    end

    // ------------------------------------------------------------------------
    // Receiver check
    // ------------------------------------------------------------------------
    always @(posedge clk_core) begin
        if (erx_valid && !ignore_all) begin
            bit   good;
            bit   is_sdf;
            int   seq;
            logic [15:0] number;
            number = erx_word.data[31:16];
            good   = 1'b1;
            is_sdf = 1'b0;
            if (erx_word == IDLE_WORD) begin
                idle_received++;
                good = 1'b0;
            end else begin
                if (erx_word.k == 4'b0001 && erx_word.data[7:0] == K28_5) begin
                    is_sdf = (erx_word.data[15:12] == CW_SDF);
                end else if (erx_word.k == 4'b0000 && erx_word.data[15:0] == (number ^ 16'hA5C3)) begin
                    is_sdf = 1'b0;
                end else begin
                    garbled++;
                    good = 1'b0;
                    if (strict) fail($sformatf("garbled word %h in steady traffic", erx_word));
                end
                if (good) begin
                    seq = last_seq + int'($signed(16'(number - 16'(last_seq))));
                    words_checked++;
                    if (flushed.exists(seq)) fail($sformatf("stale word %0d from a flushed FIFO", seq));
                    if (strict) begin
                        if (seq != expected_seq) fail($sformatf("word %0d where %0d was expected", seq, expected_seq));
                        expected_seq = seq + 1;
                    end else begin
                        if (seq <= last_seq) fail($sformatf("word %0d after %0d: duplicate or out of order", seq, last_seq));
                        if (resync_known && seq > resync_seq) fail($sformatf("word %0d passed the lost resync SDF %0d", seq, resync_seq));
                        if (resync_known && seq == resync_seq && is_sdf) begin
                            strict       = 1'b1;
                            expected_seq = seq + 1;
                        end
                    end
                    last_seq = seq;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port rules during resets
    // ------------------------------------------------------------------------
    always @(posedge clk_core) begin
        if (checking && (!rst_core_n || !rst_tx_n) && ltx_used != 4'd8) fail($sformatf("ltx_used %0d during a reset", ltx_used));
        if ((!rst_core_n || !rst_rx_n) && erx_valid) fail("erx_valid during a reset");
        if (ltx_used > 4'd8) fail("ltx_used above 8");
        if (lane_code_error) begin
            code_errors_total++;
            if (strict && !disturbed) fail("code error in steady traffic");
        end
    end

    always @(posedge clk_tx_root) begin
        if (checking && !rst_tx_n && tx_sym != K28_5_NEG) fail($sformatf("tx_sym %b during the lane transmit reset", tx_sym));
    end

    // Soft resets last at least 32 core cycles, unless the chip reset cut
    // them short
    realtime core_low_at;
    realtime tx_low_at;
    realtime rx_low_at;
    bit      core_chip;
    bit      tx_chip;
    bit      rx_chip;

    always @(negedge rst_n) begin
        core_chip = 1'b1;
        tx_chip   = 1'b1;
        rx_chip   = 1'b1;
    end

    always @(negedge rst_core_n) begin
        core_low_at = $realtime;
        core_chip   = !rst_n;
    end

    always @(negedge rst_tx_n) begin
        tx_low_at = $realtime;
        tx_chip   = !rst_n;
    end

    always @(negedge rst_rx_n) begin
        rx_low_at = $realtime;
        rx_chip   = !rst_n;
    end

    always @(posedge rst_core_n) if (checking && !core_chip && $realtime - core_low_at < 32 * 7500) fail("short core reset");
    always @(posedge rst_tx_n) if (checking && !tx_chip && $realtime - tx_low_at < 32 * 7500) fail("short lane transmit reset");
    always @(posedge rst_rx_n) if (checking && !rx_chip && $realtime - rx_low_at < 32 * 7500) fail("short lane receive reset");

    // ------------------------------------------------------------------------
    // Elastic buffer: IDLE words dropped at six held, nothing else dropped
    // ------------------------------------------------------------------------
    always @(posedge clk_rx_root) begin
        logic [3:0] held;
        held = u_lane.u_elastic_buf.held;
        if (int'(held) > max_held) max_held = int'(held);
        if (held > 4'd8) fail("elastic buffer holds more than 8");
        if (u_lane.rx_valid && u_lane.u_elastic_buf.rx_side_n) begin
            if (u_lane.rx_idle) begin
                if (held >= 4'd6 && u_lane.u_elastic_buf.write) fail("IDLE written with six held");
                if (held < 4'd6 && !u_lane.u_elastic_buf.write) fail("IDLE dropped below six held");
                if (held >= 4'd6) begin
                    idle_dropped++;
                    if (!slow_core) idle_dropped_fast++;
                end
            end else if (!u_lane.u_elastic_buf.write) begin
                fail("word dropped by a full elastic buffer");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic pulse(input int which);
        @(posedge clk_core);
        case (which)
            0: core_reset_req <= 1'b1;
            1: lane_tx_reset_req <= 1'b1;
            default: lane_rx_reset_req <= 1'b1;
        endcase
        @(posedge clk_core);
        core_reset_req    <= 1'b0;
        lane_tx_reset_req <= 1'b0;
        lane_rx_reset_req <= 1'b0;
    endtask

    task automatic event_random();
        int choice;
        choice = $urandom_range(0, 9);
        if (verbose) $display("%t event %0d, next word %0d", $time, choice, next_seq);
        case (choice)
            0, 1: begin
                disturb(1'b0);
                pulse(0);
            end
            2, 3: begin
                disturb(1'b0);
                pulse(1);
            end
            4, 5: begin
                disturb(1'b0);
                pulse(2);
            end
            6: begin
                // Two or three resets together or a few cycles apart
                disturb(1'b0);
                fork
                    begin core_cycles($urandom_range(0, 3)); pulse(0); end
                    begin core_cycles($urandom_range(0, 3)); pulse(1); end
                    begin if ($urandom_range(0, 1) == 1) begin core_cycles($urandom_range(0, 3)); pulse(2); end end
                join
            end
            7: begin
                disturb(1'b0);
                #($urandom_range(0, 9999));
                rst_n = 1'b0;
                #($urandom_range(100000, 400000));
                rst_n = 1'b1;
            end
            8: begin
                disturb(1'b0);
                @(posedge clk_core);
                bist_hold <= 1'b1;
                core_cycles($urandom_range(40, 400));
                bist_hold <= 1'b0;
            end
            default: begin
                disturb(1'b1);
                if ($urandom_range(0, 1) == 1) void'(line.pop_front());
                else line.push_front(1'($urandom));
            end
        endcase
        // Traffic settles only after a loss of alignment seen from here on
        quiet_cycles  = 16;
        saw_unaligned = 1'b0;
    endtask

    int seed;
    int event_count;
    int flip_at;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("events=%d", event_count)) event_count = 150;
        inject_error = $test$plusargs("inject_error");
        verbose      = $test$plusargs("verbose");
        void'($urandom(seed));
        write_limit = 8;
        last_seq    = -1;
        disturb(1'b0);
        events = 0;

        // Chip reset, then traffic
        #40000;
        rst_n    = 1'b0;
        checking = 1'b1;
        #123456;
        rst_n        = 1'b1;
        quiet_cycles = 16;
        writing      = 1'b1;
        #200us;
        if (!strict) fail("no steady traffic after the chip reset");
        if (words_checked < 2000) fail($sformatf("only %0d words arrived", words_checked));

        // Resets of every kind, alone and together, in mid-traffic
        for (int n = 0; n < event_count; n++) begin
            if ($urandom_range(0, 4) == 0) #($urandom_range(100000, 1000000));
            else #($urandom_range(3000000, 15000000));
            event_random();
            if (inject_error && n == event_count / 2) begin
                wait (strict);
                #2us;
                flip_at = $urandom_range(0, 9);
                line[flip_at] = !line[flip_at];
            end
        end
        #20us;
        if (!strict) fail("traffic did not settle after the last reset");

        // Core slower than the lane words: IDLE words must be dropped. The
        // transmit FIFO is emptied first, so that no burst of words outruns
        // the slow reads.
        if (verbose) $display("%t slow core", $time);
        slow_core   = 1'b1;
        write_odds  = 1;
        write_limit = 1;
        #2us;
        core_half   = 30000;
        #300us;
        if (idle_dropped == 0) fail("no IDLE word was dropped with a slow core");
        core_half   = 3750;
        write_odds  = 3;
        write_limit = 8;
        #20us;
        slow_core = 1'b0;

        // Drain
        writing = 1'b0;
        wait (!pending);
        #20us;
        if (!strict) fail("traffic did not settle before the drain");
        if (expected_seq != next_seq) fail($sformatf("drain ended at word %0d of %0d", expected_seq, next_seq));
        if (ltx_used != 4'd0) fail($sformatf("ltx_used %0d after the drain", ltx_used));
        if (idle_dropped_fast != 0) fail($sformatf("%0d IDLE words dropped with a fast core", idle_dropped_fast));

        $display("tb_lane: seed %0d, %0d events, %0d words written, %0d checked, %0d garbled after resets",
                 seed, events, words_written, words_checked, garbled);
        $display("tb_lane: %0d IDLE received, %0d dropped, most held %0d, %0d code error pulses",
                 idle_received, idle_dropped, max_held, code_errors_total);
        if (errors != 0) $fatal(1, "tb_lane FAILED with %0d errors", errors);
        $display("tb_lane PASSED");
        $finish;
    end

endmodule
