// ============================================================================
// vc_rxbuf.sv : receive frame buffer of one virtual channel
// ============================================================================
module vc_rxbuf
    import sfb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,
    input  logic        scan_en,

    output logic        slot_free,
    input  logic        wr_en,
    input  logic [5:0]  wr_index,
    input  logic [31:0] wr_data,
    input  logic        commit,
    input  frame_desc_t commit_desc,
    output logic        slot_freed,
    input  logic        restart,

    output logic        rxw_valid,
    input  logic        rxw_ready,
    output logic [31:0] rxw_data,
    output word_tag_t   rxw_tag,

    input  bist_cmd_t   bist_cmd,
    output logic        bist_fail
);

    localparam int OUT_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------
    logic              running;
    logic [3:0]        full;
    frame_desc_t       desc [SLOTS_PER_VC];
    logic [1:0]        wr_slot;
    logic [1:0]        rd_slot;
    logic              write_ok;
    logic              commit_ok;
    logic              commit_q;
    logic              packet_open;
    logic [3:0]        cut;

    // ------------------------------------------------------------------------
    // Datapath clock
    // ------------------------------------------------------------------------
    logic run;
    logic datapath_clk;

    datapath_gate u_datapath_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .cfg_rst_n (cfg_rst_n),
        .scan_en   (scan_en),
        .run       (run),
        .gclk      (datapath_clk)
    );

    assign slot_free = running && !full[wr_slot] && !commit_q;
    assign write_ok  = wr_en && slot_free;
    assign commit_ok = commit && slot_free;

    // ------------------------------------------------------------------------
    // Registered write into the macro
    // ------------------------------------------------------------------------
    // A committed slot becomes readable one edge after its commit, which is
    // never earlier than the write of its last word.
    logic        mem_wr_en;
    logic [7:0]  mem_wr_addr;
    logic [31:0] mem_wr_data;

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_wr_en   <= 1'b0;
            mem_wr_addr <= '0;
            mem_wr_data <= '0;
            commit_q    <= 1'b0;
            running     <= 1'b0;
            wr_slot     <= '0;
        end else begin
            mem_wr_en   <= write_ok;
            mem_wr_addr <= {wr_slot, wr_index};
            mem_wr_data <= wr_data;
            commit_q    <= commit_ok;
            running     <= 1'b1;
            if (commit_q) begin
                wr_slot <= wr_slot + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read scheduling
    // ------------------------------------------------------------------------
    logic       rd_active;
    logic [5:0] rd_index;
    logic       issue;
    logic       issue_last;
    logic       hold_last;
    logic [2:0] in_flight;
    logic [2:0] out_count;
    logic       mem_rd_en;
    logic [7:0] mem_rd_addr;
    word_tag_t  tag_q1;
    word_tag_t  tag_q2;
    word_tag_t  issue_tag;
    word_tag_t  issue_tag_q;
    logic       valid_q1;
    logic       valid_q2;
    logic [31:0] mem_rd_data;

    // The last word of a frame without an end marker waits in its slot until
    // the next frame is committed or a restart cuts the packet, because EEP
    // travels only in the tag of a word still to be read.
    assign in_flight  = {2'b00, mem_rd_en} + {2'b00, valid_q1} + {2'b00, valid_q2};
    assign issue_last = rd_index == desc[rd_slot].words_m1;
    assign hold_last  = issue_last && (desc[rd_slot].end_mark == END_NONE) && !cut[rd_slot]
                        && !full[rd_slot + 2'd1];
    assign issue      = rd_active && ((out_count + in_flight) < 3'(OUT_DEPTH)) && !hold_last;
    assign issue_tag  = !issue_last ? '{end_mark: END_NONE, bytes_m1: 2'd3}
                      : cut[rd_slot] ? '{end_mark: END_EEP, bytes_m1: desc[rd_slot].bytes_m1}
                                     : '{end_mark: desc[rd_slot].end_mark, bytes_m1: desc[rd_slot].bytes_m1};

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_active   <= 1'b0;
            rd_index    <= '0;
            rd_slot     <= '0;
            slot_freed  <= 1'b0;
            mem_rd_en   <= 1'b0;
            mem_rd_addr <= '0;
            tag_q1      <= '0;
            tag_q2      <= '0;
            valid_q1    <= 1'b0;
            valid_q2    <= 1'b0;
        end else begin
            slot_freed <= 1'b0;
            mem_rd_en  <= issue;
            if (issue) begin
                mem_rd_addr <= {rd_slot, rd_index};
            end

            valid_q1 <= mem_rd_en;
            valid_q2 <= valid_q1;
            tag_q1   <= issue_tag_q;
            tag_q2   <= tag_q1;

            if (!rd_active) begin
                rd_active <= running && full[rd_slot];
                rd_index  <= '0;
            end else if (issue) begin
                rd_index <= rd_index + 1'b1;
                if (issue_last) begin
                    rd_active  <= 1'b0;
                    rd_slot    <= rd_slot + 1'b1;
                    slot_freed <= 1'b1;
                end
            end
        end
    end

    // The tag travels beside the read, one stage behind the address register
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_tag_q <= '0;
        end else if (issue) begin
            issue_tag_q <= issue_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Packets cut by a restart
    // ------------------------------------------------------------------------
    // A restart loses the frames that would have continued an open packet,
    // so the last committed frame, when it has no end marker, is marked to
    // end with EEP. A commit in the restart cycle counts as before it.
    logic       cut_now;
    logic [1:0] last_slot;

    assign last_slot = (commit_ok || commit_q) ? wr_slot : wr_slot - 2'd1;
    assign cut_now   = restart && (commit_ok ? (commit_desc.end_mark == END_NONE) : packet_open);

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
        end else if (restart) begin
            packet_open <= 1'b0;
        end else if (commit_ok) begin
            packet_open <= commit_desc.end_mark == END_NONE;
        end
    end

    for (genvar s = 0; s < SLOTS_PER_VC; s++) begin : g_slot
        logic        desc_enable;
        logic        desc_clk;
        frame_desc_t slot_desc;

        assign desc_enable = (run && commit_ok && (wr_slot == s)) || !cfg_rst_n;

        icg u_desc_gate (
            .clk     (clk),
            .enable  (desc_enable),
            .scan_en (scan_en),
            .gclk    (desc_clk)
        );

        always_ff @(posedge desc_clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_desc <= '0;
            end else begin
                slot_desc <= commit_desc;
            end
        end

        assign desc[s] = slot_desc;

        a_desc_shut_while_held : assert property (@(posedge clk) !(cfg_rst_n && !rst_n && desc_enable));

        always_ff @(posedge datapath_clk or negedge rst_n) begin
            if (!rst_n) begin
                full[s] <= 1'b0;
            end else begin
                if (commit_q && (wr_slot == s)) begin
                    full[s] <= 1'b1;
                end else if (rd_active && issue && issue_last && (rd_slot == s)) begin
                    full[s] <= 1'b0;
                end
            end
        end

        always_ff @(posedge datapath_clk or negedge rst_n) begin
            if (!rst_n) begin
                cut[s] <= 1'b0;
            end else begin
                if (cut_now && (last_slot == s)) begin
                    cut[s] <= 1'b1;
                end else if (rd_active && issue && issue_last && (rd_slot == s)) begin
                    cut[s] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------------
    logic [31:0] out_data [OUT_DEPTH];
    word_tag_t   out_tag  [OUT_DEPTH];
    logic [1:0]  out_head;
    logic [1:0]  out_tail;
    logic        push;
    logic        pop;

    assign push = valid_q2;
    assign pop  = rxw_valid && rxw_ready;

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_head  <= '0;
            out_tail  <= '0;
            out_count <= '0;
        end else begin
            if (push) begin
                out_tail <= out_tail + 1'b1;
            end
            if (pop) begin
                out_head <= out_head + 1'b1;
            end
            out_count <= out_count + {2'b00, push} - {2'b00, pop};
        end
    end

    for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out_word
        logic        word_enable;
        logic        word_clk;
        logic [31:0] data;
        word_tag_t   tag;

        assign word_enable = run && push && (out_tail == 2'(i));

        icg u_word_gate (
            .clk     (clk),
            .enable  (word_enable),
            .scan_en (scan_en),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
            data <= mem_rd_data;
            tag  <= tag_q2;
        end

        assign out_data[i] = data;
        assign out_tag[i]  = tag;

        a_word_shut_while_held : assert property (@(posedge clk) !(cfg_rst_n && !rst_n && word_enable));
    end

    assign rxw_valid = out_count != '0;
    assign rxw_data  = out_data[out_head];
    assign rxw_tag   = out_tag[out_head];

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------
    sram_2p u_mem (
        .clk       (clk),
        .rst_n     (cfg_rst_n),
        .scan_en   (scan_en),
        .wr_en     (mem_wr_en),
        .wr_addr   (mem_wr_addr),
        .wr_data   (mem_wr_data),
        .rd_en     (mem_rd_en),
        .rd_addr   (mem_rd_addr),
        .rd_data   (mem_rd_data),
        .bist_cmd  (bist_cmd),
        .bist_fail (bist_fail)
    );

endmodule
