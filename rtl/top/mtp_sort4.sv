// Return register for the four sector candidates and their sort into rank
// order. Every candidate gets its rank from six key comparisons, then each
// output position takes the candidate of its rank. Keys never tie, because the
// sector number is part of the key. A candidate is {key, payload}: the key
// {valid, pT, quality, sector, phase} in 54:30, then charge, road, sagitta and
// eta row.
module mtp_sort4
    import mtp_rank_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // Only sector 0's slot and tag are read, since every sector returns the
    // same slot in the same cycle.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]            cand_slot,
    input  logic [3:0][63:0]      cand_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]            cand_valid,

    output logic                  sorted_slot,
    output logic [13:0]           sorted_tag,
    output logic [3:0][54:0]      sorted
);

    logic                  return_slot;
    logic [13:0]           return_tag;
    logic [3:0][54:0]      returned;
    logic                  return_clk;
    logic                  sort_clk;
    logic [3:0][3:0]       beats;
    logic [3:0][1:0]       rank;

    // return register
    mtp_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (cand_slot[0]),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_slot <= 1'b0;
        end else begin
            return_slot <= cand_slot[0];
        end
    end

    always_ff @(posedge return_clk) begin
        return_tag <= cand_data[0][13:0];
        for (int s = 0; s < 4; s++) begin
            returned[s] <= {cand_valid[s], cand_data[s][62:43], 2'(s), cand_data[0][1:0], cand_data[s][63], cand_data[s][42:14]};
        end
    end

    // All four share the phase, and on equal pT and quality the higher sector
    // wins, so the ranks compare only valid, pT and quality.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            beats[i][i] = 1'b0;
            for (int j = i + 1; j < 4; j++) begin
                beats[i][j] = ranks_above({returned[i][54:34], 4'd0}, {returned[j][54:34], 4'd0});
                beats[j][i] = !beats[i][j];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            rank[i] = 2'(beats[0][i]) + 2'(beats[1][i]) + 2'(beats[2][i]) + 2'(beats[3][i]);
        end
    end

    // sort register
    mtp_clock_gate u_sort_gate (
        .clk         (clk),
        .enable      (return_slot),
        .test_enable (scan_en),
        .gated_clk   (sort_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sorted_slot <= 1'b0;
        end else begin
            sorted_slot <= return_slot;
        end
    end

    always_ff @(posedge sort_clk) begin
        sorted_tag <= return_tag;
        for (int position = 0; position < 4; position++) begin
            sorted[position] <= '0;
            for (int s = 0; s < 4; s++) begin
                if (rank[s] == 2'(position)) begin
                    sorted[position] <= returned[s];
                end
            end
        end
    end

endmodule
