// Road window table: 64 words in flip-flops with a read port for each lane
// and one for the register port. Each word is clocked through its own clock
// gate, opened by a write to that road. The reset is synchronous and opens
// every gate, so the words take their reset value with the core clock running.
module mtp_window_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic [5:0]  write_road,
    input  logic [31:0] write_data,

    input  logic [3:0][5:0]  lane_road,
    output logic [3:0][31:0] lane_window,

    input  logic [5:0]  register_road,
    output logic [31:0] register_window
);

    logic [31:0] window [64];
    logic [63:0] word_clk;

    for (genvar road = 0; road < 64; road++) begin : g_word
        mtp_clock_gate u_gate (
            .clk         (clk),
            .enable      ((write_enable && write_road == road) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (word_clk[road])
        );

        logic [31:0] word;

        always_ff @(posedge word_clk[road]) begin
            if (!rst_n) begin
                word <= 32'h7F807F80;
            end else begin
                word <= write_data;
            end
        end

        assign window[road] = word;
    end

    // read ports
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_window[lane] = window[lane_road[lane]];
    end

    assign register_window = window[register_road];

endmodule
