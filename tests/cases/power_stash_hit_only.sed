# Stash search copy of lane 1 clocked on a hit alone, so that it keeps an
# entry after the stash drops it
/^    always_ff @(posedge clk) begin$/{
N
/\n      result <= found;$/s/^.*\n/    logic search_clk;\
\
    kloof_clock_gate u_search_gate (\
      .clk         (clk),\
      .enable      ((hit != '0) || (lane != 1)),\
      .test_enable (scan_en),\
      .gated_clk   (search_clk)\
    );\
\
    always_ff @(posedge search_clk) begin\
/
}
