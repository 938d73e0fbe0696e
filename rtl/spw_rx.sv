// ============================================================================
// spw_rx.sv : SpaceWire receiver, bit recovery and character decode
// ============================================================================
module spw_rx
    import sfb_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    input  logic       din,
    input  logic       sin,

    input  logic       enable,

    output logic       null_seen,
    output logic       got_fct,
    output logic       got_time,
    output logic       got_char,
    output logic [7:0] char_data,
    output end_mark_t  char_mark,
    output logic       err_parity,
    output logic       err_escape,
    output logic       err_disconnect
);

    // No change on D or S for this many cycles after the first bit is a disconnect
    localparam int DISCONNECT_CYCLES = SPW_DISCONNECT;

    localparam logic [1:0] PHASE_PARITY = 2'd0;
    localparam logic [1:0] PHASE_FLAG   = 2'd1;
    localparam logic [1:0] PHASE_BODY   = 2'd2;

    // Last seven bits of a NULL in line order: ESC body, FCT parity, FCT flag and body
    localparam logic [6:0] NULL_TAIL = 7'b1110100;

    // ------------------------------------------------------------------------
    // Input synchronizers
    // ------------------------------------------------------------------------
    logic data_sync;
    logic strobe_sync;

    sync u_sync_data (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (din),
        .q     (data_sync)
    );

    sync u_sync_strobe (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sin),
        .q     (strobe_sync)
    );

    // ------------------------------------------------------------------------
    // Bit recovery on every change of D xor S
    // ------------------------------------------------------------------------
    logic line_clock;
    logic bit_strobe;
    logic bit_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_clock <= 1'b0;
            bit_strobe <= 1'b0;
            bit_value  <= 1'b0;
        end else begin
            line_clock <= data_sync ^ strobe_sync;
            bit_strobe <= enable && ((data_sync ^ strobe_sync) != line_clock);
            bit_value  <= data_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Disconnect timer
    // ------------------------------------------------------------------------
    localparam int QUIET_BITS = $clog2(DISCONNECT_CYCLES);

    localparam logic [QUIET_BITS-1:0] QUIET_LIMIT = QUIET_BITS'(DISCONNECT_CYCLES - 1);

    logic                  bit_seen;
    logic [QUIET_BITS-1:0] quiet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_seen       <= 1'b0;
            quiet          <= '0;
            err_disconnect <= 1'b0;
        end else if (!enable) begin
            bit_seen       <= 1'b0;
            quiet          <= '0;
            err_disconnect <= 1'b0;
        end else begin
            if (bit_strobe) begin
                bit_seen <= 1'b1;
            end

            if (bit_strobe || !bit_seen) begin
                quiet <= '0;
            end else if (quiet != QUIET_LIMIT) begin
                quiet <= quiet + 1'b1;
            end

            err_disconnect <= bit_seen && !bit_strobe && (quiet == QUIET_LIMIT);
        end
    end

    // ------------------------------------------------------------------------
    // Character decode
    // ------------------------------------------------------------------------
    // A character is passed on only when the parity bit of the next one has
    // checked it, so the decode of the held character happens at the next flag.
    logic [1:0] phase;
    logic [3:0] body_left;
    logic [7:0] shift;
    logic       parity;
    logic       escaped;
    logic       held_valid;
    logic       held_control;

    logic [7:0] shift_next;
    logic       parity_good;
    logic       null_found;

    assign shift_next  = {bit_value, shift[7:1]};
    assign parity_good = parity ^ bit_value;
    assign null_found  = ({shift[2], shift[3], shift[4], shift[5], shift[6], shift[7], bit_value} == NULL_TAIL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            null_seen    <= 1'b0;
            phase        <= PHASE_PARITY;
            body_left    <= '0;
            shift        <= '0;
            parity       <= 1'b0;
            escaped      <= 1'b0;
            held_valid   <= 1'b0;
            held_control <= 1'b0;
            got_fct      <= 1'b0;
            got_time     <= 1'b0;
            got_char     <= 1'b0;
            char_data    <= '0;
            char_mark    <= END_NONE;
            err_parity   <= 1'b0;
            err_escape   <= 1'b0;
        end else if (!enable) begin
            null_seen    <= 1'b0;
            phase        <= PHASE_PARITY;
            body_left    <= '0;
            shift        <= '0;
            parity       <= 1'b0;
            escaped      <= 1'b0;
            held_valid   <= 1'b0;
            held_control <= 1'b0;
            got_fct      <= 1'b0;
            got_time     <= 1'b0;
            got_char     <= 1'b0;
            err_parity   <= 1'b0;
            err_escape   <= 1'b0;
        end else begin
            got_fct    <= 1'b0;
            got_time   <= 1'b0;
            got_char   <= 1'b0;
            err_parity <= 1'b0;
            err_escape <= 1'b0;

            if (bit_strobe && !null_seen) begin
                // Hunt for the first NULL
                shift <= shift_next;
                if (null_found) begin
                    null_seen  <= 1'b1;
                    phase      <= PHASE_PARITY;
                    parity     <= 1'b0;
                    escaped    <= 1'b0;
                    held_valid <= 1'b0;
                end
            end else if (bit_strobe) begin
                case (phase)
                    PHASE_PARITY: begin
                        parity <= parity ^ bit_value;
                        phase  <= PHASE_FLAG;
                    end

                    PHASE_FLAG: begin
                        if (!parity_good) begin
                            err_parity <= 1'b1;
                        end else if (held_valid && held_control) begin
                            // Control codes in line order: FCT 00, EOP 01, EEP 10, ESC 11
                            case ({shift[6], shift[7]})
                                2'b00: begin
                                    got_fct <= !escaped;
                                    escaped <= 1'b0;
                                end
                                2'b01: begin
                                    err_escape <= escaped;
                                    got_char   <= !escaped;
                                    char_mark  <= END_EOP;
                                end
                                2'b10: begin
                                    err_escape <= escaped;
                                    got_char   <= !escaped;
                                    char_mark  <= END_EEP;
                                end
                                default: begin
                                    err_escape <= escaped;
                                    escaped    <= 1'b1;
                                end
                            endcase
                        end else if (held_valid) begin
                            got_time  <= escaped;
                            got_char  <= !escaped;
                            char_data <= shift;
                            char_mark <= END_NONE;
                            escaped   <= 1'b0;
                        end

                        held_control <= bit_value;
                        body_left    <= bit_value ? 4'd2 : 4'd8;
                        parity       <= 1'b0;
                        phase        <= PHASE_BODY;
                    end

                    default: begin
                        shift     <= shift_next;
                        parity    <= parity ^ bit_value;
                        body_left <= body_left - 1'b1;
                        if (body_left == 4'd1) begin
                            held_valid <= 1'b1;
                            phase      <= PHASE_PARITY;
                        end
                    end
                endcase
            end
        end
    end

endmodule
