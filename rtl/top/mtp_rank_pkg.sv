// Key order of the top ranking
package mtp_rank_pkg;

    // Greater-than on two 25-bit keys in five-bit groups, so the compare stays
    // a few gates deep instead of a carry chain through every bit.
    function automatic logic ranks_above(input logic [24:0] candidate, input logic [24:0] entry);
        logic [24:0] greater;
        logic [24:0] equal;
        logic [4:0]  group_greater;
        logic [4:0]  group_equal;
        logic        higher_equal;

        greater = candidate & ~entry;
        equal = ~(candidate ^ entry);

        for (int group = 0; group < 5; group++) begin
            group_greater[group] = 1'b0;
            group_equal[group] = &equal[5*group +: 5];
            for (int bit_index = 4; bit_index >= 0; bit_index--) begin
                higher_equal = 1'b1;
                for (int upper = 4; upper > bit_index; upper--) begin
                    higher_equal = higher_equal && equal[5*group+upper];
                end
                group_greater[group] = group_greater[group] || (higher_equal && greater[5*group+bit_index]);
            end
        end

        ranks_above = 1'b0;
        for (int group = 4; group >= 0; group--) begin
            higher_equal = 1'b1;
            for (int upper = 4; upper > group; upper--) begin
                higher_equal = higher_equal && group_equal[upper];
            end
            ranks_above = ranks_above || (higher_equal && group_greater[group]);
        end
    endfunction

endpackage
