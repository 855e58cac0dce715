#!/usr/bin/env bash
set -uo pipefail

out=$1
shift
runs=$(jq -r '.bench.plusargs[] | sub("^\\+test="; "")' designs/jrx_top.json) || exit 1
clockings=("" "+reg_phase=0" "+reg_phase=1" "+reg_phase=2" "+reg_phase=3" "+reg_phase=4" "+reg_phase=5" \
    "+reg_phase=6" "+reg_phase=7" "+reg_ppm=500" "+reg_ppm=-500")
mkdir -p "$out"
jobs="$out/jobs.txt"
: >"$jobs"

# JOBS
# One line per run: check folder, mutant (none for the design itself),
# period, clocking, run. Every check's own build runs the design first.
for check in "$@"; do
    csv="$check/mutants/mutants.csv"
    bench="$check/mutants/bench0/obj/bench"
    if [ ! -s "$csv" ] || [ ! -x "$bench" ]; then
        echo "survivor-phases: $check holds no mutants report and build" >&2
        exit 1
    fi
    survivors=$(awk -F, 'NR > 1 && $3 == "survived" {print $1}' "$csv")
    for mutant in none $survivors; do
        for period in 6.667 7.5; do
            for clocking in "${clockings[@]}"; do
                for run in $runs; do
                    echo "$check|$mutant|$period|$clocking|$run" >>"$jobs"
                done
            done
        done
    done
done

# RUNS
# A run that fails, or takes more than two minutes, catches its mutant. Runs
# start from all ones, as in the mutants check.
run_one() {
    IFS='|' read -r check mutant period clocking run <<<"$1"
    local name log switch status
    name="$(basename "$check")_${mutant}_${period}_${clocking:-nominal}_${run}"
    name=${name//[+=]/}
    log="$OUT/logs/$name.log"
    switch=""
    [ "$mutant" != none ] && switch="+signoff_mutant=$mutant"
    timeout 120 "$check/mutants/bench0/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 +test="$run" +period_ns="$period" $clocking $switch \
        >"$log" 2>&1
    status=$?
    # The simulator's own report lines start with "- " and follow the bench's last line.
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
        echo "$check|$mutant|$period|${clocking:-nominal}|$run|pass"
    else
        echo "$check|$mutant|$period|${clocking:-nominal}|$run|fail"
    fi
}
export -f run_one
export OUT="$out"
mkdir -p "$out/logs"
xargs -a "$jobs" -d '\n' -P "${JOBS:-6}" -I{} bash -c 'run_one "$@"' _ {} >"$out/results.txt"
if [ "$(wc -l <"$out/results.txt")" -ne "$(wc -l <"$jobs")" ]; then
    echo "survivor-phases: $(wc -l <"$out/results.txt") results for $(wc -l <"$jobs") runs" >&2
    exit 1
fi

# VERDICTS
awk -F'|' '
    $2 == "none" && $6 == "fail" { bad[$1] = bad[$1] " " $3 "/" $4 "/" $5 }
    $2 != "none" { key = $1 " " $2; seen[key] = 1; if ($6 == "fail") { caught[key]++; if (!(key in first)) first[key] = $3 " ns, " $4 ", " $5 } }
    END {
        status = 0
        for (check in bad) { print "survivor-phases: the design fails in " check ":" bad[check]; status = 1 }
        for (key in seen) {
            if (key in caught) printf "%s: caught in %d runs, first %s\n", key, caught[key], first[key]
            else printf "%s: survives every run\n", key
        }
        exit status
    }' "$out/results.txt" | sort
