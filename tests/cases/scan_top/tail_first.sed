# Bad case for scripts/scan_top.sh, applied to harq_top_gate_closed.v: chain 4 takes
# its top flop ahead of u_lane0, so the trace must fail on chain 4.
s/\.scan_in(scan_in\[4\])/.scan_in(tail_q[0])/
s/\.SCD(lane_scan_out\[0\])/.SCD(scan_in[4])/
s/sg13g2_buf_1 out4 (\.A(tail_q\[0\])/sg13g2_buf_1 out4 (.A(lane_scan_out[0])/
