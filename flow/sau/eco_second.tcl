# Second round of the top's ECO: what the first round's route leaves
#
# The first round times the nets that its buffers make without parasitics, and its detailed route moves wires it
# did not touch. In run top-17 sign-off then read setup at -18.5 ps on one endpoint and one pin at 347 ps of slew,
# both on one net that the first round's slew buffering had made (wire23415, a BUFx2 on 35 fF). This round runs
# the same repair on the first round's routed database, which passes through where nothing fails.

source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/sau/eco_procs.tcl
open_corner_stage eco_first
eco_round eco_first.odb eco_second_before.spef $build/eco_second_changes.txt
