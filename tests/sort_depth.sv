// Sorter depth of the design under test, set with +define+SORT_DEPTH
module sort_depth;
    defparam halfbeak_mtp_tb.dut.SORT_DEPTH = `SORT_DEPTH;
endmodule
