#!/bin/bash
# Proof of the reset synchronizer mutant
set -euo pipefail

# Take the settings from the environment
: "${LIB_FILES:?}"
: "${PROOF_DIR:=build/mutant_proof}" "${THREADS:=4}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)
design=kvs_reset_sync
rtl=$root/rtl/kvs_reset_sync.sv
cases=$root/tests/cases

# Work in the real folder
# The checker refuses paths through a symbolic link, and the build folder may be one.
mkdir -p "$PROOF_DIR"
work=$(readlink -f "$PROOF_DIR")
rm -rf "$work"
mkdir -p "$work"
echo "mutant proof: $design in $work"

lib_args=()
for lib in $LIB_FILES; do lib_args+=(--lib "$lib"); done
liberty=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
failures=0

# Write the reference of one source
reference() {
  local source=$1 output=$2
  gatesyn ref --top "$design" "${lib_args[@]}" -o "$output" --findings "$output.found" "$source" \
    > "$output.log" 2>&1 || { tail -20 "$output.log"; echo "mutant proof: FAIL, no reference of $source"; exit 1; }
}

# Run one job of a reference against a netlist, leaving its exit in status
# The job compares from the first cycle of any start state, with no reset sequence. The clear of both stages
# acts at once in the checker's model, which is what keeps stage2 low while rst_in_n is low. Registers pair by
# behaviour, because synthesis renames the flops. Each job gets a folder of its own, since the checker takes its
# inputs one folder below its working folder.
compare() {
  local name=$1 golden=$2 netlist=$3 stages=$4
  local job=$work/$name
  mkdir -p "$job/in"
  cp "$golden" "$job/in/golden.v"
  cp "$golden.boxes" "$job/in/golden.v.boxes"
  cp "$netlist" "$job/in/net.v"
  cp -r "$stages" "$job/in/stages"
  sed -e "s|@DESIGN@|$design|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" \
    "$here/mutant_job.yaml.in" > "$job/job.yaml"
  set +e
  (cd "$job" && eqcheck --config job.yaml) > "$job/run.log" 2>&1
  status=$?
  set -e
  local verdict
  verdict=$(grep -h -o "Verdict: .*" "$job/run.log" | tail -1 || true)
  echo "mutant proof: $name: ${verdict:-no verdict, exit $status}"
}

# Prove one mutated copy equal to the RTL, or see it refused
prove() {
  local name=$1 expected=$2
  local source=$cases/$name.sv
  local dir=$work/$name
  mkdir -p "$dir"

  # Check that the copy differs from the RTL in exactly one statement
  local changes
  changes=$(diff <(grep -v '^\s*//' "$rtl") <(grep -v '^\s*//' "$source") | grep '^[<>]' || true)
  if [ "$(grep -c '^<' <<< "$changes" || true)" -ne 1 ] || [ "$(grep -c '^>' <<< "$changes" || true)" -ne 1 ]; then
    echo "mutant proof: FAIL, $name must differ from the RTL in exactly one line"
    failures=$((failures + 1))
    return
  fi
  echo "mutant proof: $name changes '$(sed -n 's/^< *//p' <<< "$changes")' to '$(sed -n 's/^> *//p' <<< "$changes")'"

  # Synthesize the copy with its stages as hints
  if ! gatesyn --top "$design" "${lib_args[@]}" --same-polarity --registers keep --threads "$THREADS" \
      --stages "$dir/stages" -o "$dir/net.v" "$source" > "$dir/synth.log" 2>&1; then
    tail -20 "$dir/synth.log"
    echo "mutant proof: FAIL, $name could not be synthesized"
    failures=$((failures + 1))
    return
  fi

  # Prove the netlist equal to its own source first
  # The comparison with the RTL then speaks of the mutated source, not of its synthesis.
  reference "$source" "$dir/ref.v"
  compare "$name.netlist" "$dir/ref.v" "$dir/net.v" "$dir/stages"
  if [ "$status" -ne 0 ]; then
    echo "mutant proof: FAIL, the netlist of $name is not proved equal to its source"
    failures=$((failures + 1))
    return
  fi

  # Compare the RTL with the mutated netlist
  # Only exit 1 is a refusal. No answer or a refused job says nothing about the copy.
  compare "$name.rtl" "$work/rtl_ref.v" "$dir/net.v" "$dir/stages"
  if [ "$expected" = equal ] && [ "$status" -eq 0 ]; then
    echo "mutant proof: $name is proved equal to the RTL, as expected"
  elif [ "$expected" = different ] && [ "$status" -eq 1 ]; then
    echo "mutant proof: $name is refused as not equal to the RTL, as expected"
  else
    echo "mutant proof: FAIL, $name should be $expected, exit $status (log in $work/$name.rtl/run.log)"
    failures=$((failures + 1))
  fi
}

# Write the reference of the RTL as written
reference "$rtl" "$work/rtl_ref.v"

# Tie the bypass inverter's input low, which changes no output
prove reset_sync_invert_input_low equal

# Tie the bypass stage input high, which the check must refuse
prove reset_sync_stage_input_high different

if [ "$failures" -ne 0 ]; then
  echo "mutant proof: FAIL, $failures of 2 cases"
  exit 1
fi
echo "mutant proof: PASS"
