# Trial of the metal-only ECO stage on the trial base of run "Release 1.2
# and 1.2.1, second attempt" (not a release): the worst hold path at FF of
# that base's sign-off (+6.0 ps, u_lane_0/g_bit[0].s6_byte[1] to
# u_lane_0/g_bit[0].out_byte[1] through u_lane_0/_10781_, INVx1) gets a
# spare delay cell 3.1 um from the inverter between the net and the flop's
# D; the other two loads (u_record) keep the net. It exercises the routing
# of changed nets and its design-rule check at sign-off.
spare spare_019_hb4_0 delays the data of u_lane_0/g_bit[0].out_byte[1], whose hold at FF is +6.0 ps
disconnect u_lane_0/g_bit\[0\].out_byte\[1\]$_DFF_P_ D
disconnect spare_019_hb4_0 A
connect spare_019_hb4_0 A s6_llr\[1\]
connect spare_019_hb4_0 Y new:ecotrial_outbyte1_d
connect u_lane_0/g_bit\[0\].out_byte\[1\]$_DFF_P_ D ecotrial_outbyte1_d
