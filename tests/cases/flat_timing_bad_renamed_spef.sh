# Bank parasitics of an older netlist, in which some nets had other names
# Expect: names of .* are not in the netlist
sed 's/^\*D_NET _1\([0-9]*\)_ /*D_NET _old1\1_ /' $FLAT_CASE_BANK_SPEF > $FLAT_CASE_DIR/sau_bank.spef
export FLAT_BANK_SPEF=$FLAT_CASE_DIR/sau_bank.spef
