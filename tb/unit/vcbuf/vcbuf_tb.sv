// ============================================================================
// vcbuf_tb.sv : unit check of vc_txbuf and vc_rxbuf in a loop
// ============================================================================
module vcbuf_tb;
    import sfb_pkg::*;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #3.75 clk = ~clk;

    // Transmit buffer under a random packet source
    logic        txw_valid;
    logic        txw_ready;
    logic [31:0] txw_data;
    word_tag_t   txw_tag;
    logic        frame_ready;
    frame_desc_t frame_desc;
    logic        rd_en;
    logic [5:0]  rd_index;
    logic [31:0] rd_data;
    logic        frame_release;
    bist_cmd_t   bist_cmd;
    logic        fail_tx;
    logic        fail_rx;

    assign bist_cmd = '0;

    vc_txbuf u_tx (
        .clk (clk), .rst_n (rst_n), .cfg_rst_n (rst_n), .scan_en (1'b0),
        .txw_valid (txw_valid), .txw_ready (txw_ready), .txw_data (txw_data), .txw_tag (txw_tag),
        .frame_ready (frame_ready), .frame_desc (frame_desc), .rd_en (rd_en), .rd_index (rd_index),
        .rd_data (rd_data), .frame_release (frame_release), .bist_cmd (bist_cmd), .bist_fail (fail_tx)
    );

    // Receive buffer fed frame by frame
    logic        slot_free;
    logic        wr_en;
    logic [5:0]  wr_index;
    logic [31:0] wr_data;
    logic        commit;
    frame_desc_t commit_desc;
    logic        slot_freed;
    logic        restart = 1'b0;
    logic        rxw_valid;
    logic        rxw_ready;
    logic [31:0] rxw_data;
    word_tag_t   rxw_tag;

    vc_rxbuf u_rx (
        .clk (clk), .rst_n (rst_n), .cfg_rst_n (rst_n), .scan_en (1'b0),
        .slot_free (slot_free), .wr_en (wr_en), .wr_index (wr_index), .wr_data (wr_data),
        .commit (commit), .commit_desc (commit_desc), .slot_freed (slot_freed), .restart (restart),
        .rxw_valid (rxw_valid), .rxw_ready (rxw_ready), .rxw_data (rxw_data), .rxw_tag (rxw_tag),
        .bist_cmd (bist_cmd), .bist_fail (fail_rx)
    );

    // Expected words
    logic [35:0] expect_q [$];
    int          errors = 0;
    int          received = 0;
    int          freed = 0;

    // Source: packets of random length, random valid. Inputs change 1 ns
    // after the edge, because the gated datapath clocks rise later in the
    // same time step and would otherwise take the new values.
    initial begin
        int length;
        txw_valid = 1'b0;
        txw_data  = '0;
        txw_tag   = '0;
        @(posedge rst_n);
        repeat (200) begin
            length = $urandom_range(1, 300);
            for (int b = 0; b < length; b += 4) begin
                int n;
                n = (length - b) > 4 ? 4 : (length - b);
                @(posedge clk);
                while ($urandom_range(0, 3) == 0) @(posedge clk);
                #1;
                txw_valid = 1'b1;
                txw_data  = $urandom;
                txw_tag   = '{end_mark: ((b + 4) >= length) ? (($urandom_range(0, 5) == 0) ? END_EEP : END_EOP) : END_NONE,
                             bytes_m1: 2'(n - 1)};
                @(negedge clk);
                while (!txw_ready) @(negedge clk);
                expect_q.push_back({txw_tag, txw_data});
                @(posedge clk);
                #1;
                txw_valid = 1'b0;
            end
        end
    end

    // Link stand-in: copy each closed frame into the receive buffer
    initial begin
        frame_desc_t d;
        rd_en         = 1'b0;
        rd_index      = '0;
        frame_release = 1'b0;
        wr_en         = 1'b0;
        wr_index      = '0;
        wr_data       = '0;
        commit        = 1'b0;
        commit_desc   = '0;
        @(posedge rst_n);
        // Inputs change 1 ns after the edge, as a flip-flop's would: the
        // macro's gated clock edge comes later in the same time step.
        forever begin
            @(posedge clk);
            #1;
            if (frame_ready && slot_free) begin
                d = frame_desc;
                for (int i = 0; i <= d.words_m1 + 2; i++) begin
                    rd_en    = (i <= d.words_m1);
                    rd_index = 6'(i);
                    wr_en    = (i >= 2);
                    wr_index = 6'(i - 2);
                    wr_data  = rd_data;
                    @(posedge clk);
                    #1;
                end
                rd_en  = 1'b0;
                wr_en  = 1'b0;
                commit = 1'b1;
                commit_desc = d;
                frame_release = 1'b1;
                @(posedge clk);
                #1;
                commit = 1'b0;
                frame_release = 1'b0;
            end
        end
    end

    // Sink with random ready
    initial rxw_ready = 1'b0;

    always @(posedge clk) begin
        if (slot_freed) freed++;
        if (rst_n && rxw_valid && rxw_ready) begin
            logic [35:0] want;
            want = expect_q.pop_front();
            received++;
            if (want !== {rxw_tag, rxw_data}) begin
                errors++;
                if (errors < 10) $display("mismatch %0d: got %h want %h", received, {rxw_tag, rxw_data}, want);
            end
        end
        #1;
        rxw_ready = ($urandom_range(0, 2) != 0);
    end

    initial begin
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (400000) @(posedge clk);
        $display("received %0d words, %0d left, %0d slots freed, %0d errors", received, expect_q.size(), freed, errors);
        if (errors == 0 && received > 5000 && expect_q.size() == 0) $display("UNIT PASS");
        else $display("UNIT FAIL");
        $finish;
    end

endmodule
