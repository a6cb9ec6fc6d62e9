#!/usr/bin/env bash
# Each bad input must fail the target check on its own line, and a database that can't be read never passes
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/gather_engine/base
placed=$results/3_place.odb
floorplan=$results/2_floorplan.odb
for database in "$placed" "$floorplan"; do
    if [ ! -f "$database" ]; then
        echo "FAIL setup: $database is not built"
        exit 1
    fi
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

# A case passes when the check exits nonzero and prints every expected line.
expect() {
    local name=$1
    shift
    local lines=()
    while [ "$1" != "--" ]; do
        lines+=("$1")
        shift
    done
    shift

    local output=$scratch/$name.txt
    local verdict=PASS
    if python3 scripts/check_targets.py "$@" > "$output" 2>&1; then
        verdict=FAIL
    fi
    for line in "${lines[@]}"; do
        grep -q "^$line" "$output" || verdict=FAIL
    done
    echo "$verdict $name"
    if [ "$verdict" = FAIL ]; then
        sed 's/^/    /' "$output"
        failed=$((failed + 1))
    fi
}

# Databases made from the placed one
# Two cells in five are swapped to their SLVT twin, which puts the share near 40%. The
# empty database has a block and nothing in it.
cat > "$scratch/make_databases.py" <<'EOF'
import sys
import odb

placed, slvt, empty = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, placed)
cells = [inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster().getType() == "CORE"]
for inst in cells[0::5] + cells[1::5]:
    twin = db.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL")
    if twin:
        inst.swapMaster(twin)
odb.write_db(db, slvt)

db = odb.dbDatabase.create()
chip = odb.dbChip.create(db, odb.dbTech.create(db, "asap7"))
odb.dbBlock.create(chip, "gather_engine")
odb.write_db(db, empty)
EOF
if ! openroad -no_splash -no_init -python -exit "$scratch/make_databases.py" \
        "$placed" "$scratch/slvt.odb" "$scratch/empty.odb" > "$scratch/make_databases.log" 2>&1; then
    echo "FAIL setup: test databases not written"
    cat "$scratch/make_databases.log"
    exit 1
fi

# Placed database as the final one, about twice the planned instances
expect placed_instances "FAIL instances" "PASS slvt_share" "PASS utilization" -- \
    --final "$placed" --floorplan "$floorplan"

# Missing files
expect missing_final "FAIL instances: .* does not exist" "FAIL slvt_share: .* does not exist" "PASS utilization" -- \
    --final "$scratch/missing.odb" --floorplan "$floorplan"
expect missing_floorplan "FAIL utilization: .* does not exist" -- \
    --final "$placed" --floorplan "$scratch/missing.odb"
expect no_paths "FAIL instances: no database" "FAIL slvt_share: no database" "FAIL utilization: no database" --

# SLVT over its share
expect slvt_share "FAIL slvt_share: [0-9.]*% (" -- \
    --final "$scratch/slvt.odb" --floorplan "$floorplan"

# Empty design
expect empty "FAIL instances: .* no standard cells" "FAIL slvt_share: .* no standard cells" \
    "FAIL utilization: .* no standard cells" -- --final "$scratch/empty.odb" --floorplan "$scratch/empty.odb"

# Unreadable database
head -c 4096 "$placed" > "$scratch/truncated.odb"
expect truncated "FAIL setup: openroad stopped" -- --final "$placed" --floorplan "$scratch/truncated.odb"

echo "check_targets_test: $failed failed"
[ "$failed" -eq 0 ]
