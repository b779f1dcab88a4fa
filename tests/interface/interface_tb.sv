// Directed register port tests: core reset, counters and window timing
`timescale 1ns/1ps

module interface_tb;

    localparam real CORE_PERIOD = 8.316;
    localparam int CORE_RESET_CYCLES = 24;
    localparam int TRANSFER_TIMEOUT = 100;
    localparam int WATCHDOG_CYCLES = 60000;

    localparam logic [15:0] STATUS = 16'h0100;
    localparam logic [15:0] CUT_COUNT = 16'h0101;
    localparam logic [31:0] WINDOW_RESET = 32'h7F807F80;

    // Last reg_clk edge after an rst_n fall that may sample reg_ack high
    localparam int RESET_ACK_EDGES = 4;

    // Core cycles from link_bcr to its cut
    localparam int CUT_DELAY = 23;

    // Clocks as in the top bench, with the reg_clk phase as an option
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    real reg_clk_delay_ns = 3.7;

    initial begin
        void'($value$plusargs("reg_clk_delay_ns=%f", reg_clk_delay_ns));
        #(reg_clk_delay_ns);
        forever #25.0 reg_clk = ~reg_clk;
    end

    // Pins
    logic         rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         link_valid = 1'b0;
    logic [127:0] link_inner_data = '0;
    logic [127:0] link_middle_data = '0;
    logic [127:0] link_outer_data = '0;
    logic         link_bcr = 1'b0;
    logic         cand_valid;
    logic         cand_first;
    logic [127:0] cand_data;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [16:0]  scan_out;

    halfbeak_mtp dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .link_inner_valid  (link_valid),
        .link_inner_data   (link_inner_data),
        .link_middle_valid (link_valid),
        .link_middle_data  (link_middle_data),
        .link_outer_valid  (link_valid),
        .link_outer_data   (link_outer_data),
        .link_bcr          (link_bcr),
        .cand_valid        (cand_valid),
        .cand_first        (cand_first),
        .cand_data         (cand_data),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (17'd0),
        .scan_out          (scan_out)
    );

    // Run control
    string test_name = "";
    bit bad_expectation = 0;
    int faults = 0;

    function automatic void fault(string message);
        $display("FAULT %s: %s (%0t)", test_name, message, $realtime);
        faults++;
    endfunction

    // Core cycles. Cycle c starts at the clk edge stored in cycle_start[c] and its
    // inputs are sampled at the edge that starts cycle c+1.
    longint cycle = 0;
    realtime cycle_start [longint];

    always @(posedge clk) begin
        cycle++;
        cycle_start[cycle] = $realtime;
    end

    // The cycle in progress at a given time
    function automatic longint cycle_at(realtime moment);
        longint found = cycle;

        while (found > 0 && cycle_start[found] > moment)
            found--;
        return found;
    endfunction

    // Internal events, sampled in mid-cycle. The core makes a top register access in
    // the cycle in which it loads its read data register.
    longint core_access_cycle = -1;
    longint cut_cycles [$];

    always @(negedge clk) begin
        if (dut.u_reg_core.rdata_load)
            core_access_cycle = cycle;
        if (dut.cut)
            cut_cycles.push_back(cycle);
    end

    // Register master. reg_req rises 1 ns after a reg_clk edge, and the next edge
    // is the request's first edge.
    realtime request_time;
    realtime ack_time;
    realtime reg_edge_time = 0.0;
    int acks_seen = 0;
    event request_sampled;

    always @(posedge reg_clk) begin
        reg_edge_time = $realtime;
        if (reg_ack) begin
            acks_seen++;
            if (!reg_req)
                fault("reg_ack without a request");
        end
    end

    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit acknowledged);
        int waited = 0;
        int acks_before = acks_seen;

        @(posedge reg_clk);
        #1;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'd0;
        @(posedge reg_clk);
        request_time = $realtime;
        -> request_sampled;
        acknowledged = 0;
        read_data = 'x;
        while (waited < TRANSFER_TIMEOUT) begin
            @(posedge reg_clk);
            if (reg_ack) begin
                acknowledged = 1;
                ack_time = $realtime;
                read_data = reg_rdata;
                break;
            end
            waited++;
        end
        #1;
        reg_req = 1'b0;
        @(posedge reg_clk);
        if (!acknowledged)
            fault($sformatf("no reg_ack for address %h", address));
        else if (acks_seen != acks_before + 1)
            fault($sformatf("%0d acknowledges for one request to %h", acks_seen - acks_before, address));
    endtask

    task automatic write_word(logic [15:0] address, logic [31:0] data);
        logic [31:0] read_data;
        bit acknowledged;

        access(1'b1, address, data, read_data, acknowledged);
    endtask

    task automatic read_word(logic [15:0] address, output logic [31:0] data);
        bit acknowledged;

        access(1'b0, address, 32'd0, data, acknowledged);
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        core_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
        core_cycles(4);
    endtask

    // link_bcr for one cycle, in cycle bcr_cycle
    task automatic bcr_in_cycle(longint bcr_cycle);
        while (cycle < bcr_cycle)
            @(negedge clk);
        link_bcr = 1'b1;
        @(negedge clk);
        link_bcr = 1'b0;
    endtask

    // Write meeting a core reset
    task automatic run_reset_ack();
        int early = 0;
        int met = 0;
        int late = 0;
        real least_delay = 1.0e9;
        real most_delay = 0.0;
        real least_ack = 1.0e9;
        real most_ack = 0.0;
        int most_edges = 0;

        for (int delay = 0; delay <= 48; delay++) begin
            logic [31:0] old_value = 32'h10F010F0 + delay;
            logic [31:0] new_value = 32'h20E020E0 + delay;
            logic [31:0] read_data;
            logic [31:0] value;
            bit acknowledged;
            realtime fall_time;
            realtime rise_time;
            int edges_after_fall;
            realtime edge_before_fall;
            realtime write_request;
            realtime write_ack;

            write_word(16'd5, old_value);
            fork
                access(1'b1, 16'd5, new_value, read_data, acknowledged);
                begin
                    @(request_sampled);
                    core_cycles(delay);
                    rst_n = 1'b0;
                    fall_time = $realtime;
                    edge_before_fall = reg_edge_time;
                    core_cycles(CORE_RESET_CYCLES);
                    rst_n = 1'b1;
                    rise_time = $realtime;
                end
            join
            write_request = request_time;
            write_ack = ack_time;
            edges_after_fall = int'((write_ack - edge_before_fall) / 50.0);
            core_cycles(4);
            read_word(16'd5, value);
            if (!acknowledged)
                continue;

            if (write_ack < fall_time) begin
                early++;
                if (value !== WINDOW_RESET)
                    fault($sformatf("write acknowledged before the reset at delay %0d left %h", delay, value));
            end else if (write_ack < rise_time) begin
                real ack_delay = (write_ack - fall_time) / CORE_PERIOD;
                real fall_delay = (fall_time - write_request) / CORE_PERIOD;

                met++;
                $display("delay %0d: rst_n fell %.2f core cycles after the request's first edge, reg_ack %.2f core cycles (%0d reg_clk edges) after the fall, WINDOW[5] %h",
                         delay, fall_delay, ack_delay, edges_after_fall, value);
                least_delay = fall_delay < least_delay ? fall_delay : least_delay;
                most_delay = fall_delay > most_delay ? fall_delay : most_delay;
                least_ack = ack_delay < least_ack ? ack_delay : least_ack;
                most_ack = ack_delay > most_ack ? ack_delay : most_ack;
                most_edges = edges_after_fall > most_edges ? edges_after_fall : most_edges;
                if (bad_expectation)
                    fault($sformatf("reg_ack during the core reset at delay %0d", delay));
                if (edges_after_fall > RESET_ACK_EDGES)
                    fault($sformatf("reg_ack %0d reg_clk edges after rst_n fell, at delay %0d", edges_after_fall, delay));
                if (value !== WINDOW_RESET)
                    fault($sformatf("write acknowledged in the reset at delay %0d left %h", delay, value));
            end else begin
                late++;
                if (value !== new_value)
                    fault($sformatf("write acknowledged after the reset at delay %0d left %h", delay, value));
            end
        end

        $display("acknowledged before the reset %0d, in the reset %0d, after the reset %0d", early, met, late);
        if (met == 0)
            fault("no acknowledge met the reset");
        else
            $display("in the reset: rst_n fell %.2f to %.2f core cycles after the request's first edge, reg_ack %.2f to %.2f core cycles and at most %0d reg_clk edges after the fall",
                     least_delay, most_delay, least_ack, most_ack, most_edges);
        if (early == 0 || late == 0)
            fault("the sweep did not reach both sides of the window");
    endtask

    // Counters against register accesses
    longint cut_lead = -1;
    longint last_bcr = -1;

    // One access with link_bcr bcr_offset core cycles from the access. The core
    // makes the access three core cycles after the one in progress at the request's
    // first edge, which is the fifth reg_clk edge from now. A link_bcr on phase 0
    // cuts nothing, so where a cut is wanted one two cycles earlier moves the phase.
    task automatic timed_access(bit write, logic [15:0] address, logic [31:0] data, longint bcr_offset,
                                bit cut_wanted, output logic [31:0] read_data, output longint access_cycle);
        realtime first_edge;
        longint now;
        longint predicted;
        longint bcr_cycle;
        bit acknowledged;

        @(posedge reg_clk);
        now = cycle_at($realtime);
        first_edge = $realtime + 5 * 50.0;
        predicted = now + longint'($floor((first_edge - cycle_start[now]) / CORE_PERIOD)) + 3;
        bcr_cycle = predicted + bcr_offset;
        core_access_cycle = -1;
        fork
            begin
                repeat (3) @(posedge reg_clk);
                access(write, address, data, read_data, acknowledged);
            end
            begin
                if (cut_wanted && (bcr_cycle - last_bcr) % 3 == 0)
                    bcr_in_cycle(bcr_cycle - 2);
                bcr_in_cycle(bcr_cycle);
                last_bcr = bcr_cycle;
            end
        join
        access_cycle = core_access_cycle;
        if (access_cycle != predicted)
            fault($sformatf("access in core cycle %0d, predicted %0d", access_cycle, predicted));
    endtask

    function automatic int cuts_between(longint first, longint last);
        int count = 0;

        foreach (cut_cycles[index])
            if (cut_cycles[index] >= first && cut_cycles[index] <= last)
                count++;
        return count;
    endfunction

    task automatic run_cut_count();
        int write_met = 0;
        int read_met = 0;
        int status_set = 0;
        int status_clear = 0;

        core_reset();
        bcr_in_cycle(cycle + 2);
        last_bcr = cycle - 1;
        core_cycles(60);

        // cut latency, link_bcr at phase 1
        begin
            longint bcr_cycle = cycle + 3 - ((cycle + 3 - last_bcr) % 3) + 1;

            cut_cycles.delete();
            bcr_in_cycle(bcr_cycle);
            core_cycles(60);
            if (cut_cycles.size() != 1) begin
                fault($sformatf("%0d cuts from one link_bcr", cut_cycles.size()));
                return;
            end
            cut_lead = cut_cycles[0] - bcr_cycle;
            $display("link_bcr in cycle %0d cut at cycle %0d", bcr_cycle, cut_cycles[0]);
            if (cut_lead != CUT_DELAY)
                fault($sformatf("cut %0d cycles after link_bcr, expected %0d", cut_lead, CUT_DELAY));
        end

        // write at a cut
        for (int offset = -2; offset <= 2; offset++) begin
            logic [31:0] value = 32'h0000A000 + 32'(offset + 16) * 32'h10;
            logic [31:0] read_data;
            longint write_cycle;
            longint read_cycle;
            int later;
            int expected;

            cut_cycles.delete();
            timed_access(1'b1, CUT_COUNT, value, offset - cut_lead, 1'b1, read_data, write_cycle);
            core_cycles(40);
            read_word(CUT_COUNT, read_data);
            read_cycle = core_access_cycle;
            later = cuts_between(write_cycle + 1, read_cycle - 1);
            expected = value + later;
            if (cuts_between(write_cycle, write_cycle) != 0) begin
                write_met++;
                $display("CUT_COUNT write %h in core cycle %0d with a cut in the same cycle: read %h",
                         value, write_cycle, read_data);
                if (bad_expectation)
                    expected++;
            end
            if (read_data !== 32'(expected))
                fault($sformatf("CUT_COUNT write %h at offset %0d (cuts %p, write cycle %0d): read %h, expected %h",
                                value, offset, cut_cycles, write_cycle, read_data, expected));
        end

        // read at a cut
        for (int offset = -2; offset <= 2; offset++) begin
            logic [31:0] value = 32'h0000B000 + 32'(offset + 16) * 32'h10;
            logic [31:0] read_data;
            logic [31:0] after;
            longint write_cycle;
            longint read_cycle;
            longint after_cycle;
            int expected;

            write_word(CUT_COUNT, value);
            write_cycle = core_access_cycle;
            cut_cycles.delete();
            timed_access(1'b0, CUT_COUNT, 32'd0, offset - cut_lead, 1'b1, read_data, read_cycle);
            core_cycles(40);
            read_word(CUT_COUNT, after);
            after_cycle = core_access_cycle;
            expected = value + cuts_between(write_cycle + 1, read_cycle - 1);
            if (cuts_between(read_cycle, read_cycle) != 0) begin
                read_met++;
                $display("CUT_COUNT read in core cycle %0d with a cut in the same cycle: read %h, then %h",
                         read_cycle, read_data, after);
                if (bad_expectation)
                    expected++;
            end
            if (read_data !== 32'(expected))
                fault($sformatf("CUT_COUNT read at offset %0d (cuts %p, read cycle %0d): read %h, expected %h",
                                offset, cut_cycles, read_cycle, read_data, expected));
            if (after !== 32'(value + cuts_between(write_cycle + 1, after_cycle - 1)))
                fault($sformatf("CUT_COUNT after the read at offset %0d: %h", offset, after));
        end

        // STATUS against the first link_bcr
        for (int offset = -2; offset <= 2; offset++) begin
            logic [31:0] read_data;
            longint read_cycle;
            logic [31:0] expected;

            core_reset();
            last_bcr = -1;
            timed_access(1'b0, STATUS, 32'd0, offset - 2, 1'b0, read_data, read_cycle);
            expected = (last_bcr >= 0 && last_bcr <= read_cycle - 2) ? 32'd1 : 32'd0;
            $display("STATUS read in core cycle %0d, link_bcr in cycle %0d: read %h", read_cycle, last_bcr, read_data);
            if (expected == 1 && last_bcr == read_cycle - 2)
                status_set++;
            if (expected == 0 && last_bcr == read_cycle - 1)
                status_clear++;
            if (bad_expectation && last_bcr == read_cycle - 1)
                expected = 32'd1;
            if (read_data !== expected)
                fault($sformatf("STATUS read in core cycle %0d with link_bcr in cycle %0d: read %h, expected %h",
                                read_cycle, last_bcr, read_data, expected));
        end

        $display("writes at a cut %0d, reads at a cut %0d, STATUS reads two cycles after link_bcr %0d, one cycle after %0d",
                 write_met, read_met, status_set, status_clear);
        if (write_met == 0 || read_met == 0 || status_set == 0 || status_clear == 0)
            fault("the sweep did not reach every coincidence");
    endtask

    // Window timing. Lane 0 carries a triplet at distance 0 on WINDOW_ROAD in every
    // cycle, which PASS_WINDOW takes and BLOCK_WINDOW refuses.
    localparam int WINDOW_ROAD = 9;
    localparam logic [31:0] PASS_WINDOW = 32'h0AF60AF6;
    localparam logic [31:0] BLOCK_WINDOW = 32'h7F017F01;
    localparam logic [11:0] CORNERS [4] = '{12'h410, 12'h430, 12'h411, 12'h431};

    longint bcr_cycle_link = -1;
    bit passed [longint];
    int closed_crossings = 0;
    int word_step = 0;
    logic [127:0] first_word;
    logic [127:0] second_word;

    always @(negedge clk) begin
        if (cand_valid) begin
            if (cand_first)
                word_step = 0;
            case (word_step)
                0: first_word = cand_data;
                1: second_word = cand_data;
                default: begin
                    logic [63:0] ranks [4];
                    longint crossing_number;
                    int count;

                    crossing_number = longint'(cand_data[127:116]);
                    count = 0;
                    ranks = '{first_word[127:64], first_word[63:0], second_word[127:64], second_word[63:0]};
                    for (int phase = 0; phase < 3; phase++)
                        passed[bcr_cycle_link + 3 * crossing_number + phase] = 0;
                    foreach (ranks[rank])
                        if (ranks[rank][63]) begin
                            passed[bcr_cycle_link + 3 * crossing_number + longint'(ranks[rank][10:9])] = 1;
                            count++;
                        end
                    if (count != int'(cand_data[115:112]))
                        fault($sformatf("crossing %0d counts %0d, %0d ranked", crossing_number, cand_data[115:112], count));
                    closed_crossings++;
                end
            endcase
            word_step++;
        end
    end

    function automatic logic [31:0] superpoint(int road, int quality);
        return {14'd0, 8'd0, 6'(road), 4'(quality)};
    endfunction

    task automatic run_window_cycle();
        longint access_cycles [$];
        realtime request_times [$];
        realtime ack_times [$];
        logic [31:0] written [$];
        longint first_cycle;
        longint last_cycle;

        // coefficients of the grid cell of position 0 and slope 0 in sector 0
        foreach (CORNERS[corner])
            write_word(16'h8000 + 16'(CORNERS[corner]), 32'h10000000);
        write_word(16'(WINDOW_ROAD), BLOCK_WINDOW);

        link_inner_data = {96'd0, superpoint(0, 5)};
        link_middle_data = {96'd0, superpoint(WINDOW_ROAD, 5)};
        link_outer_data = {96'd0, superpoint(0, 5)};
        @(negedge clk);
        link_valid = 1'b1;
        link_bcr = 1'b1;
        bcr_cycle_link = cycle;
        first_cycle = cycle;
        @(negedge clk);
        link_bcr = 1'b0;
        core_cycles(30);

        for (int transfer = 0; transfer < 8; transfer++) begin
            logic [31:0] window = transfer % 2 == 0 ? PASS_WINDOW : BLOCK_WINDOW;

            core_access_cycle = -1;
            write_word(16'(WINDOW_ROAD), window);
            access_cycles.push_back(core_access_cycle);
            request_times.push_back(request_time);
            ack_times.push_back(ack_time);
            written.push_back(window);
            reg_cycles_wait(3 + transfer % 4);
        end
        last_cycle = cycle;
        link_valid = 1'b0;
        core_cycles(60);

        // outcome of every link word
        for (longint word = first_cycle; word < last_cycle; word++)
            if (!passed.exists(word))
                fault($sformatf("no candidate word covers the link word of cycle %0d", word));

        foreach (access_cycles[transfer]) begin
            bit outcome = written[transfer] == PASS_WINDOW;
            longint change = -1;
            longint next_change = transfer + 1 < access_cycles.size() ? access_cycles[transfer + 1] : last_cycle;
            longint expected = bad_expectation ? access_cycles[transfer] + 1 : access_cycles[transfer];

            for (longint word = (transfer == 0 ? first_cycle : access_cycles[transfer - 1]); word < next_change; word++)
                if (change < 0 && passed[word] == outcome)
                    change = word;
            $display("WINDOW write %h: request edge in cycle %0d, core access in cycle %0d, first link word with the new window in cycle %0d, reg_ack edge in cycle %0d",
                     written[transfer], cycle_at(request_times[transfer]), access_cycles[transfer], change, cycle_at(ack_times[transfer]));
            if (change != expected)
                fault($sformatf("WINDOW write %0d applies from the link word of cycle %0d, expected %0d", transfer, change, expected));
            for (longint word = change; word < next_change; word++)
                if (passed[word] != outcome)
                    fault($sformatf("link word of cycle %0d after WINDOW write %0d has the old outcome", word, transfer));
            if (change >= 0 && !(cycle_start[change + 1] > request_times[transfer] && cycle_start[change + 1] < ack_times[transfer]))
                fault($sformatf("WINDOW write %0d lands at %0t, outside the request at %0t and the acknowledge at %0t",
                                transfer, cycle_start[change + 1], request_times[transfer], ack_times[transfer]));
        end
        $display("%0d crossings closed, %0d link words judged", closed_crossings, last_cycle - first_cycle);
    endtask

    task automatic reg_cycles_wait(int count);
        repeat (count) @(posedge reg_clk);
    endtask

    // Sequence
    initial begin
        void'($value$plusargs("test=%s", test_name));
        bad_expectation = $test$plusargs("bad_expectation");

        core_cycles(CORE_RESET_CYCLES + 4);
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        core_cycles(10);

        case (test_name)
            "reset_ack": run_reset_ack();
            "cut_count": run_cut_count();
            "window_cycle": run_window_cycle();
            default: fault($sformatf("unknown test '%s'", test_name));
        endcase

        core_cycles(10);
        if (faults != 0) begin
            $display("INTERFACE FAIL %s: %0d faults", test_name, faults);
            $error("%0d faults", faults);
        end else begin
            $display("INTERFACE PASS %s", test_name);
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_CYCLES * CORE_PERIOD);
        $display("INTERFACE FAIL %s: watchdog", test_name);
        $error("watchdog");
        $finish;
    end

endmodule
