// ============================================================================
// link_loop_tb.sv : two link layers back to back over a lossy word pipe
// ============================================================================
module link_loop_tb;
    import sfb_pkg::*;

    localparam int PIPE_DELAY = 24;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #3.75 clk = ~clk;

    int unsigned seed;
    int          packets_per_vc;
    int          error_rate;
    int          timeout_cycles;
    int          stall_period;
    bit          restart_test;
    bit          cut_test;

    // ------------------------------------------------------------------------
    // Two ends
    // ------------------------------------------------------------------------
    logic         txw_valid [2][NUM_VCS];
    logic         txw_ready [2][NUM_VCS];
    logic [31:0]  txw_data  [2][NUM_VCS];
    word_tag_t    txw_tag   [2][NUM_VCS];
    logic         rxw_valid [2][NUM_VCS];
    logic         rxw_ready [2][NUM_VCS];
    logic [31:0]  rxw_data  [2][NUM_VCS];
    word_tag_t    rxw_tag   [2][NUM_VCS];
    logic         ltx_write [2];
    lane_word_t   ltx_word  [2];
    logic [3:0]   ltx_used  [2];
    logic         erx_valid [2];
    lane_word_t   erx_word  [2];
    link_cfg_t    cfg       [2];
    link_status_t status    [2];
    logic [8:0]   bist_fail [2];

    logic         enable    [2] = '{1'b1, 1'b1};

    for (genvar e = 0; e < 2; e++) begin : g_cfg
        assign cfg[e] = '{link_enable: enable[e], ack_timeout: 16'd1500, fct_interval: 16'd400};
    end

    for (genvar e = 0; e < 2; e++) begin : g_end
        link_layer u_link (
            .clk          (clk),
            .rst_n        (rst_n),
            .cfg_rst_n    (rst_n),
            .scan_en      (1'b0),
            .txw_valid    (txw_valid[e]),
            .txw_ready    (txw_ready[e]),
            .txw_data     (txw_data[e]),
            .txw_tag      (txw_tag[e]),
            .rxw_valid    (rxw_valid[e]),
            .rxw_ready    (rxw_ready[e]),
            .rxw_data     (rxw_data[e]),
            .rxw_tag      (rxw_tag[e]),
            .ltx_write    (ltx_write[e]),
            .ltx_word     (ltx_word[e]),
            .ltx_used     (ltx_used[e]),
            .erx_valid    (erx_valid[e]),
            .erx_word     (erx_word[e]),
            .lane_aligned (1'b1),
            .cfg          (cfg[e]),
            .status       (status[e]),
            .bist_cmd     ('0),
            .bist_fail    (bist_fail[e])
        );
    end

    // ------------------------------------------------------------------------
    // Packet sources and expected words
    // ------------------------------------------------------------------------
    logic [35:0] expect_q [2][NUM_VCS][$];
    logic [35:0] source_q [2][NUM_VCS][$];
    int          words_sent [2][NUM_VCS];
    int          words_received [2][NUM_VCS];
    int          mismatches = 0;

    function automatic logic [35:0] pack_word(input logic [31:0] data, input word_tag_t tag);
        return {tag, data};
    endfunction

    // One packet from end e on VC v. With cut_words set, the far end should
    // deliver only that many words, the last one closed with EEP.
    task automatic add_packet(input int e, input int v, input int bytes, input int cut_words);
        int words;
        logic [31:0] data;
        word_tag_t   tag;
        words = (bytes + 3) / 4;
        for (int w = 0; w < words; w++) begin
            data = $urandom;
            if (w == words - 1) begin
                tag.end_mark = END_EOP;
                tag.bytes_m1 = 2'(bytes - 1 - 4 * w);
            end else begin
                tag.end_mark = END_NONE;
                tag.bytes_m1 = 2'd3;
            end
            source_q[e][v].push_back(pack_word(data, tag));
            if (cut_words == 0 || w < cut_words - 1) begin
                expect_q[1 - e][v].push_back(pack_word(data, tag));
            end else if (w == cut_words - 1) begin
                expect_q[1 - e][v].push_back(pack_word(data, '{end_mark: END_EEP, bytes_m1: 2'd3}));
            end
        end
    endtask

    task automatic make_packets(input int e, input int v);
        int bytes;
        int words;
        logic [31:0] data;
        word_tag_t   tag;
        for (int p = 0; p < packets_per_vc; p++) begin
            bytes = 1 + ($urandom % 300);
            words = (bytes + 3) / 4;
            for (int w = 0; w < words; w++) begin
                data = $urandom;
                if (w == words - 1) begin
                    tag.end_mark = ($urandom % 8 == 0) ? END_EEP : END_EOP;
                    tag.bytes_m1 = 2'(bytes - 1 - 4 * w);
                end else begin
                    tag.end_mark = END_NONE;
                    tag.bytes_m1 = 2'd3;
                end
                source_q[e][v].push_back(pack_word(data, tag));
                expect_q[1 - e][v].push_back(pack_word(data, tag));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane model: eight-entry FIFO read every 5 or 6 cycles, a delay line, and
    // an occasional lost or bit-flipped word
    // ------------------------------------------------------------------------
    lane_word_t fifo [2][$];
    lane_word_t line_word  [2][PIPE_DELAY];
    logic       line_valid [2][PIPE_DELAY];
    int         read_phase [2];
    int         dropped = 0;
    int         corrupted = 0;
    int         lane_words [2];
    int         read_age [2][3];
    bit         sending [2] = '{1'b0, 1'b0};
    bit         blocked [2] = '{1'b0, 1'b0};
    bit         stalled [2][NUM_VCS];
    int         bubbles [2] = '{0, 0};

    function automatic lane_word_t idle_word();
        lane_word_t word;
        logic [7:0] crc;
        logic       feedback;
        logic [15:0] bits;
        bits = {8'h10, 8'h00};
        crc  = 8'h00;
        for (int i = 15; i >= 0; i--) begin
            feedback = crc[7] ^ bits[i];
            crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        word.k    = 4'b0001;
        word.data = {crc, 8'h00, 8'h10, 8'hBC};
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus, driven 1 ns after each clock edge
    // ------------------------------------------------------------------------
    int cycle = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("packets=%d", packets_per_vc)) packets_per_vc = 20;
        if (!$value$plusargs("error_rate=%d", error_rate)) error_rate = 400;
        if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 400000;
        if (!$value$plusargs("stall=%d", stall_period)) stall_period = 0;
        restart_test = $test$plusargs("restart");
        cut_test     = $test$plusargs("cut");
        if (cut_test) packets_per_vc = 0;
        void'($urandom(seed));

        for (int e = 0; e < 2; e++) begin
            erx_valid[e]  = 1'b0;
            erx_word[e]   = '0;
            ltx_used[e]   = 4'd8;
            read_phase[e] = 0;
            lane_words[e] = 0;
            read_age[e]   = '{0, 0, 0};
            for (int i = 0; i < PIPE_DELAY; i++) begin
                line_valid[e][i] = 1'b0;
                line_word[e][i]  = '0;
            end
            for (int v = 0; v < NUM_VCS; v++) begin
                txw_valid[e][v] = 1'b0;
                txw_data[e][v]  = '0;
                txw_tag[e][v]   = '0;
                rxw_ready[e][v] = 1'b0;
                words_sent[e][v] = 0;
                words_received[e][v] = 0;
                stalled[e][v] = 1'b0;
                make_packets(e, v);
            end
        end

        repeat (10) @(posedge clk);
        #1;
        rst_n = 1'b1;

        forever begin
            @(posedge clk);
            #1;
            cycle++;
            for (int e = 0; e < 2; e++) begin
                // Sources: a word moves when valid and ready met at the edge
                for (int v = 0; v < NUM_VCS; v++) begin
                    if (txw_valid[e][v] && txw_ready_q[e][v]) begin
                        void'(source_q[e][v].pop_front());
                        words_sent[e][v]++;
                    end
                    txw_valid[e][v] = (source_q[e][v].size() != 0) && ($urandom % 4 != 0);
                    if (source_q[e][v].size() != 0) begin
                        {txw_tag[e][v], txw_data[e][v]} = source_q[e][v][0];
                    end
                    rxw_ready[e][v] = !stalled[e][v] && ($urandom % 3 != 0);
                end

                // lane_tx_cdc: the write seen at this edge, then a read
                if (ltx_write_q[e]) begin
                    if (fifo[e].size() >= 8) begin
                        $display("ERROR end %0d wrote into a full lane FIFO", e);
                        mismatches++;
                    end else begin
                        fifo[e].push_back(ltx_word_q[e]);
                    end
                    if ((ltx_word_q[e].k == 4'b0001) && (ltx_word_q[e].data[15:12] == 4'h3)) begin
                        sending[e] = 1'b1;
                    end
                    if ((ltx_word_q[e].k == 4'b0001) && (ltx_word_q[e].data[15:12] == 4'h7)) begin
                        sending[e] = 1'b0;
                    end
                end

                for (int i = PIPE_DELAY - 1; i > 0; i--) begin
                    line_valid[e][i] = line_valid[e][i - 1];
                    line_word[e][i]  = line_word[e][i - 1];
                end
                line_valid[e][0] = 1'b0;
                read_age[e][2] = read_age[e][1];
                read_age[e][1] = read_age[e][0];
                read_age[e][0] = 0;
                read_phase[e]++;
                if (read_phase[e] == ((lane_words[e] % 3 == 0) ? 6 : 5)) begin
                    read_phase[e] = 0;
                    lane_words[e]++;
                    line_valid[e][0] = 1'b1;
                    if (fifo[e].size() != 0) begin
                        line_word[e][0] = fifo[e].pop_front();
                        read_age[e][0] = 1;
                    end else begin
                        line_word[e][0] = idle_word();
                        bubbles[e] += int'(sending[e]);
                    end
                end
                // The read pointer reaches the core side through a synchronizer
                ltx_used[e] = 4'(fifo[e].size() + read_age[e][0] + read_age[e][1] + read_age[e][2]);

                // A bad lane for the bound checks: the FIFO reads full now and then
                if ((stall_period != 0) && (cycle % stall_period < 30)) begin
                    ltx_used[e] = 4'd8;
                end

                // Far end's elastic buffer output, with faults
                erx_valid[1 - e] = line_valid[e][PIPE_DELAY - 1] && !blocked[e];
                erx_word[1 - e]  = line_word[e][PIPE_DELAY - 1];
                if (erx_valid[1 - e] && (error_rate != 0) && ($urandom % error_rate == 0)) begin
                    if ($urandom % 2 == 0) begin
                        erx_valid[1 - e] = 1'b0;
                        dropped++;
                    end else begin
                        erx_word[1 - e].data[$urandom % 32] ^= 1'b1;
                        corrupted++;
                    end
                end
            end
        end
    end

    // Values the link layers saw at the last edge
    logic       txw_ready_q [2][NUM_VCS];
    logic       ltx_write_q [2];
    lane_word_t ltx_word_q  [2];

    always @(negedge clk) begin
        for (int e = 0; e < 2; e++) begin
            ltx_write_q[e] <= ltx_write[e];
            ltx_word_q[e]  <= ltx_word[e];
            for (int v = 0; v < NUM_VCS; v++) begin
                txw_ready_q[e][v] <= txw_ready[e][v];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sinks
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        logic [35:0] want;
        for (int e = 0; e < 2; e++) begin
            for (int v = 0; v < NUM_VCS; v++) begin
                if (rst_n && rxw_valid[e][v] && rxw_ready[e][v]) begin
                    if (expect_q[e][v].size() == 0) begin
                        $display("ERROR end %0d VC %0d: unexpected word %h", e, v, rxw_data[e][v]);
                        mismatches++;
                    end else begin
                        want = expect_q[e][v].pop_front();
                        if (want != {rxw_tag[e][v], rxw_data[e][v]}) begin
                            $display("ERROR end %0d VC %0d word %0d: got %h, want %h at cycle %0d", e, v,
                                     words_received[e][v], {rxw_tag[e][v], rxw_data[e][v]}, want, cycle);
                            mismatches++;
                            for (int i = 0; i < expect_q[e][v].size(); i++) begin
                                if (expect_q[e][v][i] == {rxw_tag[e][v], rxw_data[e][v]}) begin
                                    $display("  found %0d words further on", i + 1);
                                end
                            end
                        end
                    end
                    words_received[e][v]++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters and end of run
    // ------------------------------------------------------------------------
    int frames_sent [2];
    int frames_received [2];
    int nacks_sent [2];
    int replays [2];
    int crc_errors [2];
    int restarts [2];

    initial begin
        for (int e = 0; e < 2; e++) begin
            frames_sent[e] = 0;
            frames_received[e] = 0;
            nacks_sent[e] = 0;
            replays[e] = 0;
            crc_errors[e] = 0;
            restarts[e] = 0;
        end
    end

    always @(negedge clk) begin
        for (int e = 0; e < 2; e++) begin
            frames_sent[e]     += int'(status[e].frame_sent);
            frames_received[e] += int'(status[e].frame_received);
            nacks_sent[e]      += int'(status[e].nack_sent);
            replays[e]         += int'(status[e].replay_started);
            crc_errors[e]      += int'(status[e].crc_error);
            restarts[e]        += int'(status[e].link_restart);
        end
    end

    function automatic int words_left();
        int remaining = 0;
        for (int e = 0; e < 2; e++) begin
            for (int v = 0; v < NUM_VCS; v++) begin
                remaining += expect_q[e][v].size();
            end
        end
        return remaining;
    endfunction

    task automatic drain();
        do begin
            repeat (1000) @(posedge clk);
        end while ((words_left() != 0) && (cycle < timeout_cycles) && (mismatches == 0));
    endtask

    // ------------------------------------------------------------------------
    // Packets open across a restart
    // ------------------------------------------------------------------------
    // Receive: VC 0 of end 1 is stalled, its first frame of a 600-byte packet
    // is accepted, the rest is lost on the lane, and end 0 restarts the link.
    // Transmit: VC 1 of end 1 holds two frames, so end 0's third frame of a
    // 600-byte packet waits for credit while end 1 restarts the link. Both
    // cut packets must end with EEP after their delivered frames, and the
    // 40-byte packet sent after each restart must arrive on its own.
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic toggle_enable(input int e);
        int earlier [2];
        earlier = restarts;
        enable[e] = 1'b0;
        wait_cycles(100);
        enable[e] = 1'b1;
        wait ((restarts[0] > earlier[0]) && (restarts[1] > earlier[1]));
        wait_cycles(1);
    endtask

    task automatic cut_sequence();
        int base;
        wait ((restarts[0] == 1) && (restarts[1] == 1));

        stalled[1][0] = 1'b1;
        base = frames_received[1];
        add_packet(0, 0, 600, 64);
        wait (frames_received[1] == base + 1);
        blocked[0] = 1'b1;
        wait_cycles(300);
        enable[0] = 1'b0;
        wait_cycles(100);
        blocked[0] = 1'b0;
        enable[0] = 1'b1;
        wait ((restarts[0] == 2) && (restarts[1] == 2));
        add_packet(0, 0, 40, 0);
        wait_cycles(2000);
        stalled[1][0] = 1'b0;
        drain();

        stalled[1][1] = 1'b1;
        base = frames_received[1];
        add_packet(0, 1, 500, 0);
        wait (frames_received[1] == base + 2);
        add_packet(0, 1, 600, 128);
        wait (frames_received[1] == base + 4);
        wait (source_q[0][1].size() == 0);
        wait_cycles(300);
        toggle_enable(1);
        add_packet(0, 1, 40, 0);
        wait_cycles(2000);
        stalled[1][1] = 1'b0;
        drain();
    endtask

    initial begin
        bit pass;
        wait (rst_n);
        if (cut_test) begin
            cut_sequence();
        end else begin
            drain();
        end

        // Restart of one end with nothing outstanding, then a second load
        if (restart_test && (words_left() == 0)) begin
            @(posedge clk);
            #1;
            enable[0] = 1'b0;
            repeat (100) @(posedge clk);
            #1;
            enable[0] = 1'b1;

            // Frames sent before the far end restarts are lost by design, so
            // the second load waits for both ends to be running again
            wait ((restarts[0] == 2) && (restarts[1] == 2));
            for (int e = 0; e < 2; e++) begin
                for (int v = 0; v < NUM_VCS; v++) begin
                    make_packets(e, v);
                end
            end
            drain();
        end

        for (int e = 0; e < 2; e++) begin
            $display("end %0d: frames sent %0d received %0d, NACKs sent %0d, replays %0d, CRC errors %0d, restarts %0d",
                     e, frames_sent[e], frames_received[e], nacks_sent[e], replays[e], crc_errors[e], restarts[e]);
        end
        $display("IDLE words inside frames: %0d and %0d", bubbles[0], bubbles[1]);
        $display("lane faults: %0d dropped, %0d corrupted; %0d words left; %0d cycles", dropped, corrupted,
                 words_left(), cycle);
        pass = (words_left() == 0) && (mismatches == 0);
        if (($test$plusargs("full_rate")) && ((bubbles[0] != 0) || (bubbles[1] != 0))) begin
            $display("ERROR lane words left empty inside frames");
            pass = 1'b0;
        end
        if (cut_test && ((restarts[0] != 3) || (restarts[1] != 3))) begin
            $display("ERROR cut test: link restarts %0d and %0d, want 3 each", restarts[0], restarts[1]);
            pass = 1'b0;
        end
        if (restart_test && ((restarts[0] != 2) || (restarts[1] != 2))) begin
            $display("ERROR restart test: link restarts %0d and %0d, want 2 each", restarts[0], restarts[1]);
            pass = 1'b0;
        end
        if (pass) begin
            $display("LOOP PASS");
        end else begin
            $display("LOOP FAIL: %0d mismatches, %0d words not delivered", mismatches, words_left());
        end
        $finish;
    end

endmodule
