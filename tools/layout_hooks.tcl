# ------------------------------------------------------------------
# layout_hooks.tcl
# Settings of the layout tool for every stage
# ------------------------------------------------------------------

# Crosstalk buffering
# laypnr's repair buffers nets into and over hardened blocks against
# crosstalk unless its noise cures are off. No limit of the
# specification or of sign-off asks for it.
if {[info exists ::env(CROSSTALK_REPAIR)] && $::env(CROSSTALK_REPAIR) eq "0"} {
    set_signoff_parts -noise_cures 0
}
