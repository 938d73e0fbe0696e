// ============================================================================
// sfb_chip_tb.sv : self-checking top-level testbench of sfb_chip
// ============================================================================
`timescale 1ns/1ps

module sfb_chip_tb;
    import sfb_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string test_name   = "workload";
    int    seed        = 1;
    real   core_period = 7.5;
    real   spw_bit_ns  = 22.5;
    real   tx_period   = 10.0;
    real   rx_period   = 10.0;
    real   watchdog_us = 2000.0;
    real   power_from  = 0.0;
    bit    core_clock_stop = 0;
    tb_random random;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    logic       clk_core  = 0;
    logic       clk_tx    = 0;
    logic       clk_rx    = 0;
    logic       rst_n     = 0;
    logic       spi_sck;
    logic       spi_cs_n;
    logic       spi_mosi;
    logic       spi_miso;
    logic [3:0] spw_din;
    logic [3:0] spw_sin;
    logic [3:0] spw_dout;
    logic [3:0] spw_sout;
    logic [9:0] tx_sym;
    logic       tx_clk_fwd;
    logic [9:0] rx_sym;
    logic       bist_en   = 0;
    logic       bist_done;
    logic       bist_fail;
    logic       test_mode = 0;
    logic       scan_en   = 0;
    logic [5:0] scan_in   = '0;
    logic [5:0] scan_out;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The three clocks start at unrelated phases. clk_core stops low on
    // request
    initial begin
        #1.3;
        forever begin
            #(core_period / 2.0);
            if (!core_clock_stop || clk_core)
                clk_core = !clk_core;
        end
    end

    initial begin
        #2.9;
        forever begin
            #(tx_period / 2.0);
            clk_tx = !clk_tx;
        end
    end

    initial begin
        #6.1;
        forever begin
            #(rx_period / 2.0);
            clk_rx = !clk_rx;
        end
    end

    // ------------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------------
    sfb_chip dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .spw3_din   (spw_din[3]),
        .spw3_sin   (spw_sin[3]),
        .spw3_dout  (spw_dout[3]),
        .spw3_sout  (spw_sout[3]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .spw0_din   (spw_din[0]),
        .spw0_sin   (spw_sin[0]),
        .spw0_dout  (spw_dout[0]),
        .spw0_sout  (spw_sout[0]),
        .spw1_din   (spw_din[1]),
        .spw1_sin   (spw_sin[1]),
        .spw1_dout  (spw_dout[1]),
        .spw1_sout  (spw_sout[1]),
        .spw2_din   (spw_din[2]),
        .spw2_sin   (spw_sin[2]),
        .spw2_dout  (spw_dout[2]),
        .spw2_sout  (spw_sout[2]),
        .clk_tx     (clk_tx),
        .tx_sym     (tx_sym),
        .tx_clk_fwd (tx_clk_fwd),
        .clk_rx     (clk_rx),
        .rx_sym     (rx_sym),
        .bist_en    (bist_en),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Far end and checkers
    // ------------------------------------------------------------------------
    tb_spw_node #(.PORT(0)) u_node0 (.d_out(spw_din[0]), .s_out(spw_sin[0]), .d_in(spw_dout[0]), .s_in(spw_sout[0]));
    tb_spw_node #(.PORT(1)) u_node1 (.d_out(spw_din[1]), .s_out(spw_sin[1]), .d_in(spw_dout[1]), .s_in(spw_sout[1]));
    tb_spw_node #(.PORT(2)) u_node2 (.d_out(spw_din[2]), .s_out(spw_sin[2]), .d_in(spw_dout[2]), .s_in(spw_sout[2]));
    tb_spw_node #(.PORT(3)) u_node3 (.d_out(spw_din[3]), .s_out(spw_sin[3]), .d_in(spw_dout[3]), .s_in(spw_sout[3]));

    tb_lane_partner u_lane (
        .clk_rx     (clk_rx),
        .rx_sym     (rx_sym),
        .tx_sym     (tx_sym),
        .tx_clk_fwd (tx_clk_fwd)
    );

    tb_spi_master u_spi (
        .sck  (spi_sck),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    tb_scoreboard u_sb ();

    `define NODE_SET(p, member, value) \
        case (p) \
            0: u_node0.member = value; \
            1: u_node1.member = value; \
            2: u_node2.member = value; \
            default: u_node3.member = value; \
        endcase

    `define NODE_GET(p, member) \
        ((p) == 0 ? u_node0.member : (p) == 1 ? u_node1.member : (p) == 2 ? u_node2.member : u_node3.member)

    `define NODE_DO(p, call) \
        case (p) \
            0: u_node0.call; \
            1: u_node1.call; \
            2: u_node2.call; \
            default: u_node3.call; \
        endcase

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    localparam int REG_ID           = 'h0000;
    localparam int REG_CTRL         = 'h0001;
    localparam int REG_STATUS       = 'h0002;
    localparam int REG_BIST_FAIL    = 'h0003;
    localparam int REG_ACK_TIMEOUT  = 'h0004;
    localparam int REG_FCT_INTERVAL = 'h0005;
    localparam int REG_SPW_CFG      = 'h0010;
    localparam int REG_SPW_STATUS   = 'h0014;
    localparam int REG_SPW_ERRORS   = 'h0018;
    localparam int REG_SPW_DROPPED  = 'h001C;
    localparam int REG_FRAMES_TX    = 'h0020;
    localparam int REG_FRAMES_RX    = 'h0021;
    localparam int REG_NACK_TX      = 'h0022;
    localparam int REG_NACK_RX      = 'h0023;
    localparam int REG_REPLAYS      = 'h0024;
    localparam int REG_CRC_ERRORS   = 'h0025;
    localparam int REG_CODE_ERRORS  = 'h0026;
    localparam int REG_RESTARTS     = 'h0027;
    localparam int REG_ROUTE        = 'h0100;

    localparam logic [31:0] CTRL_CORE_RESET    = 32'h0000_0001;
    localparam logic [31:0] CTRL_LANE_TX_RESET = 32'h0000_0002;
    localparam logic [31:0] CTRL_LANE_RX_RESET = 32'h0000_0004;
    localparam logic [31:0] CTRL_BIST_START    = 32'h0000_0008;
    localparam logic [31:0] CTRL_LINK_ENABLE   = 32'h0000_0100;

    // Logical address of each VC in the ordinary traffic
    localparam logic [7:0] ADDRESS_BASE = 8'h20;

    // Lane words of the code error storm, enough for 16,384 counted errors
    localparam int STORM_WORDS = 12400;

    // FCT_INTERVAL values that leave fewer cycles than a frame takes
    localparam int SHORT_FCT_INTERVALS[3] = '{1, 2, 8};

    // ACK_TIMEOUT of the ACK sweep, and its steps at the timeout
    localparam int ACK_TIMEOUT_SHORT = 600;
    localparam int ACK_SWEEP_STEPS   = 40;

    // ACK_TIMEOUT below the 2.64 us of a full frame on the lane
    localparam real ACK_TIMEOUT_FRAME_NS = 1500.0;

    // Figures that the specification gives in time
    localparam real START_BIT_NS    = 100.0;
    localparam real SLOWEST_BIT_NS  = 500.0;
    localparam real RESET_TIME_NS   = 6400.0;
    localparam real WAIT_TIME_NS    = 12800.0;
    localparam real DISCONNECT_NS   = 855.0;
    localparam real ACK_TIMEOUT_NS  = 30720.0;
    localparam real FCT_INTERVAL_NS = 15360.0;

    // Registers that hold a time reset to it in whole clk_core cycles,
    // rounded down. SPW_CFG resets to the start rate's divider.
    function automatic logic [31:0] cycles_of(real time_ns);
        return 32'($rtoi(time_ns / core_period + 1.0e-6));
    endfunction

    int route_vc[256];
    int dropped_expected[4] = '{0, 0, 0, 0};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int failures = 0;
    int checks   = 0;

    function automatic void check(bit ok, string text);
        checks++;
        if (ok) begin
            $display("%t check passed: %s", $realtime, text);
        end else begin
            failures++;
            $display("%t BENCH ERROR check failed: %s", $realtime, text);
        end
    endfunction

    function automatic void note(string text);
        $display("%t %s", $realtime, text);
    endfunction

    function automatic int model_errors();
        return u_sb.errors + u_lane.errors + u_node0.errors + u_node1.errors + u_node2.errors + u_node3.errors;
    endfunction

    task automatic finish_run();
        int total;
        u_sb.summary();
        note($sformatf("lane partner: %0d frames sent, %0d replayed, %0d accepted, %0d NACKs sent, %0d received, %0d restarts",
                       u_lane.frames_sent, u_lane.frames_replayed, u_lane.frames_accepted,
                       u_lane.nacks_sent, u_lane.nacks_received, u_lane.restarts));
        note($sformatf("lane partner saw %0d code errors, %0d disparity errors, %0d commas at the other disparity, %0d forgiven",
                       u_lane.code_errors, u_lane.disparity_errors, u_lane.comma_disparity, u_lane.lenient_events));
        note($sformatf("start rate checked at %0d, %0d, %0d and %0d link starts of ports 0 to 3",
                       u_node0.start_bits_checked, u_node1.start_bits_checked,
                       u_node2.start_bits_checked, u_node3.start_bits_checked));
        total = failures + model_errors();
        if (total == 0) begin
            $display("%t %0d checks passed in test %s", $realtime, checks, test_name);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: test %s, %0d failed checks and %0d model errors", test_name, failures, model_errors());
            $error("test %s failed", test_name);
        end
        $finish;
    endtask

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0.0f us in test %s", watchdog_us, test_name);
        $error("watchdog");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    task automatic reg_write(int address, logic [31:0] value);
        u_spi.write(address, value);
    endtask

    task automatic reg_read(int address, output logic [31:0] value);
        u_spi.read(address, value);
    endtask

    task automatic reg_expect(int address, logic [31:0] value, string name, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] seen;
        reg_read(address, seen);
        check((seen & mask) == (value & mask), $sformatf("%s reads %h, expected %h", name, seen & mask, value & mask));
    endtask

    task automatic set_route(int address, int vc, bit valid = 1);
        reg_write(REG_ROUTE + address, {29'd0, valid, 2'(vc)});
        route_vc[address] = valid ? vc : -1;
    endtask

    task automatic set_port(int port, int run_div, bit enable = 1);
        reg_write(REG_SPW_CFG + port, {23'd0, enable, 1'b0, 7'(run_div)});
    endtask

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------
    int packet_count = 0;

    // Address, then port and number, then bytes from the generator
    function automatic tb_packet make_packet(int port, int address, int length, int end_mark = END_EOP);
        tb_packet packet;
        packet = new();
        packet.source = port;
        packet.end_mark = end_mark;
        packet.id = packet_count;
        packet_count++;
        packet.data.push_back(8'(address));
        if (length > 1)
            packet.data.push_back(8'(port));
        if (length > 2)
            packet.data.push_back(8'(packet.id >> 8));
        if (length > 3)
            packet.data.push_back(8'(packet.id));
        while (packet.data.size() < length)
            packet.data.push_back(8'(random.next()));
        return packet;
    endfunction

    // Bytes that match K28.5 and the start of control words, in data
    function automatic tb_packet awkward_packet(int port, int address, int length, int end_mark = END_EOP);
        tb_packet    packet;
        logic [35:0] word;
        packet = make_packet(port, address, 1, end_mark);
        while (packet.data.size() < length) begin
            case (random.below(6))
                0: packet.data.push_back(8'hBC);
                1: packet.data.push_back(8'h1C);
                2: packet.data.push_back(8'hFC);
                3: begin
                    word = control_word(1 + random.below(7), 4'(random.next()), 8'(random.next()));
                    for (int b = 0; b < 4 && packet.data.size() < length; b++)
                        packet.data.push_back(word[8*b +: 8]);
                end
                4: packet.data.push_back(8'h00);
                default: packet.data.push_back(8'(random.next()));
            endcase
        end
        return packet;
    endfunction

    function automatic int vc_mask_of(int address);
        return route_vc[address] >= 0 ? 1 << route_vc[address] : 0;
    endfunction

    function automatic void send_ingress(int port, tb_packet packet, int vc_mask = -1);
        if (vc_mask < 0)
            vc_mask = vc_mask_of(packet.data[0]);
        if (vc_mask == 0)
            dropped_expected[port]++;
        else
            u_sb.expect_ingress(port, packet, vc_mask);
        `NODE_DO(port, queue_packet(packet))
    endfunction

    function automatic void send_egress(int vc, tb_packet packet);
        packet.vc = vc;
        u_sb.expect_egress(vc, packet);
        u_lane.queue_packet(vc, packet);
    endfunction

    // Finished packets go from the models to the scoreboard
    initial begin
        tb_packet packet;
        int       vc;
        forever begin
            #100;
            while (u_lane.rx_done.size() > 0) begin
                packet = u_lane.rx_done.pop_front();
                vc = u_lane.rx_done_vc.pop_front();
                u_sb.arrive_ingress(vc, packet);
            end
            while (u_node0.rx_done.size() > 0)
                u_sb.arrive_egress(0, u_node0.rx_done.pop_front());
            while (u_node1.rx_done.size() > 0)
                u_sb.arrive_egress(1, u_node1.rx_done.pop_front());
            while (u_node2.rx_done.size() > 0)
                u_sb.arrive_egress(2, u_node2.rx_done.pop_front());
            while (u_node3.rx_done.size() > 0)
                u_sb.arrive_egress(3, u_node3.rx_done.pop_front());
        end
    end

    function automatic int node_pending();
        return u_node0.pending() + u_node1.pending() + u_node2.pending() + u_node3.pending();
    endfunction

    // Waits until every expected packet has arrived, and fails at the limit
    task automatic drain(real limit_us, string phase);
        real start;
        start = $realtime;
        while ((u_sb.outstanding() > 0 || node_pending() > 0 || u_lane.pending() > 0)
                && $realtime - start < limit_us * 1000.0)
            #500;
        #500;
        check(u_sb.outstanding() == 0, $sformatf("%s: every packet delivered (%0d outstanding)", phase, u_sb.outstanding()));
        if (u_sb.outstanding() > 0)
            u_sb.report_missing();
        u_sb.settle();
    endtask

    // ------------------------------------------------------------------------
    // Bring-up
    // ------------------------------------------------------------------------
    // A chip reset cuts the lane word being sent, so the far end forgives
    // what it sees until shortly after the release
    always @(negedge rst_n)
        u_lane.forgive_until = 1.0e18;

    real reset_release = 0.0;

    always @(posedge rst_n) begin
        u_lane.forgive_until = $realtime + 3000.0;
        reset_release = $realtime;
    end

    task automatic chip_reset(real length_ns = 200.0);
        rst_n = 0;
        #(length_ns);
        rst_n = 1;
    endtask

    // ------------------------------------------------------------------------
    // CRC_ERRORS against the lane partner's count
    // ------------------------------------------------------------------------
    logic [15:0] crc_value    = '0;
    int          crc_expected = 0;
    int          crc_unsure   = 0;

    // rst_n clears the counter and any open frame
    always @(posedge rst_n) begin
        crc_value = '0;
        crc_expected = u_lane.crc_expected;
        crc_unsure = u_lane.crc_unsure;
        u_lane.view_state = u_lane.VIEW_CLOSED;
    end

    // The rise since the last check must be the partner's count, and at
    // least `least`. A counted word reaches the register some hundred ns
    // after the partner sends it, so the read waits until the count has
    // stood still for 2 us and is repeated if the count moves during it.
    task automatic crc_expect(string phase, int least = 0);
        logic [31:0] value;
        int          expected;
        int          unsure;
        int          rise;
        real         taken;
        do begin
            while ($realtime - u_lane.crc_changed < 2000.0)
                #200;
            taken = $realtime;
            expected = u_lane.crc_expected;
            unsure = u_lane.crc_unsure;
            reg_read(REG_CRC_ERRORS, value);
        end while (u_lane.crc_changed >= taken);
        rise = int'(16'(value[15:0] - crc_value));
        if (unsure == crc_unsure)
            check(rise >= least && rise == expected - crc_expected,
                  $sformatf("CRC_ERRORS rose by %0d %s, expected %0d", rise, phase, expected - crc_expected));
        else
            check(rise >= least && rise >= expected - crc_expected && rise <= expected - crc_expected + unsure - crc_unsure,
                  $sformatf("CRC_ERRORS rose by %0d %s, expected %0d to %0d", rise, phase,
                            expected - crc_expected, expected - crc_expected + unsure - crc_unsure));
        crc_value = value[15:0];
        crc_expected = expected;
        crc_unsure = unsure;
    endtask

    function automatic bit nodes_running();
        return u_node0.state == 5 && u_node1.state == 5 && u_node2.state == 5 && u_node3.state == 5;
    endfunction

    task automatic wait_lane_up(real limit_us, string phase);
        real start;
        start = $realtime;
        while (!(u_lane.link_state == u_lane.RUN && u_lane.fcts_received >= 4)
                && $realtime - start < limit_us * 1000.0)
            #200;
        check(u_lane.link_state == u_lane.RUN, $sformatf("%s: lane link restarted within %0.0f us", phase, limit_us));
    endtask

    // The far end has seen the chip's restart request and finished the handshake
    task automatic wait_restart(int restarts_before, real limit_us, string phase);
        real start;
        start = $realtime;
        while (u_lane.restarts <= restarts_before && $realtime - start < limit_us * 1000.0)
            #200;
        check(u_lane.restarts > restarts_before, $sformatf("%s: the chip restarted the lane link", phase));
        wait_lane_up(limit_us, phase);
    endtask

    task automatic wait_ports_up(real limit_us, string phase);
        real start;
        start = $realtime;
        while (!nodes_running() && $realtime - start < limit_us * 1000.0)
            #200;
        check(nodes_running(), $sformatf("%s: every SpaceWire link in Run within %0.0f us", phase, limit_us));
    endtask

    // Ports at run_div, one route per VC, and the given acknowledge timeout
    task automatic configure(int run_div, int ack_timeout = 'h1000);
        for (int p = 0; p < 4; p++)
            set_port(p, run_div);
        for (int v = 0; v < 4; v++)
            set_route(ADDRESS_BASE + v, v);
        if (ack_timeout != 'h1000)
            reg_write(REG_ACK_TIMEOUT, ack_timeout);
    endtask

    // The chip divides clk_core down to the start rate, so its start bit is
    // 100 ns to within half a core period
    task automatic start_models(real node_period);
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, run_period, node_period)
            `NODE_SET(p, start_bit_ns, START_BIT_NS)
            `NODE_SET(p, start_bit_tolerance, core_period / 2.0)
            `NODE_SET(p, enabled, 1)
        end
        u_lane.active = 1;
    endtask

    // ------------------------------------------------------------------------
    // Vectors of the reference model
    // ------------------------------------------------------------------------
    logic [23:0]  crc8_vectors[1024];
    logic [59:0]  crc16_vectors[1024];
    logic [99:0]  scramble_vectors[1024];
    logic [31:0]  encode_vectors[1024];
    logic [31:0]  decode_vectors[4096];
    logic [55:0]  frame_vectors[2048];
    logic [47:0]  symbol_vectors[256];
    tb_packet     vector_packets[$];

    // Checks the bench's own lane functions against the reference model
    task automatic check_vectors();
        int          count;
        int          bad;
        logic [15:0] crc;
        logic [15:0] state;
        logic [47:0] scrambled;
        tb_decoder   decoder;
        logic        rd;

        foreach (crc8_vectors[i]) crc8_vectors[i] = '1;
        foreach (crc16_vectors[i]) crc16_vectors[i] = '1;
        foreach (scramble_vectors[i]) scramble_vectors[i] = '1;
        foreach (encode_vectors[i]) encode_vectors[i] = '1;
        foreach (decode_vectors[i]) decode_vectors[i] = '1;
        foreach (frame_vectors[i]) frame_vectors[i] = '1;
        foreach (symbol_vectors[i]) symbol_vectors[i] = '1;
        $readmemh("tests/cases/crc8.hex", crc8_vectors);
        $readmemh("tests/cases/crc16.hex", crc16_vectors);
        $readmemh("tests/cases/scramble.hex", scramble_vectors);
        $readmemh("tests/cases/enc8b10b.hex", encode_vectors);
        $readmemh("tests/cases/dec8b10b.hex", decode_vectors);
        $readmemh("tests/cases/frames.hex", frame_vectors);
        $readmemh("tests/cases/symbols.hex", symbol_vectors);

        // CRC-8
        count = 0;
        bad = 0;
        foreach (crc8_vectors[i]) begin
            if (crc8_vectors[i] == '1)
                break;
            count++;
            if (crc8(crc8_vectors[i][23:16], crc8_vectors[i][15:8]) != crc8_vectors[i][7:0])
                bad++;
        end
        check(count > 300 && bad == 0, $sformatf("bench CRC-8 matches the reference on %0d vectors (%0d differ)", count, bad));

        // CRC-16, restarted by each SDF
        count = 0;
        bad = 0;
        crc = 16'hFFFF;
        foreach (crc16_vectors[i]) begin
            logic [35:0] word;
            if (crc16_vectors[i] == '1)
                break;
            count++;
            word = crc16_vectors[i][51:16];
            if (word[32] && word[15:12] == 4'(CW_SDF))
                crc = crc16_byte(crc16_byte(16'hFFFF, word[15:8]), word[23:16]);
            else if (word[32])
                crc = crc16_byte(crc, word[15:8]);
            else
                crc = crc16_word(crc, word[31:0]);
            if (crc != crc16_vectors[i][15:0])
                bad++;
        end
        check(count > 50 && bad == 0, $sformatf("bench CRC-16 matches the reference on %0d words (%0d differ)", count, bad));

        // Scrambler from reset, reseeded by SDF
        count = 0;
        bad = 0;
        state = 16'hFFFF;
        foreach (scramble_vectors[i]) begin
            logic [3:0]  k;
            logic [31:0] plain;
            if (scramble_vectors[i] == '1)
                break;
            count++;
            k = scramble_vectors[i][99:96];
            plain = scramble_vectors[i][95:64];
            if (k == 4'b0000) begin
                scrambled = scramble_word(state, plain);
                state = scrambled[47:32];
                if (scrambled[31:0] != scramble_vectors[i][31:0] || (plain ^ scrambled[31:0]) != scramble_vectors[i][63:32])
                    bad++;
            end else begin
                if (plain[15:12] == 4'(CW_SDF))
                    state = 16'hFFFF;
                if (plain != scramble_vectors[i][31:0])
                    bad++;
            end
        end
        check(count > 50 && bad == 0, $sformatf("bench scrambler matches the reference on %0d words (%0d differ)", count, bad));

        // 8B/10B encoder
        count = 0;
        bad = 0;
        foreach (encode_vectors[i]) begin
            logic [10:0] coded;
            if (encode_vectors[i] == '1)
                break;
            count++;
            coded = encode_8b10b(encode_vectors[i][23:16], encode_vectors[i][28], encode_vectors[i][24]);
            if (coded[9:0] != encode_vectors[i][13:4] || coded[10] != encode_vectors[i][0])
                bad++;
        end
        check(count == 514 && bad == 0, $sformatf("bench 8B/10B encoder matches the reference on %0d symbols (%0d differ)", count, bad));

        // 8B/10B decoder, where a code error compares only its flag
        count = 0;
        bad = 0;
        decoder = new();
        foreach (decode_vectors[i]) begin
            logic [11:0] decoded;
            logic [3:0]  flags;
            if (decode_vectors[i] == '1)
                break;
            count++;
            decoded = decoder.decode(decode_vectors[i][25:16], decode_vectors[i][28]);
            flags = decode_vectors[i][15:12];
            if (decoded[11] != flags[1])
                bad++;
            else if (!flags[1] && (decoded[10] != flags[2] || decoded[8] != flags[0]
                     || decoded[7:0] != decode_vectors[i][11:4] || decoded[9] != decode_vectors[i][0]))
                bad++;
        end
        check(count == 2048 && bad == 0, $sformatf("bench 8B/10B decoder matches the reference on %0d symbols (%0d differ)", count, bad));

        // Symbols of one frame
        count = 0;
        bad = 0;
        rd = 0;
        state = 16'hFFFF;
        foreach (symbol_vectors[i]) begin
            logic [10:0] coded;
            logic [7:0]  expected;
            if (symbol_vectors[i] == '1)
                break;
            count++;
            coded = encode_8b10b(symbol_vectors[i][27:20], symbol_vectors[i][36], symbol_vectors[i][16]);
            if (coded[9:0] != symbol_vectors[i][13:4] || coded[10] != symbol_vectors[i][0] || symbol_vectors[i][16] != rd)
                bad++;
            rd = coded[10];
        end
        check(count > 8 && bad == 0, $sformatf("bench symbols match the reference on %0d symbols (%0d differ)", count, bad));

        check_frame_vectors();
    endtask

    // Rebuilds the packets of frames.hex and frames them again with the
    // partner's own function
    task automatic check_frame_vectors();
        int          count;
        int          bad;
        int          frame;
        int          packet_number;
        logic [35:0] seen[$];
        logic [35:0] built[$];
        logic [31:0] data[$];
        tb_packet    packet;
        int          vc;
        int          end_mark;
        int          last_bytes;

        count = 0;
        bad = 0;
        packet = null;
        packet_number = -1;
        foreach (frame_vectors[i]) begin
            logic [35:0] word;
            logic [3:0]  tag;
            if (frame_vectors[i] == '1)
                break;
            count++;
            word = frame_vectors[i][35:0];
            tag = frame_vectors[i][39:36];
            if (int'(frame_vectors[i][55:48]) != packet_number) begin
                packet_number = int'(frame_vectors[i][55:48]);
                packet = new();
                packet.id = packet_number;
                packet.vc = packet_number % 4;
                vector_packets.push_back(packet);
            end
            frame = int'(frame_vectors[i][47:40]);
            seen.push_back(word);
            if (word[32] && word[15:12] == 4'(CW_SDF)) begin
                vc = int'(word[11:10]);
                end_mark = int'(word[9:8]);
                last_bytes = int'(word[23:22]) + 1;
                data.delete();
            end else if (word[32] && word[15:12] == 4'(CW_EDF)) begin
                built.delete();
                frame_lane_words(vc, end_mark, last_bytes, frame % 16, data, built);
                if (built.size() != seen.size())
                    bad++;
                else
                    foreach (built[w])
                        if (built[w] != seen[w])
                            bad++;
                seen.delete();
            end else begin
                data.push_back(word[31:0]);
                for (int b = 0; b <= int'(tag[1:0]); b++)
                    packet.data.push_back(word[8*b +: 8]);
                if (tag[3:2] != 2'd0)
                    packet.end_mark = int'(tag[3:2]);
            end
        end
        check(count > 100 && bad == 0 && vector_packets.size() == 12,
              $sformatf("bench framing matches the reference on %0d words of %0d packets (%0d differ)",
                        count, vector_packets.size(), bad));
    endtask

    // ------------------------------------------------------------------------
    // Measurements
    // ------------------------------------------------------------------------
    longint share_tx_bits[4];
    longint share_tx_data[4];
    longint share_rx_bits[4];
    longint share_rx_data[4];

    function automatic void share_start();
        for (int p = 0; p < 4; p++) begin
            share_tx_bits[p] = `NODE_GET(p, tx_bits);
            share_tx_data[p] = `NODE_GET(p, tx_data_bits);
            share_rx_bits[p] = `NODE_GET(p, rx_bits);
            share_rx_data[p] = `NODE_GET(p, rx_data_bits);
        end
    endfunction

    // Lowest share of data bits over the ports and both directions
    function automatic real share_end();
        real lowest;
        real share;
        lowest = 100.0;
        for (int p = 0; p < 4; p++) begin
            longint bits;
            bits = `NODE_GET(p, rx_bits) - share_rx_bits[p];
            share = bits > 0 ? 100.0 * real'(`NODE_GET(p, rx_data_bits) - share_rx_data[p]) / real'(bits) : 0.0;
            note($sformatf("port %0d to the node: %0d bits, %0.2f%% data", p, bits, share));
            if (share < lowest)
                lowest = share;
            bits = `NODE_GET(p, tx_bits) - share_tx_bits[p];
            share = bits > 0 ? 100.0 * real'(`NODE_GET(p, tx_data_bits) - share_tx_data[p]) / real'(bits) : 0.0;
            note($sformatf("node to port %0d: %0d bits, %0.2f%% data", p, bits, share));
            if (share < lowest)
                lowest = share;
        end
        return lowest;
    endfunction

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------
    // Burst with credit withheld, then full-duplex traffic under replay
    task automatic test_workload();
        real         lowest_share;
        real         send_figure;
        real         receive_figure;
        real         start;
        logic [31:0] value;
        int          nacks_before;

        // Credit for the chip's frames is withheld from the start
        u_lane.grant_credit = 0;
        u_lane.bit_offset = 3;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3, 1200);
        wait_lane_up(50.0, "workload");
        wait_ports_up(60.0, "workload");

        // Receive burst: sixteen full frames into empty buffers
        u_lane.burst_send = 1;
        u_lane.burst_frames = 16;
        nacks_before = u_lane.nacks_received;
        for (int n = 0; n < 4; n++)
            for (int v = 0; v < 4; v++)
                send_egress(v, make_packet(4, ADDRESS_BASE + v, 256));

        // Transmit burst: sixteen full frames into the transmit slots
        for (int v = 0; v < 4; v++)
            for (int p = 0; p < 4; p++)
                send_ingress(p, make_packet(p, ADDRESS_BASE + ((v + p) % 4), 256));

        // Egress keeps going behind the burst
        for (int n = 0; n < 3; n++)
            for (int v = 0; v < 4; v++)
                send_egress(v, make_packet(4, ADDRESS_BASE + v, 150 + random.below(100)));

        // Data share while both directions of every port are busy
        start = $realtime;
        while (!(u_node0.tx_sent_packets > 0 && u_node1.tx_sent_packets > 0 && u_node2.tx_sent_packets > 0
                 && u_node3.tx_sent_packets > 0 && u_node0.rx_packets > 0 && u_node1.rx_packets > 0
                 && u_node2.rx_packets > 0 && u_node3.rx_packets > 0) && $realtime - start < 200000.0)
            #500;
        #2000;
        share_start();
        #100000;
        lowest_share = share_end();

        // Release the credit once all sixteen slots can hold their frames
        start = $realtime;
        while (node_pending() > 0 && $realtime - start < 300000.0)
            #500;
        #3000;
        check(u_lane.chip_frames_seen == 0, $sformatf("no frame sent while credit was withheld (%0d seen)", u_lane.chip_frames_seen));
        u_lane.burst_receive = 1;
        u_lane.burst_rx_frames = 16;
        u_lane.grant_credit = 1;
        for (int v = 0; v < 4; v++)
            u_lane.queue_fct(v);
        start = $realtime;
        while (u_lane.burst_rx_end < 0 && $realtime - start < 100000.0)
            #500;
        send_figure = u_lane.burst_receive_figure();
        receive_figure = u_lane.burst_send_figure();
        check(u_lane.burst_rx_end >= 0, "the chip sent its sixteen burst frames");
        check(u_lane.burst_end >= 0, "the partner sent its sixteen burst frames");
        check(u_lane.nacks_received == nacks_before, $sformatf("no receive burst frame was refused (%0d NACKs)",
                                                               u_lane.nacks_received - nacks_before));
        note($sformatf("burst: chip %0.3f lane clocks per word over %0d words, partner %0.3f over %0d words",
                       send_figure, u_lane.burst_rx_words, receive_figure, u_lane.burst_words));
        check(send_figure > 0.0 && send_figure <= 4.0, $sformatf("transmit burst takes %0.3f lane clocks per word", send_figure));
        check(receive_figure > 0.0 && receive_figure <= 4.0, $sformatf("receive burst takes %0.3f lane clocks per word", receive_figure));
        $display("FIGURE lane_clocks_per_word %0.4f", send_figure > receive_figure ? send_figure : receive_figure);
        check(lowest_share >= 90.0, $sformatf("lowest SpaceWire data share %0.2f%% is at least 90%%", lowest_share));
        $display("FIGURE spw_data_pct %0.3f", lowest_share);
        crc_expect("in the bursts");

        // Full duplex under replay: NACKs both ways, lost and corrupted answers.
        // This stretch is the traffic load's power window.
        power_from = $realtime;
        for (int round = 0; round < 2; round++) begin
            for (int p = 0; p < 4; p++)
                send_ingress(p, make_packet(p, ADDRESS_BASE + random.below(4), 200 + random.below(250)));
            for (int v = 0; v < 4; v++)
                send_egress(v, make_packet(4, ADDRESS_BASE + v, 100 + random.below(200)));
        end
        #5000;
        u_lane.rx_bad_frames = 2;
        u_lane.inject(CW_DATA, u_lane.FAULT_FLIP, 7, 20);
        #15000;
        u_lane.rx_lose_acks = 3;
        u_lane.inject(CW_ACK, u_lane.FAULT_DROP, 0);
        #15000;
        u_lane.inject(CW_EDF, u_lane.FAULT_FLIP, 20);
        u_lane.rx_bad_frames = 1;
        #5000;
        $display("FIGURE power_from_ns %0.1f", power_from);
        $display("FIGURE power_to_ns %0.1f", $realtime);
        drain(400.0, "workload");
        crc_expect("for a corrupted data word and EDF under replay", 1);

        reg_read(REG_REPLAYS, value);
        check(value > 0 && u_lane.replays > 0, $sformatf("replays happened in both directions (chip %0d, partner %0d)", value, u_lane.replays));
        reg_read(REG_NACK_RX, value);
        check(value == u_lane.nacks_sent, $sformatf("NACK_RX %0d equals the NACKs sent %0d", value, u_lane.nacks_sent));
    endtask

    // ------------------------------------------------------------------------
    // Background traffic
    // ------------------------------------------------------------------------
    bit traffic_on      = 0;
    int traffic_min     = 40;
    int traffic_max     = 300;
    int traffic_backlog = 2;

    // Keeps a few packets queued on every port and VC while traffic_on is set
    initial begin
        forever begin
            #1000;
            if (traffic_on) begin
                for (int p = 0; p < 4; p++)
                    if (`NODE_GET(p, pending()) < traffic_backlog)
                        send_ingress(p, make_packet(p, ADDRESS_BASE + random.below(4),
                                                    random.range(traffic_min, traffic_max)));
                for (int v = 0; v < 4; v++)
                    if (u_lane.tx_packets[v].size() < traffic_backlog)
                        send_egress(v, make_packet(4, ADDRESS_BASE + v, random.range(traffic_min, traffic_max)));
            end
        end
    end

    // Both directions have moved packets since the counts were taken
    task automatic expect_progress(int ingress_before, int egress_before, real limit_us, string phase);
        real start;
        start = $realtime;
        while ((u_sb.ingress_matched < ingress_before + 3 || u_sb.egress_matched < egress_before + 3)
                && $realtime - start < limit_us * 1000.0)
            #500;
        check(u_sb.ingress_matched >= ingress_before + 3 && u_sb.egress_matched >= egress_before + 3,
              $sformatf("%s: traffic flows again in both directions (%0d in, %0d out)", phase,
                        u_sb.ingress_matched - ingress_before, u_sb.egress_matched - egress_before));
    endtask

    // A reset is coming that may lose what is in flight
    function automatic void expect_disruption(bit ports_too);
        u_sb.begin_loss();
        u_lane.lenient = 1;
        if (ports_too)
            for (int p = 0; p < 4; p++) begin
                `NODE_SET(p, errors_allowed, 1)
            end
    endfunction

    function automatic void end_disruption();
        u_sb.end_loss();
        u_lane.lenient = 0;
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, errors_allowed, 0)
        end
    endfunction

    // ------------------------------------------------------------------------
    // Test: memory BIST
    // ------------------------------------------------------------------------
    task automatic wait_bist(real limit_us, string phase, output real took_us, input logic fail = 1'b0);
        real start;
        start = $realtime;
        while (bist_done !== 1'b1 && $realtime - start < limit_us * 1000.0)
            #100;
        took_us = ($realtime - start) / 1000.0;
        check(bist_done === 1'b1, $sformatf("%s: bist_done rose after %0.1f us", phase, took_us));
        check(bist_fail === fail, $sformatf("%s: bist_fail is %b", phase, fail));
    endtask

    task automatic test_bist();
        logic [31:0] value;
        real         took;
        int          restarts;
        int          in_before;
        int          out_before;
        int          stuck_bit;
        logic        stuck_level;

        // A level already high at reset release starts nothing
        bist_en = 1;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3, 1000);
        wait_lane_up(50.0, "bist");
        wait_ports_up(60.0, "bist");
        check(bist_done === 1'b0, "bist_en high through reset release starts no BIST");
        reg_expect(REG_STATUS, 32'h0000_0000, "STATUS BIST bits with bist_en held high", 32'h1C);

        // From the pin, with the link idle. The BIST pass is the BIST load's
        // power window.
        bist_en = 0;
        #100;
        restarts = u_lane.restarts;
        expect_disruption(1);
        bist_en = 1;
        power_from = $realtime;
        #40;
        bist_en = 0;
        wait_bist(200.0, "bist from bist_en", took);
        $display("FIGURE power_from_ns %0.1f", power_from);
        $display("FIGURE power_to_ns %0.1f", $realtime);
        check(took < 20000 * core_period / 1000.0, $sformatf("BIST took %0.1f us, under 20,000 cycles", took));
        reg_expect(REG_STATUS, 32'h0000_0008, "STATUS after BIST: done, not running, no fail", 32'h1C);
        reg_expect(REG_BIST_FAIL, 32'h0000_0000, "BIST_FAIL after BIST");
        wait_restart(restarts, 60.0, "after BIST");
        wait_ports_up(60.0, "after BIST");
        end_disruption();

        // From CTRL.bist_start in the middle of traffic
        traffic_min = 50;
        traffic_max = 400;
        traffic_on = 1;
        #60000;
        restarts = u_lane.restarts;
        expect_disruption(1);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_BIST_START);
        #200;
        check(bist_done === 1'b0, "bist_done falls at the next start");
        reg_expect(REG_STATUS, 32'h0000_0004, "STATUS while BIST runs", 32'h1C);

        // A second start while running is ignored
        bist_en = 1;
        #40;
        bist_en = 0;
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_BIST_START);
        wait_bist(200.0, "bist from CTRL during traffic", took);
        reg_expect(REG_BIST_FAIL, 32'h0000_0000, "BIST_FAIL after the second BIST");
        #1000;
        check(bist_done === 1'b1, "bist_done stays high after the end");
        wait_restart(restarts, 60.0, "after BIST in traffic");
        wait_ports_up(60.0, "after BIST in traffic");
        end_disruption();
        in_before = u_sb.ingress_matched;
        out_before = u_sb.egress_matched;
        expect_progress(in_before, out_before, 200.0, "after BIST in traffic");
        traffic_on = 0;
        drain(500.0, "bist");
        reg_expect(REG_SPW_CFG + 2, 32'h0000_0103, "SPW_CFG kept through BIST");
        reg_expect(REG_ROUTE + ADDRESS_BASE + 3, 32'h0000_0007, "route entry kept through BIST");

        // One read data bit of VC 0's transmit buffer stuck, started from the pin.
        // The kit's macro model has no fault mask, so a count short of eight
        // means that the configuration does not name sram_2p_model.sv.
        check(fault_models == 8, $sformatf("%0d two-port macros use the model with read data faults", fault_models));
        stuck_bit = random.below(32);
        stuck_level = 1'(random.below(2));
        stuck_macro = "u_link_layer.u_txbuf0.u_mem.u_sram";
        stuck_value = {32{stuck_level}};
        stuck_mask = 32'h1 << stuck_bit;
        note($sformatf("read data bit %0d of VC 0's transmit buffer stuck at %b", stuck_bit, stuck_level));
        check(bist_fail === 1'b0, "bist_fail is low before the faulty BIST");
        restarts = u_lane.restarts;
        expect_disruption(1);
        bist_en = 1;
        #40;
        bist_en = 0;
        #200;
        check(bist_done === 1'b0, "bist_done falls at the start of the faulty BIST");
        wait_bist(200.0, "bist with a stuck bit", took, 1'b1);
        reg_expect(REG_STATUS, 32'h0000_0018, "STATUS after the faulty BIST: done and fail", 32'h1C);
        reg_expect(REG_BIST_FAIL, 32'h0000_0001, "BIST_FAIL after the faulty BIST names VC 0's transmit buffer alone");
        stuck_mask = '0;
        wait_restart(restarts, 60.0, "after the faulty BIST");
        wait_ports_up(60.0, "after the faulty BIST");
        end_disruption();

        // The good memory again, without a reset in between
        restarts = u_lane.restarts;
        expect_disruption(1);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_BIST_START);
        #200;
        check(bist_done === 1'b0, "bist_done falls at the start after the faulty BIST");
        wait_bist(200.0, "bist after the fault is removed", took);
        reg_expect(REG_STATUS, 32'h0000_0008, "STATUS after the repeated BIST: done, no fail", 32'h1C);
        reg_expect(REG_BIST_FAIL, 32'h0000_0000, "BIST_FAIL after the repeated BIST");
        wait_restart(restarts, 60.0, "after the repeated BIST");
        wait_ports_up(60.0, "after the repeated BIST");
        end_disruption();
    endtask

    // ------------------------------------------------------------------------
    // Test: resets in mid-traffic
    // ------------------------------------------------------------------------
    // One soft reset of a lane domain: nothing may be lost
    task automatic lane_reset_in_traffic(logic [31:0] which, string name, real offset_ns);
        int in_before;
        int out_before;
        int patterns;
        in_before = u_sb.ingress_matched;
        out_before = u_sb.egress_matched;
        patterns = u_lane.chip_comma_runs;
        u_lane.lenient = 1;
        #(offset_ns);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | which);
        #2000;
        u_lane.lenient = 0;
        if (which == CTRL_LANE_TX_RESET)
            check(u_lane.chip_comma_runs > patterns, {name, ": tx_sym carried the reset pattern"});
        expect_progress(in_before, out_before, 100.0, name);
    endtask

    // A lane receive reset passes on no word: an ACK that arrives during it
    // is lost, so the acknowledge timer replays the frame
    task automatic ack_lost_in_receive_reset();
        int accepted;
        int duplicates;
        int edges;
        accepted = u_lane.frames_accepted;
        u_lane.hold_acks = 1;
        send_ingress(0, make_packet(0, ADDRESS_BASE + 1, 20));
        while (u_lane.frames_accepted == accepted)
            #100;
        #2000;
        duplicates = u_lane.frames_duplicate;
        edges = u_spi.rising_edges;
        u_lane.lenient = 1;
        fork
            reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_LANE_RX_RESET);
            begin
                wait (u_spi.rising_edges == edges + 48);
                #60;
                u_lane.release_acks();
            end
        join
        #2000;
        u_lane.lenient = 0;
        #20000;
        check(u_lane.frames_duplicate > duplicates,
              "an ACK sent during a lane receive reset was dropped, and the frame was replayed");
        drain(50.0, "ACK lost in a lane receive reset");
    endtask

    task automatic check_config_kept(string phase);
        reg_expect(REG_SPW_CFG + 1, 32'h0000_0103, {phase, ": SPW_CFG kept"});
        reg_expect(REG_ROUTE + ADDRESS_BASE + 2, 32'h0000_0006, {phase, ": route entry kept"});
        reg_expect(REG_ACK_TIMEOUT, 32'h0000_0300, {phase, ": ACK_TIMEOUT kept"});
    endtask

    task automatic chip_reset_in_traffic(real length_ns, logic [31:0] soft_resets, string name);
        logic [31:0] value;
        int          restarts;
        restarts = u_lane.restarts;
        expect_disruption(1);
        if (soft_resets != 0)
            fork
                reg_write(REG_CTRL, CTRL_LINK_ENABLE | soft_resets);
                begin
                    #(48 * 100.0 - 50.0);
                    rst_n = 0;
                    #(length_ns);
                    rst_n = 1;
                end
            join
        else begin
            rst_n = 0;
            #(length_ns);
            rst_n = 1;
        end

        // An SPI transfer may start as soon as rst_n is high
        reg_read(REG_ID, value);
        check(value == 32'h5FB0_0100, $sformatf("%s: ID read right after reset gives %h", name, value));
        reg_expect(REG_ACK_TIMEOUT, cycles_of(ACK_TIMEOUT_NS), {name, ": ACK_TIMEOUT back at its reset value"});
        reg_expect(REG_ROUTE + ADDRESS_BASE, 32'h0000_0000, {name, ": route entry cleared"});
        configure(3, 'h300);
        wait_restart(restarts, 60.0, name);
        wait_ports_up(60.0, name);
        end_disruption();
        expect_progress(u_sb.ingress_matched, u_sb.egress_matched, 200.0, name);
    endtask

    task automatic test_resets();
        logic [31:0] value;
        int          restarts;
        u_lane.ack_timeout = 400;
        start_models(spw_bit_ns);
        chip_reset(100.0);
        configure(3, 'h300);
        wait_lane_up(50.0, "resets");
        wait_ports_up(60.0, "resets");
        ack_lost_in_receive_reset();
        traffic_min = 40;
        traffic_max = 250;
        traffic_backlog = 2;
        traffic_on = 1;
        #30000;

        // Lane transmit and receive domains alone: replays recover every word
        lane_reset_in_traffic(CTRL_LANE_TX_RESET, "lane transmit reset", 0.0);
        lane_reset_in_traffic(CTRL_LANE_RX_RESET, "lane receive reset", 0.0);
        check_config_kept("lane resets");

        // Core datapath alone: traffic in the core is lost, configuration kept
        restarts = u_lane.restarts;
        expect_disruption(1);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_CORE_RESET);
        reg_read(REG_ID, value);
        check(value == 32'h5FB0_0100, "SPI access right after a core datapath reset completes");
        check_config_kept("core datapath reset");
        wait_restart(restarts, 60.0, "core datapath reset");
        wait_ports_up(60.0, "core datapath reset");
        end_disruption();
        expect_progress(u_sb.ingress_matched, u_sb.egress_matched, 200.0, "core datapath reset");

        // Chip reset at its minimum length, alone and with every soft reset
        chip_reset_in_traffic(100.0, 0, "rst_n of 100 ns");
        chip_reset_in_traffic(100.0, CTRL_CORE_RESET | CTRL_LANE_TX_RESET | CTRL_LANE_RX_RESET, "every reset together");
        reg_expect(REG_RESTARTS, 32'h0000_0001, "LINK_RESTARTS counts the one restart since rst_n");

        traffic_on = 0;
        drain(500.0, "resets");
    endtask

    // Lane resets swept over the phases of a lane word, then rst_n at its
    // minimum length at spread phases
    task automatic test_reset_sweep();
        real offset;
        u_lane.ack_timeout = 300;
        reg_write(REG_ACK_TIMEOUT, 'h200);
        traffic_min = 20;
        traffic_max = 200;
        traffic_backlog = 3;
        traffic_on = 1;
        #10000;
        for (int step = 0; step < 12; step++) begin
            offset = 3.33 * step + 0.1 * random.below(10);
            lane_reset_in_traffic(step % 2 == 0 ? CTRL_LANE_TX_RESET : CTRL_LANE_RX_RESET,
                                  $sformatf("lane %s reset at +%0.2f ns", step % 2 == 0 ? "transmit" : "receive", offset), offset);
        end
        traffic_on = 0;
        drain(500.0, "lane reset sweep");

        // Chip reset of 100 ns at phases across a lane word, with egress alone so
        // the route table needs no rewriting
        for (int step = 0; step < 4; step++) begin
            int restarts;
            restarts = u_lane.restarts;
            expect_disruption(1);
            for (int v = 0; v < 4; v++)
                send_egress(v, make_packet(4, ADDRESS_BASE + v, random.range(8, 120)));
            #(2000.0 + 10.7 * step + random.below(40));
            rst_n = 0;
            #100;
            rst_n = 1;
            for (int v = 0; v < 4; v++)
                send_egress(v, make_packet(4, ADDRESS_BASE + v, random.range(8, 60)));
            wait_restart(restarts, 60.0, $sformatf("rst_n sweep step %0d", step));
            end_disruption();
        end
        drain(300.0, "rst_n sweep");
    endtask

    // ------------------------------------------------------------------------
    // Test: corrupted control words
    // ------------------------------------------------------------------------
    task automatic fault_and_recover(int kind, int action, int where, string name);
        int in_before;
        int out_before;
        int done_before;
        in_before = u_sb.ingress_matched;
        out_before = u_sb.egress_matched;
        done_before = u_lane.faults_done;
        u_lane.inject(kind, action, where);
        while (u_lane.faults_done == done_before)
            #200;
        expect_progress(in_before, out_before, 100.0, name);
    endtask

    task automatic test_errors();
        logic [31:0] value;
        logic [31:0] code_before;
        int          nacks_before;

        // A corrupted restart request is repeated
        u_lane.inject(CW_INIT, u_lane.FAULT_FLIP, 12);
        u_lane.ack_timeout = 500;
        u_lane.fct_interval = 400;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3, 'h300);
        wait_lane_up(50.0, "errors");
        wait_ports_up(60.0, "errors");
        crc_expect("for the corrupted restart request", 1);
        traffic_min = 20;
        traffic_max = 160;
        traffic_on = 1;
        #20000;
        crc_expect("in clean traffic");

        // CRC-8 failures of each control word type (bit 20 is in byte 2)
        fault_and_recover(CW_IDLE, u_lane.FAULT_FLIP, 20, "corrupted IDLE");
        fault_and_recover(CW_FCT, u_lane.FAULT_FLIP, 17, "corrupted FCT count");
        fault_and_recover(CW_ACK, u_lane.FAULT_FLIP, 9, "corrupted ACK");
        fault_and_recover(CW_SDF, u_lane.FAULT_FLIP, 26, "corrupted SDF");
        fault_and_recover(CW_EDF, u_lane.FAULT_FLIP, 30, "corrupted EDF CRC");
        fault_and_recover(CW_EDF, u_lane.FAULT_FLIP, 9, "corrupted EDF sequence");
        u_lane.rx_bad_frames = 1;
        fault_and_recover(CW_NACK, u_lane.FAULT_FLIP, 24, "corrupted NACK");
        crc_expect("for seven corrupted words", 7);

        // Four FCTs of one VC in a row: a later count restores the credit
        for (int n = 0; n < 4; n++)
            u_lane.inject(CW_FCT, u_lane.FAULT_FLIP, 28);
        fault_and_recover(CW_FCT, u_lane.FAULT_FLIP, 28, "five corrupted FCTs");
        crc_expect("for five corrupted FCTs", 5);

        // A bit error in the comma of each control word type
        reg_read(REG_CODE_ERRORS, code_before);
        fault_and_recover(CW_IDLE, u_lane.FAULT_SYMBOL, 3, "comma error in IDLE");
        fault_and_recover(CW_FCT, u_lane.FAULT_SYMBOL, 5, "comma error in FCT");
        fault_and_recover(CW_ACK, u_lane.FAULT_SYMBOL, 0, "comma error in ACK");
        fault_and_recover(CW_SDF, u_lane.FAULT_SYMBOL, 8, "comma error in SDF");
        fault_and_recover(CW_EDF, u_lane.FAULT_SYMBOL, 2, "comma error in EDF");
        u_lane.rx_bad_frames = 1;
        fault_and_recover(CW_NACK, u_lane.FAULT_SYMBOL, 6, "comma error in NACK");
        reg_read(REG_CODE_ERRORS, value);
        check(value > code_before, $sformatf("LANE_CODE_ERRORS rose by %0d for comma errors", value - code_before));
        crc_expect("for comma errors");

        // A control word turned into data inside a frame: the descrambler is
        // out of step until the replayed SDF reseeds it
        nacks_before = u_lane.nacks_received;
        fault_and_recover(CW_ACK, u_lane.FAULT_FLIP, 32, "ACK turned into a data word");
        fault_and_recover(CW_FCT, u_lane.FAULT_FLIP, 32, "FCT turned into a data word");
        fault_and_recover(CW_DATA, u_lane.FAULT_FLIP, 13, "corrupted data word");
        check(u_lane.nacks_received > nacks_before, $sformatf("the chip answered damaged frames with %0d NACKs",
                                                              u_lane.nacks_received - nacks_before));
        traffic_on = 0;
        drain(300.0, "errors");
        crc_expect("for words turned into data and a corrupted data word", 1);

        // LANE_CODE_ERRORS past bit 14: a storm of words that each hold a
        // comma and three code errors. Every three words the receiver aligns
        // on two commas and counts four errors before it loses alignment,
        // and at most two errors a word are counted
        reg_read(REG_CODE_ERRORS, code_before);
        u_lane.storm_words = STORM_WORDS;
        while (u_lane.storm_words > 0)
            #1000;
        #2000;
        reg_read(REG_CODE_ERRORS, value);
        check(16'(value - code_before) >= 16'(4 * STORM_WORDS / 3 - 8) && 16'(value - code_before) <= 16'(2 * STORM_WORDS),
              $sformatf("LANE_CODE_ERRORS rose by %0d in a storm of %0d words", 16'(value - code_before), STORM_WORDS));
        crc_expect("in the storm");
        for (int p = 0; p < 4; p++) begin
            send_ingress(p, make_packet(p, ADDRESS_BASE + p, 40));
            send_egress(p, make_packet(4, ADDRESS_BASE + p, 40));
        end
        drain(100.0, "after the code error storm");
        crc_expect("in clean traffic after the storm");
        check(u_lane.restarts == 0, $sformatf("no lane link restart from control word errors (%0d restarts)", u_lane.restarts));
    endtask

    // ------------------------------------------------------------------------
    // Test: packet formats
    // ------------------------------------------------------------------------
    // A link error inside a 60-byte packet on every port at once: the chip
    // closes each packet with EEP after its first 25 bytes, restarts the link
    // and counts one error per port
    task automatic port_errors(int kind, string name);
        tb_packet packet;
        tb_packet cut;
        int       errors_before[4];
        for (int p = 0; p < 4; p++) begin
            errors_before[p] = `NODE_GET(p, link_errors);
            packet = make_packet(p, ADDRESS_BASE + (p + 2) % 4, 60);
            cut = packet.copy();
            cut.data = packet.data[0:24];
            cut.end_mark = END_EEP;
            cut.cut_slack = 1;
            u_sb.expect_ingress(p, cut, 1 << ((p + 2) % 4));
            `NODE_SET(p, errors_allowed, 1)
            `NODE_SET(p, escape_before_null, kind == 2)
            if (kind == 0) begin
                `NODE_SET(p, parity_fault_in, 25)
            end else begin
                `NODE_SET(p, escape_fault_in, 25)
            end
            `NODE_DO(p, queue_packet(packet))
        end
        #60000;
        wait_ports_up(60.0, {"after the ", name, "s"});
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, errors_allowed, 0)
            check(`NODE_GET(p, link_errors) > errors_before[p], $sformatf("port %0d link restarted after the %s", p, name));
        end
        drain(100.0, name);
        for (int p = 0; p < 4; p++) begin
            spw_errors_expected[p]++;
            reg_expect(REG_SPW_ERRORS + p, spw_errors_expected[p], $sformatf("SPW_ERRORS of port %0d counts the %s", p, name));
        end
    endtask

    int spw_errors_expected[4] = '{0, 0, 0, 0};

    task automatic test_packets();
        logic [31:0] value;
        tb_packet    packet;
        tb_packet    cut;
        int          lengths[4][$];
        real         fault_time;
        int          credit_before[4];

        u_lane.ack_timeout = 500;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3, 'h300);

        // Routes of the reference packets
        foreach (vector_packets[i])
            if (route_vc[vector_packets[i].data[0]] < 0)
                set_route(vector_packets[i].data[0], vector_packets[i].vc);
        set_route(8'h77, 1, 0);
        wait_lane_up(50.0, "packets");
        wait_ports_up(60.0, "packets");

        // Every residue modulo 4, frame boundaries, EEP, awkward bytes
        lengths[0] = '{1, 2, 3, 4, 5, 256, 9, 13};
        lengths[1] = '{6, 7, 8, 9, 257, 2, 3};
        lengths[2] = '{10, 11, 12, 13, 255, 65, 64};
        lengths[3] = '{14, 15, 16, 17, 258, 63, 20};
        for (int p = 0; p < 4; p++)
            foreach (lengths[p][i])
                send_ingress(p, awkward_packet(p, ADDRESS_BASE + (i + p) % 4, lengths[p][i],
                                               i % 3 == 1 ? END_EEP : END_EOP));
        foreach (vector_packets[i]) begin
            packet = vector_packets[i].copy();
            send_ingress(i % 4, packet);
            send_egress(vector_packets[i].vc, vector_packets[i].copy());
        end
        for (int v = 0; v < 4; v++)
            for (int n = 1; n <= 9; n++)
                send_egress(v, awkward_packet(4, ADDRESS_BASE + v, n * 3 + v + (n == 9 ? 250 : 0),
                                              n % 4 == 0 ? END_EEP : END_EOP));

        // Empty packets and an invalid route are dropped and counted
        for (int p = 0; p < 4; p++) begin
            packet = new();
            packet.data.delete();
            dropped_expected[p]++;
            `NODE_DO(p, queue_packet(packet))
            packet = make_packet(p, 8'h77, 20);
            send_ingress(p, packet);
        end

        // Replays of such frames in both directions
        #8000;
        u_lane.rx_bad_frames = 3;
        u_lane.inject(CW_DATA, u_lane.FAULT_FLIP, 3, 5);
        u_lane.inject(CW_DATA, u_lane.FAULT_FLIP, 30, 40);
        drain(600.0, "packet formats");

        // Parity errors on every port, each while it sends a packet. Port 1
        // also receives one, which is cut and completed with EEP
        packet = make_packet(4, ADDRESS_BASE + 1, 900);
        packet.may_lose = 1;
        send_egress(1, packet);
        #30000;
        port_errors(0, "parity error");
        check(u_node1.eep_completions == 1 && u_node1.eep_missing == 0,
              $sformatf("the packet cut on port 1 was completed with EEP after the restart (%0d, %0d missing)",
                        u_node1.eep_completions, u_node1.eep_missing));

        // Escape errors on every port: ESC then EOP inside a packet, and ESC
        // then the ESC of a NULL, where a control character follows the error
        port_errors(1, "escape error");
        port_errors(2, "escape error before a NULL");

        // Short packets at the top rate while lane credit is withheld
        u_lane.grant_credit = 0;
        for (int v = 0; v < 4; v++)
            u_lane.hold_slots[v] = 1;
        // Two and three bytes, the second and third unique so that no two
        // packets of a port look alike
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < 40; n++) begin
                packet = make_packet(p, ADDRESS_BASE + (n + p) % 4, 2 + n % 2);
                packet.data[1] = 8'(packet.id);
                if (packet.data.size() > 2)
                    packet.data[2] = 8'(packet.id >> 8);
                send_ingress(p, packet);
            end
        #60000;
        check(node_pending() > 0, $sformatf("ports are held back while lane credit is withheld (%0d packets wait)", node_pending()));

        // Every port sends eight characters beyond its credit into its full
        // FIFO. The packet in progress on a port may be closed with EEP
        fault_time = $realtime;
        for (int p = 0; p < 4; p++)
            foreach (u_sb.ingress[p][i])
                if (u_sb.ingress[p][i].sent_start >= 0.0 && u_sb.ingress[p][i].sent_end < 0.0)
                    u_sb.ingress[p][i].may_lose = 1;
        for (int p = 0; p < 4; p++) begin
            credit_before[p] = `NODE_GET(p, link_errors);
            `NODE_SET(p, errors_allowed, 1)
            `NODE_SET(p, tx_credit, `NODE_GET(p, tx_credit) + 8)
        end
        #10000;
        for (int p = 0; p < 4; p++)
            check(`NODE_GET(p, link_errors) > credit_before[p], $sformatf("port %0d link restarted after a credit error", p));
        for (int v = 0; v < 4; v++) begin
            u_lane.hold_slots[v] = 0;
            u_lane.release_held(v);
        end
        u_lane.grant_credit = 1;
        for (int v = 0; v < 4; v++)
            u_lane.queue_fct(v);
        wait_ports_up(100.0, "after the credit errors");
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, errors_allowed, 0)
        end

        // What the ports sent on the false credit may be lost
        for (int p = 0; p < 4; p++)
            foreach (u_sb.ingress[p][i])
                if (u_sb.ingress[p][i].sent_start >= fault_time)
                    u_sb.ingress[p][i].may_lose = 1;
        drain(300.0, "short packets with credit withheld");
        for (int p = 0; p < 4; p++) begin
            reg_read(REG_SPW_ERRORS + p, value);
            check(value > spw_errors_expected[p], $sformatf("SPW_ERRORS of port %0d counts the credit error (%0d)", p, value));
        end
        for (int p = 0; p < 4; p++)
            reg_expect(REG_SPW_DROPPED + p, dropped_expected[p], $sformatf("SPW_DROPPED of port %0d", p));
    endtask

    // ------------------------------------------------------------------------
    // Test: line rates
    // ------------------------------------------------------------------------
    // Bits seen from the chip over a window, timed from edge to edge
    task automatic next_edge(int port, output longint bits, output real at);
        longint previous;
        previous = `NODE_GET(port, rx_bits);
        while (`NODE_GET(port, rx_bits) == previous)
            #1;
        bits = `NODE_GET(port, rx_bits);
        at = `NODE_GET(port, rx_last_edge);
    endtask

    // A run_div of 0 stands for a value above the range, which must give the
    // slowest rate: 2 Mbit/s in whole clk_core cycles, never below it
    task automatic measure_rates(int run_div[4], string phase);
        longint bits_start;
        longint bits_end;
        real    time_start;
        real    time_end;
        real    rate;
        real    wanted;
        real    slowest;
        #10000;
        for (int p = 0; p < 4; p++) begin
            next_edge(p, bits_start, time_start);
            #20000;
            next_edge(p, bits_end, time_end);
            rate = real'(bits_end - bits_start) / (time_end - time_start) * 1000.0;
            if (run_div[p] > 0) begin
                wanted = 1000.0 / (run_div[p] * core_period);
                check(rate > wanted * 0.995 && rate < wanted * 1.005,
                      $sformatf("%s: port %0d sends at %0.3f Mbit/s, run_div %0d gives %0.3f", phase, p, rate, run_div[p], wanted));
            end else begin
                slowest = 1000.0 / SLOWEST_BIT_NS;
                check(rate >= slowest * 0.9999 && 1000.0 / rate > SLOWEST_BIT_NS - core_period,
                      $sformatf("%s: port %0d sends at %0.3f Mbit/s (%0.2f ns bits), the slowest rate of %0.1f Mbit/s to within one clk_core cycle",
                                phase, p, rate, 1000.0 / rate, slowest));
            end
        end
    endtask

    // Every port started at 10 Mbit/s in the last link start
    function automatic void check_start_rates(string phase);
        for (int p = 0; p < 4; p++) begin
            real bit_time;
            bit_time = `NODE_GET(p, start_bits.size()) > 0 ? `NODE_GET(p, start_bits[$]) : 0.0;
            check(bit_time >= START_BIT_NS - core_period / 2.0 && bit_time <= START_BIT_NS + core_period / 2.0,
                  $sformatf("%s: port %0d starts at %0.2f ns bits, %0.1f ns to within half a clk_core cycle (%0d starts checked)",
                            phase, p, bit_time, START_BIT_NS, `NODE_GET(p, start_bits_checked)));
        end
    endfunction

    task automatic test_rates();
        int run_div[4];
        start_models(spw_bit_ns);

        // Ports 0 and 1 at 2 Mbit/s, ports 2 and 3 at the top rate
        u_node0.run_period = 500.0;
        u_node1.run_period = 500.0;
        u_node2.run_period = spw_bit_ns;
        u_node3.run_period = spw_bit_ns * 1.0009;
        run_div = '{66, 66, 3, 3};
        chip_reset();
        for (int p = 0; p < 4; p++)
            set_port(p, run_div[p]);
        for (int v = 0; v < 4; v++)
            set_route(ADDRESS_BASE + v, v);
        wait_lane_up(50.0, "rates");
        wait_ports_up(60.0, "rates");
        check_start_rates("rates");
        measure_rates(run_div, "2 Mbit/s and the top rate");
        for (int p = 0; p < 4; p++) begin
            send_ingress(p, make_packet(p, ADDRESS_BASE + (p + 1) % 4, p < 2 ? 12 : 300));
            send_ingress(p, make_packet(p, ADDRESS_BASE + (p + 2) % 4, p < 2 ? 7 : 200, END_EEP));
            send_egress(p, make_packet(4, ADDRESS_BASE + p, p < 2 ? 10 : 400));
        end
        u_node0.time_codes_to_send = 2;
        u_node2.time_codes_to_send = 2;
        drain(400.0, "2 Mbit/s and the top rate");

        // Swap the rates while the links run
        u_node0.run_period = spw_bit_ns;
        u_node1.run_period = spw_bit_ns * 0.9987;
        u_node2.run_period = 500.0;
        u_node3.run_period = 499.0;
        run_div = '{3, 3, 66, 66};
        for (int p = 0; p < 4; p++)
            set_port(p, run_div[p]);
        measure_rates(run_div, "rates swapped");
        for (int p = 0; p < 4; p++) begin
            send_ingress(p, make_packet(p, ADDRESS_BASE + (p + 3) % 4, p < 2 ? 300 : 9));
            send_egress(p, make_packet(4, ADDRESS_BASE + p, p < 2 ? 300 : 11));
        end
        drain(400.0, "rates swapped");

        // Dividers outside the range are clamped
        run_div = '{3, 3, 0, 3};
        set_port(2, 120);
        set_port(3, 1);
        measure_rates(run_div, "run_div 120 and 1 clamped");
        for (int p = 0; p < 4; p++)
            reg_expect(REG_SPW_ERRORS + p, 32'h0, $sformatf("SPW_ERRORS of port %0d after rate changes", p));
    endtask

    // ------------------------------------------------------------------------
    // Test: registers through SPI
    // ------------------------------------------------------------------------
    typedef struct {
        int          address;
        string       name;
        logic [31:0] reset;
        logic [31:0] mask;
    } register_t;

    task automatic test_registers();
        register_t   list[$];
        logic [31:0] value;
        logic [31:0] pattern;
        tb_packet    stream[$];
        real         write_start;
        real         write_end;
        int          addresses[$];
        int          restarts_before;

        // Link states are read as the first access after a reset, before
        // the 6.4 us of ErrorReset end
        for (int p = 0; p < 4; p++) begin
            chip_reset();
            reg_expect(REG_SPW_STATUS + p, 32'h0, $sformatf("SPW_STATUS of port %0d right after rst_n", p));
        end

        // Ports idle and lane idle: every register at its reset value
        list.push_back('{REG_ID, "ID", 32'h5FB0_0100, 32'h0});
        list.push_back('{REG_CTRL, "CTRL", 32'h0000_0100, 32'h0000_0100});
        list.push_back('{REG_STATUS, "STATUS", 32'h0, 32'h0});
        list.push_back('{REG_BIST_FAIL, "BIST_FAIL", 32'h0, 32'h0});
        list.push_back('{REG_ACK_TIMEOUT, "ACK_TIMEOUT", cycles_of(ACK_TIMEOUT_NS), 32'h0000_FFFF});
        list.push_back('{REG_FCT_INTERVAL, "FCT_INTERVAL", cycles_of(FCT_INTERVAL_NS), 32'h0000_FFFF});
        list.push_back('{REG_SPW_CFG, "SPW_CFG0", 32'h0000_0100 | cycles_of(START_BIT_NS), 32'h0000_017F});
        for (int p = 0; p < 4; p++) begin
            list.push_back('{REG_SPW_ERRORS + p, $sformatf("SPW_ERRORS%0d", p), 32'h0, 32'h0});
            list.push_back('{REG_SPW_DROPPED + p, $sformatf("SPW_DROPPED%0d", p), 32'h0, 32'h0});
        end
        list.push_back('{REG_FRAMES_TX, "FRAMES_TX", 32'h0, 32'h0});
        list.push_back('{REG_FRAMES_RX, "FRAMES_RX", 32'h0, 32'h0});
        list.push_back('{REG_NACK_TX, "NACK_TX", 32'h0, 32'h0});
        list.push_back('{REG_NACK_RX, "NACK_RX", 32'h0, 32'h0});
        list.push_back('{REG_REPLAYS, "REPLAYS", 32'h0, 32'h0});
        list.push_back('{REG_CRC_ERRORS, "CRC_ERRORS", 32'h0, 32'h0});
        list.push_back('{REG_CODE_ERRORS, "LANE_CODE_ERRORS", 32'h0, 32'h0});
        list.push_back('{REG_RESTARTS, "LINK_RESTARTS", 32'h0, 32'h0});
        foreach (list[i])
            reg_expect(list[i].address, list[i].reset, $sformatf("%s reset value", list[i].name));
        // A disabled link may finish its Started timeout before it settles
        set_port(1, 13, 0);
        #35000;
        reg_expect(REG_SPW_STATUS + 1, 32'h2, "SPW_STATUS1 of a disabled link waits in Ready");
        reg_write(REG_SPW_STATUS + 1, 32'hFFFF_FFFF);
        reg_expect(REG_SPW_STATUS + 1, 32'h2, "SPW_STATUS1 ignores a write");
        set_port(1, 13, 1);
        addresses = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 'h20, 'h21, 'h22, 'h23};
        foreach (addresses[i])
            reg_expect(REG_ROUTE + addresses[i], 32'h0, $sformatf("ROUTE[%0d] reset value", addresses[i]));

        // Access types: read-write fields keep what is written, read-only
        // registers ignore writes, other bits read 0
        foreach (list[i]) begin
            if (list[i].address == REG_CTRL)
                continue;
            reg_write(list[i].address, 32'hFFFF_FFFF);
            reg_expect(list[i].address, list[i].mask == 0 ? list[i].reset : list[i].mask,
                       $sformatf("%s after writing all ones", list[i].name));
            if (list[i].mask != 0) begin
                pattern = 32'h5A5A_A5A5 & list[i].mask;
                reg_write(list[i].address, 32'h5A5A_A5A5);
                reg_expect(list[i].address, pattern, $sformatf("%s after writing 5A5AA5A5", list[i].name));
                reg_write(list[i].address, list[i].reset);
            end
        end
        reg_write(REG_CTRL, 32'hFFFF_FEF0);
        reg_expect(REG_CTRL, 32'h0, "CTRL with link_enable cleared");
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_LANE_RX_RESET);
        reg_expect(REG_CTRL, CTRL_LINK_ENABLE, "CTRL reset bits read 0 after a pulse");
        foreach (addresses[i]) begin
            reg_write(REG_ROUTE + addresses[i], 32'hFFFF_FFF8 | 32'((addresses[i] * 5) & 7));
            route_vc[addresses[i]] = -1;
        end
        foreach (addresses[i])
            reg_expect(REG_ROUTE + addresses[i], 32'((addresses[i] * 5) & 7), $sformatf("ROUTE[%0d] read back", addresses[i]));

        // Unlisted addresses read 0 and ignore writes, with no alias below
        addresses = '{'h0006, 'h000F, 'h0028, 'h00FF, 'h0200, 'h4004, 'h0204, 'h7FFF};
        foreach (addresses[i]) begin
            reg_write(addresses[i], 32'hFFFF_FFFF);
            reg_expect(addresses[i], 32'h0, $sformatf("unlisted address %h", addresses[i]));
        end
        reg_expect(REG_ACK_TIMEOUT, cycles_of(ACK_TIMEOUT_NS), "ACK_TIMEOUT untouched by writes to unlisted addresses");
        reg_expect(REG_ROUTE + 4, 32'h4, "ROUTE[4] untouched by writes to unlisted addresses");

        // A transfer cut short is ignored
        u_spi.transfer(1'b1, REG_FCT_INTERVAL, 32'h0000_0123, value, 40);
        u_spi.transfer(1'b1, REG_FCT_INTERVAL, 32'h0000_0123, value, 47);
        reg_expect(REG_FCT_INTERVAL, cycles_of(FCT_INTERVAL_NS), "FCT_INTERVAL after two cut transfers");
        check(!u_spi.miso_idle_error, "spi_miso low outside the data phase of reads");

        // Traffic: counters, drops and a route written during lookups
        for (int a = 0; a < 256; a++)
            route_vc[a] = -1;
        start_models(spw_bit_ns);
        for (int p = 0; p < 4; p++)
            set_port(p, 3);
        for (int v = 0; v < 4; v++)
            set_route(ADDRESS_BASE + v, v);
        set_route(8'h30, 0);
        wait_lane_up(50.0, "registers");
        wait_ports_up(60.0, "registers");
        for (int p = 0; p < 4; p++) begin
            send_ingress(p, make_packet(p, ADDRESS_BASE + p, 100));
            send_ingress(p, make_packet(p, 8'h55, 10));
            send_egress(p, make_packet(4, ADDRESS_BASE + p, 100));
        end
        drain(100.0, "register traffic");
        reg_expect(REG_FRAMES_TX, u_lane.frames_accepted, "FRAMES_TX counts the frames sent");
        reg_expect(REG_FRAMES_RX, u_lane.frames_sent, "FRAMES_RX counts the frames accepted");
        for (int p = 0; p < 4; p++)
            reg_expect(REG_SPW_DROPPED + p, dropped_expected[p], $sformatf("SPW_DROPPED of port %0d", p));
        reg_expect(REG_RESTARTS, 32'h1, "LINK_RESTARTS after the first link start");
        reg_expect(REG_STATUS, 32'h3, "STATUS with the lane aligned and the link active", 32'h3);
        for (int p = 0; p < 4; p++)
            reg_expect(REG_SPW_STATUS + p, 32'h5, $sformatf("SPW_STATUS of port %0d in Run", p));

        // SPW_DROPPED past bit 10: 1100 empty packets on every port
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < 1100; n++) begin
                tb_packet empty;
                empty = new();
                dropped_expected[p]++;
                `NODE_DO(p, queue_packet(empty))
            end
        while (node_pending() > 0)
            #1000;
        #2000;
        for (int p = 0; p < 4; p++)
            reg_expect(REG_SPW_DROPPED + p, dropped_expected[p], $sformatf("SPW_DROPPED of port %0d after 1100 empty packets", p));

        // NACKs both ways, a replay and a code error
        crc_expect("in register traffic");
        u_lane.rx_bad_frames = 1;
        u_lane.inject(CW_DATA, u_lane.FAULT_FLIP, 2);
        u_lane.inject(CW_IDLE, u_lane.FAULT_SYMBOL, 4);
        for (int p = 0; p < 4; p++) begin
            send_ingress(p, make_packet(p, ADDRESS_BASE + p, 30));
            send_egress(p, make_packet(4, ADDRESS_BASE + p, 30));
        end
        drain(100.0, "register faults");
        reg_expect(REG_NACK_TX, u_lane.nacks_received, "NACK_TX counts the NACKs sent");
        reg_expect(REG_NACK_RX, u_lane.nacks_sent, "NACK_RX counts the NACKs received");
        reg_expect(REG_REPLAYS, 32'h1, "REPLAYS counts the one replay");
        crc_expect("for the corrupted data word and a comma error in IDLE", 1);
        reg_read(REG_CODE_ERRORS, value);
        check(value >= 1, $sformatf("LANE_CODE_ERRORS counts the symbol error (%0d)", value));

        // A route changed by SPI while its packets are looked up
        for (int n = 0; n < 24; n++) begin
            stream.push_back(make_packet(0, 8'h30, 6));
            send_ingress(0, stream[n], 32'b0101);
        end
        #5000;
        write_start = $realtime;
        set_route(8'h30, 2);
        write_end = $realtime;
        drain(100.0, "route change");
        foreach (stream[n]) begin
            if (stream[n].sent_end >= 0 && stream[n].sent_end < write_start - 1000.0)
                check(stream[n].arrived_vc == 0, $sformatf("packet sent before the route write took VC %0d", stream[n].arrived_vc));
            else if (stream[n].sent_start > write_end + 500.0)
                check(stream[n].arrived_vc == 2, $sformatf("packet sent after the route write took VC %0d", stream[n].arrived_vc));
        end

        // Link errors count: a disconnect on every port
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, errors_allowed, 1)
            `NODE_SET(p, enabled, 0)
        end
        #3000;
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, enabled, 1)
        end
        wait_ports_up(60.0, "reconnect");
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, errors_allowed, 0)
            reg_expect(REG_SPW_ERRORS + p, 32'h1, $sformatf("SPW_ERRORS of port %0d counts the disconnect", p));
        end
        check(!u_spi.miso_idle_error, "spi_miso low outside the data phase of reads");
    endtask

    // ------------------------------------------------------------------------
    // Test: link protocol cases
    // ------------------------------------------------------------------------
    task automatic wait_acknowledged(real limit_us, string phase);
        real start;
        start = $realtime;
        while (u_lane.pending() > 0 && $realtime - start < limit_us * 1000.0)
            #200;
        check(u_lane.pending() == 0, $sformatf("%s: every frame sent and acknowledged", phase));
    endtask

    task automatic test_protocol();
        logic [31:0] value;
        int          nacks_before;
        int          duplicates_before;
        int          checks_before;
        int          base;
        real         start;

        u_lane.ack_timeout = 600;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3);
        wait_lane_up(50.0, "protocol");
        wait_ports_up(60.0, "protocol");

        // All four receive slots of VC 2 full, the last ACK lost, and the
        // replayed duplicate answered with ACK though no slot is free
        u_node2.enabled = 0;
        u_node2.errors_allowed = 1;
        #2000;
        for (int n = 0; n < 3; n++)
            send_egress(2, make_packet(4, ADDRESS_BASE + 2, 40 + n));
        wait_acknowledged(20.0, "three frames into VC 2");
        nacks_before = u_lane.nacks_received;
        duplicates_before = u_lane.replays;
        u_lane.rx_lose_acks = 1;
        send_egress(2, make_packet(4, ADDRESS_BASE + 2, 77));
        wait_acknowledged(40.0, "fourth frame, its ACK lost");
        check(u_lane.replays > duplicates_before, "the partner replayed the frame whose ACK was lost");
        check(u_lane.nacks_received == nacks_before, "the duplicate with no free slot was not refused");
        reg_read(REG_FRAMES_RX, value);
        check(value == 4, $sformatf("FRAMES_RX counts the duplicate once (%0d)", value));
        u_node2.enabled = 1;
        wait_ports_up(60.0, "port 2 back");
        u_node2.errors_allowed = 0;
        drain(100.0, "full receive slots");

        // Slots freed at random times, so FCT and ACK meet new frames at
        // every phase. The partner checks that credit never exceeds its slots
        u_lane.release_delay = 60;
        for (int n = 0; n < 40; n++) begin
            send_ingress(n % 4, make_packet(n % 4, ADDRESS_BASE + (n % 2), random.range(4, 40)));
            send_egress(n % 4, make_packet(4, ADDRESS_BASE + n % 4, random.range(4, 40)));
        end
        drain(200.0, "FCT and ACK against new frames");
        u_lane.release_delay = 0;

        // A NACK while frames wait behind a full window: ACKs are held so the
        // chip's unacknowledged frames pile up, then one frame is refused.
        // The partner checks that the replay comes first and in order
        checks_before = u_lane.replay_order_checks;
        for (int round = 0; round < 2; round++) begin
            int accepted;
            accepted = u_lane.frames_accepted;
            u_lane.hold_acks = 1;
            for (int p = 0; p < 4; p++)
                for (int n = 0; n < 3; n++)
                    send_ingress(p, make_packet(p, ADDRESS_BASE + random.below(4), random.range(40, 120)));
            while (u_lane.frames_accepted < accepted + 5 + round)
                #200;
            u_lane.rx_bad_frames = 1;
            u_lane.release_acks();
            drain(200.0, $sformatf("replay against waiting frames, round %0d", round));
        end
        check(u_lane.replay_order_checks >= checks_before + 2,
              $sformatf("the replay came before waiting frames after %0d NACKs", u_lane.replay_order_checks - checks_before));

        // Case 3: a NACK on a VC with one credit left, then one slot granted
        u_lane.hold_slots[1] = 1;
        checks_before = u_lane.accepted_vc[1];
        for (int n = 0; n < 3; n++) begin
            send_ingress(n, make_packet(n, ADDRESS_BASE + 1, 30 + n));
            while (u_lane.accepted_vc[1] < checks_before + n + 1)
                #200;
        end
        nacks_before = u_lane.nacks_sent;
        u_lane.rx_bad_frames = 1;
        send_ingress(3, make_packet(3, ADDRESS_BASE + 1, 33));
        while (u_lane.accepted_vc[1] < checks_before + 4 && u_lane.nacks_sent < nacks_before + 5)
            #200;
        check(u_lane.nacks_sent == nacks_before + 1 && u_lane.accepted_vc[1] == checks_before + 4,
              "the refused frame on the last credit was replayed and accepted");
        for (int n = 0; n < 3; n++)
            send_ingress(n, make_packet(n, ADDRESS_BASE + 1, 40 + n));
        #20000;
        check(u_lane.accepted_vc[1] == checks_before + 4, "the replay used no credit and no new frame went out without it");
        u_lane.release_one(1);
        #20000;
        check(u_lane.accepted_vc[1] == checks_before + 5,
              $sformatf("one slot granted, one new frame sent (%0d)", u_lane.accepted_vc[1] - checks_before - 4));
        u_lane.hold_slots[1] = 0;
        u_lane.release_held(1);
        drain(100.0, "replay without credit");

        // Case 5: the chip's NACK of a corrupted frame is lost. It sends no
        // second NACK, and the partner's timer replays
        reg_read(REG_NACK_TX, value);
        nacks_before = u_lane.nacks_received;
        u_lane.rx_lose_nacks = 1;
        u_lane.inject(CW_DATA, u_lane.FAULT_FLIP, 5);
        for (int n = 0; n < 3; n++)
            send_egress(3, make_packet(4, ADDRESS_BASE + 3, 20 + 4 * n));
        drain(100.0, "lost NACK");
        reg_expect(REG_NACK_TX, value + 1, "the chip sent exactly one NACK for the frames behind the lost one");
        check(u_lane.nacks_received == nacks_before, "the partner saw no second NACK");

        // Case 8: the replay of a frame behind the next accepted one is a
        // duplicate, answered with ACK
        nacks_before = u_lane.nacks_received;
        duplicates_before = u_lane.replays;
        u_lane.rx_lose_acks = 2;
        send_egress(2, make_packet(4, ADDRESS_BASE + 2, 24));
        send_egress(2, make_packet(4, ADDRESS_BASE + 2, 28));
        drain(100.0, "duplicate behind an accepted frame");
        check(u_lane.replays > duplicates_before && u_lane.nacks_received == nacks_before,
              "replayed duplicates were acknowledged, not refused");

        // Case 9: FCTs repeated at FCT_INTERVAL grant nothing new
        checks_before = u_lane.fcts_received;
        #35000;
        check(u_lane.fcts_received - checks_before >= 8, $sformatf("the chip repeated its FCTs (%0d)", u_lane.fcts_received - checks_before));
        check(u_lane.credit(0) == 4 && u_lane.credit(1) == 4 && u_lane.credit(2) == 4 && u_lane.credit(3) == 4,
              "repeated FCTs leave four frames of credit on every VC");

        // Case 12: a release during a replay moves it past the released frame
        u_lane.hold_acks = 1;
        checks_before = u_lane.frames_accepted;
        for (int n = 0; n < 3; n++) begin
            send_ingress(0, make_packet(0, ADDRESS_BASE + 3, 150 + n));
            while (u_lane.frames_accepted < checks_before + n + 1)
                #200;
        end
        base = (u_lane.rx_expect - 3) & 15;
        u_lane.seq_log.delete();
        u_lane.log_seqs = 1;
        u_lane.on_chip_sdf.push_back(u_lane.answer_word(0, (base + 1) & 15));
        u_lane.forced.push_back(u_lane.answer_word(1, (base - 1) & 15));
        #20000;
        u_lane.log_seqs = 0;
        check(u_lane.seq_log.size() == 2 && u_lane.seq_log[0] == base && u_lane.seq_log[1] == ((base + 2) & 15),
              $sformatf("the replay of %0d to %0d sent %0d frames, skipping the released one", base, (base + 2) & 15, u_lane.seq_log.size()));
        u_lane.release_acks();
        drain(100.0, "release during a replay");

        // Case 13: a NACK in the middle of a new frame on the last credit.
        // The frame is abandoned and sent in full after the replay
        u_lane.hold_slots[2] = 1;
        checks_before = u_lane.accepted_vc[2];
        for (int n = 0; n < 3; n++) begin
            if (n == 2)
                u_lane.hold_acks = 1;
            send_ingress(1, make_packet(1, ADDRESS_BASE + 2, 40 + n));
            while (u_lane.accepted_vc[2] < checks_before + n + 1)
                #200;
        end
        reg_write(REG_ACK_TIMEOUT, 'hFFFF);
        u_lane.on_chip_sdf.push_back(u_lane.answer_word(1, (u_lane.rx_expect - 2) & 15));
        u_lane.acks_held = 0;
        u_lane.hold_acks = 0;
        nacks_before = u_lane.replay_order_checks;
        send_ingress(1, make_packet(1, ADDRESS_BASE + 2, 250));
        start = $realtime;
        while (u_lane.accepted_vc[2] < checks_before + 4 && $realtime - start < 100000.0)
            #500;
        check(u_lane.replay_order_checks > nacks_before, "the NACK in the middle of the new frame started a replay");
        check(u_lane.accepted_vc[2] == checks_before + 4, "the abandoned frame went out in full on the credit it had not used");
        reg_write(REG_ACK_TIMEOUT, cycles_of(ACK_TIMEOUT_NS));
        u_lane.hold_slots[2] = 0;
        u_lane.release_held(2);
        drain(100.0, "abandoned frame");

        // Case 10: with VC 0's slots full a replay loses its data, EDF and the
        // next SDF, so the next new frame completes the replayed SDF. The
        // chip refuses it if none of its words found a free slot and takes it
        // if a slot was freed in time, and either way the packet comes once.
        u_lane.ack_timeout = 1000000;
        u_node0.credit_limit = 0;
        #3000;
        for (int n = 0; n < 3; n++)
            send_egress(0, make_packet(4, ADDRESS_BASE, 100));
        wait_acknowledged(40.0, "three frames into VC 0");
        u_lane.rx_lose_acks = 1;
        checks_before = u_lane.accepted_vc[0];
        send_egress(0, make_packet(4, ADDRESS_BASE, 100));
        while (u_lane.frames_sent == 0 || u_lane.tx_packets[0].size() > 0 || u_lane.tx_unacked.size() == 0)
            #200;
        #3000;
        send_egress(0, make_packet(4, ADDRESS_BASE, 100));
        #3000;
        check(u_lane.credit(0) == 0, "VC 0 has no credit with its four slots full");
        nacks_before = u_lane.nacks_received;
        for (int n = 0; n < 25; n++)
            u_lane.inject(CW_DATA, u_lane.FAULT_DROP, 0);
        u_lane.inject(CW_EDF, u_lane.FAULT_DROP, 0);
        u_lane.inject(CW_SDF, u_lane.FAULT_DROP, 0);
        u_lane.start_replay();
        #3000;
        u_node0.credit_limit = 56;
        drain(200.0, "spliced frame with no slot");
        note($sformatf("spliced frame answered with %0d NACKs", u_lane.nacks_received - nacks_before));
        u_lane.ack_timeout = 600;

    endtask

    // ------------------------------------------------------------------------
    // Test: link restarts
    // ------------------------------------------------------------------------
    task automatic core_reset_restart(string name, int restarts_before);
        expect_disruption(1);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_CORE_RESET);
        wait_restart(restarts_before, 60.0, name);
        wait_ports_up(60.0, name);
        end_disruption();
    endtask

    // A far-end restart in the middle of a packet in each direction. On
    // receive, a 600-byte packet for VC 3 goes in frames of 256, 256 and 88
    // bytes while port 3 stalls. The first is accepted, the second fails its
    // CRC-16 and the chip's NACK is lost, and the third is ahead of the
    // expected number. After the restart a 40-byte packet follows on VC 3.
    // Port 3 must end the first 256 bytes with EEP and give the 40 bytes as a
    // packet of their own (interface specification, section 7.4). On
    // transmit, every VC has one frame of credit left and takes a 300-byte
    // packet (port 1 sends VC 2's). The partner takes the first frame of
    // each but sends no ACK, and the second waits for credit until the
    // restart. Nothing of those packets may then arrive as a good packet
    // (link protocol, section 5.3), which the scoreboard checks, and a packet
    // sent on each VC after the restart must arrive whole.
    task automatic restart_mid_packet();
        tb_packet packet[4];
        tb_packet later[4];
        int       accepted[4];
        int       sent;
        int       faults_before;
        int       cuts_before;
        int       tails_before;
        real      start;
        bit       ready;

        reg_write(REG_ACK_TIMEOUT, 'hFFFF);
        u_lane.ack_timeout = 1000000;
        u_node3.credit_limit = 0;
        cuts_before = u_sb.egress_cut;
        tails_before = u_sb.ingress_tails;

        // Every VC left with one frame of credit
        for (int v = 0; v < 4; v++) begin
            u_lane.hold_slots[v] = 1;
            for (int n = 0; n < 3; n++)
                send_ingress((v + 2) % 4, make_packet((v + 2) % 4, ADDRESS_BASE + v, 8 + n));
        end
        start = $realtime;
        ready = 0;
        while (!ready && $realtime - start < 20000.0) begin
            #200;
            ready = 1;
            for (int v = 0; v < 4; v++)
                ready &= u_lane.held[v] == 3;
        end
        for (int v = 0; v < 4; v++)
            check(u_lane.held[v] == 3, $sformatf("three of VC %0d's slots held at the partner", v));

        // Transmit: the first frame of each taken, its ACK never sent
        u_lane.hold_acks = 1;
        for (int v = 0; v < 4; v++) begin
            accepted[v] = u_lane.accepted_vc[v];
            packet[v] = make_packet((v + 3) % 4, ADDRESS_BASE + v, 300);
            packet[v].may_lose = 1;
            send_ingress((v + 3) % 4, packet[v]);
        end

        // Receive: the second frame damaged, the NACK lost
        sent = u_lane.frames_sent;
        faults_before = u_lane.faults_done;
        u_lane.rx_lose_nacks = 1;
        u_lane.inject(CW_EDF, u_lane.FAULT_FLIP, 24, 1);
        send_egress(3, make_packet(4, ADDRESS_BASE + 3, 600));
        start = $realtime;
        ready = 0;
        while (!ready && $realtime - start < 100000.0) begin
            #500;
            ready = 1;
            for (int v = 0; v < 4; v++)
                ready &= u_lane.accepted_vc[v] > accepted[v] && packet[v].sent_end >= 0.0;
        end
        #3000;
        check(u_lane.frames_sent == sent + 3 && u_lane.faults_done == faults_before + 1 && u_lane.rx_lose_nacks == 0,
              "the partner sent three frames on VC 3, the second with a bad CRC-16, and lost the chip's NACK");
        for (int v = 0; v < 4; v++)
            check(u_lane.accepted_vc[v] == accepted[v] + 1 && u_lane.held[v] == 4,
                  $sformatf("port %0d's packet on VC %0d: %0d frame accepted without an ACK, the rest waiting for credit",
                            (v + 3) % 4, v, u_lane.accepted_vc[v] - accepted[v]));

        // Far-end restart, then a packet of its own on VC 3 and one on every
        // VC from the port that was cut
        u_lane.answer_watch = 1;
        u_lane.request_pending = 0;
        u_lane.far_end_reset();
        for (int v = 0; v < 4; v++)
            u_lane.hold_slots[v] = 0;
        wait_lane_up(60.0, "restart in the middle of a packet");
        send_egress(3, make_packet(4, ADDRESS_BASE + 3, 40));
        for (int v = 0; v < 4; v++) begin
            later[v] = make_packet((v + 3) % 4, ADDRESS_BASE + v, 16);
            send_ingress((v + 3) % 4, later[v]);
        end
        u_node3.credit_limit = 56;
        drain(150.0, "restart in the middle of a packet");
        check(u_sb.egress_cut == cuts_before + 1,
              $sformatf("port 3 ended the packet open at the restart with EEP, apart from the next packet (%0d cut, interface specification, section 7.4)",
                        u_sb.egress_cut - cuts_before));
        check(u_sb.headless == 0, "no part of the packets cut on transmit arrived as a good packet after the restart (link protocol, section 5.3)");
        for (int v = 0; v < 4; v++)
            check(later[v].arrived_vc == v,
                  $sformatf("VC %0d carried the packet after its cut one whole (link protocol, section 5.3)", v));
        note($sformatf("packets cut on transmit, after the restart: %0d tails closed by EEP", u_sb.ingress_tails - tails_before));
        reg_write(REG_ACK_TIMEOUT, 'h300);
        u_lane.ack_timeout = 600;
    endtask

    task automatic test_restarts();
        logic [31:0] value;
        int          restarts_before;
        int          checks_before;
        real         reset_end;
        int          runs_before;
        int          quiet_words;
        real         start;
        logic [31:0] dropped_before[4];

        u_lane.ack_timeout = 600;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3, 'h300);
        wait_lane_up(50.0, "restarts");
        wait_ports_up(60.0, "restarts");

        // Case 7: the chip's done word is lost. The chip, in RUN, answers the
        // partner's next answer with done
        reg_read(REG_RESTARTS, value);
        u_lane.rx_lose_dones = 1;
        core_reset_restart("done word lost", u_lane.restarts);
        reg_expect(REG_RESTARTS, value + 1, "one restart counted when the done word was lost");

        // Case 1: a core reset while the partner, in ANSWER, keeps answering.
        // The chip stays quiet for 1024 cycles and then requests afresh
        u_lane.rx_lose_dones = 1000000;
        restarts_before = u_lane.restarts;
        expect_disruption(1);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_CORE_RESET);
        while (u_lane.restarts == restarts_before)
            #200;
        #12000;
        check(u_lane.link_state == u_lane.ANSWER, "the partner stays in ANSWER while the done words are lost");
        reg_write(REG_CTRL, CTRL_LINK_ENABLE | CTRL_CORE_RESET);
        reset_end = $realtime;
        u_lane.rx_lose_dones = 0;
        #500;
        u_lane.idle_until = reset_end + 7500.0;
        wait_lane_up(60.0, "stale answers");
        check($realtime > reset_end + 7500.0, "the chip finished the handshake only after its quiet time");
        wait_ports_up(60.0, "stale answers");
        end_disruption();
        for (int p = 0; p < 4; p++) begin
            send_ingress(p, make_packet(p, ADDRESS_BASE + p, 30));
            send_egress(p, make_packet(4, ADDRESS_BASE + p, 30));
        end
        drain(100.0, "stale answers");

        // CTRL.link_enable at 0 holds the link quiet, and setting it again
        // restarts the link
        restarts_before = u_lane.restarts;
        reg_write(REG_CTRL, 32'h0);
        #1000;
        u_lane.idle_until = $realtime + 20000.0;
        #20000;
        reg_expect(REG_STATUS, 32'h0, "STATUS.link_active low while link_enable is 0", 32'h2);
        reg_write(REG_CTRL, CTRL_LINK_ENABLE);
        wait_restart(restarts_before, 60.0, "link_enable set again");
        for (int p = 0; p < 4; p++) begin
            send_ingress(p, make_packet(p, ADDRESS_BASE + (p + 1) % 4, 24));
            send_egress(p, make_packet(4, ADDRESS_BASE + p, 24));
        end
        drain(100.0, "link_enable set again");

        // Case 2: a restart with the four receive slots of VC 0 full gives
        // VC 0 no credit until port 0 reads a slot out
        u_node0.enabled = 0;
        u_node0.errors_allowed = 1;
        #2000;
        for (int n = 0; n < 4; n++)
            send_egress(0, make_packet(4, ADDRESS_BASE, 40 + n));
        wait_acknowledged(40.0, "four frames into VC 0");
        send_egress(0, make_packet(4, ADDRESS_BASE, 50));
        u_lane.answer_watch = 1;
        u_lane.request_pending = 0;
        u_lane.far_end_reset();
        wait_lane_up(60.0, "restart with full slots");
        #5000;
        check(u_lane.credit(0) == 0 && u_lane.tx_packets[0].size() == 1,
              $sformatf("after the restart VC 0 has credit %0d while its slots are full", u_lane.credit(0)));
        u_node0.enabled = 1;
        wait_ports_up(60.0, "port 0 back");
        u_node0.errors_allowed = 0;
        drain(100.0, "restart with full slots");

        // Case 6: frames accepted but never acknowledged are not sent again
        // after a restart
        reg_write(REG_ACK_TIMEOUT, 'hFFFF);
        u_lane.hold_acks = 1;
        checks_before = u_lane.frames_accepted;
        for (int n = 0; n < 3; n++)
            send_ingress(n, make_packet(n, ADDRESS_BASE + 1, 60 + n));
        while (u_lane.frames_accepted < checks_before + 3)
            #200;
        u_lane.answer_watch = 1;
        u_lane.request_pending = 0;
        u_lane.far_end_reset();
        wait_lane_up(60.0, "restart with unacknowledged frames");
        for (int n = 0; n < 2; n++)
            send_ingress(n, make_packet(n, ADDRESS_BASE + 1, 70 + n));
        drain(100.0, "restart with unacknowledged frames");
        check(u_lane.frames_accepted == checks_before + 5, "no frame accepted before the restart was sent again");
        reg_write(REG_ACK_TIMEOUT, 'h300);

        // Far-end reset in mid-traffic: both ends restart from sequence 0
        restarts_before = u_lane.restarts;
        reg_read(REG_RESTARTS, value);
        traffic_min = 10;
        traffic_max = 250;
        traffic_on = 1;
        #30000;
        u_sb.begin_loss();
        u_lane.answer_watch = 1;
        u_lane.request_pending = 0;
        u_lane.far_end_reset();
        wait_lane_up(60.0, "far-end reset");
        u_sb.end_loss();
        expect_progress(u_sb.ingress_matched, u_sb.egress_matched, 200.0, "far-end reset");
        traffic_on = 0;
        drain(300.0, "far-end reset");
        reg_expect(REG_RESTARTS, value + 1, "LINK_RESTARTS counts the far-end restart");

        restart_mid_packet();

        // After a restart the chip uses its four frames of credit, no more
        restarts_before = u_lane.restarts;
        u_lane.answer_watch = 1;
        u_lane.request_pending = 0;
        u_lane.far_end_reset();
        wait_lane_up(60.0, "second far-end reset");
        for (int v = 0; v < 4; v++)
            u_lane.hold_slots[v] = 1;
        checks_before = u_lane.accepted_vc[0];
        for (int n = 0; n < 6; n++)
            send_ingress(n % 4, make_packet(n % 4, ADDRESS_BASE, 20 + n));
        #40000;
        check(u_lane.accepted_vc[0] - checks_before == 4,
              $sformatf("with four slots granted after a restart the chip sent %0d frames on VC 0", u_lane.accepted_vc[0] - checks_before));
        for (int v = 0; v < 4; v++) begin
            u_lane.hold_slots[v] = 0;
            u_lane.release_held(v);
        end
        drain(100.0, "credit after a restart");

        // A request that finds the chip in RUN is answered at once
        check(u_lane.answer_latency_count >= 3 && u_lane.answer_latency_max <= 500.0,
              $sformatf("%0d INIT answers, the latest %0.1f ns after the request", u_lane.answer_latency_count, u_lane.answer_latency_max));

        // The same holds for a request that comes right after the chip's own
        // handshake, while its INIT repeat interval is still running
        u_lane.answer_latency_count = 0;
        u_lane.answer_latency_max = 0.0;
        quiet_words = u_lane.quiet_words;
        u_lane.quiet_words = 1;
        for (int n = 0; n < 3; n++) begin
            runs_before = u_lane.runs_entered;
            u_lane.answer_watch = 1;
            u_lane.request_pending = 0;
            u_lane.far_end_reset();
            start = $realtime;
            while (u_lane.runs_entered == runs_before && $realtime - start < 20000.0)
                #10;
        end
        u_lane.quiet_words = quiet_words;
        wait_lane_up(60.0, "requests right after the handshake");
        check(u_lane.answer_latency_count >= 2 && u_lane.answer_latency_max <= 500.0,
              $sformatf("right after the handshake: %0d INIT answers, the latest %0.1f ns after the request",
                        u_lane.answer_latency_count, u_lane.answer_latency_max));

        // A core datapath reset while every ingress staging FIFO holds words:
        // the words are discarded, and the packets after the reset arrive
        // whole with no packet counted as dropped
        for (int p = 0; p < 4; p++)
            reg_read(REG_SPW_DROPPED + p, dropped_before[p]);
        for (int v = 0; v < 4; v++)
            u_lane.hold_slots[v] = 1;
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < 24; n++)
                send_ingress(p, make_packet(p, ADDRESS_BASE + p, 4));
        #30000;
        check(node_pending() > 0, $sformatf("ports held back by full staging FIFOs (%0d packets wait)", node_pending()));
        core_reset_restart("core reset with full staging FIFOs", u_lane.restarts);
        for (int v = 0; v < 4; v++) begin
            u_lane.hold_slots[v] = 0;
            u_lane.release_held(v);
        end
        for (int p = 0; p < 4; p++)
            send_ingress(p, make_packet(p, ADDRESS_BASE + (p + 1) % 4, 37));
        drain(100.0, "core reset with full staging FIFOs");
        for (int p = 0; p < 4; p++)
            reg_expect(REG_SPW_DROPPED + p, dropped_before[p], $sformatf("SPW_DROPPED of port %0d after the core reset", p));

        // rst_n in test mode, where it bypasses every reset synchronizer,
        // with clk_core stopped and words in every ingress staging FIFO. A
        // reset needs no clock, so afterwards no packet is counted as dropped
        for (int v = 0; v < 4; v++)
            u_lane.hold_slots[v] = 1;
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < 24; n++)
                send_ingress(p, make_packet(p, ADDRESS_BASE + p, 4));
        #30000;
        check(node_pending() > 0, $sformatf("ports held back by full staging FIFOs (%0d packets wait)", node_pending()));
        expect_disruption(1);
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, enabled, 0)
        end
        test_mode = 1;
        core_clock_stop = 1;
        #(2.0 * core_period);
        rst_n = 0;
        #100;
        rst_n = 1;
        #20;
        core_clock_stop = 0;
        for (int p = 0; p < 4; p++)
            reg_expect(REG_SPW_DROPPED + p, 32'h0, $sformatf("SPW_DROPPED of port %0d after rst_n in test mode with clk_core stopped", p));
        test_mode = 0;
    endtask

    // ------------------------------------------------------------------------
    // Test: SpaceWire link timers and disconnect at the pins
    // ------------------------------------------------------------------------
    // The chip's outputs stop when a port enters ErrorReset and start again
    // when it enters Started, so the link state machine's timers show as the
    // bursts and gaps that each node records. Every figure is judged in
    // nanoseconds, at whatever clk_core period the run uses. A timer may be
    // 1% off, and the first edge of a burst may lag the state change by one
    // start bit. The chip's last edge may come one top-rate bit before it
    // stops, and its synchronizers and registers add up to 60 ns.
    localparam real TIMER_TOLERANCE = 0.01;
    localparam real DISCONNECT_LOW  = DISCONNECT_NS - 25.0;
    localparam real DISCONNECT_HIGH = DISCONNECT_NS + 60.0;

    function automatic void check_span(real span, real low, real high, string text);
        check(span >= low && span <= high, $sformatf("%s: %0.1f ns, within %0.1f to %0.1f ns", text, span, low, high));
    endfunction

    function automatic real early(real wanted);
        return wanted * (1.0 - TIMER_TOLERANCE);
    endfunction

    function automatic real late(real wanted);
        return wanted * (1.0 + TIMER_TOLERANCE);
    endfunction

    // Waits for every port's next burst start (or end) after the given times
    task automatic wait_bursts(bit ends, real after[4], real limit_us, output real seen[4]);
        real start;
        bit  all_seen;
        start = $realtime;
        do begin
            #100;
            all_seen = 1;
            for (int p = 0; p < 4; p++) begin
                seen[p] = ends ? `NODE_GET(p, burst_end_after(after[p])) : `NODE_GET(p, burst_start_after(after[p]));
                if (seen[p] < 0.0)
                    all_seen = 0;
            end
        end while (!all_seen && $realtime - start < limit_us * 1000.0);
    endtask

    task automatic probe_all_nulls(real deadline);
        fork
            u_node0.probe_nulls(deadline);
            u_node1.probe_nulls(deadline);
            u_node2.probe_nulls(deadline);
            u_node3.probe_nulls(deadline);
        join
    endtask

    task automatic test_link_timing();
        real released[4];
        real first[4];
        real held;
        real after[4];
        real stopped[4];
        real restarted[4];
        real gave_up[4];
        real probed[4];
        real again[4];
        real deadline;

        // Reset release to the first bit: ErrorReset, then ErrorWait
        for (int p = 0; p < 4; p++)
            released[p] = reset_release;
        wait_bursts(0, released, 40.0, first);
        for (int p = 0; p < 4; p++)
            check_span(first[p] - reset_release, early(RESET_TIME_NS + WAIT_TIME_NS),
                       late(RESET_TIME_NS + WAIT_TIME_NS) + START_BIT_NS,
                       $sformatf("port %0d sends its first bit after the rst_n release", p));
        wait_ports_up(60.0, "link timing");
        #5000;

        // Every node stops toggling at once, and each port must stop sending
        // one disconnect time after the last change it saw
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, errors_allowed, 1)
            `NODE_SET(p, line_held, 1)
            `NODE_SET(p, enabled, 0)
        end
        held = $realtime;
        for (int p = 0; p < 4; p++)
            after[p] = held;
        wait_bursts(1, after, 5.0, stopped);
        for (int p = 0; p < 4; p++)
            check_span(stopped[p] - `NODE_GET(p, own_last_edge), DISCONNECT_LOW, DISCONNECT_HIGH,
                       $sformatf("port %0d stops sending after the far end goes quiet", p));

        // Lines low and NULLs up to just before ErrorReset ends, which the
        // ports must not see
        deadline = 1.0e18;
        for (int p = 0; p < 4; p++)
            if (stopped[p] + early(RESET_TIME_NS) < deadline)
                deadline = stopped[p] + early(RESET_TIME_NS);
        #1000;
        probe_all_nulls(deadline);

        // Error to the first bit, then the Started timeout with no NULL back
        for (int p = 0; p < 4; p++)
            after[p] = stopped[p] + 100.0;
        wait_bursts(0, after, 40.0, restarted);
        for (int p = 0; p < 4; p++)
            check_span(restarted[p] - stopped[p], early(RESET_TIME_NS + WAIT_TIME_NS),
                       late(RESET_TIME_NS + WAIT_TIME_NS) + START_BIT_NS,
                       $sformatf("port %0d sends again after the disconnect, NULLs in ErrorReset ignored", p));
        wait_bursts(1, restarted, 20.0, gave_up);
        for (int p = 0; p < 4; p++)
            check_span(gave_up[p] - restarted[p], early(WAIT_TIME_NS) - START_BIT_NS, late(WAIT_TIME_NS),
                       $sformatf("port %0d gives up in Started with no NULL back", p));

        // One bit just after ErrorReset ends must be seen, as a disconnect in
        // ErrorWait, which starts the timers again
        deadline = 0.0;
        for (int p = 0; p < 4; p++)
            if (gave_up[p] + late(RESET_TIME_NS) + START_BIT_NS > deadline)
                deadline = gave_up[p] + late(RESET_TIME_NS) + START_BIT_NS;
        #(deadline - $realtime);
        deadline = $realtime + 3.5 * START_BIT_NS;
        probe_all_nulls(deadline);
        for (int p = 0; p < 4; p++) begin
            probed[p] = `NODE_GET(p, own_last_edge);
            `NODE_SET(p, line_held, 0)
            `NODE_SET(p, enabled, 1)
        end
        wait_bursts(0, probed, 40.0, again);
        for (int p = 0; p < 4; p++)
            check_span(again[p] - probed[p], early(RESET_TIME_NS + WAIT_TIME_NS) + DISCONNECT_LOW,
                       late(RESET_TIME_NS + WAIT_TIME_NS) + DISCONNECT_HIGH + START_BIT_NS,
                       $sformatf("port %0d sends again after a bit that came just after ErrorReset", p));
        wait_ports_up(60.0, "link timing");
        for (int p = 0; p < 4; p++) begin
            `NODE_SET(p, errors_allowed, 0)
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: link timers changed while they run
    // ------------------------------------------------------------------------
    // FCTs and replays must follow a new FCT_INTERVAL or ACK_TIMEOUT, whatever
    // the count stood at when the register was written
    task automatic test_timers();
        int counted;
        int duplicates;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3);
        wait_lane_up(50.0, "timers");
        test_link_timing();

        // FCT_INTERVAL raised, then lowered below the running count
        reg_write(REG_FCT_INTERVAL, 3000);
        #30000;
        counted = u_lane.fcts_received;
        #46000;
        check(u_lane.fcts_received - counted >= 8 && u_lane.fcts_received - counted <= 12,
              $sformatf("FCT_INTERVAL of 3000 cycles: %0d FCTs in 46 us", u_lane.fcts_received - counted));
        #10000;
        reg_write(REG_FCT_INTERVAL, 500);
        #4000;
        counted = u_lane.fcts_received;
        #20000;
        check(u_lane.fcts_received - counted >= 16,
              $sformatf("FCT_INTERVAL lowered to 500 cycles: %0d FCTs in 20 us", u_lane.fcts_received - counted));
        reg_write(REG_FCT_INTERVAL, cycles_of(FCT_INTERVAL_NS));

        // FCT_INTERVAL of a few cycles while every port sends a 100-byte
        // packet on a VC of its own. FCTs repeat only while no frame is being
        // sent, so each frame's EDF still goes out (link protocol, section 4)
        u_lane.frame_fct_limit = 8;
        foreach (SHORT_FCT_INTERVALS[i]) begin
            reg_write(REG_FCT_INTERVAL, SHORT_FCT_INTERVALS[i]);
            for (int p = 0; p < 4; p++)
                send_ingress(p, make_packet(p, ADDRESS_BASE + p, 100));
            drain(40.0, $sformatf("FCT_INTERVAL of %0d, each frame ends with its EDF (link protocol, section 4)", SHORT_FCT_INTERVALS[i]));
        end
        u_lane.frame_fct_limit = 0;
        reg_write(REG_FCT_INTERVAL, cycles_of(FCT_INTERVAL_NS));

        restart_with_full_fifo();

        // ACK_TIMEOUT lowered while a frame waits for its acknowledgement
        reg_write(REG_ACK_TIMEOUT, 'hFFFF);
        u_lane.hold_acks = 1;
        counted = u_lane.frames_accepted;
        send_ingress(2, make_packet(2, ADDRESS_BASE, 30));
        while (u_lane.frames_accepted == counted)
            #200;
        duplicates = u_lane.frames_duplicate;
        #10000;
        reg_write(REG_ACK_TIMEOUT, 'h100);
        #10000;
        check(u_lane.frames_duplicate > duplicates, "the chip replayed within 10 us of ACK_TIMEOUT falling to 256 cycles");

        // Replays then repeat at the new value while the ACK is held
        duplicates = u_lane.frames_duplicate;
        #20000;
        check(u_lane.frames_duplicate - duplicates >= 5,
              $sformatf("ACK_TIMEOUT of 256 cycles: %0d replays in 20 us", u_lane.frames_duplicate - duplicates));
        u_lane.release_acks();
        reg_write(REG_ACK_TIMEOUT, cycles_of(ACK_TIMEOUT_NS));
        drain(50.0, "timers");
    endtask

    // A port whose link restarts with its staging FIFO full sends its first
    // FCT only once the FIFO has room, and until then stays in Connecting and
    // sends no N-character (interface specification, section 4.2). Port 1's
    // packets for VC 2 fill VC 2's transmit slots and port 1's staging FIFO
    // while the partner holds every VC 2 slot. Port 1's node then goes quiet
    // and three packets for port 1 arrive on the lane while the link is down.
    // Both ends restart, and the node, which has room, sends its FCT in
    // Connecting
    task automatic restart_with_full_fifo();
        int  cuts_before;
        int  nchars_before;
        real start;

        u_lane.hold_slots[2] = 1;
        for (int n = 0; n < 24; n++)
            send_ingress(1, make_packet(1, ADDRESS_BASE + 2, 4));
        start = $realtime;
        while (!(u_node1.tx_credit == 0 && u_node1.pending() > 0 && u_lane.held[2] == 4)
                && $realtime - start < 60000.0)
            #500;
        #5000;
        check(u_node1.tx_credit == 0 && u_node1.pending() > 0 && u_lane.held[2] == 4,
              $sformatf("port 1 holds its node back with VC 2's slots full (%0d packets wait)", u_node1.pending()));

        // Port 1's far end goes quiet and packets for port 1 wait on VC 1
        cuts_before = u_sb.egress_cut;
        nchars_before = u_node1.connecting_nchars;
        foreach (u_sb.ingress[1][i])
            if (u_sb.ingress[1][i].sent_start >= 0.0 && u_sb.ingress[1][i].sent_end < 0.0)
                u_sb.ingress[1][i].may_lose = 1;
        u_node1.errors_allowed = 1;
        u_node1.enabled = 0;
        #3000;
        for (int n = 0; n < 3; n++)
            send_egress(1, make_packet(4, ADDRESS_BASE + 1, 40));
        #2000;
        u_node1.enabled = 1;

        // Both ends in Connecting, the chip without room for its FCT
        start = $realtime;
        while (u_node1.state != 4 && $realtime - start < 40000.0)
            #100;
        #5000;
        check(u_node1.connecting_nchars == nchars_before,
              "port 1 sent no N-character before its own FCT while its staging FIFO was full (interface specification, section 4.2)");
        u_lane.hold_slots[2] = 0;
        u_lane.release_held(2);
        wait_ports_up(60.0, "port 1 restarted with its staging FIFO full");
        u_node1.errors_allowed = 0;
        drain(60.0, "port 1 restarted with its staging FIFO full");
        check(u_node1.connecting_nchars == nchars_before && u_sb.egress_cut == cuts_before,
              $sformatf("port 1 lost no packet for its far end in the restart (%0d cut, %0d N-characters in Connecting)",
                        u_sb.egress_cut - cuts_before, u_node1.connecting_nchars - nchars_before));
    endtask

    // ------------------------------------------------------------------------
    // Test: clk_core just below the lane word rate
    // ------------------------------------------------------------------------
    // Run with +period_ns=40.5: the core reads the elastic buffer at 24.7
    // million words a second against 25 million arriving, so the buffer fills
    // and must shed IDLE words at six held, never a frame word. The ports are
    // left idle, since SpaceWire timing follows clk_core.
    task automatic test_slowcore();
        int   nacks;
        int   accepted;
        real  start;
        tb_packet packet;
        u_spi.half_period = 300.0;
        u_spi.gap = 600.0;
        u_lane.ack_timeout = 3000;
        u_lane.active = 1;
        chip_reset();
        wait_lane_up(150.0, "slow clk_core");
        nacks = u_lane.nacks_received;
        accepted = u_lane.frames_sent;
        for (int n = 0; n < 12; n++) begin
            packet = make_packet(4, ADDRESS_BASE + n % 4, 200 + random.below(56));
            u_lane.queue_packet(n % 4, packet);
            #(4000.0 + random.below(2000));
        end
        start = $realtime;
        while (u_lane.pending() > 0 && $realtime - start < 100000.0)
            #500;
        check(u_lane.pending() == 0, "every frame sent at the slow clk_core was acknowledged");
        check(u_lane.nacks_received == nacks && u_lane.frames_replayed == 0,
              $sformatf("no frame word lost in the elastic buffer (%0d NACKs, %0d replays)",
                        u_lane.nacks_received - nacks, u_lane.frames_replayed));
        reg_expect(REG_FRAMES_RX, 32'(u_lane.frames_sent - accepted), "FRAMES_RX at the slow clk_core");
    endtask

    // ------------------------------------------------------------------------
    // Test: latency of answers at the pins
    // ------------------------------------------------------------------------
    // clk_rx runs 0.5% slow so the lane word boundaries of the two directions
    // slide past each other and past clk_core over the run
    task automatic test_latency();
        real gap;
        rx_period = 10.05;
        u_lane.latency_watch = 1;
        start_models(spw_bit_ns);
        chip_reset();
        configure(3);
        wait_lane_up(50.0, "latency");
        wait_ports_up(60.0, "latency");
        #5000;

        // ACK after a frame's EDF
        for (int n = 0; n < 32; n++) begin
            send_egress(n % 4, make_packet(4, ADDRESS_BASE + n % 4, 4));
            gap = 900.0 + random.below(400) + 0.37 * n;
            #(gap);
        end
        check(u_lane.ack_latency_count >= 30, $sformatf("%0d ACK latencies measured", u_lane.ack_latency_count));
        check(u_lane.ack_latency_max <= 500.0,
              $sformatf("ACK starts on tx_sym at most %0.1f ns after the EDF's last symbol on rx_sym", u_lane.ack_latency_max));
        $display("FIGURE ack_latency_ns %0.1f", u_lane.ack_latency_max);

        // Replay after a NACK
        for (int n = 0; n < 24; n++) begin
            u_lane.rx_bad_frames = 1;
            send_ingress(n % 4, make_packet(n % 4, ADDRESS_BASE + (n + 1) % 4, 4));
            gap = 3000.0 + random.below(500) + 0.41 * n;
            #(gap);
        end
        check(u_lane.replay_latency_count >= 20, $sformatf("%0d replay latencies measured", u_lane.replay_latency_count));
        check(u_lane.replay_latency_max <= 500.0,
              $sformatf("replayed SDF starts on tx_sym at most %0.1f ns after the NACK's last symbol", u_lane.replay_latency_max));
        $display("FIGURE replay_latency_ns %0.1f", u_lane.replay_latency_max);
        drain(100.0, "latency");

        // Case 11: an EDF and a NACK back to back, so the ACK and the replay
        // compete for the transmit FIFO at every alignment
        u_lane.ack_latency_max = 0.0;
        u_lane.replay_latency_max = 0.0;
        u_lane.ack_latency_count = 0;
        u_lane.replay_latency_count = 0;
        for (int n = 0; n < 16; n++) begin
            int accepted;
            accepted = u_lane.frames_accepted;
            u_lane.hold_acks = 1;
            send_ingress(n % 4, make_packet(n % 4, ADDRESS_BASE + (n + 2) % 4, 8));
            while (u_lane.frames_accepted == accepted)
                #100;
            u_lane.after_own_edf.push_back(u_lane.answer_word(1, (u_lane.rx_expect - 2) & 15));
            u_lane.acks_held = 0;
            u_lane.hold_acks = 0;
            send_egress(n % 4, make_packet(4, ADDRESS_BASE + n % 4, 8));
            gap = 2500.0 + random.below(500) + 0.43 * n;
            #(gap);
        end
        check(u_lane.ack_latency_count >= 14 && u_lane.replay_latency_count >= 14,
              $sformatf("%0d ACK and %0d replay latencies with EDF and NACK back to back",
                        u_lane.ack_latency_count, u_lane.replay_latency_count));
        check(u_lane.ack_latency_max <= 500.0 && u_lane.replay_latency_max <= 500.0,
              $sformatf("back to back: ACK after %0.1f ns, replay after %0.1f ns, both within 500 ns",
                        u_lane.ack_latency_max, u_lane.replay_latency_max));
        drain(100.0, "EDF and NACK back to back");

        ack_at_timeout();
        long_frame_replays(0);
        long_frame_replays(1);
    endtask

    // One 8-byte frame at a time, its ACK sent after the delay given from the
    // EDF's end. Held long enough, the ACK comes after the chip's timer has
    // replayed the frame, which the partner then takes as a duplicate
    task automatic ack_step(real delay, output bit replayed);
        int  duplicates;
        int  accepted;
        int  port;
        real start;
        duplicates = u_lane.frames_duplicate;
        accepted = u_lane.frames_accepted;
        port = ack_steps % 4;
        ack_steps++;
        u_lane.ack_delay = delay;

        // Start at a random character of the port
        #(45.0 * real'(random.below(12)));
        send_ingress(port, make_packet(port, ADDRESS_BASE + port, 8));
        start = $realtime;
        while (u_lane.frames_accepted == accepted && $realtime - start < 20000.0)
            #100;
        #(delay + 1000.0);
        replayed = u_lane.frames_duplicate > duplicates;
    endtask

    int ack_steps = 0;

    // An ACK that reaches the chip in the cycle in which ACK_TIMEOUT runs out
    // releases the only frame, so no replay may start (link protocol,
    // sections 3.1 and 3.2). The ACK's delay is first narrowed down to where
    // the timer's replay begins, then held there by a staircase: half a
    // clk_core cycle shorter after a step that replayed, longer after one
    // that did not. Lane words arrive five or six clk_core cycles apart,
    // clk_rx runs 0.5% slow and each frame starts at a random character of
    // its port, so the ACK reaches the chip a few cycles either side of the
    // timeout and in its last cycle at about one step in eight.
    task automatic ack_at_timeout();
        real early_delay;
        real late_delay;
        real middle;
        real delay;
        bit  replayed;
        int  replays;
        int  stale_before;

        reg_write(REG_ACK_TIMEOUT, ACK_TIMEOUT_SHORT);
        u_lane.forget_accepted();
        u_lane.stale_watch = 1;
        stale_before = u_lane.stale_frames;
        early_delay = real'(ACK_TIMEOUT_SHORT - 100) * core_period;
        late_delay = real'(ACK_TIMEOUT_SHORT) * core_period;
        ack_step(early_delay, replayed);
        check(!replayed, $sformatf("an ACK held for %0.1f ns stops the acknowledge timer", early_delay));
        ack_step(late_delay, replayed);
        check(replayed, $sformatf("an ACK held for %0.1f ns comes after the timer's replay", late_delay));
        for (int n = 0; n < 4; n++) begin
            middle = (early_delay + late_delay) / 2.0;
            ack_step(middle, replayed);
            if (replayed)
                late_delay = middle;
            else
                early_delay = middle;
        end
        note($sformatf("the timer's replay begins with the ACK held between %0.1f and %0.1f ns", early_delay, late_delay));
        replays = 0;
        delay = late_delay;
        for (int n = 0; n < ACK_SWEEP_STEPS; n++) begin
            ack_step(delay, replayed);
            replays += replayed;
            delay += replayed ? -core_period / 2.0 : core_period / 2.0;
        end
        u_lane.ack_delay = 0.0;
        check(replays > 0 && replays < ACK_SWEEP_STEPS,
              $sformatf("the ACK's delay stays at the timeout (%0d of %0d steps replayed)", replays, ACK_SWEEP_STEPS));
        check(u_lane.stale_frames == stale_before,
              "no ACK in the timer's last cycle replays a retry slot as a new frame (link protocol, section 3.2)");
        u_lane.stale_watch = 0;
        reg_write(REG_ACK_TIMEOUT, cycles_of(ACK_TIMEOUT_NS));
        drain(50.0, "ACK at the timeout");
    endtask

    // A 256-byte packet enters port 0 and leaves as one 64-word frame while
    // ACK_TIMEOUT is shorter than the frame, so the timer runs out inside
    // every replay. A timeout during a replay waits for its last EDF, so each
    // replay reaches the partner whole and is answered (link protocol,
    // section 3.1). Four short packets wait behind the replays, and none of
    // the chip's frames may be left unacknowledged.
    //
    // Without refuse the partner drops its ACK of the frame. The ACK of the
    // first replay arrives during the second, which is finished (section
    // 3.2), so the timer starts one or two replays. The later packets must
    // arrive within ACK_TIMEOUT, three full frames (two replays and the four
    // new frames) and 1 us for the lane latencies of both ends (interface
    // specification, section 7.2).
    //
    // With refuse the partner answers the frame with NACK, as for a bad
    // CRC-16. The NACK's replay starts within 500 ns and restarts the timer,
    // which runs out during it, so the timer starts exactly one replay after
    // its EDF. The ACK of the NACK's replay arrives during that one and
    // leaves nothing to replay. The later packets must arrive within 500 ns,
    // three full frames and the same 1 us of the NACK.
    task automatic long_frame_replays(bit refuse);
        logic [31:0] replays_before;
        logic [31:0] replays_after;
        int  drops;
        int  nacks;
        int  accepted;
        int  refused;
        int  whole;
        int  cut;
        int  seen;
        int  seq;
        int  copies;
        int  copies_max;
        int  refused_before;
        real frame_ns;
        real bound_ns;
        real fault_at;
        real delivered_at;
        real start;
        string name;
        string allowed;

        // 256-byte packet, then the timeout and the fault while it arrives
        send_ingress(0, make_packet(0, ADDRESS_BASE, 256));
        reg_read(REG_REPLAYS, replays_before);
        reg_write(REG_ACK_TIMEOUT, cycles_of(ACK_TIMEOUT_FRAME_NS));
        u_lane.forget_accepted();
        u_lane.replay_watch = 1;
        u_lane.seq_log.delete();
        u_lane.log_seqs = 1;
        whole = u_lane.replays_whole;
        cut = u_lane.replays_cut;
        refused_before = u_lane.refused_whole;
        accepted = u_lane.frames_accepted;
        refused = u_lane.frames_bad;
        drops = u_lane.faults_done;
        nacks = u_lane.nacks_sent;
        frame_ns = 66.0 * 4.0 * tx_period;
        start = $realtime;
        if (refuse) begin
            name = "NACK";
            u_lane.rx_bad_frames = 1;
            while (u_lane.last_nack_end < start && $realtime - start < 80000.0)
                #100;
            fault_at = u_lane.last_nack_end;
            seq = u_lane.rx_expect;
            check(u_lane.nacks_sent == nacks + 1 && u_lane.frames_bad == refused + 1 && u_lane.frames_accepted == accepted
                      && u_lane.accepted_valid[seq] && u_lane.accepted_words[seq].size() == 64,
                  $sformatf("the partner refused frame %0d of 64 words and answered NACK", seq));
            bound_ns = 500.0 + 3.0 * frame_ns + 1000.0;
            copies_max = 1;
            allowed = "exactly one";
        end else begin
            name = "ACK lost";
            u_lane.inject(CW_ACK, u_lane.FAULT_DROP, 0);
            while (u_lane.faults_done == drops && $realtime - start < 80000.0)
                #100;
            fault_at = $realtime;
            seq = (u_lane.rx_expect - 1) & 15;
            check(u_lane.faults_done > drops && u_lane.frames_accepted == accepted + 1 && u_lane.accepted_words[seq].size() == 64,
                  $sformatf("the partner accepted frame %0d of 64 words and dropped its ACK", seq));
            bound_ns = ACK_TIMEOUT_FRAME_NS + 3.0 * frame_ns + 1000.0;
            copies_max = 2;
            allowed = "one or two";
        end

        // Later packets, one on each port
        for (int p = 0; p < 4; p++)
            send_ingress(p, make_packet(p, ADDRESS_BASE + p, 16));
        while ((u_sb.outstanding() > 0 || node_pending() > 0) && $realtime - fault_at < bound_ns)
            #100;
        delivered_at = $realtime;
        check(u_sb.outstanding() == 0 && node_pending() == 0,
              $sformatf("ACK_TIMEOUT of %0.0f ns, %s: later packets delivered within %0.1f ns of the %s (%0d outstanding after %0.1f ns)",
                        ACK_TIMEOUT_FRAME_NS, name, bound_ns, refuse ? "NACK" : "loss",
                        u_sb.outstanding() + node_pending(), delivered_at - fault_at));

        // The first copy that the partner accepted is the frame itself after
        // a lost ACK and the NACK's replay after a NACK. Every copy after it
        // is a timer replay.
        copies = 0;
        foreach (u_lane.seq_log[i])
            if (u_lane.seq_log[i] == seq)
                copies++;
        if (copies > 0)
            copies--;
        if (refuse)
            check(u_lane.refused_whole == refused_before + 1 && u_lane.replays_cut == cut && u_lane.frames_bad == refused + 1,
                  $sformatf("the NACK's replay of frame %0d reached the partner whole, with its SDF, data, number and CRC-16", seq));
        check(copies >= 1 && copies <= copies_max && u_lane.replays_whole - whole == copies + int'(refuse),
              $sformatf("%s: frame %0d replayed whole %0d times by the timer (%s), with its SDF, data, number and CRC-16",
                        name, seq, copies, allowed));
        check(u_lane.replays_cut == cut,
              $sformatf("%s: %0d replays abandoned by a new SDF before their EDF", name, u_lane.replays_cut - cut));

        // A frame left unacknowledged would be replayed within ACK_TIMEOUT
        seen = u_lane.chip_sdfs;
        start = $realtime;
        reg_read(REG_REPLAYS, replays_after);
        check(u_lane.chip_sdfs == seen && $realtime - start > ACK_TIMEOUT_FRAME_NS + 1000.0,
              $sformatf("%s: no SDF from the chip in the %0.1f ns after the last delivery, so no frame is left unacknowledged",
                        name, $realtime - start));
        check(replays_after - replays_before == 32'(u_lane.replays_whole - whole),
              $sformatf("%s: REPLAYS rose by %0d, the %0d replays seen whole",
                        name, replays_after - replays_before, u_lane.replays_whole - whole));
        u_lane.log_seqs = 0;
        u_lane.replay_watch = 0;
        reg_write(REG_ACK_TIMEOUT, cycles_of(ACK_TIMEOUT_NS));
        drain(50.0, $sformatf("%s with ACK_TIMEOUT below a frame", name));
    endtask

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------
    initial begin
        int number;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("spw_bit_ns=%f", spw_bit_ns));
        $timeformat(-9, 1, " ns", 12);
        random = new(longint'(seed));
        u_lane.random = new(longint'(seed) * 31 + 5);
        if ($test$plusargs("verbose")) begin
            u_lane.verbose = 1;
            u_sb.verbose = 1;
        end
        for (int a = 0; a < 256; a++)
            route_vc[a] = -1;
        note($sformatf("test %s, seed %0d, clk_core period %0.3f ns, SpaceWire bits into the chip %0.3f ns",
                       test_name, seed, core_period, spw_bit_ns));
        rst_n = 0;
        u_lane.forgive_until = 1.0e18;
        check_vectors();
        case (test_name)
            "workload":    test_workload();
            "bist":        test_bist();
            "resets": begin
                test_resets();
                test_reset_sweep();
            end
            "slowcore":    test_slowcore();
            "errors":      test_errors();
            "packets":     test_packets();
            "rates":       test_rates();
            "registers":   test_registers();
            "latency":     test_latency();
            "protocol":    test_protocol();
            "restarts":    test_restarts();
            "timers":      test_timers();
            default: check(0, {"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
