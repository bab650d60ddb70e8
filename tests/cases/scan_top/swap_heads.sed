# Bad case for scripts/scan_top.sh, applied to harq_top_gate_closed.v: the heads of
# chains 0 and 1 trade scan inputs, so the trace must fail on chain 0.
s/\.SCD(scan_in\[0\])/.SCD(swapped_head)/
s/\.SCD(scan_in\[1\])/.SCD(scan_in[0])/
s/\.SCD(swapped_head)/.SCD(scan_in[1])/
