// ============================================================================
// sfb_pkg.sv : shared types and constants of the bridge router
// ============================================================================
package sfb_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int NUM_PORTS      = 4;
    localparam int NUM_VCS        = 4;
    localparam int NUM_MACROS     = 9;
    localparam int FRAME_WORDS    = 64;
    localparam int SLOTS_PER_VC   = 4;
    localparam int SEQ_BITS       = 4;
    localparam int CDC_DEPTH      = 8;

    // ------------------------------------------------------------------------
    // Core clock and the times counted in its cycles
    // ------------------------------------------------------------------------
    // A speed grade sets SFB_CORE_PERIOD_PS, and without it the period is
    // 7.5 ns. Each count is its time over the period, rounded down. Give the
    // period rounded down to a picosecond too (6666 at 150 MHz): 100 ns is
    // exactly 15 periods there, and 6667 would make the start divider 14.
`ifdef SFB_CORE_PERIOD_PS
    localparam int CORE_PERIOD_PS = `SFB_CORE_PERIOD_PS;
`else
    localparam int CORE_PERIOD_PS = 7500;
`endif

    localparam int SPW_START_DIV      = 100_000 / CORE_PERIOD_PS;
    localparam int SPW_SLOWEST_DIV    = 500_000 / CORE_PERIOD_PS;
    localparam int SPW_TIME_6U4       = 6_400_000 / CORE_PERIOD_PS;
    localparam int SPW_TIME_12U8      = 12_800_000 / CORE_PERIOD_PS;
    localparam int SPW_DISCONNECT     = 855_000 / CORE_PERIOD_PS;
    localparam int LANE_QUIET_CYCLES  = 7_680_000 / CORE_PERIOD_PS;
    localparam int ACK_TIMEOUT_RESET  = 30_720_000 / CORE_PERIOD_PS;
    localparam int FCT_INTERVAL_RESET = 15_360_000 / CORE_PERIOD_PS;

    // ------------------------------------------------------------------------
    // Packet words between the SpaceWire ports and the frame buffers
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        END_NONE = 2'd0,
        END_EOP  = 2'd1,
        END_EEP  = 2'd2
    } end_mark_t;

    typedef struct packed {
        end_mark_t  end_mark;
        logic [1:0] bytes_m1;
    } word_tag_t;

    typedef struct packed {
        end_mark_t  end_mark;
        logic [1:0] bytes_m1;
        logic [5:0] words_m1;
    } frame_desc_t;

    // ------------------------------------------------------------------------
    // Lane words: four bytes, byte 0 first on the lane, a K flag per byte
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [3:0]  k;
        logic [31:0] data;
    } lane_word_t;

    localparam logic [7:0] K28_5 = 8'hBC;

    typedef enum logic [3:0] {
        CW_IDLE = 4'h1,
        CW_INIT = 4'h2,
        CW_SDF  = 4'h3,
        CW_FCT  = 4'h4,
        CW_ACK  = 4'h5,
        CW_NACK = 4'h6,
        CW_EDF  = 4'h7
    } ctrl_type_t;

    // ------------------------------------------------------------------------
    // Memory BIST command, broadcast to every collar
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic       active;
        logic       write;
        logic       read;
        logic [7:0] addr;
        logic       invert;
        logic       checkerboard;
        logic       clear;
    } bist_cmd_t;

    // ------------------------------------------------------------------------
    // Configuration from the register file
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic       enable;
        logic [6:0] run_div;
    } spw_cfg_t;

    typedef struct packed {
        logic        link_enable;
        logic [15:0] ack_timeout;
        logic [15:0] fct_interval;
    } link_cfg_t;

    // ------------------------------------------------------------------------
    // Status and event pulses into the register file
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [2:0] link_state;
        logic       link_error;
        logic       packet_dropped;
    } spw_status_t;

    typedef struct packed {
        logic       link_active;
        logic       frame_sent;
        logic       frame_received;
        logic       nack_sent;
        logic       nack_received;
        logic       replay_started;
        logic       crc_error;
        logic       link_restart;
    } link_status_t;

    typedef struct packed {
        logic       rx_aligned;
        logic       code_error;
    } lane_status_t;

endpackage
