// Sorted candidate list of the top ranking. Every slot of a crossing, valid or
// not, takes an entry, so a crossing that closes holds exactly twelve; four
// sorted arrivals merge into the list each cycle. At the close the crossing's
// entries are marked closed, which ranks them above the next crossing, and
// HOLD_CYCLES later they leave together by a shift of twelve, the best four
// going to the output buffer where the read-out still needs them.
module mtp_sorter
    import mtp_rank_pkg::*;
#(
    parameter int DEPTH = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  arrival_slot,
    input  logic [13:0]           arrival_tag,
    input  logic [3:0][54:0]      arrival,

    output logic                  cut,
    output logic [2:0]            read_step,
    output logic [1:0][54:0]      first_pair,
    output logic [1:0][54:0]      second_pair,
    output logic [11:0]           summary_crossing,
    output logic [3:0]            summary_count
);

    localparam int HOLD_CYCLES = (DEPTH - 12) / 4;

    // Only entries that can still be among a crossing's best four at its close
    // carry a payload: the first four of each block.
    function automatic logic carries_payload(input int position);
        return position < 4 || (position >= 12 && position < 16);
    endfunction

    // Open entries sit in the first eight places below at most one closed
    // crossing of twelve, so only these places keep a key for the comparisons.
    function automatic logic may_be_open(input int position);
        return position < 8 || (position >= 12 && position < 20);
    endfunction

    logic [DEPTH-1:0] occupied;
    logic [DEPTH-1:0] closed;
    logic [24:0]      key [DEPTH];
    logic [29:0]      payload [DEPTH];

    logic [DEPTH-1:0] base_occupied;
    logic [DEPTH-1:0] base_closed;
    logic [24:0]      base_key [DEPTH];
    logic [29:0]      base_payload [DEPTH];
    logic [DEPTH-1:0] greater [4];
    logic [DEPTH-1:0] base_greater [4];
    logic [DEPTH-1:0] above [4];

    logic [DEPTH-1:0] next_occupied;
    logic [DEPTH-1:0] next_closed;
    logic [24:0]      next_key [DEPTH];
    logic [29:0]      next_payload [DEPTH];

    logic             close_now;
    logic             remove_now;
    logic             shift_now;
    logic             closing_arrival;
    logic             crossing_start;
    logic             any_open;
    logic             list_clk;
    logic             summary_clk;
    logic [11:0]      open_crossing;
    logic [3:0]       open_count;
    logic [2:0]       arrival_valid_count;
    logic [1:0][54:0] read_pair [2];

    assign crossing_start = arrival_slot && arrival_tag[1:0] == 2'd0;
    assign closing_arrival = arrival_slot && arrival_tag[1:0] == 2'd2;

    // close and removal timing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_now <= 1'b0;
            read_step <= 3'b000;
        end else begin
            close_now <= closing_arrival;
            read_step <= {read_step[1:0], close_now};
        end
    end

    // The removal shift of the keys and payloads has its own copy of the
    // removal flag, since it selects every list bit.
    if (HOLD_CYCLES == 0) begin : g_remove_at_close
        assign remove_now = close_now;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                shift_now <= 1'b0;
            end else begin
                shift_now <= closing_arrival;
            end
        end
    end else begin : g_remove_later
        logic [3:0] close_history;

        assign close_history = {read_step, close_now};
        assign remove_now = read_step[HOLD_CYCLES-1];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                shift_now <= 1'b0;
            end else begin
                shift_now <= close_history[HOLD_CYCLES-1];
            end
        end
    end

    // Every arrival is compared with the registered list and with nothing
    // shifted, and the removal then selects among the one-bit results.
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < DEPTH; i++) begin
                greater[j][i] = may_be_open(i) && ranks_above(arrival[j][54:30], key[i]);
            end
        end
    end

    // removal, close and cut
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (!remove_now) begin
                base_occupied[i] = occupied[i];
                base_closed[i] = closed[i];
                for (int j = 0; j < 4; j++) begin
                    base_greater[j][i] = greater[j][i];
                end
            end else if (i + 12 < DEPTH) begin
                base_occupied[i] = occupied[i+12];
                base_closed[i] = closed[i+12];
                for (int j = 0; j < 4; j++) begin
                    base_greater[j][i] = greater[j][i+12];
                end
            end else begin
                base_occupied[i] = 1'b0;
                base_closed[i] = 1'b0;
                for (int j = 0; j < 4; j++) begin
                    base_greater[j][i] = 1'b0;
                end
            end

            if (!shift_now) begin
                base_key[i] = key[i];
                base_payload[i] = payload[i];
            end else if (i + 12 < DEPTH) begin
                base_key[i] = key[i+12];
                base_payload[i] = payload[i+12];
            end else begin
                base_key[i] = '0;
                base_payload[i] = '0;
            end

            base_closed[i] = base_closed[i] || (close_now && base_occupied[i]);
        end

        any_open = |(base_occupied & ~base_closed);

        for (int i = 0; i < DEPTH; i++) begin
            base_occupied[i] = base_occupied[i] && !(crossing_start && !base_closed[i]);
        end
    end

    assign cut = crossing_start && any_open;

    // merge of the four arrivals
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < DEPTH; i++) begin
                above[j][i] = arrival_slot && (!base_occupied[i] || (!base_closed[i] && base_greater[j][i]));
            end
        end
    end

    always_comb begin
        for (int p = 0; p < DEPTH; p++) begin
            next_occupied[p] = 1'b0;
            next_closed[p] = 1'b0;
            next_key[p] = '0;
            next_payload[p] = '0;

            // an entry moves down by the number of arrivals ranked above it
            for (int k = 0; k <= 4; k++) begin
                if (p - k >= 0) begin
                    if ((k == 0 || above[k-1][p-k]) && (k == 4 || !above[k][p-k])) begin
                        next_occupied[p] = next_occupied[p] | base_occupied[p-k];
                        next_closed[p] = next_closed[p] | base_closed[p-k];
                        next_key[p] = next_key[p] | base_key[p-k];
                        next_payload[p] = next_payload[p] | base_payload[p-k];
                    end
                end
            end

            // arrival j lands below the entries ranked above it
            for (int j = 0; j < 4; j++) begin
                if (p - j >= 0) begin
                    if (above[j][p-j] && (p - j == 0 || !above[j][p-j-1])) begin
                        next_occupied[p] = 1'b1;
                        next_key[p] = next_key[p] | arrival[j][54:30];
                        next_payload[p] = next_payload[p] | arrival[j][29:0];
                    end
                end
            end
        end
    end

    // list registers
    mtp_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (arrival_slot || close_now || remove_now || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    // synchronous reset through the open gate
    always_ff @(posedge list_clk) begin
        if (!rst_n) begin
            occupied <= '0;
            closed <= '0;
        end else begin
            occupied <= next_occupied;
            closed <= next_closed;
        end
    end

    for (genvar p = 0; p < DEPTH; p++) begin : g_entry
        if (may_be_open(p)) begin : g_key
            always_ff @(posedge list_clk) begin
                key[p] <= next_key[p];
            end
        end else begin : g_no_key
            assign key[p] = '0;
        end

        if (carries_payload(p)) begin : g_payload
            always_ff @(posedge list_clk) begin
                payload[p] <= next_payload[p];
            end
        end else begin : g_no_payload
            assign payload[p] = '0;
        end
    end

    // crossing number and valid count of the open crossing
    always_comb begin
        arrival_valid_count = 3'd0;
        for (int j = 0; j < 4; j++) begin
            arrival_valid_count = arrival_valid_count + 3'(arrival[j][54]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_crossing <= 12'd0;
            open_count <= 4'd0;
        end else if (arrival_slot) begin
            open_crossing <= arrival_tag[13:2];
            open_count <= (crossing_start ? 4'd0 : open_count) + 4'(arrival_valid_count);
        end
    end

    // summary of the closed crossing
    mtp_clock_gate u_summary_gate (
        .clk         (clk),
        .enable      (close_now),
        .test_enable (scan_en),
        .gated_clk   (summary_clk)
    );

    always_ff @(posedge summary_clk) begin
        summary_crossing <= open_crossing;
        summary_count <= open_count;
    end

    // Pairs that leave the list before their read-out cycle wait in the
    // output buffer; the others are read straight from the list.
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        logic [1:0][54:0] listed;

        for (genvar r = 0; r < 2; r++) begin : g_rank
            assign listed[r] = {key[2*pair+r], payload[2*pair+r]};
        end

        if (pair < HOLD_CYCLES) begin : g_listed
            assign read_pair[pair] = listed;
        end else begin : g_buffered
            logic                  buffer_clk;
            logic [1:0][54:0]      buffered;

            mtp_clock_gate u_buffer_gate (
                .clk         (clk),
                .enable      (remove_now),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk)
            );

            always_ff @(posedge buffer_clk) begin
                buffered <= listed;
            end

            assign read_pair[pair] = buffered;
        end
    end

    assign first_pair = read_pair[0];
    assign second_pair = read_pair[1];

endmodule
