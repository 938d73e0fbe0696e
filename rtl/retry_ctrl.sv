// ============================================================================
// retry_ctrl.sv : retry slots, acknowledgement and replay start
// ============================================================================
module retry_ctrl
    import sfb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,
    input  logic        scan_en,

    input  logic        restart,
    input  logic        link_active,
    input  logic        replaying,
    input  logic [15:0] ack_timeout,

    input  logic        ack_valid,
    input  logic        nack_valid,
    input  logic [3:0]  ack_seq,

    input  logic        commit,
    input  logic [1:0]  commit_vc,
    input  frame_desc_t commit_desc,

    output logic [3:0]  base_seq,
    output logic [3:0]  next_seq,
    output logic [3:0]  out_count,
    output logic        window_full,

    input  logic [2:0]  lookup_slot,
    output logic [1:0]  lookup_vc,
    output frame_desc_t lookup_desc,

    output logic        replay_start,
    output logic        replay_urgent,

    input  logic        mem_en,
    input  logic        mem_we,
    input  logic [7:0]  mem_addr,
    input  logic [63:0] mem_wdata,
    output logic [63:0] mem_rdata,

    input  bist_cmd_t   bist_cmd,
    output logic        bist_fail
);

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

    // ------------------------------------------------------------------------
    // Cumulative release
    // ------------------------------------------------------------------------
    logic [3:0] done;
    logic       release_ok;
    logic [3:0] released;
    logic [3:0] out_next;

    assign done        = ack_seq + 4'd1 - base_seq;
    assign release_ok  = (ack_valid || nack_valid) && (done <= out_count);
    assign released    = release_ok ? done : 4'd0;
    assign out_next    = out_count - released + {3'b000, commit};
    assign window_full = out_count[3];

    // ------------------------------------------------------------------------
    // Acknowledge timer
    // ------------------------------------------------------------------------
    logic [15:0] timer;
    logic        timer_expired;
    logic        nack_replay;
    logic        replay_busy;

    // A timeout during a replay waits for the replay's last EDF, since an
    // ACK_TIMEOUT shorter than a frame on the lane would otherwise cut every
    // replay before its EDF. The timer saturates while it waits.
    assign replay_busy = replay_start || replaying;

    // The timer replays only frames that the release of the same cycle
    // leaves unacknowledged, since the replay starts from the new base
    assign timer_expired = link_active && !replay_busy && (out_count != released) && (timer >= ack_timeout);
    assign nack_replay   = nack_valid && release_ok && (out_next != 4'd0);

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_seq      <= '0;
            next_seq      <= '0;
            out_count     <= '0;
            timer         <= '0;
            replay_start  <= 1'b0;
            replay_urgent <= 1'b0;
        end else if (restart) begin
            base_seq      <= '0;
            next_seq      <= '0;
            out_count     <= '0;
            timer         <= '0;
            replay_start  <= 1'b0;
            replay_urgent <= 1'b0;
        end else begin
            out_count     <= out_next;
            replay_start  <= nack_replay || timer_expired;
            replay_urgent <= nack_replay;
            if (release_ok) begin
                base_seq <= ack_seq + 4'd1;
            end
            if (commit) begin
                next_seq <= next_seq + 4'd1;
            end

            if ((out_count == 4'd0) || (released != 4'd0) || nack_replay || timer_expired) begin
                timer <= '0;
            end else if (timer != 16'hFFFF) begin
                timer <= timer + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descriptors, one per retry slot
    // ------------------------------------------------------------------------
    // The slot index is the sequence number modulo 8 and the window holds
    // at most eight frames, so the sequence number is not stored.
    logic [1:0]  slot_vc   [8];
    frame_desc_t slot_desc [8];

    for (genvar s = 0; s < 8; s++) begin : g_slot
        logic        slot_enable;
        logic        slot_clk;
        logic [1:0]  vc;
        frame_desc_t desc;

        assign slot_enable = (run && commit && (next_seq[2:0] == 3'(s))) || !cfg_rst_n;

        icg u_slot_gate (
            .clk     (clk),
            .enable  (slot_enable),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                vc   <= '0;
                desc <= '0;
            end else begin
                vc   <= commit_vc;
                desc <= commit_desc;
            end
        end

        assign slot_vc[s]   = vc;
        assign slot_desc[s] = desc;

        a_slot_shut_while_held : assert property (@(posedge clk) !(cfg_rst_n && !rst_n && slot_enable));
    end

    assign lookup_vc   = slot_vc[lookup_slot];
    assign lookup_desc = slot_desc[lookup_slot];

    // ------------------------------------------------------------------------
    // Memory: slot f at entries 32f to 32f+31, two words to an entry
    // ------------------------------------------------------------------------
    sram_1p u_retrybuf (
        .clk       (clk),
        .rst_n     (cfg_rst_n),
        .scan_en   (scan_en),
        .en        (mem_en),
        .we        (mem_we),
        .addr      (mem_addr),
        .wdata     (mem_wdata),
        .rdata     (mem_rdata),
        .bist_cmd  (bist_cmd),
        .bist_fail (bist_fail)
    );

endmodule
