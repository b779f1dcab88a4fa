// Station link capture and the crossing counter. Each link word is taken into
// a register at the pin, its clock gated by the link's own valid. The counter
// restarts at phase 0 of crossing 0 on link_bcr and tags every later cycle as a
// slot; before the first link_bcr after a core reset no slot is issued.
module mtp_link_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         link_inner_valid,
    input  logic [127:0] link_inner_data,
    input  logic         link_middle_valid,
    input  logic [127:0] link_middle_data,
    input  logic         link_outer_valid,
    input  logic [127:0] link_outer_data,
    input  logic         link_bcr,

    output logic [2:0]   captured_valid,
    output logic [127:0] captured_inner,
    output logic [127:0] captured_middle,
    output logic [127:0] captured_outer,

    output logic         slot,
    output logic [13:0]  tag,
    output logic         bcr_seen
);

    logic inner_clk;
    logic middle_clk;
    logic outer_clk;
    logic bcr_captured;
    logic [11:0] crossing;
    logic [1:0] phase;

    // link words
    mtp_clock_gate u_inner_gate (
        .clk         (clk),
        .enable      (link_inner_valid),
        .test_enable (scan_en),
        .gated_clk   (inner_clk)
    );

    mtp_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (link_middle_valid),
        .test_enable (scan_en),
        .gated_clk   (middle_clk)
    );

    mtp_clock_gate u_outer_gate (
        .clk         (clk),
        .enable      (link_outer_valid),
        .test_enable (scan_en),
        .gated_clk   (outer_clk)
    );

    always_ff @(posedge inner_clk) begin
        captured_inner <= link_inner_data;
    end

    always_ff @(posedge middle_clk) begin
        captured_middle <= link_middle_data;
    end

    always_ff @(posedge outer_clk) begin
        captured_outer <= link_outer_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_valid <= 3'b000;
            bcr_captured <= 1'b0;
        end else begin
            captured_valid <= {link_outer_valid, link_middle_valid, link_inner_valid};
            bcr_captured <= link_bcr;
        end
    end

    // crossing counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bcr_seen <= 1'b0;
            phase <= 2'd0;
            crossing <= 12'd0;
        end else if (bcr_captured) begin
            bcr_seen <= 1'b1;
            phase <= 2'd0;
            crossing <= 12'd0;
        end else if (bcr_seen) begin
            if (phase == 2'd2) begin
                phase <= 2'd0;
                crossing <= crossing + 12'd1;
            end else begin
                phase <= phase + 2'd1;
            end
        end
    end

    assign slot = bcr_seen;
    assign tag = {crossing, phase};

endmodule
