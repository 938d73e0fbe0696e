// ============================================================================
// spw_tx.sv : SpaceWire transmitter with data-strobe encoding
// ============================================================================
module spw_tx
    import sfb_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       enable,
    input  logic       run,
    input  logic [6:0] run_div,

    input  logic       fct_request,
    output logic       fct_sent,

    input  logic       char_allowed,
    input  logic       char_valid,
    input  logic [7:0] char_data,
    input  end_mark_t  char_mark,
    output logic       char_sent,

    output logic       dout,
    output logic       sout
);

    localparam logic [6:0] START_DIV = 7'(SPW_START_DIV);
    localparam logic [6:0] MIN_DIV   = 7'd3;
    localparam logic [6:0] MAX_DIV   = 7'(SPW_SLOWEST_DIV);

    // ------------------------------------------------------------------------
    // Bit-rate clock enable
    // ------------------------------------------------------------------------
    logic [6:0] divider;
    logic [6:0] div_count;
    logic       tick;

    assign tick = enable && (div_count == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider   <= START_DIV - 1'b1;
            div_count <= '0;
        end else begin
            if (!run) begin
                divider <= START_DIV - 1'b1;
            end else if (run_div < MIN_DIV) begin
                divider <= MIN_DIV - 1'b1;
            end else if (run_div > MAX_DIV) begin
                divider <= MAX_DIV - 1'b1;
            end else begin
                divider <= run_div - 1'b1;
            end

            if (!enable || tick) begin
                div_count <= divider;
            end else begin
                div_count <= div_count - 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next character, in line order from bit 0
    // ------------------------------------------------------------------------
    // The parity bit covers the body of the previous character and the flag
    // of this one, odd in total. body_parity holds the previous body's parity.
    // The far end decodes nothing before its first NULL, so FCTs and
    // N-characters wait until one NULL has gone out since the enable.
    logic       body_parity;
    logic       null_sent;
    logic       send_fct;
    logic       send_char;
    logic [9:0] next_bits;
    logic [3:0] next_length;
    logic       next_parity;

    assign send_fct  = null_sent && fct_request;
    assign send_char = null_sent && !fct_request && char_allowed && char_valid;

    always_comb begin
        if (send_fct) begin
            next_bits   = {6'b000000, 2'b00, 1'b1, body_parity};
            next_length = 4'd4;
            next_parity = 1'b0;
        end else if (send_char && (char_mark == END_NONE)) begin
            next_bits   = {char_data, 1'b0, !body_parity};
            next_length = 4'd10;
            next_parity = ^char_data;
        end else if (send_char && (char_mark == END_EOP)) begin
            next_bits   = {6'b000000, 2'b10, 1'b1, body_parity};
            next_length = 4'd4;
            next_parity = 1'b1;
        end else if (send_char) begin
            next_bits   = {6'b000000, 2'b01, 1'b1, body_parity};
            next_length = 4'd4;
            next_parity = 1'b1;
        end else begin
            // NULL: ESC then FCT, whose parity bit is always 0
            next_bits   = {2'b00, 3'b001, 1'b0, 2'b11, 1'b1, body_parity};
            next_length = 4'd8;
            next_parity = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Shift register and data-strobe encoder
    // ------------------------------------------------------------------------
    logic [9:0] shift;
    logic [3:0] bits_left;
    logic       line_bit;
    logic       load;

    assign load     = tick && (bits_left == '0);
    assign line_bit = load ? next_bits[0] : shift[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift       <= '0;
            bits_left   <= '0;
            body_parity <= 1'b0;
            null_sent   <= 1'b0;
            dout        <= 1'b0;
            sout        <= 1'b0;
            fct_sent    <= 1'b0;
            char_sent   <= 1'b0;
        end else if (!enable) begin
            shift       <= '0;
            bits_left   <= '0;
            body_parity <= 1'b0;
            null_sent   <= 1'b0;
            dout        <= 1'b0;
            sout        <= 1'b0;
            fct_sent    <= 1'b0;
            char_sent   <= 1'b0;
        end else begin
            fct_sent  <= load && send_fct;
            char_sent <= load && send_char;

            if (load) begin
                shift       <= next_bits >> 1;
                bits_left   <= next_length - 1'b1;
                body_parity <= next_parity;
                null_sent   <= 1'b1;
            end else if (tick) begin
                shift     <= shift >> 1;
                bits_left <= bits_left - 1'b1;
            end

            // Strobe toggles whenever data keeps its level
            if (tick) begin
                dout <= line_bit;
                sout <= sout ^ (line_bit ~^ dout);
            end
        end
    end

endmodule
