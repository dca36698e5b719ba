# Top global routing setup

source [file join [file dirname [info script]] grt_setup.tcl]

# Keep every buffer through the timing repair after global routing
# As after the tree, so that the port buffers stay beside their pins.
set ::env(SKIP_BUFFER_REMOVAL) 1
