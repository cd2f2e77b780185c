# =============================================================================
# synth_keep.tcl
# Keeps every RTL flip-flop through synthesis
# =============================================================================

# Parallel valid pipelines with the same reset and input are otherwise merged
# stage by stage, and the rtl check finds no partner for the merged chain.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}
