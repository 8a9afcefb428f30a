# Flip-flop cut off its power pin
# Expect: is not on a POWER net
set flop [lindex [scan_flops] 0]
[$flop findITerm VDD] disconnect
