// ============================================================================
// lane_ctrl.sv : link restart handshake and link state
// ============================================================================
module lane_ctrl
    import sfb_pkg::*;
    import link_pkg::*;
#(
    parameter int QUIET_CYCLES  = LANE_QUIET_CYCLES,
    parameter int REPEAT_CYCLES = 256
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       link_enable,
    input  logic       lane_aligned,

    input  logic       init_valid,
    input  logic [3:0] init_code,

    output logic       link_active,
    output logic       restart,
    output logic       link_start,
    output logic       init_send,
    output logic [3:0] init_send_code
);

    typedef enum logic [1:0] {
        QUIET   = 2'd0,
        REQUEST = 2'd1,
        ANSWER  = 2'd2,
        RUN     = 2'd3
    } link_state_t;

    localparam int TIMER_BITS = $clog2(QUIET_CYCLES > REPEAT_CYCLES ? QUIET_CYCLES : REPEAT_CYCLES);

    link_state_t           state;
    logic [TIMER_BITS-1:0] timer;
    logic                  timer_done;
    logic                  got_request;
    logic                  got_ack;
    logic                  got_done;

    assign timer_done  = timer == '0;
    assign got_request = init_valid && (init_code == INIT_REQ);
    assign got_ack     = init_valid && (init_code == INIT_ACK);
    assign got_done    = init_valid && (init_code == INIT_DONE);
    assign link_active = state == RUN;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    // Every word sent before a reset has arrived, and every answer to one has
    // been discarded, by the time QUIET ends, because it outlasts a lane round
    // trip. The request and the answer repeat until the far end responds.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= QUIET;
            timer          <= TIMER_BITS'(QUIET_CYCLES - 1);
            restart        <= 1'b0;
            link_start     <= 1'b0;
            init_send      <= 1'b0;
            init_send_code <= '0;
        end else begin
            restart    <= 1'b0;
            link_start <= 1'b0;
            init_send  <= 1'b0;
            if (!timer_done) begin
                timer <= timer - 1'b1;
            end

            if (!link_enable) begin
                if (state != QUIET) begin
                    restart <= 1'b1;
                end
                state <= QUIET;
                timer <= TIMER_BITS'(QUIET_CYCLES - 1);
            end else begin
                case (state)
                    QUIET: begin
                        if (timer_done && lane_aligned) begin
                            state <= REQUEST;
                        end
                    end

                    REQUEST: begin
                        if (got_request) begin
                            state <= ANSWER;
                            timer <= '0;
                        end else if (got_ack) begin
                            state          <= RUN;
                            link_start     <= 1'b1;
                            init_send      <= 1'b1;
                            init_send_code <= INIT_DONE;
                        end else if (timer_done) begin
                            timer          <= TIMER_BITS'(REPEAT_CYCLES - 1);
                            init_send      <= 1'b1;
                            init_send_code <= INIT_REQ;
                        end
                    end

                    ANSWER: begin
                        if (got_ack) begin
                            state          <= RUN;
                            link_start     <= 1'b1;
                            init_send      <= 1'b1;
                            init_send_code <= INIT_DONE;
                        end else if (got_done) begin
                            state      <= RUN;
                            link_start <= 1'b1;
                        end else if (timer_done) begin
                            timer          <= TIMER_BITS'(REPEAT_CYCLES - 1);
                            init_send      <= 1'b1;
                            init_send_code <= INIT_ACK;
                        end
                    end

                    RUN: begin
                        if (got_request) begin
                            state   <= ANSWER;
                            timer   <= '0;
                            restart <= 1'b1;
                        end else if (got_ack) begin
                            init_send      <= 1'b1;
                            init_send_code <= INIT_DONE;
                        end
                    end

                    default: begin
                        state <= QUIET;
                    end
                endcase
            end
        end
    end

endmodule
