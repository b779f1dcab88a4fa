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

    for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
        logic [WIDTH-1:0] held;

        if (stage == FIRST) begin : g_first
            always_ff @(posedge stage_clk[stage]) begin
                held <= data_in;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk[stage]) begin
                held <= g_stage[stage-1].held;
            end
        end
    end

    assign data_out = g_stage[LAST].held;

endmodule
