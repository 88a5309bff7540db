#!/bin/bash
# Clock insertion delay of host_lookup in every mode at every corner
#   insertion_delay.sh OUT_DIR [DATABASE]
# Without DATABASE the routed build/flow/final.odb is taken, or else build/flow/8_cts.odb.
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  sed -n 2,4p "$0" >&2
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
database=${2:+$(realpath -m "$2")}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [[ -z $database ]]; then
  for candidate in build/flow/final.odb build/flow/8_cts.odb; do
    if [[ -s $candidate ]]; then
      database=$candidate
      break
    fi
  done
fi
if [[ -z $database ]]; then
  echo "INSERTION-DELAY FAIL: no clock tree database (build/flow/final.odb or build/flow/8_cts.odb)"
  exit 1
elif [[ ! -s $database ]]; then
  echo "INSERTION-DELAY FAIL: $database is missing or empty"
  exit 1
fi

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export DATABASE=$database
openroad="openroad -no_init -no_splash -exit -threads 2"
modes="func mbist shift"
corners="SS TT FF"

# The requirement binds core_clk at the slow corner. LIMIT_PS exists only to show the check failing.
limit=${LIMIT_PS:-350}
if ! awk -v limit="$limit" 'BEGIN { exit !(limit + 0 > 0 && limit + 0 <= 350) }'; then
  echo "INSERTION-DELAY FAIL: LIMIT_PS=$limit, only a lower limit than 350 ps may be given"
  exit 1
fi
rm -f "$out"/*.log "$out/extracted.spef"

# parasitics
# signoff's own SPEF is taken only when it is newer than the database, so that it belongs to this layout.
signoff_spef=build/signoff/host_lookup/parasitics
declare -A spef
if [[ -s $signoff_spef/SS.spef && -s $signoff_spef/TT.spef && -s $signoff_spef/FF.spef &&
      $signoff_spef/SS.spef -nt $database && $signoff_spef/TT.spef -nt $database && $signoff_spef/FF.spef -nt $database ]]; then
  source_text="signoff's extraction in $signoff_spef"
  for corner in $corners; do
    spef[$corner]=$signoff_spef/$corner.spef
  done
else
  SPEF=$out/extracted.spef $openroad -log "$out/rc.log" scripts/insertion_delay_rc.tcl > /dev/null 2>&1 || true
  if grep -q "^RC extracted" "$out/rc.log" && [[ -s $out/extracted.spef ]]; then
    source_text="OpenRCX extraction of the routed database (one rule set for every corner)"
    for corner in $corners; do
      spef[$corner]=$out/extracted.spef
    done
  elif grep -q "^RC unrouted" "$out/rc.log"; then
    source_text="placement estimate, setRC.tcl with clock wires at the M5 values (not routed)"
    for corner in $corners; do
      spef[$corner]=estimate
    done
  else
    echo "INSERTION-DELAY FAIL: no parasitics for $database, see $out/rc.log"
    exit 1
  fi
fi
echo "database $database"
echo "parasitics: $source_text"

# one session a mode and corner
failures=()
for corner in $corners; do
  for mode in $modes; do
    log=$out/${mode}_$corner.log
    status=0
    MODE=$mode CORNER=$corner PARASITICS=${spef[$corner]} \
      $openroad -log "$log" scripts/insertion_delay.tcl > /dev/null 2>&1 || status=$?
    if [[ $status -ne 0 ]] || ! grep -q "^INSERTION $mode $corner core_clk " "$log"; then
      grep "^INSERTION ERROR\|^Error\|^\[ERROR" "$log" | head -3 || true
      failures+=("$mode $corner: no result, see $log")
      continue
    fi
    if grep -q "reached by no clock" "$log" && ! grep -q ", 0 reached by no clock" "$log"; then
      failures+=("$mode $corner: $(grep -o '[0-9]* reached by no clock' "$log")")
    fi
  done
done

# table
printf "\n%-6s %-3s %-9s %6s %8s %8s %9s %15s\n" mode corner clock sinks "max ps" "min ps" "mean ps" "macro lead ps"
for corner in $corners; do
  for mode in $modes; do
    grep -h "^INSERTION $mode $corner " "$out/${mode}_$corner.log" 2>/dev/null |
      while read -r _ _ _ clock _ sinks _ high _ low _ mean _ lead_min _ lead_max; do
        printf "%-6s %-3s %-9s %6d %8.1f %8.1f %9.1f %15s\n" "$mode" "$corner" "$clock" "$sinks" "$high" "$low" "$mean" \
          "$([[ $lead_min == - ]] && echo - || echo "$lead_min to $lead_max")"
      done
  done
done
echo

# limit
for mode in $modes; do
  line=$(grep -h "^INSERTION $mode SS core_clk " "$out/${mode}_SS.log" 2>/dev/null || true)
  [[ -n $line ]] || continue
  high=$(awk '{print $8}' <<< "$line")
  if awk -v high="$high" -v limit="$limit" 'BEGIN { exit !(high > limit) }'; then
    failures+=("$mode SS: core_clk reaches $high ps, over $limit ps")
    echo "$mode SS, latest sinks:"
    grep "^  core_clk: [0-9.]* ps at" "$out/${mode}_SS.log" | head -3
  fi
done

if [[ ${#failures[@]} -gt 0 ]]; then
  printf "INSERTION-DELAY FAIL: %s\n" "${failures[@]}"
  exit 1
fi
echo "INSERTION-DELAY PASS: core_clk at most $limit ps at SS in every mode"
