// ============================================================================
// tb_scoreboard.sv : expected packets in both directions
// ============================================================================
`timescale 1ns/1ps

module tb_scoreboard;
    import sfb_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Expectations
    // ------------------------------------------------------------------------
    // Ingress: per SpaceWire port in the order sent, each packet naming the
    // VCs it may take (vc_mask). Egress: per VC in the order the far end sent.
    tb_packet ingress[4][$];
    tb_packet egress[4][$];

    int errors          = 0;
    int ingress_matched = 0;
    int egress_matched  = 0;
    int ingress_lost    = 0;
    int egress_lost     = 0;
    int ingress_cut     = 0;
    int ingress_tails   = 0;
    int headless        = 0;
    int egress_cut      = 0;
    int ingress_bytes   = 0;
    int egress_bytes    = 0;
    bit verbose         = 0;

    function automatic void fail(string text);
        errors++;
        $display("%t BENCH ERROR scoreboard: %s", $realtime, text);
    endfunction

    function automatic void expect_ingress(int port, tb_packet packet, int vc_mask);
        packet.vc_mask = vc_mask;
        ingress[port].push_back(packet);
    endfunction

    function automatic void expect_egress(int vc, tb_packet packet);
        packet.vc_mask = 1 << vc;
        egress[vc].push_back(packet);
    endfunction

    // While a reset disrupts traffic, every packet that has begun to move may
    // be lost whole or cut short. Packets begun after the window are strict
    real loss_until = -1.0;

    function automatic void begin_loss();
        loss_until = 1.0e18;
    endfunction

    function automatic void end_loss();
        loss_until = $realtime;
    endfunction

    function automatic bit losable(tb_packet packet);
        return packet.may_lose || (packet.sent_start >= 0.0 && packet.sent_start <= loss_until);
    endfunction

    // Exact, or cut short by EEP within the packet's slack or while losable
    function automatic bit fits(tb_packet seen, tb_packet wanted);
        if (same_packet(seen, wanted))
            return 1;
        if (!cut_packet(seen, wanted))
            return 0;
        if (losable(wanted))
            return 1;
        return wanted.cut_slack > 0 && seen.data.size() + wanted.cut_slack >= wanted.data.size();
    endfunction

    // ------------------------------------------------------------------------
    // Arrivals
    // ------------------------------------------------------------------------
    // A packet on VC vc must be the first packet for that VC of some port, or
    // one behind packets that may be lost
    function automatic void arrive_ingress(int vc, tb_packet seen);
        for (int p = 0; p < 4; p++) begin
            foreach (ingress[p][i]) begin
                if ((ingress[p][i].vc_mask & (1 << vc)) == 0)
                    continue;
                if (fits(seen, ingress[p][i])) begin
                    if (!same_packet(seen, ingress[p][i]))
                        ingress_cut++;
                    ingress[p][i].arrived_vc = vc;
                    drop_skipped(p, vc, i);
                    ingress_matched++;
                    ingress_bytes += seen.data.size();
                    if (verbose)
                        $display("%t scoreboard: VC %0d took %s from port %0d", $realtime, vc, seen.describe(), p);
                    return;
                end
                if (!losable(ingress[p][i]))
                    break;
            end
        end
        if (tail_of_packet(vc, seen))
            return;
        fail($sformatf("packet on VC %0d matches no port's next packet: %s", vc, seen.describe()));
        for (int p = 0; p < 4; p++) begin
            foreach (ingress[p][i]) begin
                if ((ingress[p][i].vc_mask & (1 << vc)) != 0) begin
                    $display("    port %0d next for VC %0d: %s", p, vc, ingress[p][i].describe());
                    break;
                end
            end
        end
    endfunction

    // The rest of a packet whose first frames a link restart discarded. It
    // may arrive closed by EEP, but never as a good packet
    function automatic bit tail_of_packet(int vc, tb_packet seen);
        for (int p = 0; p < 4; p++) begin
            foreach (ingress[p][i]) begin
                tb_packet wanted;
                wanted = ingress[p][i];
                if ((wanted.vc_mask & (1 << vc)) == 0)
                    continue;
                for (int offset = 4; offset + seen.data.size() <= wanted.data.size(); offset += 4) begin
                    bit same;
                    same = 1;
                    foreach (seen.data[b])
                        if (seen.data[b] != wanted.data[offset + b]) begin
                            same = 0;
                            break;
                        end
                    if (!same)
                        continue;
                    if (seen.end_mark == END_EOP) begin
                        headless++;
                        fail($sformatf("VC %0d delivered bytes %0d to %0d of a packet from port %0d as a good packet with EOP, without its first frames (link protocol, section 5.3): %s",
                                       vc, offset, offset + seen.data.size() - 1, p, wanted.describe()));
                        return 1;
                    end
                    if (seen.end_mark == END_EEP && losable(wanted)) begin
                        ingress_tails++;
                        if (verbose)
                            $display("%t scoreboard: VC %0d took the rest of %s from byte %0d, closed by EEP", $realtime, vc, wanted.describe(), offset);
                        return 1;
                    end
                end
            end
        end
        return 0;
    endfunction

    // Removes entry index and the losable entries for vc ahead of it
    function automatic void drop_skipped(int port, int vc, int index);
        tb_packet kept[$];
        foreach (ingress[port][i]) begin
            if (i == index)
                continue;
            if (i < index && (ingress[port][i].vc_mask & (1 << vc)) != 0) begin
                ingress_lost++;
                continue;
            end
            kept.push_back(ingress[port][i]);
        end
        ingress[port] = kept;
    endfunction

    function automatic void arrive_egress(int port, tb_packet seen);
        while (egress[port].size() > 0) begin
            tb_packet wanted;
            wanted = egress[port][0];
            if (fits(seen, wanted)) begin
                if (!same_packet(seen, wanted))
                    egress_cut++;
                wanted.arrived_vc = port;
                void'(egress[port].pop_front());
                egress_matched++;
                egress_bytes += seen.data.size();
                if (verbose)
                    $display("%t scoreboard: port %0d gave %s", $realtime, port, seen.describe());
                return;
            end
            if (!losable(wanted))
                break;
            if (verbose)
                $display("%t scoreboard: port %0d skips losable %s: %s", $realtime, port, wanted.describe(),
                         difference(seen, wanted));
            void'(egress[port].pop_front());
            egress_lost++;
        end
        if (egress[port].size() > 0)
            fail($sformatf("port %0d gave %s, expected %s", port, seen.describe(), egress[port][0].describe()));
        else
            fail($sformatf("port %0d gave %s with nothing expected", port, seen.describe()));
    endfunction

    // ------------------------------------------------------------------------
    // Totals
    // ------------------------------------------------------------------------
    function automatic int outstanding(bit count_losable = 0);
        int total;
        total = 0;
        for (int p = 0; p < 4; p++) begin
            foreach (ingress[p][i])
                if (count_losable || !losable(ingress[p][i]))
                    total++;
            foreach (egress[p][i])
                if (count_losable || !losable(egress[p][i]))
                    total++;
        end
        return total;
    endfunction

    // Losable packets that never came are counted and dropped
    function automatic void settle();
        for (int p = 0; p < 4; p++) begin
            tb_packet kept[$];
            kept.delete();
            foreach (ingress[p][i])
                if (losable(ingress[p][i]))
                    ingress_lost++;
                else
                    kept.push_back(ingress[p][i]);
            ingress[p] = kept;
            kept.delete();
            foreach (egress[p][i])
                if (losable(egress[p][i]))
                    egress_lost++;
                else
                    kept.push_back(egress[p][i]);
            egress[p] = kept;
        end
    endfunction

    function automatic void report_missing();
        for (int p = 0; p < 4; p++) begin
            foreach (ingress[p][i])
                if (!losable(ingress[p][i])) begin
                    fail($sformatf("port %0d packet never reached the lane: %s, number %0d, sent from %0.1f to %0.1f ns",
                                   p, ingress[p][i].describe(), ingress[p][i].id, ingress[p][i].sent_start, ingress[p][i].sent_end));
                    break;
                end
            foreach (egress[p][i])
                if (!losable(egress[p][i])) begin
                    fail($sformatf("VC %0d packet never left port %0d: %s, number %0d, sent from %0.1f ns",
                                   p, p, egress[p][i].describe(), egress[p][i].id, egress[p][i].sent_start));
                    break;
                end
        end
    endfunction

    function automatic void summary();
        $display("%t scoreboard: ingress %0d packets (%0d bytes, %0d cut, %0d lost), egress %0d packets (%0d bytes, %0d cut, %0d lost), %0d errors",
                 $realtime, ingress_matched, ingress_bytes, ingress_cut, ingress_lost,
                 egress_matched, egress_bytes, egress_cut, egress_lost, errors);
    endfunction

endmodule
