# Bank parasitics with every tenth net left out
# Expect: drivers with loads, above the limit
awk '/^\*D_NET/ { net++; skip = (net % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
  $FLAT_CASE_BANK_SPEF > $FLAT_CASE_DIR/sau_bank.spef
export FLAT_BANK_SPEF=$FLAT_CASE_DIR/sau_bank.spef
