# Top netlist with a second driver on the net of u_bank0/xb_ready
# Expect: hold slack through the xb out pins of u_bank0 without CRPR is .* by path search but .* at their loads
# The nets are looked up in the netlist: the one on u_bank0's xb_ready pin, and the first flip-flop output (QN).
FLAT_CASE_NET=$(awk '
    /^ *sau_bank +u_bank0 *\(/ { inside = 1 }
    inside && match($0, /\.xb_ready\(.*\)/) { print substr($0, RSTART + 10, RLENGTH - 11); exit }
    inside && /\);/ { inside = 0 }' $FLAT_CASE_TOP_NETLIST)
FLAT_CASE_SOURCE_NET=$(awk 'match($0, /\.QN\(.*\)/) { print substr($0, RSTART + 4, RLENGTH - 5); exit }' \
  $FLAT_CASE_TOP_NETLIST)
export FLAT_CASE_NET FLAT_CASE_SOURCE_NET
if [ -z "$FLAT_CASE_NET" ] || [ -z "$FLAT_CASE_SOURCE_NET" ]; then
  echo "flat: $FLAT_CASE_TOP_NETLIST has no net on u_bank0/xb_ready or no flip-flop output to short"
  return 1
fi
awk '/^endmodule/ && !done {
    printf " BUFx2_ASAP7_75t_R flat_case_short (.A(%s),\n    .Y(%s));\n", ENVIRON["FLAT_CASE_SOURCE_NET"], ENVIRON["FLAT_CASE_NET"]
    done = 1
  }
  { print }' $FLAT_CASE_TOP_NETLIST > $FLAT_CASE_DIR/sau.v
export FLAT_TOP_NETLIST=$FLAT_CASE_DIR/sau.v

# Time the whole session, but only the shorted bank's pins
# The new buffer is in no parasitics file, so both nets it joins are partly annotated (four pins listed).
export FLAT_CHECK_ONLY=0 FLAT_INSTANCES=u_bank0 FLAT_UNANNOTATED_LIMIT=4
