// ============================================================================
// lane_tx_cdc.sv : lane word FIFO from clk_core to clk_tx
// ============================================================================
module lane_tx_cdc
    import sfb_pkg::*;
(
    input  logic       clk_core,
    input  logic       rst_core_n,
    input  logic       clk_tx,
    input  logic       rst_tx_n,
    input  logic       test_mode,

    input  logic       write,
    input  lane_word_t write_word,
    output logic [3:0] used,

    output logic       read_valid,
    input  logic       read,
    output lane_word_t read_word
);

    localparam int DEPTH = CDC_DEPTH;

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] from_gray(input logic [3:0] gray);
        logic [3:0] value;
        value[3] = gray[3];
        for (int i = 2; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // A transmit reset clears both pointers at once, and each side leaves it
    // on its own clock. The core datapath reset clears neither pointer,
    // since lane_tx keeps fetching through it: the clk_tx side drains the
    // words instead (see below).
    logic core_side_n;
    logic tx_side_n;

    rst_sync u_core_rst_sync (
        .clk       (clk_core),
        .rst_n     (rst_tx_n),
        .test_mode (test_mode),
        .rst_out_n (core_side_n)
    );

    rst_sync u_tx_rst_sync (
        .clk       (clk_tx),
        .rst_n     (rst_tx_n),
        .test_mode (test_mode),
        .rst_out_n (tx_side_n)
    );

    // ------------------------------------------------------------------------
    // Storage, written in clk_core
    // ------------------------------------------------------------------------
    lane_word_t mem [DEPTH];
    logic [3:0] write_bin;
    logic [3:0] write_gray;
    logic [3:0] read_bin;
    logic [3:0] read_gray;
    logic       accept;

    // used reads 8 when full, while either side is in reset and while the
    // clk_tx side drains
    assign accept = write && (used != 4'(DEPTH));

    // Each word takes its own gated clock. The flow ties the gates' test
    // enable to scan_en.
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic       word_clk;
        lane_word_t word;

        icg u_word_gate (
            .clk     (clk_core),
            .enable  (accept && (write_bin[2:0] == 3'(i))),
            .scan_en (1'b0),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= write_word;
        end

        assign mem[i] = word;
    end

    // ------------------------------------------------------------------------
    // Write pointer and count
    // ------------------------------------------------------------------------
    logic [3:0] read_gray_sync;
    logic [3:0] read_seen;
    logic [3:0] write_bin_inc;
    logic       drained;
    logic       tx_ready;

    for (genvar i = 0; i < 4; i++) begin : g_read_sync
        sync u_sync (
            .clk   (clk_core),
            .rst_n (core_side_n),
            .d     (read_gray[i]),
            .q     (read_gray_sync[i])
        );
    end

    sync u_ready_sync (
        .clk   (clk_core),
        .rst_n (core_side_n),
        .d     (drained),
        .q     (tx_ready)
    );

    assign read_seen     = from_gray(read_gray_sync);
    assign write_bin_inc = write_bin + 1'b1;

    // The write only selects between precomputed values, since it arrives
    // late from the link layer
    always_ff @(posedge clk_core or negedge core_side_n) begin
        if (!core_side_n) begin
            write_bin  <= '0;
            write_gray <= '0;
        end else if (accept) begin
            write_bin  <= write_bin_inc;
            write_gray <= to_gray(write_bin_inc);
        end
    end

    logic used_n;

    assign used_n = core_side_n && rst_core_n;

    always_ff @(posedge clk_core or negedge used_n) begin
        if (!used_n) begin
            used <= 4'(DEPTH);
        end else if (!tx_ready) begin
            used <= 4'(DEPTH);
        end else if (accept) begin
            used <= write_bin_inc - read_seen;
        end else begin
            used <= write_bin - read_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Read pointer, clk_tx
    // ------------------------------------------------------------------------
    logic [3:0] write_gray_sync;
    logic [3:0] read_bin_next;
    logic       core_running;
    logic       held_words;

    for (genvar i = 0; i < 4; i++) begin : g_write_sync
        sync u_sync (
            .clk   (clk_tx),
            .rst_n (tx_side_n),
            .d     (write_gray[i]),
            .q     (write_gray_sync[i])
        );
    end

    sync u_core_sync (
        .clk   (clk_tx),
        .rst_n (tx_side_n),
        .d     (rst_core_n),
        .q     (core_running)
    );

    // The core datapath reset reaches this side through a synchronizer, so
    // read_valid and read_word change on clk_tx alone. While it is seen, and
    // after it until the FIFO is empty, the words are read out and dropped,
    // and the core side reads used as 8 until this side reports drained.
    assign held_words    = (read_gray != write_gray_sync);
    assign read_valid    = held_words && drained;
    assign read_word     = mem[read_bin[2:0]];
    assign read_bin_next = read_bin + 4'(held_words && (read || !drained));

    always_ff @(posedge clk_tx or negedge tx_side_n) begin
        if (!tx_side_n) begin
            read_bin  <= '0;
            read_gray <= '0;
            drained   <= 1'b0;
        end else begin
            read_bin  <= read_bin_next;
            read_gray <= to_gray(read_bin_next);
            if (!core_running) begin
                drained <= 1'b0;
            end else if (!held_words) begin
                drained <= 1'b1;
            end
        end
    end

endmodule
