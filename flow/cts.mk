# Clock tree settings

# LVT buffers for both trees, with clock wires estimated on M5, where they
# are routed, rather than at the platform's default resistance.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = flow/cts_pre.tcl
# Sink clusters of at most 20 um across. With the tree builder's own choice
# (50 um), the leaves of the sparse gated trees in the ingress spanned 50 to
# 58 um on run m3: their registers saw up to 203 ps of clock slew at TT (the
# limit is 60 ps), and the same leaves launch the worst setup paths and
# capture the worst hold paths after routing.
export CTS_CLUSTER_DIAMETER   = 20

# Port budgets follow the tree, so the flow's own repair after the tree is
# skipped and done again once the SDC has been read with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_post.tcl

# Margins for the repairs after the tree and at global route
# On run m14, the endpoints within 30 ps of failing at global route lost up
# to 21 ps of setup slack once routed (99% of them less than 20 ps), and the
# 13 that failed by up to 12.7 ps had lost 19 to 21 ps each.
export SETUP_SLACK_MARGIN     = 20
# Those within 30 ps of failing hold at global route lost less than 9 ps
# at FF (99% of them), and the worst functional hold slack of run m14 once
# routed was 3.5 ps, so the hold margin stays.
export HOLD_SLACK_MARGIN      = 15
export TNS_END_PERCENT        = 100
