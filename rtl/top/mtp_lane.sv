// One sector lane of the input spine: window read, window compare and the
// spine register that drives the sector's trip_ pins. The triplet is valid
// when all three links are valid, every quality is nonzero, and the inner and
// outer positions lie inside the window of the middle superpoint's road.
module mtp_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        links_valid,
    input  logic [31:0] inner,
    input  logic [31:0] middle,
    input  logic [31:0] outer,
    input  logic [31:0] window,

    input  logic        slot,
    input  logic [13:0] tag,

    output logic        trip_slot,
    output logic        trip_valid,
    output logic [13:0] trip_tag,
    output logic [31:0] trip_inner,
    output logic [31:0] trip_middle,
    output logic [31:0] trip_outer
);

    logic        read_complete;
    logic [31:0] read_inner;
    logic [31:0] read_middle;
    logic [31:0] read_outer;
    logic [31:0] read_window;
    logic signed [8:0] read_inner_distance;
    logic signed [8:0] read_outer_distance;

    logic        compare_slot;
    logic        compare_pass;
    logic [13:0] compare_tag;
    logic [31:0] compare_inner;
    logic [31:0] compare_middle;
    logic [31:0] compare_outer;

    logic        inner_inside;
    logic        outer_inside;

    // Difference of two positions, shifted down to window units
    function automatic logic signed [8:0] window_distance(
        input logic signed [13:0] position,
        input logic signed [13:0] reference
    );
        logic signed [14:0] difference;
        difference = 15'(position) - 15'(reference);
        return 9'(difference >>> 6);
    endfunction

    // window read and position differences
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_complete <= 1'b0;
        end else begin
            read_complete <= links_valid && inner[3:0] != 4'd0 && middle[3:0] != 4'd0 && outer[3:0] != 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        read_inner <= inner;
        read_middle <= middle;
        read_outer <= outer;
        read_window <= window;
        read_inner_distance <= window_distance(inner[31:18], middle[31:18]);
        read_outer_distance <= window_distance(outer[31:18], middle[31:18]);
    end

    // window compare
    assign inner_inside = read_inner_distance >= 9'(signed'(read_window[7:0])) && read_inner_distance <= 9'(signed'(read_window[15:8]));
    assign outer_inside = read_outer_distance >= 9'(signed'(read_window[23:16])) && read_outer_distance <= 9'(signed'(read_window[31:24]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_slot <= 1'b0;
            compare_pass <= 1'b0;
        end else begin
            compare_slot <= slot;
            compare_pass <= slot && read_complete && inner_inside && outer_inside;
        end
    end

    always_ff @(posedge clk) begin
        compare_tag <= tag;
        compare_inner <= read_inner;
        compare_middle <= read_middle;
        compare_outer <= read_outer;
    end

    // spine register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trip_slot <= 1'b0;
            trip_valid <= 1'b0;
        end else begin
            trip_slot <= compare_slot;
            trip_valid <= compare_pass;
        end
    end

    always_ff @(posedge clk) begin
        trip_tag <= compare_tag;
        trip_inner <= compare_inner;
        trip_middle <= compare_middle;
        trip_outer <= compare_outer;
    end

endmodule
