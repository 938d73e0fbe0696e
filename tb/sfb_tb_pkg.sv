// ============================================================================
// sfb_tb_pkg.sv : testbench packets, lane coding and random numbers
// ============================================================================
`timescale 1ns/1ps

package sfb_tb_pkg;

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------
    localparam int END_NONE = 0;
    localparam int END_EOP  = 1;
    localparam int END_EEP  = 2;

    class tb_packet;
        byte unsigned data[$];
        int           end_mark;
        int           source;
        int           vc;
        bit           may_lose;
        int           id;
        int           vc_mask;
        int           cut_slack;
        int           arrived_vc;
        real          sent_start;
        real          sent_end;

        function new();
            end_mark = END_EOP;
            source   = -1;
            vc       = -1;
            may_lose = 0;
            id       = 0;
            vc_mask  = 0;
            cut_slack = 0;
            arrived_vc = -1;
            sent_start = -1.0;
            sent_end = -1.0;
        endfunction

        function tb_packet copy();
            tb_packet other;
            other = new();
            other.data     = data;
            other.end_mark = end_mark;
            other.source   = source;
            other.vc       = vc;
            other.may_lose = may_lose;
            other.id       = id;
            other.vc_mask  = vc_mask;
            other.cut_slack = cut_slack;
            return other;
        endfunction

        function string describe();
            string text;
            text = $sformatf("%0d bytes %s", data.size(), end_name(end_mark));
            if (data.size() > 0)
                text = {text, $sformatf(" addr %02h", data[0])};
            if (data.size() > 1)
                text = {text, $sformatf(" first %02h", data[1])};
            if (data.size() > 2)
                text = {text, $sformatf(" %02h", data[2])};
            if (data.size() > 3)
                text = {text, $sformatf(" %02h", data[3])};
            return text;
        endfunction
    endclass

    function automatic string end_name(int mark);
        case (mark)
            END_NONE: return "none";
            END_EOP:  return "EOP";
            END_EEP:  return "EEP";
            default:  return "bad";
        endcase
    endfunction

    // Exact equal, or a shorter packet closed by EEP whose bytes begin the other
    function automatic bit same_packet(tb_packet seen, tb_packet wanted);
        if (seen.end_mark != wanted.end_mark)
            return 0;
        if (seen.data.size() != wanted.data.size())
            return 0;
        foreach (seen.data[i])
            if (seen.data[i] != wanted.data[i])
                return 0;
        return 1;
    endfunction

    function automatic bit cut_packet(tb_packet seen, tb_packet wanted);
        if (seen.end_mark != END_EEP)
            return 0;
        if (seen.data.size() > wanted.data.size())
            return 0;
        foreach (seen.data[i])
            if (seen.data[i] != wanted.data[i])
                return 0;
        return 1;
    endfunction

    // Where two packets first differ, for failure messages
    function automatic string difference(tb_packet seen, tb_packet wanted);
        int length;
        length = seen.data.size() < wanted.data.size() ? seen.data.size() : wanted.data.size();
        for (int i = 0; i < length; i++)
            if (seen.data[i] != wanted.data[i])
                return $sformatf("byte %0d is %02h, expected %02h", i, seen.data[i], wanted.data[i]);
        return $sformatf("%0d bytes %s against %0d bytes %s", seen.data.size(), end_name(seen.end_mark),
                         wanted.data.size(), end_name(wanted.end_mark));
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // A bench-owned generator, so that +seed alone decides every choice
    class tb_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0)
                state = 1;
            void'(next());
        endfunction

        function longint unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int below(int limit);
            if (limit <= 1)
                return 0;
            return int'(next() % longint'(limit));
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // 8B/10B code
    // ------------------------------------------------------------------------
    // Symbols are abcdei fghj in bits 9 down to 0. rd is 1 for positive.
    function automatic logic [5:0] code6_negative(logic [4:0] x, logic k);
        if (k && x == 5'd28)
            return 6'b001111;
        case (x)
            5'd0:  return 6'b100111;
            5'd1:  return 6'b011101;
            5'd2:  return 6'b101101;
            5'd3:  return 6'b110001;
            5'd4:  return 6'b110101;
            5'd5:  return 6'b101001;
            5'd6:  return 6'b011001;
            5'd7:  return 6'b111000;
            5'd8:  return 6'b111001;
            5'd9:  return 6'b100101;
            5'd10: return 6'b010101;
            5'd11: return 6'b110100;
            5'd12: return 6'b001101;
            5'd13: return 6'b101100;
            5'd14: return 6'b011100;
            5'd15: return 6'b010111;
            5'd16: return 6'b011011;
            5'd17: return 6'b100011;
            5'd18: return 6'b010011;
            5'd19: return 6'b110010;
            5'd20: return 6'b001011;
            5'd21: return 6'b101010;
            5'd22: return 6'b011010;
            5'd23: return 6'b111010;
            5'd24: return 6'b110011;
            5'd25: return 6'b100110;
            5'd26: return 6'b010110;
            5'd27: return 6'b110110;
            5'd28: return 6'b001110;
            5'd29: return 6'b101110;
            5'd30: return 6'b011110;
            default: return 6'b101011;
        endcase
    endfunction

    function automatic int ones(logic [9:0] bits, int width);
        int count;
        count = 0;
        for (int i = 0; i < width; i++)
            count += bits[i];
        return count;
    endfunction

    // Returns {rd after the symbol, symbol}
    function automatic logic [10:0] encode_8b10b(logic [7:0] value, logic k, logic rd);
        logic [5:0] six;
        logic [3:0] four;
        logic       rd_mid;
        logic       rd_out;
        logic [4:0] x;
        logic [2:0] y;
        bit         alternate;

        x = value[4:0];
        y = value[7:5];

        // 5b/6b
        six = code6_negative(x, k);
        if (rd) begin
            if (ones({4'd0, six}, 6) != 3 || six == 6'b111000)
                six = ~six;
        end
        if (ones({4'd0, six}, 6) == 4)
            rd_mid = 1'b1;
        else if (ones({4'd0, six}, 6) == 2)
            rd_mid = 1'b0;
        else
            rd_mid = rd;

        // 3b/4b
        if (k) begin
            case (y)
                3'd0: four = 4'b1011;
                3'd1: four = 4'b0110;
                3'd2: four = 4'b1010;
                3'd3: four = 4'b1100;
                3'd4: four = 4'b1101;
                3'd5: four = 4'b0101;
                3'd6: four = 4'b1001;
                default: four = 4'b0111;
            endcase
            if (rd_mid)
                four = ~four;
        end else begin
            alternate = (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                     || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));
            case (y)
                3'd0: four = 4'b1011;
                3'd1: four = 4'b1001;
                3'd2: four = 4'b0101;
                3'd3: four = 4'b1100;
                3'd4: four = 4'b1101;
                3'd5: four = 4'b1010;
                3'd6: four = 4'b0110;
                default: four = alternate ? 4'b0111 : 4'b1110;
            endcase
            if (rd_mid && (ones({6'd0, four}, 4) != 2 || four == 4'b1100))
                four = ~four;
        end
        if (ones({6'd0, four}, 4) == 3)
            rd_out = 1'b1;
        else if (ones({6'd0, four}, 4) == 1)
            rd_out = 1'b0;
        else
            rd_out = rd_mid;
        return {rd_out, six, four};
    endfunction

    localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
    localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

    // Running disparity after a symbol, from the ones count of each sub-block
    function automatic logic disparity_after(logic [9:0] symbol, logic rd);
        int six;
        int four;
        six = ones({4'd0, symbol[9:4]}, 6);
        four = ones({6'd0, symbol[3:0]}, 4);
        if (six > 3)
            rd = 1'b1;
        else if (six < 3)
            rd = 1'b0;
        if (four > 2)
            rd = 1'b1;
        else if (four < 2)
            rd = 1'b0;
        return rd;
    endfunction

    // The twelve K characters of the code, of which the lane uses K28.5
    function automatic bit is_k_code(logic [7:0] value);
        return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
    endfunction

    // Decode table: bit 10 valid, bit 9 from a positive rd, bit 8 K, 7:0 value
    class tb_decoder;
        logic [10:0] table_negative[1024];
        logic [10:0] table_positive[1024];

        function new();
            logic [10:0] coded;
            for (int i = 0; i < 1024; i++) begin
                table_negative[i] = '0;
                table_positive[i] = '0;
            end
            for (int value = 0; value < 512; value++) begin
                logic [7:0] byte_value;
                logic       k;
                k = value[8];
                byte_value = value[7:0];
                if (k && !is_k_code(byte_value))
                    continue;
                coded = encode_8b10b(byte_value, k, 1'b0);
                table_negative[coded[9:0]] = {2'b10, k, byte_value};
                coded = encode_8b10b(byte_value, k, 1'b1);
                table_positive[coded[9:0]] = {2'b11, k, byte_value};
            end
        endfunction

        // Returns {code error, disparity error, rd after, K, value}
        function logic [11:0] decode(logic [9:0] symbol, logic rd);
            logic [10:0] entry;
            entry = rd ? table_positive[symbol] : table_negative[symbol];
            if (entry[10])
                return {2'b00, disparity_after(symbol, rd), entry[8:0]};
            entry = rd ? table_negative[symbol] : table_positive[symbol];
            if (entry[10])
                return {2'b01, disparity_after(symbol, rd), entry[8:0]};
            return {2'b10, disparity_after(symbol, rd), 9'd0};
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // CRCs and scrambler
    // ------------------------------------------------------------------------
    function automatic logic [7:0] crc8(logic [7:0] first, logic [7:0] second);
        logic [7:0]  crc;
        logic [15:0] bits;
        crc = 8'h00;
        bits = {first, second};
        for (int i = 15; i >= 0; i--) begin
            if (crc[7] ^ bits[i])
                crc = {crc[6:0], 1'b0} ^ 8'h07;
            else
                crc = {crc[6:0], 1'b0};
        end
        return crc;
    endfunction

    function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
        for (int i = 7; i >= 0; i--) begin
            if (crc[15] ^ value[i])
                crc = {crc[14:0], 1'b0} ^ 16'h1021;
            else
                crc = {crc[14:0], 1'b0};
        end
        return crc;
    endfunction

    function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
        for (int i = 0; i < 4; i++)
            crc = crc16_byte(crc, word[8*i +: 8]);
        return crc;
    endfunction

    // Returns {scrambler after the word, scrambled word}
    function automatic logic [47:0] scramble_word(logic [15:0] state, logic [31:0] word);
        logic [31:0] result;
        for (int b = 0; b < 4; b++) begin
            for (int i = 7; i >= 0; i--) begin
                result[8*b + i] = word[8*b + i] ^ state[15];
                state = {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
            end
        end
        return {state, result};
    endfunction

    // ------------------------------------------------------------------------
    // Lane words
    // ------------------------------------------------------------------------
    localparam int CW_IDLE = 1;
    localparam int CW_INIT = 2;
    localparam int CW_SDF  = 3;
    localparam int CW_FCT  = 4;
    localparam int CW_ACK  = 5;
    localparam int CW_NACK = 6;
    localparam int CW_EDF  = 7;
    localparam int CW_DATA = 0;

    function automatic string word_name(int kind);
        case (kind)
            CW_IDLE: return "IDLE";
            CW_INIT: return "INIT";
            CW_SDF:  return "SDF";
            CW_FCT:  return "FCT";
            CW_ACK:  return "ACK";
            CW_NACK: return "NACK";
            CW_EDF:  return "EDF";
            CW_DATA: return "data";
            default: return "unknown";
        endcase
    endfunction

    // A lane word is {K flags 35:32, bytes 3 to 0 in 31:0}, byte 0 in 7:0
    function automatic logic [35:0] control_word(int kind, logic [3:0] low, logic [7:0] field);
        logic [7:0] first;
        first = {4'(kind), low};
        return {4'b0001, crc8(first, field), field, first, 8'hBC};
    endfunction

    function automatic logic [35:0] edf_word(logic [3:0] seq, logic [15:0] crc);
        return {4'b0001, crc[7:0], crc[15:8], 4'(CW_EDF), seq, 8'hBC};
    endfunction

    // SDF, data words and EDF of one frame, before scrambling
    function automatic void frame_lane_words(int vc, int end_mark, int last_bytes, int seq,
                                             ref logic [31:0] data[$], ref logic [35:0] words[$]);
        logic [7:0]  first;
        logic [7:0]  second;
        logic [15:0] crc;
        first = {4'(CW_SDF), 2'(vc), 2'(end_mark)};
        second = {2'(last_bytes - 1), 6'(data.size() - 1)};
        words.push_back(control_word(CW_SDF, first[3:0], second));
        crc = 16'hFFFF;
        crc = crc16_byte(crc, first);
        crc = crc16_byte(crc, second);
        foreach (data[i]) begin
            words.push_back({4'b0000, data[i]});
            crc = crc16_word(crc, data[i]);
        end
        crc = crc16_byte(crc, {4'(CW_EDF), 4'(seq)});
        words.push_back(edf_word(4'(seq), crc));
    endfunction

    // ------------------------------------------------------------------------
    // Macro faults
    // ------------------------------------------------------------------------
    // The two-port macro model counts its instances in fault_models and reads
    // the rest. Bits set in stuck_mask hold the read data of the macro whose
    // instance path ends in stuck_macro at stuck_value.
    int          fault_models = 0;
    string       stuck_macro  = "";
    logic [31:0] stuck_mask   = '0;
    logic [31:0] stuck_value  = '0;

    function automatic bit path_ends_with(string path, string tail);
        if (tail.len() == 0 || tail.len() > path.len())
            return 0;
        return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
    endfunction

endpackage
