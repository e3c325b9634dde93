#!/usr/bin/env bash
# Build a copy of the repository with the RTL and test patches of one change applied
set -euo pipefail

usage() {
  echo "usage: eco/apply.sh eco1|eco2 OUTDIR" >&2
  exit 2
}

[ $# -eq 2 ] || usage
level=$1
out=$2
case $level in
  eco1) steps="eco1" ;;
  eco2) steps="eco1 eco2" ;;
  *) usage ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
eco=$root/eco
mkdir -p "$out"
out=$(cd "$out" && pwd)
case $out/ in
  "$root"/*) echo "eco/apply.sh: $out lies inside the repository" >&2; exit 2 ;;
esac

# fresh copy of the sources
for item in rtl tb model doc signoff flow; do
  rm -rf "${out:?}/$item"
  cp -a "$root/$item" "$out/$item"
done
cp -a "$root/design.json" "$root/Makefile" "$out/"

# A patch that does not apply whole stops the build and removes the copy, so no
# half-patched sources are left behind.
apply() {
  local patch=$1
  echo "eco/apply.sh: applying $(basename "$patch")"
  if ! patch -d "$out" -p1 --forward --batch --no-backup-if-mismatch --reject-file=- --dry-run <"$patch" >/dev/null; then
    echo "eco/apply.sh: $(basename "$patch") does not apply to $out" >&2
    patch -d "$out" -p1 --forward --batch --dry-run --reject-file=- <"$patch" >&2 || true
    for item in rtl tb model doc signoff flow design.json Makefile; do
      rm -rf "${out:?}/$item"
    done
    exit 1
  fi
  patch -d "$out" -p1 --forward --batch --no-backup-if-mismatch --quiet <"$patch"
}

for step in $steps; do
  apply "$eco/${step}_rtl.patch"
  if [ -f "$eco/${step}_tb.patch" ]; then
    apply "$eco/${step}_tb.patch"
  fi
done

echo "eco/apply.sh: $level in $out"
