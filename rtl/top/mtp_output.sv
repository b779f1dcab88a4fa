// Read-out of a closed crossing into its three candidate words, then the
// output register that drives the cand_ pins. The first read-out register
// takes a pair of candidates or the summary, the second builds the word.
module mtp_output
    import mtp_rank_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [2:0]            read_step,
    input  rank_candidate_t [1:0] first_pair,
    input  rank_candidate_t [1:0] second_pair,
    input  logic [11:0]           summary_crossing,
    input  logic [3:0]            summary_count,

    output logic                  cand_valid,
    output logic                  cand_first,
    output logic [127:0]          cand_data
);

    logic [2:0]            pick_step;
    rank_candidate_t [1:0] pick_pair;
    logic [11:0]           pick_crossing;
    logic [3:0]            pick_count;
    logic                  pick_clk;

    logic                  word_valid;
    logic                  word_first;
    logic [127:0]          word;

    function automatic logic [63:0] candidate_field(input rank_candidate_t candidate, input logic [8:0] crossing);
        if (!candidate.key.valid) begin
            return 64'd0;
        end
        return {1'b1,
                candidate.key.sector,
                candidate.payload.charge,
                candidate.key.pt,
                candidate.key.quality,
                candidate.payload.road,
                candidate.payload.sagitta,
                candidate.payload.eta,
                candidate.key.phase,
                crossing};
    endfunction

    // read-out 1: pick
    mtp_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (|read_step),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_step <= 3'b000;
        end else begin
            pick_step <= read_step;
        end
    end

    always_ff @(posedge pick_clk) begin
        pick_pair <= read_step[0] ? first_pair : second_pair;
        pick_crossing <= summary_crossing;
        pick_count <= summary_count;
    end

    // read-out 2: word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word <= '0;
        end else begin
            word_valid <= |pick_step;
            word_first <= pick_step[0];
            if (pick_step[0] || pick_step[1]) begin
                word <= {candidate_field(pick_pair[0], pick_crossing[8:0]), candidate_field(pick_pair[1], pick_crossing[8:0])};
            end else if (pick_step[2]) begin
                word <= {pick_crossing, pick_count, 112'd0};
            end else begin
                word <= '0;
            end
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_first <= 1'b0;
            cand_data <= '0;
        end else begin
            cand_valid <= word_valid;
            cand_first <= word_first;
            cand_data <= word;
        end
    end

endmodule
