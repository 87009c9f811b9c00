#!/usr/bin/env bash
# One mutation of release 1.3's patched RTL against the bench runs that must catch it.
#
#   eco/mutant_kill.sh SOURCE WORK FILE SED RUN...
#
# SOURCE is the patched copy (build/eco/src), WORK a folder that is made anew, FILE the RTL
# file inside the copy and SED a sed script that must change exactly one of its lines. Every
# RUN is run by the copy's own bench on the mutated RTL; the script passes only when each of
# them fails, and fails on a script that does not apply, a bench that does not build, or a run
# with no verdict.
set -u
if [ $# -lt 5 ]; then
    echo "usage: $0 SOURCE WORK FILE SED RUN..."
    exit 2
fi
source_dir=$1 work=$2 file=$3 sed_script=$4
shift 4
runs=("$@")

for part in rtl tb tests/cases; do
    [ -d "$source_dir/$part" ] || { echo "MUTANT FAIL: $source_dir/$part missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/tests"
cp -a "$source_dir/rtl" "$source_dir/tb" "$work/"
cp -a "$source_dir/tests/cases" "$work/tests/"

sed -f "$sed_script" "$source_dir/$file" > "$work/$file"
changed=$(diff "$source_dir/$file" "$work/$file" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "MUTANT FAIL: $sed_script changes $changed lines of $file, expected 1"
    exit 1
fi
echo "mutation: $(diff "$source_dir/$file" "$work/$file" | grep '^>' | sed 's/^> *//')"

make --no-print-directory -C "$work" -f tb/bench.mk bench BUILD=build TEST="${runs[*]}" > "$work/bench.out" 2>&1
killed=0 lived=0
for run in "${runs[@]}"; do
    line=$(grep -E "^(PASS|FAIL)  $run " "$work/bench.out")
    case "$line" in
        FAIL*) killed=$((killed + 1)); echo "caught by $run: ${line#FAIL  }" | cut -c1-200 ;;
        PASS*) lived=$((lived + 1)); echo "not caught by $run" ;;
        *) echo "MUTANT FAIL: no verdict for $run"; tail -5 "$work/bench.out"; exit 1 ;;
    esac
done
if [ "$lived" -ne 0 ]; then
    echo "MUTANT FAIL: $killed of ${#runs[@]} runs caught the mutation"
    exit 1
fi
echo "MUTANT PASS: ${#runs[@]} of ${#runs[@]} runs caught the mutation"
