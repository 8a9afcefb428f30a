#!/usr/bin/env bash
# Physical report catches

set -u
stage=${1:-place}
openroad=${OPENROAD:-openroad}
flow_build=${FLOW_BUILD_ROOT:-build/flow}
work=build/phys/cases
rm -rf $work
mkdir -p $work
failures=0

# Run the report on one level's database, its log in $work
report() {
  local level=$1 odb=$2 log=$3
  FLOW_LEVEL=$level FLOW_ODB=$odb FLOW_UNROUTED=1 \
    $openroad -exit -no_init -threads 1 scripts/report_physical.tcl > $log 2>&1
}

# Each level's own database must pass before its mutants count
for level in $(sed -n 's/^# Level: //p' tests/cases/physical_*.tcl | sort -u); do
  odb=$flow_build/$level/$stage.odb
  if report $level $odb $work/$level.log; then
    echo "physical report passes $odb"
  else
    echo "physical report fails the unchanged $odb"
    grep "^FAIL\|FAIL$" $work/$level.log
    failures=$((failures + 1))
  fi
done

# Database cases
for case in tests/cases/physical_*.tcl; do
  name=$(basename $case .tcl)
  level=$(sed -n 's/^# Level: //p' $case)
  expected=$(sed -n 's/^# Expect: //p' $case)
  if ! FLOW_ODB=$flow_build/$level/$stage.odb FLOW_BAD_ODB=$work/$name.odb \
      $openroad -exit -no_init -threads 1 $case > $work/$name.make.log 2>&1 || [ ! -s $work/$name.odb ]; then
    echo "case $case did not build; see $work/$name.make.log"
    failures=$((failures + 1))
    continue
  fi
  if report $level $work/$name.odb $work/$name.log; then
    echo "physical report missed $case"
    failures=$((failures + 1))
  elif grep -E "^Physical: .*$expected.* FAIL$" $work/$name.log > /dev/null; then
    echo "physical report caught $case: $(grep -E "^Physical: .*$expected.* FAIL$" $work/$name.log | head -1)"
  else
    echo "physical report failed on $case without '$expected'"
    grep "FAIL" $work/$name.log
    failures=$((failures + 1))
  fi
done

# IR: a good set of the three levels, then one bad or missing file at a time
ir_set() {
  local folder=$1
  for level in sau sau_bank sau_pack; do
    mkdir -p $folder/$level/ir
    cp tests/cases/physical_ir_VDD.voltage.csv $folder/$level/ir/VDD.voltage.csv
    cp tests/cases/physical_ir_VSS.voltage.csv $folder/$level/ir/VSS.voltage.csv
  done
}
ir_set $work/ir_good
if python3 scripts/ir_share.py --runs $work/ir_good > $work/ir_good.log 2>&1; then
  echo "IR share passes the good set"
else
  echo "IR share fails the good set"
  cat $work/ir_good.log
  failures=$((failures + 1))
fi
ir_case() {
  local name=$1 expected=$2
  if python3 scripts/ir_share.py --runs $work/$name > $work/$name.log 2>&1; then
    echo "IR share missed $name"
    failures=$((failures + 1))
  elif grep -E -- "$expected" $work/$name.log > /dev/null; then
    echo "IR share caught $name: $(grep -E -- "$expected" $work/$name.log | head -1)"
  else
    echo "IR share failed on $name without '$expected'"
    cat $work/$name.log
    failures=$((failures + 1))
  fi
}
ir_set $work/ir_over_budget
cp tests/cases/physical_ir_over_budget.csv $work/ir_over_budget/sau_pack/ir/VSS.voltage.csv
ir_case ir_over_budget "^sau_pack +VSS .* FAIL"
ir_set $work/ir_unparsable
cp tests/cases/physical_ir_unparsable.csv $work/ir_unparsable/sau_bank/ir/VDD.voltage.csv
ir_case ir_unparsable "^FAIL: .*sau_bank/ir/VDD.voltage.csv:3 has voltage nan"
ir_set $work/ir_missing
rm $work/ir_missing/sau/ir/VDD.voltage.csv
ir_case ir_missing "^FAIL: cannot read .*sau/ir/VDD.voltage.csv"

if [ $failures -ne 0 ]; then
  echo "physical catches: $failures failures"
  exit 1
fi
echo "physical catches: every case caught"
