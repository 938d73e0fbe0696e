// ============================================================================
// link_tx.sv : frame scheduling, framing, replay and control words
// ============================================================================
module link_tx
    import sfb_pkg::*;
    import link_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic                        link_active,
    input  logic                        restart,
    input  logic                        link_start,
    input  logic [15:0]                 fct_interval,

    input  logic [NUM_VCS-1:0]          frame_ready,
    input  frame_desc_t                 frame_desc [NUM_VCS],
    output logic [NUM_VCS-1:0]          rd_en,
    output logic [5:0]                  rd_index,
    input  logic [31:0]                 rd_data [NUM_VCS],
    output logic [NUM_VCS-1:0]          frame_release,

    input  logic [3:0]                  base_seq,
    input  logic [3:0]                  next_seq,
    input  logic [3:0]                  out_count,
    input  logic                        window_full,
    output logic [2:0]                  lookup_slot,
    input  logic [1:0]                  lookup_vc,
    input  frame_desc_t                 lookup_desc,
    input  logic                        replay_start,
    input  logic                        replay_urgent,
    output logic                        replaying,
    output logic                        commit,
    output logic [1:0]                  commit_vc,
    output frame_desc_t                 commit_desc,
    output logic                        mem_en,
    output logic                        mem_we,
    output logic [7:0]                  mem_addr,
    output logic [63:0]                 mem_wdata,
    input  logic [63:0]                 mem_rdata,

    input  logic                        answer_valid,
    input  logic                        answer_nack,
    input  logic [3:0]                  answer_seq,
    input  logic [NUM_VCS-1:0][2:0]     freed_count,
    input  logic [NUM_VCS-1:0]          slot_freed,
    input  logic                        credit_valid,
    input  logic [1:0]                  credit_vc,
    input  logic [2:0]                  credit_count,

    input  logic                        init_send,
    input  logic [3:0]                  init_send_code,

    output logic                        ltx_write,
    output lane_word_t                  ltx_word,
    input  logic [3:0]                  ltx_used,

    output logic                        frame_sent,
    output logic                        nack_sent
);

    localparam int DEPTH = 4;

    // ------------------------------------------------------------------------
    // Engine state
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        IDLE  = 3'd0,
        SDF   = 3'd1,
        DATA  = 3'd2,
        EDF   = 3'd3,
        NEXT  = 3'd4
    } step_t;

    step_t       step;
    logic        first_urgent;
    logic [1:0]  frame_vc;
    frame_desc_t desc;
    logic [2:0]  retry_slot;
    logic [3:0]  replay_seq;
    logic [5:0]  issue_index;
    logic        issue_done;
    logic [5:0]  arrive_index;
    logic [15:0] crc;
    logic        abandon;

    // A replay or a restart drops the frame being built and every word queued
    assign abandon = restart || !link_active || replay_start;

    // ------------------------------------------------------------------------
    // Frame word queue
    // ------------------------------------------------------------------------
    lane_word_t  queue_word [DEPTH];
    logic        urgent_at_head;
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic [2:0]  reserved;
    logic        space;
    logic        push;
    lane_word_t  push_word;
    logic        pop;

    assign space = reserved < 3'(DEPTH);

    // ------------------------------------------------------------------------
    // Transmit arbitration
    // ------------------------------------------------------------------------
    // Frame words stop at two entries of lane_tx_cdc, FCT and INIT at six, so
    // an answer or the first word of a NACK replay always finds room.
    logic       answer_pending;
    lane_word_t answer_word;
    logic       answer_is_nack;
    logic       init_pending;
    lane_word_t init_word;
    logic       fct_pending;
    lane_word_t fct_word;
    logic       below_2;
    logic       below_6;
    logic       below_8;
    logic       head_valid;
    logic       head_urgent;
    logic       take_answer;
    logic       take_urgent;
    logic       take_init;
    logic       take_fct;
    logic       take_frame;

    assign below_2     = ltx_used < 4'd2;
    assign below_6     = ltx_used < 4'd6;
    assign below_8     = ltx_used < 4'd8;
    assign head_valid  = (queue_count != 3'd0) && !abandon;
    assign head_urgent = urgent_at_head;

    assign take_answer = answer_pending && below_8;
    assign take_urgent = !take_answer && head_valid && head_urgent && below_8;
    assign take_init   = !take_answer && !take_urgent && init_pending && below_6;
    assign take_fct    = !take_answer && !take_urgent && !init_pending && fct_pending && below_6;
    assign take_frame  = !take_answer && !take_urgent && !take_init && !take_fct
                         && head_valid && !head_urgent && below_2;
    assign pop         = take_urgent || take_frame;

    always_comb begin
        ltx_write = 1'b1;
        if (take_answer) begin
            ltx_word = answer_word;
        end else if (take_init) begin
            ltx_word = init_word;
        end else if (take_fct) begin
            ltx_word = fct_word;
        end else begin
            ltx_word  = queue_word[queue_head];
            ltx_write = pop;
        end
    end

    assign nack_sent = take_answer && answer_is_nack;

    // ------------------------------------------------------------------------
    // ACK and NACK
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_pending <= 1'b0;
            answer_word    <= '0;
            answer_is_nack <= 1'b0;
        end else if (restart) begin
            answer_pending <= 1'b0;
        end else if (answer_valid) begin
            answer_pending <= 1'b1;
            answer_is_nack <= answer_nack;
            answer_word    <= ctrl_word(answer_nack ? CW_NACK : CW_ACK, answer_seq, 8'h00);
        end else if (take_answer) begin
            answer_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // INIT
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_pending <= 1'b0;
            init_word    <= '0;
        end else if (init_send) begin
            init_pending <= 1'b1;
            init_word    <= ctrl_word(CW_INIT, init_send_code, 8'h00);
        end else if (take_init) begin
            init_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // FCT
    // ------------------------------------------------------------------------
    logic [NUM_VCS-1:0] fct_due;
    logic [15:0]        fct_timer;
    logic               frame_busy;
    logic               fct_repeat;
    logic               fct_load;
    logic [1:0]         fct_vc;
    logic               fct_found;

    // A frame counts as sent until its EDF has left the queue, since FCTs
    // overtake queued frame words and a short interval would starve them
    assign frame_busy = (step != IDLE) || (queue_count != 3'd0);
    assign fct_repeat = link_active && !frame_busy && (fct_timer >= fct_interval);
    assign fct_load   = (!fct_pending || take_fct) && fct_found;

    always_comb begin
        fct_vc    = '0;
        fct_found = 1'b0;
        for (int v = NUM_VCS - 1; v >= 0; v--) begin
            if (fct_due[v]) begin
                fct_vc    = 2'(v);
                fct_found = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fct_due     <= '0;
            fct_pending <= 1'b0;
            fct_word    <= '0;
            fct_timer   <= '0;
        end else if (restart || !link_active) begin
            fct_due     <= '0;
            fct_pending <= 1'b0;
            fct_timer   <= '0;
        end else begin
            if (fct_load) begin
                fct_pending <= 1'b1;
                fct_word    <= ctrl_word(CW_FCT, {fct_vc, 2'b00}, {5'b00000, freed_count[fct_vc]});
            end else if (take_fct) begin
                fct_pending <= 1'b0;
            end

            for (int v = 0; v < NUM_VCS; v++) begin
                if (link_start || fct_repeat || slot_freed[v]) begin
                    fct_due[v] <= 1'b1;
                end else if (fct_load && (fct_vc == 2'(v))) begin
                    fct_due[v] <= 1'b0;
                end
            end

            if (frame_busy || fct_repeat) begin
                fct_timer <= '0;
            end else begin
                fct_timer <= fct_timer + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------------
    logic [NUM_VCS-1:0][2:0] credit_last;
    logic [NUM_VCS-1:0][2:0] sent_count;
    logic [NUM_VCS-1:0]      credit_ok;

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_credit
        assign credit_ok[v] = credit_last[v] != sent_count[v];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                credit_last[v] <= '0;
                sent_count[v]  <= '0;
            end else if (restart) begin
                credit_last[v] <= '0;
                sent_count[v]  <= '0;
            end else begin
                if (credit_valid && (credit_vc == v)) begin
                    credit_last[v] <= credit_count;
                end
                if (commit && (frame_vc == v)) begin
                    sent_count[v] <= sent_count[v] + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packets cut by a restart
    // ------------------------------------------------------------------------
    // The far end ends an open packet with EEP when the link restarts, so
    // the frames that remain of a packet already begun on the lane are
    // released unsent, one a cycle, up to the one that carries its end.
    logic [NUM_VCS-1:0] packet_open;
    logic [NUM_VCS-1:0] dropping;
    logic [NUM_VCS-1:0] drop;

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_drop
        assign drop[v] = dropping[v] && frame_ready[v];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                packet_open[v] <= 1'b0;
                dropping[v]    <= 1'b0;
            end else begin
                if (restart) begin
                    packet_open[v] <= 1'b0;
                end else if (commit && (frame_vc == v)) begin
                    packet_open[v] <= desc.end_mark == END_NONE;
                end

                if (restart && packet_open[v]) begin
                    dropping[v] <= 1'b1;
                end else if (drop[v] && (frame_desc[v].end_mark != END_NONE)) begin
                    dropping[v] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scheduler: round robin over VCs with a frame, credit and a retry slot
    // ------------------------------------------------------------------------
    logic [NUM_VCS-1:0] eligible;
    logic [1:0]         rr_next;
    logic [1:0]         pick;
    logic               pick_found;
    logic               start_new;

    assign eligible = frame_ready & credit_ok & ~dropping;

    always_comb begin
        pick       = rr_next;
        pick_found = 1'b0;
        for (int i = 0; i < NUM_VCS; i++) begin
            if (!pick_found && eligible[2'(rr_next + 2'(i))]) begin
                pick       = 2'(rr_next + 2'(i));
                pick_found = 1'b1;
            end
        end
    end

    assign start_new = (step == IDLE) && !abandon && pick_found && !window_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rr_next <= '0;
        end else if (start_new) begin
            rr_next <= pick + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Reads from the transmit buffers and the retry buffer
    // ------------------------------------------------------------------------
    logic        issue;
    logic        issue_last;
    logic        copy;
    logic        read_q1;
    logic        read_q2;
    logic        read_q3;
    logic        odd_q1;
    logic        odd_q2;
    logic        odd_q3;
    logic        arrive;
    logic [31:0] arrive_word;
    logic        arrive_last;
    logic [31:0] pair_low;
`ifdef SFB_CORE_PERIOD_PS
    localparam int SOURCES = NUM_VCS + 2;

    logic [SOURCES-1:0] read_source;
    logic [SOURCES-1:0] byte_source [4];
    logic [31:0]        read_word;
    logic [SOURCES-1:0] expected_source;
`endif

    assign issue       = (step == DATA) && !issue_done && space && !abandon;
    assign issue_last  = issue_index == desc.words_m1;
    assign arrive_last = arrive_index == desc.words_m1;

    // A new frame's words are copied into the retry buffer two to an entry.
    // Copies and replay reads never meet, since a replay drops the new frame.
    assign copy = arrive && !replaying && !abandon && (arrive_index[0] || arrive_last);

    // Memory ports, driven straight from these registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en     <= '0;
            rd_index  <= '0;
            mem_en    <= 1'b0;
            mem_we    <= 1'b0;
            mem_addr  <= '0;
            mem_wdata <= '0;
            pair_low  <= '0;
        end else begin
            for (int v = 0; v < NUM_VCS; v++) begin
                rd_en[v] <= issue && !replaying && (frame_vc == 2'(v));
            end
            if (issue) begin
                rd_index <= issue_index;
            end

            mem_en <= 1'b0;
            mem_we <= 1'b0;
            if (issue && replaying) begin
                mem_en   <= 1'b1;
                mem_addr <= {retry_slot, issue_index[5:1]};
            end else if (copy) begin
                mem_en    <= 1'b1;
                mem_we    <= 1'b1;
                mem_addr  <= {retry_slot, arrive_index[5:1]};
                mem_wdata <= arrive_index[0] ? {arrive_word, pair_low} : {32'h0000_0000, arrive_word};
            end

            if (arrive && !replaying && !arrive_index[0]) begin
                pair_low <= arrive_word;
            end
        end
    end

    // Read data comes back three cycles after the issue: the port register,
    // the macro and its capture register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q1     <= 1'b0;
            read_q2     <= 1'b0;
            read_q3     <= 1'b0;
            odd_q1      <= 1'b0;
            odd_q2      <= 1'b0;
            odd_q3      <= 1'b0;
            arrive      <= 1'b0;
            arrive_word <= '0;
        end else begin
            read_q1 <= issue;
            read_q2 <= read_q1 && !abandon;
            read_q3 <= read_q2 && !abandon;
            odd_q1  <= issue_index[0];
            odd_q2  <= odd_q1;
            odd_q3  <= odd_q2;
            arrive  <= read_q3 && !abandon;
            if (read_q3) begin
`ifdef SFB_CORE_PERIOD_PS
                arrive_word <= read_word;
`else
                if (replaying) begin
                    arrive_word <= odd_q3 ? mem_rdata[63:32] : mem_rdata[31:0];
                end else begin
                    arrive_word <= rd_data[frame_vc];
                end
`endif
            end
        end
    end

`ifdef SFB_CORE_PERIOD_PS
    // ------------------------------------------------------------------------
    // Registered read source select
    // ------------------------------------------------------------------------
    // At the grade's shorter period the decode of frame_vc ahead of the
    // word multiplexer does not fit beside the wires from the macros, so the
    // source is decoded with read_q2 into a one-hot select, one copy for
    // each byte of the word. frame_vc and replaying cannot change between
    // read_q2 and read_q3: only a replay or a restart changes them while
    // reads are in flight, and both clear read_q3.
    always_comb begin
        read_source = '0;
        if (replaying) begin
            read_source[NUM_VCS + int'(odd_q2)] = 1'b1;
        end else begin
            read_source[frame_vc] = 1'b1;
        end
    end

    // The keep attribute stops synthesis from merging the equal copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                byte_source[lane] <= '0;
            end
        end else if (read_q2) begin
            for (int lane = 0; lane < 4; lane++) begin
                byte_source[lane] <= read_source;
            end
        end
    end

    always_comb begin
        read_word = '0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int v = 0; v < NUM_VCS; v++) begin
                read_word[8*lane +: 8] |= {8{byte_source[lane][v]}} & rd_data[v][8*lane +: 8];
            end
            read_word[8*lane +: 8] |= {8{byte_source[lane][NUM_VCS]}} & mem_rdata[8*lane +: 8];
            read_word[8*lane +: 8] |= {8{byte_source[lane][NUM_VCS + 1]}} & mem_rdata[32 + 8*lane +: 8];
        end
    end

    // Simulation only: each byte's select is the decode of the frame state
    // whenever arrive_word loads.
    always_comb begin
        expected_source = '0;
        if (replaying) begin
            expected_source[NUM_VCS + int'(odd_q3)] = 1'b1;
        end else begin
            expected_source[frame_vc] = 1'b1;
        end
    end

    a_read_source : assert property (@(posedge clk) !read_q3
        || ((byte_source[0] == expected_source) && (byte_source[1] == expected_source)
            && (byte_source[2] == expected_source) && (byte_source[3] == expected_source)))
        else $error("read source select differs from frame_vc and replaying");
`endif

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    logic [7:0]  sdf_byte1;
    logic [7:0]  sdf_byte2;
    logic [3:0]  edf_seq;
    logic [7:0]  edf_byte1;
    logic [15:0] edf_crc;
    lane_word_t  sdf_word;
    lane_word_t  edf_word;
    logic        push_sdf;
    logic        push_edf;
    logic        push_data;
    logic [3:0]  replay_offset;

    assign sdf_byte1 = {CW_SDF, frame_vc, desc.end_mark};
    assign sdf_byte2 = {desc.bytes_m1, desc.words_m1};
    assign sdf_word  = ctrl_word(CW_SDF, sdf_byte1[3:0], sdf_byte2);
    assign edf_seq   = replaying ? replay_seq : next_seq;
    assign edf_byte1 = {CW_EDF, edf_seq};
    assign edf_crc   = crc16_byte(crc, edf_byte1);
    assign edf_word  = '{k: 4'b0001, data: {edf_crc[7:0], edf_crc[15:8], edf_byte1, K28_5}};

    assign push_sdf  = (step == SDF) && space && !abandon;
    assign push_data = arrive && !abandon;
    assign push_edf  = (step == EDF) && space && !abandon;
    assign push      = push_sdf || push_data || push_edf;
    assign push_word = push_sdf ? sdf_word : push_edf ? edf_word : '{k: 4'b0000, data: arrive_word};

    assign commit        = push_edf && !replaying;
    assign commit_vc     = frame_vc;
    assign commit_desc   = desc;
    assign frame_sent    = commit;
    assign replay_offset = replay_seq - base_seq;
    assign lookup_slot   = replay_start ? base_seq[2:0] : replay_seq[2:0];

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_release
        assign frame_release[v] = (commit && (frame_vc == v)) || drop[v];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step         <= IDLE;
            replaying    <= 1'b0;
            first_urgent <= 1'b0;
            frame_vc     <= '0;
            desc         <= '0;
            retry_slot   <= '0;
            replay_seq   <= '0;
            issue_index  <= '0;
            issue_done   <= 1'b0;
            arrive_index <= '0;
            crc          <= '0;
        end else if (restart || !link_active) begin
            step         <= IDLE;
            replaying    <= 1'b0;
            first_urgent <= 1'b0;
        end else if (replay_start) begin
            step         <= SDF;
            replaying    <= 1'b1;
            first_urgent <= replay_urgent;
            frame_vc     <= lookup_vc;
            desc         <= lookup_desc;
            retry_slot   <= base_seq[2:0];
            replay_seq   <= base_seq;
        end else begin
            case (step)
                IDLE: begin
                    if (start_new) begin
                        step       <= SDF;
                        replaying  <= 1'b0;
                        frame_vc   <= pick;
                        desc       <= frame_desc[pick];
                        retry_slot <= next_seq[2:0];
                    end
                end

                SDF: begin
                    if (push_sdf) begin
                        step         <= DATA;
                        first_urgent <= 1'b0;
                        issue_index  <= '0;
                        issue_done   <= 1'b0;
                        arrive_index <= '0;
                        crc          <= crc16_start(sdf_byte1, sdf_byte2);
                    end
                end

                DATA: begin
                    if (issue) begin
                        issue_index <= issue_index + 6'd1;
                        issue_done  <= issue_last;
                    end
                    if (push_data) begin
                        arrive_index <= arrive_index + 6'd1;
                        crc          <= crc16_word(crc, arrive_word);
                        if (arrive_last) begin
                            step <= EDF;
                        end
                    end
                end

                EDF: begin
                    if (push_edf) begin
                        if (replaying) begin
                            step       <= NEXT;
                            replay_seq <= replay_seq + 4'd1;
                        end else begin
                            step <= IDLE;
                        end
                    end
                end

                // Next replayed frame, skipping frames acknowledged meanwhile.
                // An offset of eight is the end of a full window, not a
                // number behind the base, so the end is tested first. The
                // replay ends only once its last EDF has left the queue,
                // since a timer replay started earlier would drop it.
                NEXT: begin
                    if (replay_offset == out_count) begin
                        if (queue_count == 3'd0) begin
                            step      <= IDLE;
                            replaying <= 1'b0;
                        end
                    end else if (replay_offset > out_count) begin
                        replay_seq <= base_seq;
                    end else begin
                        step       <= SDF;
                        frame_vc   <= lookup_vc;
                        desc       <= lookup_desc;
                        retry_slot <= replay_seq[2:0];
                    end
                end

                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------------
    // The urgent SDF is the first word after a flush, so it always sits at
    // the head and one flag marks it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head     <= '0;
            queue_tail     <= '0;
            queue_count    <= '0;
            reserved       <= '0;
            urgent_at_head <= 1'b0;
        end else if (abandon) begin
            queue_head     <= '0;
            queue_tail     <= '0;
            queue_count    <= '0;
            reserved       <= '0;
            urgent_at_head <= 1'b0;
        end else begin
            if (push_sdf && first_urgent) begin
                urgent_at_head <= 1'b1;
            end else if (pop) begin
                urgent_at_head <= 1'b0;
            end
            if (push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(pop);
            reserved    <= reserved + 3'(push_sdf || issue || push_edf) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_word[queue_tail] <= push_word;
        end
    end

endmodule
