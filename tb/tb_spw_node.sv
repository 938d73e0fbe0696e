// ============================================================================
// tb_spw_node.sv : far-end SpaceWire node of one port
// ============================================================================
`timescale 1ns/1ps

module tb_spw_node #(
    parameter int PORT = 0
) (
    output logic d_out,
    output logic s_out,
    input  logic d_in,
    input  logic s_in
);
    import sfb_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Link states
    // ------------------------------------------------------------------------
    localparam int ERROR_RESET = 0;
    localparam int ERROR_WAIT  = 1;
    localparam int READY       = 2;
    localparam int STARTED     = 3;
    localparam int CONNECTING  = 4;
    localparam int RUN         = 5;

    localparam real RESET_TIME   = 6400.0;
    localparam real WAIT_TIME    = 12800.0;
    localparam real CONNECT_TIME = 12800.0;
    localparam real SILENCE_TIME = 850.0;

    // ------------------------------------------------------------------------
    // Settings, written by the testbench
    // ------------------------------------------------------------------------
    bit  enabled         = 0;
    real start_period    = 100.0;
    real run_period      = 22.5;
    real phase           = 0.0;
    bit  errors_allowed  = 0;
    int  credit_limit    = 56;
    bit  hold_data       = 0;
    int  parity_fault_in = -1;
    int  time_codes_to_send = 0;
    int  escape_fault_in = -1;
    bit  escape_before_null = 0;
    bit  line_held       = 0;
    real start_bit_ns    = 0.0;
    real start_bit_tolerance = 0.0;

    // ------------------------------------------------------------------------
    // Link state and counters
    // ------------------------------------------------------------------------
    int  state            = ERROR_RESET;
    real state_since      = 0.0;
    bit  error_seen       = 0;
    bit  got_null         = 0;
    bit  got_fct          = 0;
    int  link_errors      = 0;

    int  tx_credit        = 0;
    int  rx_granted       = 0;
    int  rx_outstanding   = 0;
    int  credit_errors    = 0;
    int  connecting_nchars = 0;

    longint tx_bits       = 0;
    longint tx_data_bits  = 0;
    longint rx_bits       = 0;
    longint rx_data_bits  = 0;
    real    rx_last_edge  = 0.0;

    bit        rx_enabled  = 0;
    logic      rx_d_last   = 0;
    logic      rx_s_last   = 0;
    bit        rx_seen_bit = 0;
    logic [9:0] rx_shift   = 0;
    int        rx_count    = 0;
    int        rx_length   = 0;
    logic      rx_parity_prev = 0;
    bit        rx_escape   = 0;
    bit        rx_synced   = 0;
    bit        rx_pending  = 0;
    bit        rx_pending_control = 0;
    logic [7:0] rx_pending_value = 0;
    logic [7:0] rx_window  = 0;

    // ------------------------------------------------------------------------
    // Packet queues
    // ------------------------------------------------------------------------
    tb_packet tx_queue[$];
    tb_packet tx_current  = null;
    int       tx_index    = 0;
    int       tx_sent_packets = 0;
    int       tx_cut_packets = 0;

    tb_packet rx_done[$];
    tb_packet rx_current  = null;
    int       rx_packets  = 0;
    bit       rx_broken   = 0;
    int       eep_completions = 0;
    int       eep_missing = 0;
    int       rx_time_codes = 0;

    function automatic void queue_packet(tb_packet packet);
        tx_queue.push_back(packet);
    endfunction

    function automatic int pending();
        return tx_queue.size() + (tx_current != null ? 1 : 0);
    endfunction

    int  errors           = 0;

    function automatic void fail(string text);
        errors++;
        $display("%t BENCH ERROR spw node %0d: %s", $realtime, PORT, text);
    endfunction

    function automatic void link_error(string text);
        if (state == ERROR_RESET || error_seen)
            return;
        link_errors++;
        error_seen = 1;
        if (!errors_allowed)
            fail({"unexpected link error: ", text});
    endfunction

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------
    task automatic enter(int next);
        state = next;
        state_since = $realtime;
        if (next == ERROR_RESET) begin
            rx_enabled = 0;
            got_null = 0;
            got_fct = 0;
            tx_credit = 0;
            rx_granted = 0;
            rx_outstanding = 0;
            if (rx_current != null) begin
                rx_current.end_mark = END_EEP;
                rx_done.push_back(rx_current);
                rx_current = null;
                rx_broken = 1;
            end
        end
        if (next == ERROR_WAIT) begin
            error_seen = 0;
            rx_start();
            rx_enabled = 1;
        end
    endtask

    initial begin
        d_out = 0;
        s_out = 0;
        state_since = 0.0;
        forever begin
            #50;
            if (error_seen && state != ERROR_RESET) begin
                enter(ERROR_RESET);
            end
            case (state)
                ERROR_RESET:
                    if (enabled && $realtime - state_since >= RESET_TIME)
                        enter(ERROR_WAIT);
                ERROR_WAIT:
                    if ($realtime - state_since >= WAIT_TIME)
                        enter(READY);
                READY:
                    if (enabled)
                        enter(STARTED);
                STARTED:
                    if (got_null)
                        enter(CONNECTING);
                    else if ($realtime - state_since >= CONNECT_TIME)
                        link_error("no NULL in Started");
                CONNECTING:
                    if (got_fct)
                        enter(RUN);
                    else if ($realtime - state_since >= CONNECT_TIME)
                        link_error("no FCT in Connecting");
                default: ;
            endcase
            if (!enabled && state != ERROR_RESET)
                enter(ERROR_RESET);
            if (rx_enabled && rx_seen_bit && $realtime - rx_last_edge > SILENCE_TIME)
                link_error("disconnect");
        end
    end

    // ------------------------------------------------------------------------
    // Transmitter
    // ------------------------------------------------------------------------
    logic      tx_d        = 0;
    logic      tx_s        = 0;
    logic      tx_parity_prev = 0;
    bit        tx_broke    = 0;
    real       own_last_edge = 0.0;

    function automatic void drive_line(logic d, logic s);
        if (d !== d_out || s !== s_out)
            own_last_edge = $realtime;
        d_out = d;
        s_out = s;
    endfunction

    // Sends count bits, bit 0 first, and stops early when the link leaves the
    // sending states
    task automatic send_bits(logic [9:0] bits, int count, bit data_bits);
        real period;
        for (int i = 0; i < count; i++) begin
            if (state < STARTED) begin
                tx_broke = 1;
                return;
            end
            period = (state == RUN) ? run_period : start_period;
            if (bits[i] == tx_d)
                tx_s = !tx_s;
            else
                tx_d = bits[i];
            if (!line_held)
                drive_line(tx_d, tx_s);
            tx_bits++;
            if (data_bits)
                tx_data_bits++;
            #(period);
        end
    endtask

    task automatic send_control(logic [1:0] code, bit data_bits);
        logic parity;
        parity = 1'b1 ^ 1'b1 ^ tx_parity_prev;
        send_bits({6'd0, code[0], code[1], 1'b1, parity}, 4, data_bits);
        tx_parity_prev = code[0] ^ code[1];
    endtask

    task automatic send_data(logic [7:0] value, bit flip_parity);
        logic parity;
        parity = 1'b1 ^ 1'b0 ^ tx_parity_prev ^ flip_parity;
        send_bits({value, 1'b0, parity}, 10, 1);
        tx_parity_prev = ^value;
    endtask

    // Control codes in the order they are sent
    localparam logic [1:0] CODE_FCT = 2'b00;
    localparam logic [1:0] CODE_EOP = 2'b01;
    localparam logic [1:0] CODE_EEP = 2'b10;
    localparam logic [1:0] CODE_ESC = 2'b11;

    // A packet cut by a link error may reach the far side as its first part
    // closed by EEP, or not at all
    task automatic cut_current();
        if (tx_current != null && tx_index > 0) begin
            tx_current.may_lose = 1;
            tx_cut_packets++;
            tx_current = null;
            tx_index = 0;
        end
    endtask

    initial begin
        #(phase);
        forever begin
            if (state < STARTED) begin
                tx_d = 0;
                tx_s = 0;
                if (!line_held)
                    drive_line(0, 0);
                tx_parity_prev = 0;
                cut_current();
                #10;
            end else begin
                tx_broke = 0;
                if (state >= CONNECTING && rx_granted - rx_outstanding + 8 <= credit_limit) begin
                    send_control(CODE_FCT, 0);
                    if (!tx_broke) begin
                        rx_granted += 8;
                    end
                end else if (state == RUN && time_codes_to_send > 0 && tx_index == 0) begin
                    send_control(CODE_ESC, 0);
                    if (!tx_broke)
                        send_data(8'(time_codes_to_send), 0);
                    if (!tx_broke)
                        time_codes_to_send--;
                end else if (state == RUN && !hold_data && tx_credit > 0
                        && (tx_current != null || tx_queue.size() > 0)) begin
                    if (tx_current == null) begin
                        tx_current = tx_queue.pop_front();
                        tx_current.sent_start = $realtime;
                        tx_index = 0;
                    end
                    if (tx_index < tx_current.data.size() && escape_fault_in == 0) begin
                        // ESC followed by EOP, or by the ESC of a NULL, is an
                        // escape error
                        escape_fault_in = -1;
                        send_control(CODE_ESC, 0);
                        if (!tx_broke && escape_before_null) begin
                            send_control(CODE_ESC, 0);
                            if (!tx_broke)
                                send_control(CODE_FCT, 0);
                        end else if (!tx_broke) begin
                            send_control(CODE_EOP, 0);
                        end
                    end else if (tx_index < tx_current.data.size()) begin
                        bit flip;
                        flip = (parity_fault_in == 0);
                        if (parity_fault_in >= 0)
                            parity_fault_in--;
                        if (escape_fault_in > 0)
                            escape_fault_in--;
                        send_data(tx_current.data[tx_index], flip);
                        if (!tx_broke) begin
                            tx_index++;
                            tx_credit--;
                        end
                    end else begin
                        send_control(tx_current.end_mark == END_EEP ? CODE_EEP : CODE_EOP, 1);
                        if (!tx_broke) begin
                            tx_credit--;
                            tx_current.sent_end = $realtime;
                            tx_current = null;
                            tx_index = 0;
                            tx_sent_packets++;
                        end
                    end
                end else begin
                    send_control(CODE_ESC, 0);
                    if (!tx_broke)
                        send_control(CODE_FCT, 0);
                end
                if (tx_broke)
                    cut_current();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line timing of the chip
    // ------------------------------------------------------------------------
    // A burst is what the chip sends between two gaps longer than its slowest
    // bit. Its first eight bits are at the start rate, because the chip
    // reaches Run only on an FCT, which this node sends no earlier than
    // seven bits into the chip's first NULL.
    localparam real LINE_GAP   = 1000.0;
    localparam int  START_BITS = 8;

    bit   line_active  = 0;
    int   line_edges   = 0;
    real  line_first   = 0.0;
    real  line_last    = 0.0;
    logic line_d       = 0;
    logic line_s       = 0;
    real  burst_starts[$];
    real  burst_ends[$];
    real  start_bits[$];
    int   start_bits_checked = 0;

    always @(d_in or s_in) begin
        if (!$isunknown({d_in, s_in, line_d, line_s}) && {d_in, s_in} != {line_d, line_s}) begin
            if (!line_active) begin
                line_active = 1;
                line_edges = 0;
                line_first = $realtime;
                burst_starts.push_back($realtime);
            end else begin
                line_edges++;
                if (line_edges == START_BITS)
                    take_start_bit(($realtime - line_first) / START_BITS);
            end
            line_last = $realtime;
        end
        line_d = d_in;
        line_s = s_in;
    end

    initial begin
        forever begin
            #20;
            if (line_active && $realtime - line_last > LINE_GAP) begin
                line_active = 0;
                burst_ends.push_back(line_last);
            end
        end
    end

    function automatic void take_start_bit(real bit_time);
        start_bits.push_back(bit_time);
        if (start_bit_ns <= 0.0)
            return;
        start_bits_checked++;
        if (bit_time < start_bit_ns - start_bit_tolerance || bit_time > start_bit_ns + start_bit_tolerance)
            fail($sformatf("the chip starts at %0.2f ns bits, outside %0.1f +- %0.2f ns",
                           bit_time, start_bit_ns, start_bit_tolerance));
    endfunction

    function automatic real burst_start_after(real at);
        foreach (burst_starts[i])
            if (burst_starts[i] >= at)
                return burst_starts[i];
        return -1.0;
    endfunction

    function automatic real burst_end_after(real at);
        foreach (burst_ends[i])
            if (burst_ends[i] >= at)
                return burst_ends[i];
        return -1.0;
    endfunction

    // NULLs straight onto the held line at the start rate until the time
    // given, then both lines low, one at a time
    localparam logic [7:0] NULL_BITS = 8'b0010_1110;

    task automatic probe_nulls(real end_time);
        for (int i = 0; $realtime + 3.0 * start_period <= end_time; i++) begin
            if (NULL_BITS[i % 8] == d_out)
                drive_line(d_out, !s_out);
            else
                drive_line(NULL_BITS[i % 8], s_out);
            #(start_period);
        end
        if (d_out) begin
            drive_line(0, s_out);
            #(start_period);
        end
        if (s_out) begin
            drive_line(d_out, 0);
            #(start_period);
        end
    endtask

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------

    function automatic void rx_start();
        rx_d_last = d_in;
        rx_s_last = s_in;
        rx_seen_bit = 0;
        rx_count = 0;
        rx_length = 0;
        rx_parity_prev = 0;
        rx_escape = 0;
        rx_synced = 0;
        rx_window = 0;
        rx_pending = 0;
    endfunction

    // An N-character before the chip's FCT means the chip entered Run without
    // sending one. It fails the run even where link errors are allowed
    function automatic void take_nchar(int value);
        if (state == CONNECTING && !got_fct) begin
            connecting_nchars++;
            if (!error_seen)
                fail($sformatf("N-character %0d received in Connecting, before the chip's first FCT: the chip must send its FCT before it enters Run (interface specification, section 4.2)",
                               value));
            link_error("N-character in Connecting");
            return;
        end
        if (state != RUN) begin
            link_error($sformatf("N-character %0d before Run", value));
            return;
        end
        rx_outstanding++;
        if (rx_outstanding > rx_granted) begin
            credit_errors++;
            link_error("chip sent beyond its credit");
            return;
        end
        if (rx_broken) begin
            rx_broken = 0;
            if (value == 257 && rx_current == null) begin
                eep_completions++;
                return;
            end
            eep_missing++;
        end
        if (rx_current == null) begin
            rx_current = new();
            rx_current.source = PORT;
            rx_current.vc = PORT;
        end
        if (value < 256) begin
            rx_current.data.push_back(8'(value));
        end else begin
            rx_current.end_mark = (value == 256) ? END_EOP : END_EEP;
            rx_done.push_back(rx_current);
            rx_current = null;
            rx_packets++;
        end
    endfunction

    function automatic void take_char(bit control, logic [7:0] value);
        if (control) begin
            case (value[1:0])
                2'b00: begin
                    if (rx_escape) begin
                        rx_escape = 0;
                        got_null = 1;
                    end else begin
                        if (state < STARTED || (state == STARTED && !got_null)) begin
                            link_error("FCT before Connecting");
                            return;
                        end
                        got_fct = 1;
                        tx_credit += 8;
                        if (tx_credit > 56) begin
                            credit_errors++;
                            link_error("FCT beyond 56 characters of credit");
                        end
                    end
                end
                2'b11: begin
                    if (rx_escape)
                        link_error("escape after escape");
                    rx_escape = 1;
                end
                default: begin
                    if (rx_escape) begin
                        link_error("end marker after escape");
                        return;
                    end
                    take_nchar(value[1:0] == 2'b01 ? 256 : 257);
                end
            endcase
        end else begin
            if (rx_escape) begin
                rx_escape = 0;
                rx_time_codes++;
            end else begin
                take_nchar(int'(value));
            end
        end
    endfunction

    // A character is P, F and then 2 or 8 bits, least significant first
    // Characters are found by the first NULL, since the far end may already
    // be sending when this receiver starts
    function automatic void take_bit(logic value);
        rx_bits++;
        if (!rx_synced) begin
            rx_window = {rx_window[6:0], value};
            if (rx_window[6:0] == 7'b1110100) begin
                rx_synced = 1;
                got_null = 1;
                rx_parity_prev = 0;
                rx_count = 0;
                rx_length = 0;
            end
            return;
        end
        rx_shift = {value, rx_shift[9:1]};
        rx_count++;
        if (rx_count == 2) begin
            if ((rx_shift[8] ^ rx_shift[9] ^ rx_parity_prev) != 1'b1) begin
                link_error("parity error");
                return;
            end
            rx_length = rx_shift[9] ? 4 : 10;
            if (rx_pending) begin
                rx_pending = 0;
                commit_char(rx_pending_control, rx_pending_value);
            end
        end
        if (rx_count >= 2 && rx_count == rx_length) begin
            rx_pending_control = (rx_length == 4);
            if (rx_pending_control) begin
                rx_pending_value = {6'd0, rx_shift[8], rx_shift[9]};
                rx_parity_prev = rx_shift[8] ^ rx_shift[9];
            end else begin
                rx_pending_value = rx_shift[9:2];
                rx_parity_prev = ^rx_pending_value;
            end
            rx_pending = 1;
            rx_count = 0;
            rx_length = 0;
        end
    endfunction

    // A character counts once the parity bit of the next one confirms it.
    // A transmitter stopped by a link error drives data and strobe low, which
    // can complete a last character that was never sent.
    function automatic void commit_char(bit control, logic [7:0] value);
        if (control && !rx_escape && value[1:0] != 2'b00 && value[1:0] != 2'b11)
            rx_data_bits += 4;
        if (!control && !rx_escape)
            rx_data_bits += 10;
        take_char(control, value);
    endfunction

    always @(d_in or s_in) begin
        if (rx_enabled) begin
            if (d_in != rx_d_last && s_in != rx_s_last)
                link_error("data and strobe changed together");
            if (d_in != rx_d_last || s_in != rx_s_last) begin
                rx_seen_bit = 1;
                rx_last_edge = $realtime;
                rx_d_last = d_in;
                rx_s_last = s_in;
                take_bit(d_in);
            end
        end
    end

endmodule
