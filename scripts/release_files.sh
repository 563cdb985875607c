#!/usr/bin/env bash
# Release 1.1 build files
# Usage: release_files.sh manifest | check [DIR] | copy DIR
#   manifest  writes releases/1.1/files.sha256 from commit 37a0519 (needs the repository's history)
#   check     compares the files in DIR (default: the project) with the manifest
#   copy      lays out DIR as a project that builds release 1.1: the checked files, each from releases/1.1/ where the
#             project has since changed it, and the documents, run table and open items that its sign-off reads
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
release=37a0519
manifest=$root/releases/1.1/files.sha256

# Where a released file lies in the project
# A file that the project has since changed keeps its released content under releases/1.1/, the Makefile among them.
project_path() {
  if [ -e "$1/releases/1.1/$2" ]; then
    echo "releases/1.1/$2"
  else
    echo "$2"
  fi
}

case "${1:-}" in
  manifest)
    # List what the release's build reads: its make files, sources, flow, patch, scripts, tests and configurations
    git -C "$root" cat-file -e "$release^{commit}"
    echo "# files of release 1.1 (commit $release) that its build reads; written by scripts/release_files.sh manifest" > "$manifest"
    git -C "$root" ls-tree -r --name-only "$release" -- Makefile design.json rtl flow eco scripts tests tb model signoff \
      | grep -v '^signoff/pending$' | while read -r path; do
        echo "$(git -C "$root" show "$release:$path" | sha256sum | cut -d' ' -f1)  $path"
      done >> "$manifest"
    echo "release files: $(grep -vc '^#' "$manifest") files of commit $release listed in $manifest"
    ;;

  check)
    # Compare every listed file's content with the commit's
    dir=$(cd "${2:-$root}" && pwd)
    test -s "$manifest" || { echo "release files: no manifest at $manifest"; exit 1; }
    checked=0
    changed=0
    while read -r hash path; do
      file=$dir/$(project_path "$dir" "$path")
      if [ ! -f "$file" ]; then
        echo "release files: missing $(project_path "$dir" "$path")"
        changed=$((changed + 1))
      elif [ "$(sha256sum < "$file" | cut -d' ' -f1)" != "$hash" ]; then
        echo "release files: changed $(project_path "$dir" "$path")"
        changed=$((changed + 1))
      fi
      checked=$((checked + 1))
    done < <(grep -v '^#' "$manifest")
    test "$checked" -gt 0 || { echo "release files: the manifest lists no file"; exit 1; }
    if [ "$changed" -ne 0 ]; then
      echo "release files: FAIL, $changed of $checked files differ from commit $release"
      exit 1
    fi
    echo "release files: PASS, $checked files equal commit $release"
    ;;

  copy)
    # Lay out the release's project from checked files only
    test -n "${2:-}" || { echo "usage: release_files.sh copy DIR"; exit 2; }
    "$0" check
    mkdir -p "$2"
    dir=$(cd "$2" && pwd)
    grep -v '^#' "$manifest" | while read -r hash path; do
      mkdir -p "$dir/$(dirname "$path")"
      cp -p "$root/$(project_path "$root" "$path")" "$dir/$path"
    done
    # Documents, run table and open items, which the release's sign-off reads but which are not part of its build
    for path in doc/spec.rst doc/interface.rst runs/signoff.csv signoff/pending; do
      mkdir -p "$dir/$(dirname "$path")"
      cp "$root/$path" "$dir/$path"
    done
    echo "release files: release 1.1's project laid out in $dir"
    ;;

  *)
    echo "usage: release_files.sh manifest | check [DIR] | copy DIR"
    exit 2
    ;;
esac
