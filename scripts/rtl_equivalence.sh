#!/usr/bin/env bash
# ==============================================================================
# rtl_equivalence.sh    Present RTL against a frozen revision, by induction
# ==============================================================================
# Usage: rtl_equivalence.sh REVISION OUT [PATCH]
# EQUIVALENCE_ENTRIES sets the entries of both copies (default 32).
# PATCH, if given, is applied to a copy of the present RTL first.
# EQUIVALENCE_REFERENCE_PATCH, if set, is applied to the frozen RTL first.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=$1
out=$2
patch=${3:-}
entries=${EQUIVALENCE_ENTRIES:-32}
export TMPDIR=/tmp

rm -rf "${out}"
mkdir -p "${out}/gold" "${out}/gate"

# Frozen RTL, modules renamed to gold_*
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
reference_patch=${EQUIVALENCE_REFERENCE_PATCH:-}
mkdir -p "${out}/reference"
reference_files=$(git show "${revision}:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
for file in ${reference_files}; do
  git show "${revision}:${file}" > "${out}/reference/$(basename "${file}")"
done
if [ -n "${reference_patch}" ]; then
  patch -s -d "${out}/reference" -p2 < "${reference_patch}"
fi
for file in ${reference_files}; do
  sed -E 's/\bbie_/gold_bie_/g; s/\bnsanje_bie\b/gold_nsanje_bie/g' \
    "${out}/reference/$(basename "${file}")" > "${out}/gold/$(basename "${file}")"
done

# Present RTL
for file in ${files}; do
  cp "${file}" "${out}/gate/"
done
if [ -n "${patch}" ]; then
  patch -s -d "${out}/gate" -p2 < "${patch}"
fi

gold=""
gate=""
for file in ${files}; do
  gold+="${out}/gold/$(basename "${file}") "
  gate+="${out}/gate/$(basename "${file}") "
done

# Miter: both copies, the design's own assertions removed
cat > "${out}/miter.ys" <<EOF
read_slang --no-implicit-memories ${gold} ${gate} tb/equivalence_cells.sv tb/nsanje_bie_miter.sv --top nsanje_bie_miter -G ENTRIES=${entries}
hierarchy -top nsanje_bie_miter
proc
flatten
opt_clean
delete t:\$check a:src=*nsanje_bie_miter.sv* %d
write_rtlil ${out}/miter.il
EOF
yosys -q -l "${out}/miter.log" -s "${out}/miter.ys"
python3 scripts/equivalence_miter.py "${out}/miter.il" "${out}/miter_ready.il" | tee "${out}/pairs.txt"

# Unbounded proof. PDR closes on the pairs and relations, which are
# inductive together; smtbmc with yices did not finish the first induction
# step in 30 minutes.
cat > "${out}/equivalence.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter_ready.il
prep -top nsanje_bie_miter

[files]
${out}/miter_ready.il
EOF
timeout "${EQUIVALENCE_SECONDS:-1800}" sby -f -d "${out}/proof" "${out}/equivalence.sby" > "${out}/proof.log" 2>&1 || true
tail -n 5 "${out}/proof.log"

# Only a decided proof passes
status=$(cat "${out}/proof/status" 2>/dev/null || echo "NO STATUS")
echo "equivalence of the RTL with ${revision} at ${entries} entries: ${status}"
[[ "${status}" == PASS* ]]
