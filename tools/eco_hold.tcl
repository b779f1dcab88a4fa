# Hold repair of the top's ECO rounds: only ends below the margin get delay, and ends that meet it
# are not padded further for coupling and variation, which the layout tool otherwise does
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
