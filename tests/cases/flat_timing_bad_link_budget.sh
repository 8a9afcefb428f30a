# Top constraints with the L2 input budget one clock period later
# Expect: setup slack through the l2 in pins of u_bank0 is -[0-9]{3,}\.[0-9] ps in func at SS, below zero
# The link inputs then arrive 1,816 ps after the edge against a 1,176 ps period, so their paths miss setup by
# several hundred ps on any build. The expected slack is -100 ps or worse, so that a real miss of a few tens of
# ps cannot stand in for the case.
sed 's/^set_input_delay {\*}$outside -max 640 $link_inputs$/set_input_delay {*}$outside -max 1816 $link_inputs/' \
  constraints/sau_func.sdc > $FLAT_CASE_DIR/sau_func.sdc
if ! grep -q -- "-max 1816 \$link_inputs" $FLAT_CASE_DIR/sau_func.sdc; then
  echo "flat: constraints/sau_func.sdc has no 640 ps budget on the link inputs to move"
  return 1
fi
export FLAT_SDC=$FLAT_CASE_DIR/sau_func.sdc

# Time the whole session, but only the first bank's pins
export FLAT_CHECK_ONLY=0 FLAT_INSTANCES=u_bank0
