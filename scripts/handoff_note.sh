#!/bin/bash
# Names a database in its views folder: stepping, clock, source, commit, run, sign-off verdict and
# the instances that the ECO disturbed against the base. Arguments: database (base or eco),
# core_clk period in ps, path of the database without its extension, reports folder, run name.
set -u
database=$1 period=$2 source=$3 reports=$4 run=${5:-}
case $database in
    base) stepping=A0 ;;
    eco) stepping=B0 ;;
    *) echo "handoff_note: database is base or eco, not $database" >&2; exit 1 ;;
esac
[ -f "$source.odb" ] || { echo "handoff_note: $source.odb does not exist" >&2; exit 1; }
verdict=$(grep -h '^SIGNOFF' "$reports/signoff_$database.txt" 2>/dev/null | tail -1)
if [ "$database" = base ]; then
    disturbed="0 (the base itself)"
else
    disturbed=$(grep -h '^touched:' "$reports/check_frozen.txt" 2>/dev/null | tail -1)
    disturbed=${disturbed:-"not counted in this build (make check-frozen writes the count)"}
fi
echo "database:  $database, stepping $stepping, core_clk $period ps"
echo "source:    $source.odb, written $(date -u -r "$source.odb" '+%Y-%m-%d %H:%M UTC')"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo 'not a git checkout')
git diff --quiet HEAD -- 2>/dev/null || commit="$commit, with uncommitted changes"
echo "commit:    $commit"
echo "run:       ${run:-not named (make views RUN=N names it)}"
echo "sign-off:  ${verdict:-none in this build (build/reports/signoff_$database.txt is missing or has no verdict)}"
echo "disturbed instances against the base: $disturbed"
