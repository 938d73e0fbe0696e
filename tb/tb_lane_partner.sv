// ============================================================================
// tb_lane_partner.sv : far-end SpaceFibre lane and link partner
// ============================================================================
`timescale 1ns/1ps

module tb_lane_partner (
    input  logic       clk_rx,
    output logic [9:0] rx_sym,
    input  logic [9:0] tx_sym,
    input  logic       tx_clk_fwd
);
    import sfb_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Settings, written by the testbench
    // ------------------------------------------------------------------------
    bit  active          = 0;
    int  bit_offset      = 0;
    real drive_delay     = 3.0;
    int  ack_timeout     = 3000;
    int  fct_interval    = 1500;
    int  quiet_words     = 200;
    int  init_spacing    = 8;
    bit  hold_slots[4]   = '{0, 0, 0, 0};
    bit  grant_credit    = 1;
    bit  pad_garbage     = 0;
    bit  lenient         = 0;
    real forgive_until   = 0.0;
    bit  ignore_credit   = 0;
    bit  verbose         = 0;
    int  release_delay   = 0;
    bit  hold_acks       = 0;
    int  rx_lose_dones   = 0;
    int  storm_words     = 0;
    real idle_until      = 0.0;
    bit  log_seqs        = 0;
    real ack_delay       = 0.0;
    bit  stale_watch     = 0;
    bit  replay_watch    = 0;
    int  frame_fct_limit = 0;
    bit  answer_watch    = 0;
    bit  request_pending = 0;
    real request_end     = 0.0;
    real answer_latency_max = 0.0;
    int  answer_latency_count = 0;
    int  seq_log[$];
    logic [35:0] on_chip_sdf[$];
    logic [35:0] after_own_edf[$];
    tb_random random     = new(7);

    // ------------------------------------------------------------------------
    // Link restart states
    // ------------------------------------------------------------------------
    // Valid data at every bit offset and never a comma, so an idle partner
    // leaves the receiver unaligned and free of code errors
    localparam logic [9:0] IDLE_PATTERN = 10'b0101010101;

    localparam int QUIET   = 0;
    localparam int REQUEST = 1;
    localparam int ANSWER  = 2;
    localparam int RUN     = 3;

    localparam logic [3:0] INIT_REQUEST = 4'b0001;
    localparam logic [3:0] INIT_ACK     = 4'b0010;
    localparam logic [3:0] INIT_DONE    = 4'b0100;

    int  link_state      = QUIET;
    int  quiet_count     = 0;
    int  restarts        = 0;
    int  runs_entered    = 0;
    int  errors          = 0;
    int  lenient_events  = 0;

    function automatic void fail(string text);
        errors++;
        $display("%t BENCH ERROR lane partner: %s", $realtime, text);
    endfunction

    // Chip misbehaviour on the lane, forgiven while a reset makes it normal
    function automatic void complain(string text);
        if (lenient || $realtime < forgive_until) begin
            lenient_events++;
            if (verbose)
                $display("%t lane partner: forgiven: %s", $realtime, text);
        end else begin
            fail(text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Word streams and measurements
    // ------------------------------------------------------------------------
    logic [35:0] forced[$];
    logic [35:0] control_queue[$];
    logic [35:0] delayed_words[$];
    real         delayed_due[$];
    logic [35:0] frame_queue[$];
    logic [15:0] tx_scrambler   = 16'hFFFF;
    int          fct_timer      = 0;
    int          init_timer     = 0;
    longint      rx_cycle       = 0;
    bit          burst_send     = 0;
    int          burst_frames   = 0;
    int          burst_done     = 0;
    longint      burst_start    = -1;
    longint      burst_end      = -1;
    longint      burst_words    = 0;
    real         last_edf_end   = 0.0;
    int          last_edf_seq   = -1;
    real         last_nack_end  = 0.0;
    logic [9:0]  symbols[4];
    int          symbol_index   = 0;
    logic        tx_rd          = 0;
    logic [9:0]  previous_symbol = 10'b0011111010;
    logic [9:0]  drive_value    = 10'b0011111010;
    int          word_kind      = CW_IDLE;
    bit          word_damaged   = 0;
    logic [35:0] word_sent      = '0;
    tb_decoder   decoder        = new();
    logic        chip_rd        = 0;
    bit          chip_aligned   = 0;
    int          chip_pos       = 0;
    logic [35:0] chip_word      = '0;
    bit          last_was_comma = 0;
    real         tx_edge_time   = 0.0;
    real         word_start_time = 0.0;
    longint      tx_cycle       = 0;
    int          chip_comma_runs = 0;
    logic [15:0] rx_descrambler = 16'hFFFF;
    bit          rx_in_frame    = 0;
    logic [7:0]  rx_sdf_first   = '0;
    logic [7:0]  rx_sdf_second  = '0;
    logic [15:0] rx_crc         = '0;
    logic [31:0] rx_words[$];
    int          chip_frames_seen = 0;
    int          chip_sdfs      = 0;
    bit          burst_receive  = 0;
    int          burst_rx_frames = 0;
    int          burst_rx_done  = 0;
    longint      burst_rx_start = -1;
    longint      burst_rx_end   = -1;
    longint      burst_rx_words = 0;
    bit          ack_seen_for_edf = 1;
    bit          replay_seen_for_nack = 1;
    bit          latency_watch  = 0;
    real         ack_latency_max = 0.0;
    real         replay_latency_max = 0.0;
    int          ack_latency_count = 0;
    int          replay_latency_count = 0;

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    class tb_frame;
        int          vc;
        int          seq;
        int          end_mark;
        int          last_bytes;
        logic [31:0] words[$];
        tb_packet    packet;
        bit          last_of_packet;
    endclass

    // Transmit side: packets waiting per VC, and the frames not yet acknowledged
    tb_packet tx_packets[4][$];
    int       tx_offset[4]    = '{0, 0, 0, 0};
    tb_frame  tx_unacked[$];
    int       tx_next_seq     = 0;
    int       tx_base_seq     = 0;
    int       chip_count[4]   = '{0, 0, 0, 0};
    int       sent_new[4]     = '{0, 0, 0, 0};
    bit       replaying       = 0;
    int       replay_index    = 0;
    int       ack_timer       = 0;
    int       rr_vc           = 0;
    int       frames_sent     = 0;
    int       frames_replayed = 0;
    int       replays         = 0;
    int       acks_received   = 0;
    int       nacks_received  = 0;
    int       fcts_received   = 0;
    int       inits_received  = 0;
    int       timeouts        = 0;

    // Receive side
    int       rx_expect       = 0;
    bit       rx_nacked       = 0;
    int       rx_filled[4]    = '{0, 0, 0, 0};
    int       held[4]         = '{0, 0, 0, 0};
    int       release_vc[$];
    longint   release_at[$];
    bit       expect_seq_zero = 1;
    int       replay_expected = -1;
    real      replay_after    = 0.0;
    int       replay_order_checks = 0;
    real      rx_sdf_time     = 0.0;
    int       rx_freed[4]     = '{4, 4, 4, 4};
    tb_packet rx_assembly[4]  = '{null, null, null, null};
    tb_packet rx_done[$];
    int       rx_done_vc[$];
    int       frames_accepted = 0;
    int       accepted_vc[4]  = '{0, 0, 0, 0};
    int       frames_duplicate = 0;
    int       frames_bad      = 0;
    int       frames_ahead    = 0;
    int       frames_cut      = 0;
    int       stale_frames    = 0;
    int       fcts_in_frame   = 0;
    int       fct_floods      = 0;
    logic [15:0] accepted_sdf[16];
    logic [31:0] accepted_words[16][$];
    int       accepted_vc_of[16];
    bit       accepted_valid[16] = '{default: 0};
    int       replays_whole   = 0;
    int       replays_cut     = 0;
    int       refused_whole   = 0;
    int       acks_sent       = 0;
    int       acks_held       = 0;
    int       nacks_sent      = 0;
    int       crc_errors      = 0;
    int       code_errors     = 0;
    int       disparity_errors = 0;
    int       comma_disparity = 0;
    int       misaligned      = 0;

    function automatic void queue_packet(int vc, tb_packet packet);
        tx_packets[vc].push_back(packet);
    endfunction

    function automatic int pending();
        int total;
        total = tx_unacked.size();
        for (int v = 0; v < 4; v++)
            total += tx_packets[v].size();
        return total;
    endfunction

    function automatic int credit(int vc);
        return (chip_count[vc] - sent_new[vc]) & 7;
    endfunction

    // Cuts the next frame of a VC from its first waiting packet
    function automatic tb_frame next_frame(int vc);
        tb_frame  frame;
        tb_packet packet;
        int       offset;
        int       remaining;
        int       count;
        packet = tx_packets[vc][0];
        offset = tx_offset[vc];
        if (offset == 0)
            packet.sent_start = $realtime;
        remaining = packet.data.size() - offset;
        frame = new();
        frame.vc = vc;
        frame.packet = packet;
        count = (remaining + 3) / 4;
        if (count > 64)
            count = 64;
        for (int w = 0; w < count; w++) begin
            logic [31:0] word;
            word = pad_garbage ? 32'hA5C3_5A3C ^ 32'(w * 32'h01010101) : 32'd0;
            for (int b = 0; b < 4; b++) begin
                if (4 * w + b < remaining) begin
                    word[8*b +: 8] = packet.data[offset + 4 * w + b];
                    frame.last_bytes = b + 1;
                end
            end
            frame.words.push_back(word);
        end
        offset += 4 * count;
        if (offset >= packet.data.size()) begin
            frame.end_mark = packet.end_mark;
            frame.last_of_packet = 1;
            void'(tx_packets[vc].pop_front());
            tx_offset[vc] = 0;
        end else begin
            frame.end_mark = END_NONE;
            frame.last_of_packet = 0;
            tx_offset[vc] = offset;
        end
        return frame;
    endfunction

    function automatic void frame_words(tb_frame frame, ref logic [35:0] words[$]);
        frame_lane_words(frame.vc, frame.end_mark, frame.last_bytes, frame.seq, frame.words, words);
    endfunction

    // ------------------------------------------------------------------------
    // Fault injection
    // ------------------------------------------------------------------------
    localparam int FAULT_FLIP   = 0;   // flip bit `where` of the 36-bit word
    localparam int FAULT_DROP   = 1;   // send IDLE in its place
    localparam int FAULT_SYMBOL = 2;   // flip bit `where` % 10 of symbol `where` / 10

    typedef struct {
        int kind;
        int action;
        int where;
        int skip;
    } fault_t;

    fault_t   tx_faults[$];
    int       faults_done     = 0;
    int       rx_bad_frames   = 0;
    int       rx_lose_acks    = 0;
    int       rx_lose_nacks   = 0;
    int       rx_lose_fcts    = 0;

    function automatic void inject(int kind, int action, int where, int skip = 0);
        fault_t fault;
        fault.kind = kind;
        fault.action = action;
        fault.where = where;
        fault.skip = skip;
        tx_faults.push_back(fault);
    endfunction

    // ------------------------------------------------------------------------
    // Transmit word stream
    // ------------------------------------------------------------------------

    // Measurement of a burst that the partner sends

    // Times on the pins, for latency checks

    function automatic void queue_fct(int vc);
        control_queue.push_back(control_word(CW_FCT, {2'(vc), 2'b00}, {5'd0, 3'(rx_freed[vc])}));
    endfunction

    function automatic void queue_answer(bit good);
        logic [3:0] last;
        last = 4'(rx_expect - 1);
        if ((good || rx_nacked) && hold_acks) begin
            acks_held++;
        end else if ((good || rx_nacked) && ack_delay > 0.0) begin
            delayed_words.push_back(control_word(CW_ACK, last, 8'd0));
            delayed_due.push_back($realtime + ack_delay);
            acks_sent++;
        end else if (good || rx_nacked) begin
            control_queue.push_back(control_word(CW_ACK, last, 8'd0));
            acks_sent++;
        end else begin
            control_queue.push_back(control_word(CW_NACK, last, 8'd0));
            rx_nacked = 1;
            nacks_sent++;
        end
    endfunction

    // Starts the next frame: replay first, then new frames on credit
    function automatic bit start_frame();
        tb_frame frame;
        if (replaying) begin
            if (replay_index >= tx_unacked.size()) begin
                replaying = 0;
            end else begin
                frame = tx_unacked[replay_index];
                replay_index++;
                frame_words(frame, frame_queue);
                frames_replayed++;
                if (replay_index >= tx_unacked.size())
                    replaying = 0;
                return 1;
            end
        end
        if (tx_unacked.size() >= 8)
            return 0;
        for (int i = 0; i < 4; i++) begin
            int vc;
            vc = (rr_vc + i) % 4;
            if (tx_packets[vc].size() > 0 && (credit(vc) > 0 || ignore_credit)) begin
                frame = next_frame(vc);
                frame.seq = tx_next_seq;
                tx_next_seq = (tx_next_seq + 1) % 16;
                sent_new[vc] = (sent_new[vc] + 1) & 7;
                tx_unacked.push_back(frame);
                frame_words(frame, frame_queue);
                frames_sent++;
                rr_vc = (vc + 1) % 4;
                if (tx_unacked.size() == 1)
                    ack_timer = 0;
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic logic [35:0] next_word();
        logic [35:0] word;
        if (forced.size() > 0)
            return forced.pop_front();
        if (!active)
            return control_word(CW_IDLE, 4'd0, 8'd0);
        case (link_state)
            QUIET: begin
                return control_word(CW_IDLE, 4'd0, 8'd0);
            end
            REQUEST, ANSWER: begin
                if (init_timer <= 0) begin
                    init_timer = init_spacing;
                    return control_word(CW_INIT, link_state == REQUEST ? INIT_REQUEST : INIT_ACK, 8'd0);
                end
                init_timer--;
                if (control_queue.size() > 0)
                    return control_queue.pop_front();
                return control_word(CW_IDLE, 4'd0, 8'd0);
            end
            default: ;
        endcase
        if (control_queue.size() > 0)
            return control_queue.pop_front();
        if (frame_queue.size() == 0)
            void'(start_frame());
        if (frame_queue.size() > 0)
            return frame_queue.pop_front();
        if (fct_timer >= fct_interval && grant_credit) begin
            fct_timer = 0;
            for (int v = 0; v < 4; v++)
                queue_fct(v);
            return control_queue.pop_front();
        end
        return control_word(CW_IDLE, 4'd0, 8'd0);
    endfunction

    function automatic int kind_of(logic [35:0] word);
        if (word[35:32] == 4'b0000)
            return CW_DATA;
        return int'(word[15:12]);
    endfunction

    // ------------------------------------------------------------------------
    // Transmit symbols
    // ------------------------------------------------------------------------

    task automatic load_word();
        logic [35:0] word;
        logic [47:0] scrambled;
        logic [35:0] word_before;
        int          kind;
        int          symbol_fault;

        // Code error storm: IDLE words whose three symbols after the comma
        // are ten ones, which no 8B/10B code word is
        if (storm_words > 0) begin
            logic [10:0] coded;
            storm_words--;
            word = control_word(CW_IDLE, 4'd0, 8'd0);
            coded = encode_8b10b(word[7:0], 1'b1, tx_rd);
            tx_rd = coded[10];
            symbols[0] = coded[9:0];
            for (int b = 1; b < 4; b++)
                symbols[b] = 10'b11_1111_1111;
            word_kind = CW_IDLE;
            word_damaged = 1;
            view_word();
            return;
        end

        word = next_word();
        kind = kind_of(word);
        word_before = '0;
        symbol_fault = -1;

        // Scrambler: SDF reseeds, data words step
        if (kind == CW_SDF)
            tx_scrambler = 16'hFFFF;
        if (kind == CW_DATA) begin
            scrambled = scramble_word(tx_scrambler, word[31:0]);
            tx_scrambler = scrambled[47:32];
            word[31:0] = scrambled[31:0];
        end

        // Faults
        word_before = word;
        if (tx_faults.size() > 0
                && (tx_faults[0].kind == kind || (tx_faults[0].kind < 0 && kind != CW_IDLE))) begin
            if (tx_faults[0].skip > 0) begin
                tx_faults[0].skip--;
            end else begin
                fault_t fault;
                fault = tx_faults.pop_front();
                faults_done++;
                if (verbose)
                    $display("%t lane partner: fault %0d at %0d on %s", $realtime, fault.action, fault.where, word_name(kind));
                case (fault.action)
                    FAULT_FLIP: word[fault.where] = !word[fault.where];
                    FAULT_DROP: word = control_word(CW_IDLE, 4'd0, 8'd0);
                    default:    symbol_fault = fault.where;
                endcase
            end
        end

        // Bookkeeping of what went out. A damaged word arms no timing check
        word_damaged = symbol_fault >= 0 || word != word_before;
        word_kind = kind;
        word_sent = word;
        if (kind == CW_EDF && after_own_edf.size() > 0) begin
            while (after_own_edf.size() > 0)
                forced.push_back(after_own_edf.pop_front());
        end
        if (burst_send && burst_start < 0 && kind == CW_SDF)
            burst_start = rx_cycle;
        if (burst_send && burst_start >= 0 && burst_end < 0 && kind != CW_IDLE)
            burst_words++;

        for (int b = 0; b < 4; b++) begin
            logic [10:0] coded;
            coded = encode_8b10b(word[8*b +: 8], word[32 + b], tx_rd);
            tx_rd = coded[10];
            symbols[b] = coded[9:0];
            if (symbol_fault >= 0 && symbol_fault / 10 == b)
                symbols[b][symbol_fault % 10] = !symbols[b][symbol_fault % 10];
        end
        view_word();
    endtask

    // ------------------------------------------------------------------------
    // CRC_ERRORS of the chip
    // ------------------------------------------------------------------------
    // The chip's receiver is followed on the symbols sent, faults included.
    // A symbol that is no code word decodes to a value that the specification
    // leaves open, so its word may count once and its frame once more. Those
    // go to crc_unsure.
    localparam int VIEW_CLOSED = 0;
    localparam int VIEW_OPEN   = 1;
    localparam int VIEW_UNSURE = 2;

    int          view_state       = VIEW_CLOSED;
    logic        view_rd          = 0;
    logic [15:0] view_descrambler = 16'hFFFF;
    logic [15:0] view_crc         = '0;
    int          view_words       = 0;
    int          crc_expected     = 0;
    int          crc_unsure       = 0;
    real         crc_changed      = 0.0;

    function automatic void view_count(int counted, int unsure);
        crc_expected += counted;
        crc_unsure += unsure;
        if (counted > 0 || unsure > 0)
            crc_changed = $realtime;
    endfunction

    function automatic void view_word();
        logic [35:0] word;
        logic [11:0] decoded;
        logic [47:0] plain;
        logic [15:0] crc;
        bit          unknown;
        int          kind;

        // Decode
        unknown = 0;
        for (int b = 0; b < 4; b++) begin
            decoded = decoder.decode(symbols[b], view_rd);
            view_rd = decoded[9];
            unknown |= decoded[11];
            word[8*b +: 8] = decoded[7:0];
            word[32 + b] = decoded[8];
        end
        if (unknown) begin
            view_count(0, 1);
            view_state = VIEW_UNSURE;
            return;
        end

        // Data words step the descrambler, in a frame or not
        if (word[35:32] == 4'b0000) begin
            plain = scramble_word(view_descrambler, word[31:0]);
            view_descrambler = plain[47:32];
            if (view_state == VIEW_OPEN) begin
                view_crc = crc16_word(view_crc, plain[31:0]);
                view_words++;
            end
            return;
        end
        if (word[35:32] != 4'b0001 || word[7:0] != 8'hBC)
            return;
        kind = int'(word[15:12]);
        if (kind == CW_SDF)
            view_descrambler = 16'hFFFF;

        // An EDF judges only an open frame. The CRC-16 of a frame longer
        // than 64 words is left open.
        if (kind == CW_EDF) begin
            crc = crc16_byte(view_crc, word[15:8]);
            if (view_state == VIEW_OPEN && view_words <= 64)
                view_count(crc != {word[23:16], word[31:24]}, 0);
            else if (view_state != VIEW_CLOSED)
                view_count(0, 1);
            view_state = VIEW_CLOSED;
            return;
        end

        // Bad CRC-8 or unlisted type
        if (kind < CW_IDLE || kind > CW_EDF || crc8(word[15:8], word[23:16]) != word[31:24]) begin
            view_count(1, 0);
            return;
        end
        if (kind == CW_SDF) begin
            view_state = VIEW_OPEN;
            view_crc = crc16_byte(crc16_byte(16'hFFFF, word[15:8]), word[23:16]);
            view_words = 0;
        end
    endfunction


    // One symbol per clk_rx cycle, driven inside the input window
    always @(posedge clk_rx) begin
        logic [9:0]  current;
        logic [19:0] stream;
        bit          word_end;
        rx_cycle++;
        tick();
        if (symbol_index == 0)
            load_word();
        current = symbols[symbol_index];
        stream = {previous_symbol, current};
        previous_symbol = current;
        word_end = (symbol_index == 3);
        symbol_index = (symbol_index + 1) % 4;
        #(drive_delay);
        if (active)
            rx_sym = stream[9 + bit_offset -: 10];
        else
            rx_sym = IDLE_PATTERN;
        if (word_end)
            word_finished();
    end

    // Timers of the link, once per clk_rx cycle
    function automatic void tick();
        while (release_at.size() > 0 && release_at[0] <= rx_cycle) begin
            void'(release_at.pop_front());
            free_slot(release_vc.pop_front());
        end
        while (delayed_due.size() > 0 && delayed_due[0] <= $realtime) begin
            void'(delayed_due.pop_front());
            forced.push_back(delayed_words.pop_front());
        end
        if (!active)
            return;
        if (link_state == QUIET) begin
            quiet_count++;
            if (quiet_count >= 4 * quiet_words) begin
                link_state = REQUEST;
                init_timer = 0;
            end
        end
        if (link_state != RUN)
            return;
        if (frame_queue.size() == 0)
            fct_timer++;
        if (tx_unacked.size() > 0) begin
            ack_timer++;
            if (ack_timer >= ack_timeout) begin
                ack_timer = 0;
                timeouts++;
                start_replay();
            end
        end
    endfunction

    function automatic void word_finished();
        if (word_damaged)
            return;
        if (word_kind == CW_INIT && word_sent[11:8] == INIT_REQUEST && answer_watch && !request_pending) begin
            request_end = $realtime;
            request_pending = 1;
        end
        if (word_kind == CW_EDF) begin
            last_edf_end = $realtime;
            last_edf_seq = int'(word_sent[11:8]);
            ack_seen_for_edf = 0;
            if (burst_send && burst_start >= 0 && burst_end < 0) begin
                burst_done++;
                if (burst_done >= burst_frames)
                    burst_end = rx_cycle;
            end
        end
        if (word_kind == CW_NACK) begin
            last_nack_end = $realtime;
            replay_seen_for_nack = 0;
            replay_expected = (int'(word_sent[11:8]) + 1) & 15;
            replay_after = $realtime;
        end
    endfunction

    // A replay abandons the frame being sent
    function automatic void start_replay();
        if (tx_unacked.size() == 0)
            return;
        replaying = 1;
        replay_index = 0;
        replays++;
        frame_queue.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Link restart
    // ------------------------------------------------------------------------
    // Frames not acknowledged are lost, and so is the rest of a packet that
    // has begun to go out
    function automatic void restart();
        restarts++;
        foreach (tx_unacked[i])
            tx_unacked[i].packet.may_lose = 1;
        tx_unacked.delete();
        for (int v = 0; v < 4; v++) begin
            if (tx_offset[v] > 0) begin
                tx_packets[v][0].may_lose = 1;
                void'(tx_packets[v].pop_front());
                tx_offset[v] = 0;
            end
            chip_count[v] = 0;
            sent_new[v] = 0;
            rx_assembly[v] = null;
            rx_freed[v] = (4 - rx_filled[v]) & 7;
        end
        frame_queue.delete();
        control_queue.delete();
        delayed_words.delete();
        delayed_due.delete();
        forget_accepted();
        tx_next_seq = 0;
        tx_base_seq = 0;
        replaying = 0;
        replay_index = 0;
        ack_timer = 0;
        fct_timer = 0;
        rx_expect = 0;
        rx_nacked = 0;
        rx_in_frame = 0;
        expect_seq_zero = 1;
        replay_expected = -1;
        hold_acks = 0;
        acks_held = 0;
    endfunction

    // Reset of the far end itself: its buffers empty and it waits out the lane
    function automatic void far_end_reset();
        for (int v = 0; v < 4; v++) begin
            rx_filled[v] = 0;
            held[v] = 0;
        end
        restart();
        link_state = QUIET;
        quiet_count = 0;
    endfunction

    function automatic void enter_run();
        link_state = RUN;
        runs_entered++;
        for (int v = 0; v < 4; v++)
            if (grant_credit)
                queue_fct(v);
    endfunction

    function automatic void receive_init(logic [3:0] bits);
        inits_received++;
        if (bits == INIT_DONE && rx_lose_dones > 0) begin
            rx_lose_dones--;
            return;
        end

        // The answer to a request that found the chip in RUN comes at once
        if (bits == INIT_ACK && request_pending) begin
            real latency;
            latency = word_start_time - request_end;
            request_pending = 0;
            answer_latency_count++;
            if (latency > answer_latency_max)
                answer_latency_max = latency;
        end
        case (link_state)
            QUIET: ;
            REQUEST: begin
                if (bits == INIT_REQUEST) begin
                    link_state = ANSWER;
                    init_timer = 0;
                end else if (bits == INIT_ACK) begin
                    forced.push_back(control_word(CW_INIT, INIT_DONE, 8'd0));
                    enter_run();
                end
            end
            ANSWER: begin
                if (bits == INIT_ACK) begin
                    forced.push_back(control_word(CW_INIT, INIT_DONE, 8'd0));
                    enter_run();
                end else if (bits == INIT_DONE) begin
                    enter_run();
                end
            end
            default: begin
                if (bits == INIT_REQUEST) begin
                    restart();
                    link_state = ANSWER;
                    init_timer = 0;
                end else if (bits == INIT_ACK) begin
                    forced.push_back(control_word(CW_INIT, INIT_DONE, 8'd0));
                end
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Receive symbols from the chip
    // ------------------------------------------------------------------------

    always @(posedge tx_clk_fwd) begin
        tx_edge_time = $realtime;
        tx_cycle++;
    end

    always @(negedge tx_clk_fwd) begin
        take_symbol(tx_sym);
    end

    function automatic void take_symbol(logic [9:0] symbol);
        logic [11:0] decoded;
        bit          comma;
        comma = (symbol == COMMA_NEGATIVE || symbol == COMMA_POSITIVE);
        if (comma) begin
            if (chip_aligned && (symbol == COMMA_NEGATIVE && chip_rd != 1'b0 || symbol == COMMA_POSITIVE && chip_rd != 1'b1)) begin
                comma_disparity++;
                complain($sformatf("comma %b at the other running disparity", symbol));
            end
            chip_rd = (symbol == COMMA_NEGATIVE);
            if (chip_aligned && chip_pos != 0 && !last_was_comma) begin
                misaligned++;
                complain($sformatf("comma in byte %0d of a lane word", chip_pos));
            end
            if (last_was_comma && chip_pos == 1)
                chip_comma_runs++;
            chip_aligned = 1;
            chip_word = {4'b0001, 24'd0, 8'hBC};
            chip_pos = 1;
            word_start_time = tx_edge_time;
            last_was_comma = 1;
            return;
        end
        last_was_comma = 0;
        if (!chip_aligned)
            return;
        decoded = decoder.decode(symbol, chip_rd);
        chip_rd = decoded[9];
        if (decoded[11]) begin
            code_errors++;
            complain($sformatf("code error in symbol %b", symbol));
        end else if (decoded[10]) begin
            disparity_errors++;
            complain($sformatf("disparity error in symbol %b", symbol));
        end
        if (chip_pos == 0)
            word_start_time = tx_edge_time;
        chip_word[8 * chip_pos +: 8] = decoded[7:0];
        chip_word[32 + chip_pos] = decoded[8];
        chip_pos++;
        if (chip_pos == 4) begin
            chip_pos = 0;
            take_word(chip_word);
            chip_word = '0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Receive words from the chip
    // ------------------------------------------------------------------------

    // Burst that the chip sends

    // Latency of answers

    function automatic void take_word(logic [35:0] word);
        int kind;
        if (word[35:32] == 4'b0000) begin
            kind = CW_DATA;
        end else if (word[35:32] == 4'b0001 && word[7:0] == 8'hBC) begin
            kind = int'(word[15:12]);
        end else begin
            complain($sformatf("word %h with K flags %b", word, word[35:32]));
            return;
        end

        if (burst_receive && burst_rx_start < 0 && kind == CW_SDF)
            burst_rx_start = tx_cycle - 3;
        if (burst_receive && burst_rx_start >= 0 && burst_rx_end < 0 && kind != CW_IDLE)
            burst_rx_words++;

        if (kind != CW_IDLE && $realtime < idle_until)
            fail($sformatf("%s word from the chip during its quiet time", word_name(kind)));
        if (kind == CW_SDF && on_chip_sdf.size() > 0) begin
            while (on_chip_sdf.size() > 0)
                forced.push_back(on_chip_sdf.pop_front());
        end
        if (kind == CW_IDLE) begin
            if (word != control_word(CW_IDLE, 4'd0, 8'd0))
                complain($sformatf("IDLE word %h", word));
            return;
        end
        if (kind == CW_DATA) begin
            take_data(word[31:0]);
            return;
        end

        // The descrambler takes any SDF type, whatever its CRC
        if (kind == CW_SDF)
            rx_descrambler = 16'hFFFF;

        if (kind != CW_EDF && crc8(word[15:8], word[23:16]) != word[31:24]) begin
            crc_errors++;
            complain($sformatf("%s word %h with a bad CRC-8", word_name(kind), word));
            return;
        end
        case (kind)
            CW_INIT: receive_init(word[11:8]);
            CW_SDF:  take_sdf(word);
            CW_EDF:  take_edf(word);
            CW_FCT:  take_fct(word);
            CW_ACK:  take_ack(word, 0);
            CW_NACK: take_ack(word, 1);
            default: complain($sformatf("control word of type %0d", kind));
        endcase
    endfunction

    function automatic void take_sdf(logic [35:0] word);
        if (latency_watch && !replay_seen_for_nack) begin
            real latency;
            latency = word_start_time - last_nack_end;
            replay_seen_for_nack = 1;
            replay_latency_count++;
            if (latency > replay_latency_max)
                replay_latency_max = latency;
            if (verbose)
                $display("%t lane partner: replayed SDF %0.1f ns after the NACK", $realtime, latency);
        end
        if (link_state != RUN)
            return;
        chip_sdfs++;

        // A new SDF ends the open frame, which is dropped without an answer
        if (rx_in_frame) begin
            frames_cut++;
            if (verbose)
                $display("%t lane partner: frame cut by an SDF after %0d data words", $realtime, rx_words.size());
            if (replay_watch && repeats_any())
                replays_cut++;
        end
        rx_in_frame = 1;
        fcts_in_frame = 0;
        rx_sdf_time = word_start_time;
        rx_sdf_first = word[15:8];
        rx_sdf_second = word[23:16];
        rx_crc = crc16_byte(crc16_byte(16'hFFFF, word[15:8]), word[23:16]);
        rx_words.delete();
    endfunction

    function automatic void take_data(logic [31:0] data);
        logic [47:0] plain;
        plain = scramble_word(rx_descrambler, data);
        rx_descrambler = plain[47:32];
        if (link_state != RUN)
            return;
        if (!rx_in_frame) begin
            complain("data word outside a frame");
            return;
        end
        rx_words.push_back(plain[31:0]);
        rx_crc = crc16_word(rx_crc, plain[31:0]);
    endfunction

    function automatic void frame_rejected();
        frames_bad++;
        if (verbose)
            $display("%t lane partner: frame refused, expected %0d", $realtime, rx_expect);
        queue_answer(0);
        rx_in_frame = 0;
    endfunction

    function automatic void take_edf(logic [35:0] word);
        int          seq;
        int          vc;
        int          ahead;
        int          words;
        int          last_bytes;
        int          end_mark;
        logic [15:0] crc;
        if (link_state != RUN)
            return;
        seq = int'(word[11:8]);
        if (!rx_in_frame) begin
            complain("EDF without SDF");
            frame_rejected();
            return;
        end
        rx_in_frame = 0;
        crc = crc16_byte(rx_crc, word[15:8]);
        vc = int'(rx_sdf_first[3:2]);
        end_mark = int'(rx_sdf_first[1:0]);
        words = int'(rx_sdf_second[5:0]) + 1;
        last_bytes = int'(rx_sdf_second[7:6]) + 1;
        chip_frames_seen++;
        if (burst_receive && burst_rx_start >= 0 && burst_rx_end < 0) begin
            burst_rx_done++;
            if (burst_rx_done >= burst_rx_frames)
                burst_rx_end = tx_cycle;
        end

        if (crc != {word[23:16], word[31:24]}) begin
            complain($sformatf("frame seq %0d with a bad CRC-16", seq));
            frame_rejected();
            return;
        end
        if (rx_words.size() != words) begin
            complain($sformatf("frame seq %0d has %0d words, its SDF says %0d", seq, rx_words.size(), words));
            frame_rejected();
            return;
        end
        if (end_mark == 3) begin
            complain($sformatf("frame seq %0d with end marker code 3", seq));
            frame_rejected();
            return;
        end
        if (rx_bad_frames > 0) begin
            rx_bad_frames--;
            if (replay_watch)
                record_accepted(seq, vc);
            frame_rejected();
            return;
        end

        // The first frame after a restart is number 0, and the first frame
        // begun after a NACK has reached the chip is the replay
        if (expect_seq_zero) begin
            expect_seq_zero = 0;
            if (seq != 0)
                complain($sformatf("first frame after a link restart has sequence %0d", seq));
        end
        if (replay_expected >= 0 && seq == replay_expected) begin
            replay_order_checks++;
            replay_expected = -1;
        end else if (replay_expected >= 0 && $realtime > replay_after + 500.0) begin
            complain($sformatf("frame %0d ended over 500 ns after the NACK, the replay of %0d was due", seq, replay_expected));
            replay_expected = -1;
        end

        if (log_seqs)
            seq_log.push_back(seq);
        ahead = (seq - rx_expect) & 15;
        if (verbose)
            $display("%t lane partner: frame %0d VC %0d, %0d words, expected %0d", $realtime, seq, vc, words, rx_expect);
        if (ahead == 0) begin
            if (end_mark == END_NONE && (words != 64 || last_bytes != 4))
                fail($sformatf("frame seq %0d closed at %0d words without a packet end", seq, words));
            if (rx_filled[vc] >= 4 && !ignore_credit)
                fail($sformatf("frame seq %0d on VC %0d with no free slot: credit overrun", seq, vc));
            if (stale_watch)
                check_stale(seq, vc);
            if (replay_watch && accepted_valid[seq])
                refused_whole += check_replay(seq, "replayed", "refused");
            if (stale_watch || replay_watch)
                record_accepted(seq, vc);
            deliver(vc, end_mark, last_bytes);
            rx_expect = (rx_expect + 1) & 15;
            rx_nacked = 0;
            frames_accepted++;
            queue_answer(1);
        end else if (ahead >= 8) begin
            frames_duplicate++;
            if (replay_watch)
                void'(check_replay(seq, "duplicate", "accepted"));
            queue_answer(1);
        end else begin
            frames_ahead++;
            frame_rejected();
        end
    endfunction

    // Every frame of the bench's packets differs, so a new frame equal to the
    // one accepted eight numbers earlier is that retry slot sent again
    function automatic void check_stale(int seq, int vc);
        int  older;
        bit  same;
        older = (seq - 8) & 15;
        same = accepted_valid[older] && accepted_vc_of[older] == vc
               && accepted_words[older].size() == rx_words.size();
        if (same)
            foreach (rx_words[i])
                if (rx_words[i] != accepted_words[older][i])
                    same = 0;
        if (same) begin
            stale_frames++;
            fail($sformatf("new frame %0d carries the data of frame %0d from its retry slot: a new frame takes its own transmit slot and the next number (link protocol, sections 2.1 and 3.2)",
                           seq, older));
        end
    endfunction

    // ------------------------------------------------------------------------
    // The frames accepted while stale_watch or replay_watch is set, and those
    // that rx_bad_frames refused under replay_watch, one for each sequence
    // number; the bench forgets them as a watch begins
    // ------------------------------------------------------------------------
    function automatic void record_accepted(int seq, int vc);
        accepted_sdf[seq] = {rx_sdf_second, rx_sdf_first};
        accepted_words[seq] = rx_words;
        accepted_vc_of[seq] = vc;
        accepted_valid[seq] = 1;
    endfunction

    function automatic void forget_accepted();
        for (int s = 0; s < 16; s++)
            accepted_valid[s] = 0;
    endfunction

    // The open frame carries the accepted frame's SDF and its words so far,
    // or all of them when whole is set
    function automatic bit repeats(int seq, bit whole);
        bit same;
        same = accepted_valid[seq] && accepted_sdf[seq] == {rx_sdf_second, rx_sdf_first}
               && rx_words.size() <= accepted_words[seq].size();
        if (whole && rx_words.size() != accepted_words[seq].size())
            same = 0;
        foreach (rx_words[i])
            if (same && rx_words[i] != accepted_words[seq][i])
                same = 0;
        return same;
    endfunction

    function automatic bit repeats_any();
        for (int s = 0; s < 16; s++)
            if (repeats(s, 0))
                return 1;
        return 0;
    endfunction

    function automatic int check_replay(int seq, string kind, string kept);
        if (repeats(seq, 1)) begin
            replays_whole++;
            return 1;
        end
        fail($sformatf("%s frame %0d does not carry the SDF and data of the frame %s under that number", kind, seq, kept));
        return 0;
    endfunction

    function automatic void deliver(int vc, int end_mark, int last_bytes);
        accepted_vc[vc]++;
        if (rx_assembly[vc] == null) begin
            rx_assembly[vc] = new();
            rx_assembly[vc].vc = vc;
        end
        foreach (rx_words[i]) begin
            int count;
            count = (i == rx_words.size() - 1) ? last_bytes : 4;
            for (int b = 0; b < count; b++)
                rx_assembly[vc].data.push_back(rx_words[i][8*b +: 8]);
        end
        if (end_mark != END_NONE) begin
            rx_assembly[vc].end_mark = end_mark;
            rx_done.push_back(rx_assembly[vc]);
            rx_done_vc.push_back(vc);
            rx_assembly[vc] = null;
        end
        rx_filled[vc]++;
        if (hold_slots[vc]) begin
            held[vc]++;
        end else if (release_delay > 0) begin
            release_vc.push_back(vc);
            release_at.push_back(rx_cycle + longint'(random.below(release_delay + 1)));
        end else begin
            free_slot(vc);
        end
    endfunction

    function automatic void free_slot(int vc);
        if (rx_filled[vc] == 0)
            return;
        rx_filled[vc]--;
        rx_freed[vc] = (rx_freed[vc] + 1) & 7;
        if (grant_credit)
            queue_fct(vc);
    endfunction

    // Sends one cumulative ACK for the answers that hold_acks kept
    function automatic void release_acks();
        hold_acks = 0;
        if (acks_held > 0)
            queue_answer(1);
        acks_held = 0;
    endfunction

    function automatic void release_one(int vc);
        if (held[vc] > 0) begin
            held[vc]--;
            free_slot(vc);
        end
    endfunction

    function automatic logic [35:0] answer_word(bit negative, int seq);
        return control_word(negative ? CW_NACK : CW_ACK, 4'(seq), 8'd0);
    endfunction

    // Frees the slots that hold_slots kept
    function automatic void release_held(int vc);
        while (held[vc] > 0) begin
            held[vc]--;
            free_slot(vc);
        end
    endfunction

    function automatic void take_fct(logic [35:0] word);
        int vc;
        if (link_state != RUN)
            return;
        if (rx_lose_fcts > 0) begin
            rx_lose_fcts--;
            return;
        end
        fcts_received++;
        if (rx_in_frame) begin
            fcts_in_frame++;
            if (frame_fct_limit > 0 && fcts_in_frame == frame_fct_limit + 1) begin
                fct_floods++;
                fail($sformatf("%0d FCTs inside one frame since its SDF, so its EDF waits: FCTs repeat only while no frame is being sent (link protocol, section 4)",
                               fcts_in_frame));
            end
        end
        vc = int'(word[11:10]);
        chip_count[vc] = int'(word[18:16]);
        if (verbose)
            $display("%t lane partner: FCT VC %0d count %0d, credit %0d", $realtime, vc, chip_count[vc], credit(vc));
        if (credit(vc) > 4)
            fail($sformatf("FCT count %0d on VC %0d gives credit %0d, beyond the four slots", chip_count[vc], vc, credit(vc)));
    endfunction

    // Every frame up to seq is released, and a NACK replays the rest
    function automatic void take_ack(logic [35:0] word, bit negative);
        int seq;
        int done;
        if (link_state != RUN)
            return;
        seq = int'(word[11:8]);
        if (!negative && rx_lose_acks > 0) begin
            rx_lose_acks--;
            return;
        end
        if (negative && rx_lose_nacks > 0) begin
            rx_lose_nacks--;
            return;
        end
        if (negative)
            nacks_received++;
        else
            acks_received++;
        if (verbose)
            $display("%t lane partner: %s %0d received, base %0d, %0d out", $realtime, negative ? "NACK" : "ACK", seq, tx_base_seq, tx_unacked.size());
        if (latency_watch && !negative && !ack_seen_for_edf && seq == last_edf_seq) begin
            real latency;
            latency = word_start_time - last_edf_end;
            ack_seen_for_edf = 1;
            ack_latency_count++;
            if (latency > ack_latency_max)
                ack_latency_max = latency;
            if (verbose)
                $display("%t lane partner: ACK %0d %0.1f ns after the EDF", $realtime, seq, latency);
        end
        done = (seq + 1 - tx_base_seq) & 15;
        if (done > tx_unacked.size()) begin
            if (((tx_base_seq - 1 - seq) & 15) >= 8)
                fail($sformatf("%s %0d names a frame never sent (base %0d, %0d out)",
                               negative ? "NACK" : "ACK", seq, tx_base_seq, tx_unacked.size()));
            done = 0;
        end
        for (int i = 0; i < done; i++)
            void'(tx_unacked.pop_front());
        tx_base_seq = (tx_base_seq + done) & 15;
        if (done > 0)
            ack_timer = 0;
        if (replaying) begin
            replay_index -= done;
            if (replay_index < 0)
                replay_index = 0;
        end
        if (negative && tx_unacked.size() > 0) begin
            start_replay();
            ack_timer = 0;
        end
        if (tx_unacked.size() == 0)
            replaying = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Measurements
    // ------------------------------------------------------------------------
    function automatic real burst_send_figure();
        if (burst_end < 0 || burst_words == 0)
            return 0.0;
        return real'(burst_end - burst_start + 1) / real'(burst_words);
    endfunction

    function automatic real burst_receive_figure();
        if (burst_rx_end < 0 || burst_rx_words == 0)
            return 0.0;
        return real'(burst_rx_end - burst_rx_start + 1) / real'(burst_rx_words);
    endfunction

    initial begin
        rx_sym = IDLE_PATTERN;
    end

endmodule
