// Read-out of a closed crossing into its three candidate words, then the
// output register that drives the cand_ pins. The first read-out register
// takes a pair of candidates or the summary, the second builds the word.
module mtp_output (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [2:0]            read_step,
    input  logic [1:0][54:0]      first_pair,
    input  logic [1:0][54:0]      second_pair,
    input  logic [11:0]           summary_crossing,
    input  logic [3:0]            summary_count,

    output logic                  cand_valid,
    output logic                  cand_first,
    output logic [127:0]          cand_data
);

    logic [2:0]            pick_step;
    logic [1:0][54:0]      pick_pair;
    logic [11:0]           pick_crossing;
    logic [3:0]            pick_count;
    logic                  pick_clk;

    logic                  word_valid;
    logic                  word_first;
    logic [127:0]          word;

    // Candidate in: valid 54, pT 53:38, quality 37:34, sector 33:32, phase
    // 31:30, charge 29, road 28:23, sagitta 22:6, eta row 5:0
    function automatic logic [63:0] candidate_field(input logic [54:0] candidate, input logic [8:0] crossing);
        if (!candidate[54]) begin
            return 64'd0;
        end
        return {1'b1,
                candidate[33:32],
                candidate[29],
                candidate[53:34],
                candidate[28:6],
                candidate[5:0],
                candidate[31:30],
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
