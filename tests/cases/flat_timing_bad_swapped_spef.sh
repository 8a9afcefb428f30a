# Bank parasitics given for the pack
# Expect: is the parasitics of 'sau_bank', not of sau_pack
export FLAT_PACK_SPEF=$FLAT_CASE_BANK_SPEF
