# Final timing by corner

# Read the extracted wires into each corner and report again, since the stock
# report reads them once for both corners.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_metrics 6 "finish"
foreach corner {slow fast} {
    puts [format "final report: %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
