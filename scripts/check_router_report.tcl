source flow/common.tcl
puts "router_violations [router_violations $::env(ROUTER_REPORT) $::env(ROUTER_COUNT)]"
