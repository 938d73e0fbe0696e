// ============================================================================
// link_layer.sv : frame buffers, link transmit and receive, retry
// ============================================================================
module link_layer
    import sfb_pkg::*;
    import link_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_rst_n,
    input  logic         scan_en,

    input  logic         txw_valid [NUM_VCS],
    output logic         txw_ready [NUM_VCS],
    input  logic [31:0]  txw_data  [NUM_VCS],
    input  word_tag_t    txw_tag   [NUM_VCS],
    output logic         rxw_valid [NUM_VCS],
    input  logic         rxw_ready [NUM_VCS],
    output logic [31:0]  rxw_data  [NUM_VCS],
    output word_tag_t    rxw_tag   [NUM_VCS],

    output logic         ltx_write,
    output lane_word_t   ltx_word,
    input  logic [3:0]   ltx_used,
    input  logic         erx_valid,
    input  lane_word_t   erx_word,
    input  logic         lane_aligned,

    input  link_cfg_t    cfg,
    output link_status_t status,

    input  bist_cmd_t    bist_cmd,
    output logic [8:0]   bist_fail
);

    // ------------------------------------------------------------------------
    // Datapath clock
    // ------------------------------------------------------------------------
    // The frame buffers and the retry controller hold the macros, their
    // collars and read capture on the free clock, and gate their own
    // datapath registers.
    logic datapath_clk;

    datapath_gate u_datapath_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .cfg_rst_n (cfg_rst_n),
        .scan_en   (scan_en),
        .run       (),
        .gclk      (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // Transmit frame buffers
    // ------------------------------------------------------------------------
    logic [NUM_VCS-1:0] frame_ready;
    frame_desc_t        frame_desc [NUM_VCS];
    logic [NUM_VCS-1:0] tx_rd_en;
    logic [5:0]         tx_rd_index;
    logic [31:0]        tx_rd_data [NUM_VCS];
    logic [NUM_VCS-1:0] frame_release;

    vc_txbuf u_txbuf0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .scan_en       (scan_en),
        .txw_valid     (txw_valid[0]),
        .txw_ready     (txw_ready[0]),
        .txw_data      (txw_data[0]),
        .txw_tag       (txw_tag[0]),
        .frame_ready   (frame_ready[0]),
        .frame_desc    (frame_desc[0]),
        .rd_en         (tx_rd_en[0]),
        .rd_index      (tx_rd_index),
        .rd_data       (tx_rd_data[0]),
        .frame_release (frame_release[0]),
        .bist_cmd      (bist_cmd),
        .bist_fail     (bist_fail[0])
    );

    vc_txbuf u_txbuf1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .scan_en       (scan_en),
        .txw_valid     (txw_valid[1]),
        .txw_ready     (txw_ready[1]),
        .txw_data      (txw_data[1]),
        .txw_tag       (txw_tag[1]),
        .frame_ready   (frame_ready[1]),
        .frame_desc    (frame_desc[1]),
        .rd_en         (tx_rd_en[1]),
        .rd_index      (tx_rd_index),
        .rd_data       (tx_rd_data[1]),
        .frame_release (frame_release[1]),
        .bist_cmd      (bist_cmd),
        .bist_fail     (bist_fail[1])
    );

    vc_txbuf u_txbuf2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .scan_en       (scan_en),
        .txw_valid     (txw_valid[2]),
        .txw_ready     (txw_ready[2]),
        .txw_data      (txw_data[2]),
        .txw_tag       (txw_tag[2]),
        .frame_ready   (frame_ready[2]),
        .frame_desc    (frame_desc[2]),
        .rd_en         (tx_rd_en[2]),
        .rd_index      (tx_rd_index),
        .rd_data       (tx_rd_data[2]),
        .frame_release (frame_release[2]),
        .bist_cmd      (bist_cmd),
        .bist_fail     (bist_fail[2])
    );

    vc_txbuf u_txbuf3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .scan_en       (scan_en),
        .txw_valid     (txw_valid[3]),
        .txw_ready     (txw_ready[3]),
        .txw_data      (txw_data[3]),
        .txw_tag       (txw_tag[3]),
        .frame_ready   (frame_ready[3]),
        .frame_desc    (frame_desc[3]),
        .rd_en         (tx_rd_en[3]),
        .rd_index      (tx_rd_index),
        .rd_data       (tx_rd_data[3]),
        .frame_release (frame_release[3]),
        .bist_cmd      (bist_cmd),
        .bist_fail     (bist_fail[3])
    );

    // ------------------------------------------------------------------------
    // Receive frame buffers
    // ------------------------------------------------------------------------
    logic [NUM_VCS-1:0] slot_free;
    logic [NUM_VCS-1:0] rx_wr_en;
    logic [5:0]         rx_wr_index;
    logic [31:0]        rx_wr_data;
    logic [NUM_VCS-1:0] rx_commit;
    frame_desc_t        rx_commit_desc;
    logic [NUM_VCS-1:0] slot_freed;
    logic               restart;

    vc_rxbuf u_rxbuf0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .scan_en     (scan_en),
        .slot_free   (slot_free[0]),
        .wr_en       (rx_wr_en[0]),
        .wr_index    (rx_wr_index),
        .wr_data     (rx_wr_data),
        .commit      (rx_commit[0]),
        .commit_desc (rx_commit_desc),
        .slot_freed  (slot_freed[0]),
        .restart     (restart),
        .rxw_valid   (rxw_valid[0]),
        .rxw_ready   (rxw_ready[0]),
        .rxw_data    (rxw_data[0]),
        .rxw_tag     (rxw_tag[0]),
        .bist_cmd    (bist_cmd),
        .bist_fail   (bist_fail[4])
    );

    vc_rxbuf u_rxbuf1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .scan_en     (scan_en),
        .slot_free   (slot_free[1]),
        .wr_en       (rx_wr_en[1]),
        .wr_index    (rx_wr_index),
        .wr_data     (rx_wr_data),
        .commit      (rx_commit[1]),
        .commit_desc (rx_commit_desc),
        .slot_freed  (slot_freed[1]),
        .restart     (restart),
        .rxw_valid   (rxw_valid[1]),
        .rxw_ready   (rxw_ready[1]),
        .rxw_data    (rxw_data[1]),
        .rxw_tag     (rxw_tag[1]),
        .bist_cmd    (bist_cmd),
        .bist_fail   (bist_fail[5])
    );

    vc_rxbuf u_rxbuf2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .scan_en     (scan_en),
        .slot_free   (slot_free[2]),
        .wr_en       (rx_wr_en[2]),
        .wr_index    (rx_wr_index),
        .wr_data     (rx_wr_data),
        .commit      (rx_commit[2]),
        .commit_desc (rx_commit_desc),
        .slot_freed  (slot_freed[2]),
        .restart     (restart),
        .rxw_valid   (rxw_valid[2]),
        .rxw_ready   (rxw_ready[2]),
        .rxw_data    (rxw_data[2]),
        .rxw_tag     (rxw_tag[2]),
        .bist_cmd    (bist_cmd),
        .bist_fail   (bist_fail[6])
    );

    vc_rxbuf u_rxbuf3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_rst_n   (cfg_rst_n),
        .scan_en     (scan_en),
        .slot_free   (slot_free[3]),
        .wr_en       (rx_wr_en[3]),
        .wr_index    (rx_wr_index),
        .wr_data     (rx_wr_data),
        .commit      (rx_commit[3]),
        .commit_desc (rx_commit_desc),
        .slot_freed  (slot_freed[3]),
        .restart     (restart),
        .rxw_valid   (rxw_valid[3]),
        .rxw_ready   (rxw_ready[3]),
        .rxw_data    (rxw_data[3]),
        .rxw_tag     (rxw_tag[3]),
        .bist_cmd    (bist_cmd),
        .bist_fail   (bist_fail[7])
    );

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------
    logic       link_active;
    logic       link_start;
    logic       init_send;
    logic [3:0] init_send_code;
    logic       init_valid;
    logic [3:0] init_code;

    lane_ctrl u_lane_ctrl (
        .clk            (datapath_clk),
        .rst_n          (rst_n),
        .link_enable    (cfg.link_enable),
        .lane_aligned   (lane_aligned),
        .init_valid     (init_valid),
        .init_code      (init_code),
        .link_active    (link_active),
        .restart        (restart),
        .link_start     (link_start),
        .init_send      (init_send),
        .init_send_code (init_send_code)
    );

    // ------------------------------------------------------------------------
    // Receive side
    // ------------------------------------------------------------------------
    logic                    answer_valid;
    logic                    answer_nack;
    logic [3:0]              answer_seq;
    logic [NUM_VCS-1:0][2:0] freed_count;
    logic                    ack_valid;
    logic                    nack_valid;
    logic [3:0]              ack_seq;
    logic                    credit_valid;
    logic [1:0]              credit_vc;
    logic [2:0]              credit_count;
    logic                    frame_received;
    logic                    crc_error;

    link_rx u_link_rx (
        .clk            (datapath_clk),
        .rst_n          (rst_n),
        .erx_valid      (erx_valid),
        .erx_word       (erx_word),
        .link_active    (link_active),
        .restart        (restart),
        .slot_free      (slot_free),
        .wr_en          (rx_wr_en),
        .wr_index       (rx_wr_index),
        .wr_data        (rx_wr_data),
        .commit         (rx_commit),
        .commit_desc    (rx_commit_desc),
        .slot_freed     (slot_freed),
        .answer_valid   (answer_valid),
        .answer_nack    (answer_nack),
        .answer_seq     (answer_seq),
        .freed_count    (freed_count),
        .ack_valid      (ack_valid),
        .nack_valid     (nack_valid),
        .ack_seq        (ack_seq),
        .credit_valid   (credit_valid),
        .credit_vc      (credit_vc),
        .credit_count   (credit_count),
        .init_valid     (init_valid),
        .init_code      (init_code),
        .frame_received (frame_received),
        .crc_error      (crc_error)
    );

    // ------------------------------------------------------------------------
    // Retry buffer
    // ------------------------------------------------------------------------
    logic [3:0]  base_seq;
    logic [3:0]  next_seq;
    logic [3:0]  out_count;
    logic        window_full;
    logic [2:0]  lookup_slot;
    logic [1:0]  lookup_vc;
    frame_desc_t lookup_desc;
    logic        replay_start;
    logic        replay_urgent;
    logic        replaying;
    logic        commit;
    logic [1:0]  commit_vc;
    frame_desc_t commit_desc;
    logic        mem_en;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;

    retry_ctrl u_retry_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .scan_en       (scan_en),
        .restart       (restart),
        .link_active   (link_active),
        .replaying     (replaying),
        .ack_timeout   (cfg.ack_timeout),
        .ack_valid     (ack_valid),
        .nack_valid    (nack_valid),
        .ack_seq       (ack_seq),
        .commit        (commit),
        .commit_vc     (commit_vc),
        .commit_desc   (commit_desc),
        .base_seq      (base_seq),
        .next_seq      (next_seq),
        .out_count     (out_count),
        .window_full   (window_full),
        .lookup_slot   (lookup_slot),
        .lookup_vc     (lookup_vc),
        .lookup_desc   (lookup_desc),
        .replay_start  (replay_start),
        .replay_urgent (replay_urgent),
        .mem_en        (mem_en),
        .mem_we        (mem_we),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_rdata     (mem_rdata),
        .bist_cmd      (bist_cmd),
        .bist_fail     (bist_fail[2 * NUM_VCS])
    );

    // ------------------------------------------------------------------------
    // Transmit side
    // ------------------------------------------------------------------------
    logic frame_sent;
    logic nack_sent;

    link_tx u_link_tx (
        .clk            (datapath_clk),
        .rst_n          (rst_n),
        .link_active    (link_active),
        .restart        (restart),
        .link_start     (link_start),
        .fct_interval   (cfg.fct_interval),
        .frame_ready    (frame_ready),
        .frame_desc     (frame_desc),
        .rd_en          (tx_rd_en),
        .rd_index       (tx_rd_index),
        .rd_data        (tx_rd_data),
        .frame_release  (frame_release),
        .base_seq       (base_seq),
        .next_seq       (next_seq),
        .out_count      (out_count),
        .window_full    (window_full),
        .lookup_slot    (lookup_slot),
        .lookup_vc      (lookup_vc),
        .lookup_desc    (lookup_desc),
        .replay_start   (replay_start),
        .replay_urgent  (replay_urgent),
        .replaying      (replaying),
        .commit         (commit),
        .commit_vc      (commit_vc),
        .commit_desc    (commit_desc),
        .mem_en         (mem_en),
        .mem_we         (mem_we),
        .mem_addr       (mem_addr),
        .mem_wdata      (mem_wdata),
        .mem_rdata      (mem_rdata),
        .answer_valid   (answer_valid),
        .answer_nack    (answer_nack),
        .answer_seq     (answer_seq),
        .freed_count    (freed_count),
        .slot_freed     (slot_freed),
        .credit_valid   (credit_valid),
        .credit_vc      (credit_vc),
        .credit_count   (credit_count),
        .init_send      (init_send),
        .init_send_code (init_send_code),
        .ltx_write      (ltx_write),
        .ltx_word       (ltx_word),
        .ltx_used       (ltx_used),
        .frame_sent     (frame_sent),
        .nack_sent      (nack_sent)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    assign status.link_active    = link_active;
    assign status.frame_sent     = frame_sent;
    assign status.frame_received = frame_received;
    assign status.nack_sent      = nack_sent;
    assign status.nack_received  = nack_valid;
    assign status.replay_started = replay_start;
    assign status.crc_error      = crc_error;
    assign status.link_restart   = link_start;

    // ------------------------------------------------------------------------
    // Answer bounds
    // ------------------------------------------------------------------------
    // The NACK reaches retry_ctrl's replay start three cycles after it leaves
    // the elastic buffer, through link_rx's input and decode registers.
    logic erx_ctrl;
    logic erx_edf;
    logic erx_nack;
    logic ltx_ctrl;
    logic ltx_answer;
    logic ltx_sdf;

    assign erx_ctrl   = erx_valid && (erx_word.k == 4'b0001) && (erx_word.data[7:0] == K28_5);
    assign erx_edf    = erx_ctrl && (erx_word.data[15:12] == CW_EDF);
    assign erx_nack   = erx_ctrl && (erx_word.data[15:12] == CW_NACK)
                        && (crc8(erx_word.data[15:8], erx_word.data[23:16]) == erx_word.data[31:24]);
    assign ltx_ctrl   = ltx_write && (ltx_word.k == 4'b0001) && (ltx_word.data[7:0] == K28_5);
    assign ltx_answer = ltx_ctrl && ((ltx_word.data[15:12] == CW_ACK) || (ltx_word.data[15:12] == CW_NACK));
    assign ltx_sdf    = ltx_ctrl && (ltx_word.data[15:12] == CW_SDF);

    // Ages in cycles since the EDF or NACK left the elastic buffer
    logic       nack_replay;
    logic       answer_owed;
    logic [3:0] answer_age;
    logic [3:0] nack_age;
    logic       replay_owed;
    logic [3:0] replay_age;

    assign nack_replay = replay_start && replay_urgent;

    // lane_tx_cdc reads eight while either side is in reset and takes no
    // word, so an answer owed across a lane transmit reset is not judged.
    // The reservation keeps eight from being reached otherwise while an
    // answer is owed.
    logic lane_held;

    assign lane_held = ltx_used == 4'd8;

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_owed <= 1'b0;
            answer_age  <= '0;
            nack_age    <= 4'hF;
            replay_owed <= 1'b0;
            replay_age  <= '0;
        end else begin
            if (answer_age != 4'hF) begin
                answer_age <= answer_age + 4'd1;
            end
            if (!link_active || lane_held) begin
                answer_owed <= 1'b0;
            end else if (erx_edf && (!answer_owed || ltx_answer)) begin
                answer_owed <= 1'b1;
                answer_age  <= 4'd1;
            end else if (ltx_answer) begin
                answer_owed <= 1'b0;
            end

            if (erx_nack) begin
                nack_age <= 4'd1;
            end else if (nack_age != 4'hF) begin
                nack_age <= nack_age + 4'd1;
            end

            if (replay_age != 4'hF) begin
                replay_age <= replay_age + 4'd1;
            end
            if (!link_active || lane_held || ltx_sdf) begin
                replay_owed <= 1'b0;
            end else if (nack_replay) begin
                replay_owed <= 1'b1;
                replay_age  <= nack_age + 4'd1;
            end
        end
    end

    a_answer_bound : assert property (@(posedge clk) !(answer_owed && (answer_age >= 4'd8) && !ltx_answer))
        else $error("ACK or NACK not written within 8 cycles of the EDF");

    a_replay_bound : assert property (@(posedge clk) !(replay_owed && (replay_age >= 4'd8) && !ltx_sdf))
        else $error("replayed SDF not written within 8 cycles of the NACK");

endmodule
