// Side signal carried along the pipeline, one register per stage
module mtp_sector_delay #(
    parameter int WIDTH = 1,
    parameter int FIRST = 1,
    parameter int LAST = 2
) (
    input  logic [LAST:FIRST] stage_clk,
    input  logic [WIDTH-1:0]  data_in,
    output logic [WIDTH-1:0]  data_out
);

    logic [WIDTH-1:0] chain [FIRST:LAST+1];

    assign chain[FIRST] = data_in;

    for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
        logic [WIDTH-1:0] held;

        always_ff @(posedge stage_clk[stage]) begin
            held <= chain[stage];
        end

        assign chain[stage+1] = held;
    end

    assign data_out = chain[LAST+1];

endmodule
