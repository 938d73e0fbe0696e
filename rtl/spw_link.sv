// ============================================================================
// spw_link.sv : SpaceWire link state machine and character credit
// ============================================================================
module spw_link
    import sfb_pkg::*;
#(
    parameter int STAGE_DEPTH = 8
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             link_enable,

    input  logic                             rx_null_seen,
    input  logic                             rx_got_fct,
    input  logic                             rx_got_time,
    input  logic                             rx_got_char,
    input  logic                             rx_err_parity,
    input  logic                             rx_err_escape,
    input  logic                             rx_err_disconnect,

    input  logic                             tx_fct_sent,
    input  logic                             tx_char_sent,

    input  logic [$clog2(STAGE_DEPTH+1)-1:0] stage_count,
    input  logic                             pack_holding,
    input  logic                             pack_writing,

    output logic                             rx_enable,
    output logic                             tx_enable,
    output logic                             run,
    output logic                             run_lost,
    output logic                             char_accept,
    output logic                             fct_request,
    output logic                             char_allowed,

    output logic [2:0]                       link_state,
    output logic                             link_error
);

    localparam logic [2:0] ERROR_RESET = 3'd0;
    localparam logic [2:0] ERROR_WAIT  = 3'd1;
    localparam logic [2:0] READY       = 3'd2;
    localparam logic [2:0] STARTED     = 3'd3;
    localparam logic [2:0] CONNECTING  = 3'd4;
    localparam logic [2:0] RUN         = 3'd5;

    // Each state leaves one cycle after its last timer value, so the 6.4 us
    // and 12.8 us times are never cut short by the rounding
    localparam int TIMER_BITS = $clog2(SPW_TIME_12U8 + 1);

    localparam logic [TIMER_BITS-1:0] TIME_6U4  = TIMER_BITS'(SPW_TIME_6U4);
    localparam logic [TIMER_BITS-1:0] TIME_12U8 = TIMER_BITS'(SPW_TIME_12U8);

    localparam logic [5:0] CREDIT_MAX = 6'd56;

    logic [2:0]            state;
    logic [2:0]            state_next;
    logic [TIMER_BITS-1:0] timer;
    logic [5:0]            rx_credit;
    logic [5:0]            tx_credit;
    logic                  rx_error;
    logic                  credit_error;
    logic                  early_char;


    // ------------------------------------------------------------------------
    // Error sources
    // ------------------------------------------------------------------------
    assign rx_error    = rx_enable && (rx_err_parity || rx_err_escape || rx_err_disconnect);
    assign early_char  = rx_got_fct || rx_got_char || rx_got_time;
    assign char_accept = run && rx_got_char && (rx_credit != '0) && !rx_error;

    always_comb begin
        credit_error = 1'b0;
        if (run && rx_got_char && (rx_credit == '0)) begin
            credit_error = 1'b1;
        end
        if (run && rx_got_fct && (tx_credit > (CREDIT_MAX - 6'd8 + {5'd0, tx_char_sent}))) begin
            credit_error = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------
    always_comb begin
        state_next = state;
        case (state)
            ERROR_RESET: begin
                if (timer == TIME_6U4) begin
                    state_next = ERROR_WAIT;
                end
            end

            ERROR_WAIT: begin
                if (rx_error || early_char) begin
                    state_next = ERROR_RESET;
                end else if (timer == TIME_12U8) begin
                    state_next = READY;
                end
            end

            READY: begin
                if (rx_error || early_char) begin
                    state_next = ERROR_RESET;
                end else if (link_enable) begin
                    state_next = STARTED;
                end
            end

            STARTED: begin
                if (rx_error || early_char || (timer == TIME_12U8)) begin
                    state_next = ERROR_RESET;
                end else if (rx_null_seen) begin
                    state_next = CONNECTING;
                end
            end

            // Run waits for both FCTs, the far end's held in tx_credit, since
            // a full staging FIFO can hold back this side's own
            CONNECTING: begin
                if (rx_error || rx_got_char || rx_got_time || (timer == TIME_12U8)) begin
                    state_next = ERROR_RESET;
                end else if ((rx_credit != '0) && (tx_credit != '0)) begin
                    state_next = RUN;
                end
            end

            RUN: begin
                if (rx_error || credit_error || !link_enable) begin
                    state_next = ERROR_RESET;
                end
            end

            default: begin
                state_next = ERROR_RESET;
            end
        endcase
    end

    // Enables decoded ahead into flip-flops, because they fan out widely
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= ERROR_RESET;
            rx_enable  <= 1'b0;
            tx_enable  <= 1'b0;
            run        <= 1'b0;
            timer      <= '0;
            link_error <= 1'b0;
            run_lost   <= 1'b0;
        end else begin
            state      <= state_next;
            rx_enable  <= (state_next != ERROR_RESET);
            tx_enable  <= (state_next == STARTED) || (state_next == CONNECTING) || (state_next == RUN);
            run        <= (state_next == RUN);
            link_error <= rx_error || credit_error;
            run_lost   <= run && (state_next != RUN);

            if (state_next != state) begin
                timer <= '0;
            end else if (timer != TIME_12U8) begin
                timer <= timer + 1'b1;
            end
        end
    end

    assign link_state = state;

    // ------------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------------
    // rx_credit counts N-characters granted by FCTs sent and not yet received;
    // tx_credit counts those the far end has granted and this side not sent.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_credit <= '0;
            tx_credit <= '0;
        end else if (state == ERROR_RESET) begin
            rx_credit <= '0;
            tx_credit <= '0;
        end else begin
            rx_credit <= rx_credit + (tx_fct_sent ? 6'd8 : 6'd0) - {5'd0, char_accept};

            if (rx_got_fct && ((state == CONNECTING) || run) && !credit_error) begin
                tx_credit <= tx_credit + 6'd8 - {5'd0, tx_char_sent};
            end else begin
                tx_credit <= tx_credit - {5'd0, tx_char_sent};
            end
        end
    end

    // ------------------------------------------------------------------------
    // FCT and character release
    // ------------------------------------------------------------------------
    // At worst every two granted N-characters add a word (a one-byte packet
    // and its EOP), and the word held in the packer is still to be written.
    // An FCT goes out only while that bound with eight more characters fits
    // STAGE_DEPTH. The bound follows an FCT four cycles later, and the next
    // character cannot start within twelve cycles, so no stale bound is used.
    logic [6:0] words_used;
    logic [6:0] words_granted;
    logic       fct_room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_used    <= '0;
            words_granted <= '0;
            fct_room      <= 1'b0;
            char_allowed  <= 1'b0;
        end else begin
            words_used    <= 7'(stage_count) + 7'(pack_holding) + 7'(pack_writing);
            words_granted <= (7'(rx_credit) + 7'd9) >> 1;
            fct_room      <= ((words_used + words_granted) <= 7'(STAGE_DEPTH));
            char_allowed  <= (state_next == RUN) && (tx_credit > {5'd0, tx_char_sent});
        end
    end

    assign fct_request = fct_room && ((state == CONNECTING) || run);

endmodule
