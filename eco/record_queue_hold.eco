# Hold at FF on rel-40a's base (run "Record queue depths"), in metal only
# (specification, "Metal-only ECO"). The ECO stage put the capturing flops
# of two scan paths behind new clock buffers (eco_clkbuf_1, eco_clkbuf_2)
# that arrive 70 ps after their launching flops, whose QN drive SI with no
# cell between, and both launching flops are RVT already. Base sign-off:
# hold -3.7 ps (u_input/s0_desc[106] to u_desc/p2_threshold[9]/SI) and
# -2.7 ps (u_desc/p4_threshold[5] to u_desc/p3_threshold[10]/SI), func and
# shift. Each SI takes a spare delay cell, and the other load of each net
# stays on it.

# 1. spare_013_hb4_0 lies on the way from the launching flop (46 um) to
# the capturing one (21 um), so the wire is no longer than before.
spare spare_013_hb4_0 delays the scan data into u_desc/p2_threshold[9], whose hold at FF is -3.7 ps
disconnect u_desc/p2_threshold\[9\]$_DFF_P_ SI
disconnect spare_013_hb4_0 A
connect spare_013_hb4_0 A u_input/_0126_
connect spare_013_hb4_0 Y new:eco40_p2_threshold9_si
connect u_desc/p2_threshold\[9\]$_DFF_P_ SI eco40_p2_threshold9_si

# 2. spare_015_hb4_0, 12 um from the launching flop and 13 um from the
# capturing one.
spare spare_015_hb4_0 delays the scan data into u_desc/p3_threshold[10], whose hold at FF is -2.7 ps
disconnect u_desc/p3_threshold\[10\]$_DFF_P_ SI
disconnect spare_015_hb4_0 A
connect spare_015_hb4_0 A u_desc/_0119_
connect spare_015_hb4_0 Y new:eco40_p3_threshold10_si
connect u_desc/p3_threshold\[10\]$_DFF_P_ SI eco40_p3_threshold10_si
