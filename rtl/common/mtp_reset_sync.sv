// Reset synchronizer. Assertion is synchronized too, so that a reset edge lands
// like any other register change and can be timed into the SRAM pins. The chain
// has no asynchronous clear; the clock must run while the pin is low. In scan
// mode the output follows the pin so that test can control the reset.
module mtp_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic              clk,
    input  logic              rst_pin_n,
    input  logic              scan_mode,
    output logic [STAGES-1:0] stage_n,
    output logic              rst_out_n
);

    always_ff @(posedge clk) begin
        stage_n <= {stage_n[STAGES-2:0], rst_pin_n};
    end

    assign rst_out_n = scan_mode ? rst_pin_n : stage_n[STAGES-1];

endmodule
