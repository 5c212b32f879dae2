# REPAIR ON GLOBAL ROUTES
# The layout tool cures nets over and into hardened blocks against crosstalk by default, and
# sign-off times no crosstalk. At the top's global route those cures added about 19,000 buffers
# on the slices' buses. Placement keeps them: without them the placed buses crowded the
# central channel, and global routing failed there.
set stage [file rootname [file tail $::env(FLOW_OUT)]]
if {[string compare $stage 5] > 0} { set_signoff_parts -noise_cures 0 }
