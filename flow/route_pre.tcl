# Before global routing: the electrical repair on global-route parasitics
# keeps a 25% slew margin.
#
# On run m11 the repair here met every slew limit on global-route
# parasitics, and 258 pins were over the limit once detailed routing was
# extracted; the final stage's ECO rounds then mended them with held
# routing, and every net that such a round routes again brings
# corner-spacing markers at its held neighbours. Repaired here with the
# margin, the pins are mended before detailed routing and the ECO rounds
# have less to do. At this stage run m10 took 1,073 buffers in 603 nets
# with a 20% margin, and run m9 417 in 222 nets with none. On run m14, with
# 10%, the 54 pins over the limit once routed had read 228 to 287 ps here
# and grew by 12 to 48% (median 22%); 25% would have taken 52 of them.
set ::env(SLEW_MARGIN) 25
utl::info FLW 1090 "Global route: electrical repair with a $::env(SLEW_MARGIN)% slew margin"
