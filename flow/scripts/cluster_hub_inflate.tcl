# Hub cell inflation

source [file join [file dirname [info script]] cluster_inflate_procs.tcl]

# Widen the hub operand multiplexers for global placement only
set ::inflated_masters {}
inflate_instances Hub [hub_instances] $::env(HUB_PAD_SITES)
