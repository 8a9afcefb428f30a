# Bank parasitics at a path that does not exist
# Expect: missing input
export FLAT_BANK_SPEF=$FLAT_CASE_DIR/sau_bank_missing.spef
