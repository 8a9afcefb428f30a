# Detailed route of a top ECO round again, in a new session
#
# An ECO round whose router stops on pins without an access point (DRT-1231) takes those nets' wires off, writes
# eco_reroute.odb and ends with status 3 (flow/sau/eco_procs.tcl, eco_finish_route). The Makefile then runs this
# file on that database, at most three times; it routes every net that has no wires and writes eco.odb, or, if the
# router stops on such pins again, writes eco_reroute.odb anew and ends with status 3 again. ECO_REPORT_NAME names
# the attempt's reports.

source flow/lib/open.tcl
source flow/sau/eco_procs.tcl
read_db $build/eco_reroute.odb
if {![grt::have_routes]} {
  error "eco_reroute.odb holds no global routes"
}
eco_finish_route $::env(ECO_REPORT_NAME)
