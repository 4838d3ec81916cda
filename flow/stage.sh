#!/usr/bin/env bash
# Content stamps for the long stages of make signoff, so that a run that stops takes up
# again where it stopped on the same build folder, and a stage is redone when the content
# of what it reads changes, not its date.
#
#   flow/stage.sh levels
#       Before a build, after the kit copy (flow/kit_setup.sh). Each level's flow folder
#       (build/LEVEL) is kept only while the digest of its inputs matches the one it was
#       built from (build/LEVEL/.inputs), and is emptied otherwise. A level's inputs are the kit copy's digest, the flow's
#       settings and scripts (flow/flow.mk, flow/kit_setup.sh, flow/common, flow/LEVEL),
#       the level's RTL, the tools' versions, and for the top the channel's digest. The
#       repair rounds (flow/rounds.mk and the eco scripts) are left out: each round has a
#       stamp of its own. A kept level's inputs are dated back to 2000, so that the flow's
#       own make, which goes by dates, reads the level's results as newer than them.
#   flow/stage.sh run STAMP KEY FILE... -- COMMAND...
#       Runs COMMAND unless STAMP holds the digest of KEY and the FILEs' content. STAMP is
#       removed before COMMAND runs and written once it passes; a missing FILE is part of
#       the digest as such.
#   flow/stage.sh digest KEY FILE...
#       Prints that digest.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# digest of a key and files' content; paths are taken relative to the checkout, so that
# two checkouts of the same commit agree
digest() {
  local key=$1
  shift
  {
    printf '%s\n' "$key"
    local file
    for file in "$@"; do
      file=${file#"$root"/}
      if [[ -f $file ]]; then
        printf '%s %s\n' "$(sha256sum <"$file" | cut -d' ' -f1)" "$file"
      else
        printf 'missing %s\n' "$file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
}

# the RTL that a level's flow reads, as its config.mk lists it
verilog_files() {
  printf 'print:\n\t@echo $(VERILOG_FILES)\n' |
    make -s --no-print-directory -f "flow/$1/config.mk" -f - print
}

tools() {
  openroad -version 2>/dev/null | head -n 1
  yosys -V 2>/dev/null | head -n 1
}

level_inputs() {
  local level=$1
  local files=(build/kit/ihp-sg13g2/.inputs flow/flow.mk flow/kit_setup.sh)
  local file
  for file in flow/common/* "flow/$level"/*; do
    case $(basename "$file") in
      eco_*.tcl) ;;
      *) files+=("$file") ;;
    esac
  done
  # shellcheck disable=SC2207
  files+=($(verilog_files "$level"))
  printf '%s\n' "${files[@]}"
}

level_digest() {
  local level=$1
  local key
  key="$level $(tools | tr '\n' ' ')"
  if [[ $level == sga_top ]]; then
    key="$key channel $(level_digest sga_channel)"
  fi
  mapfile -t files < <(level_inputs "$level")
  digest "$key" "${files[@]}"
}

case ${1:-} in
  levels)
    if [[ ! -f build/kit/ihp-sg13g2/.inputs ]]; then
      echo "stage: no kit copy (build/kit/ihp-sg13g2/.inputs); run flow/kit_setup.sh first" >&2
      exit 1
    fi
    for level in sga_channel sga_top; do
      want=$(level_digest "$level")
      have=$(cat "build/$level/.inputs" 2>/dev/null || true)
      if [[ $want == "$have" ]]; then
        echo "stage: $level: inputs unchanged, build/$level kept"
        mapfile -t files < <(level_inputs "$level")
        for file in "${files[@]}"; do
          case $file in
            build/*) ;;
            *) touch -d 2000-01-01 "$file" ;;
          esac
        done
      else
        if [[ -e build/$level ]]; then
          echo "stage: $level: inputs changed, build/$level emptied"
        fi
        rm -rf "build/$level"
        mkdir -p "build/$level"
        echo "$want" >"build/$level/.inputs"
      fi
    done
    ;;
  run)
    shift
    stamp=$1
    key=$2
    shift 2
    files=()
    while [[ $# -gt 0 && $1 != -- ]]; do
      files+=("$1")
      shift
    done
    if [[ $# -eq 0 ]]; then
      echo "stage: no command after --" >&2
      exit 2
    fi
    shift
    want=$(digest "$key" "${files[@]}")
    if [[ -f $stamp && $(cat "$stamp") == "$want" ]]; then
      echo "stage: $key: up to date ($stamp)"
      exit 0
    fi
    # make -n runs a line that calls make, and so this one: a dry run leaves the stamp alone
    flags=${MAKEFLAGS:-}
    flags=${flags%% *}
    if [[ $flags != -* && $flags == *n* ]]; then
      exec "$@"
    fi
    rm -f "$stamp"
    "$@"
    mkdir -p "$(dirname "$stamp")"
    echo "$want" >"$stamp"
    ;;
  digest)
    shift
    digest "$@"
    ;;
  *)
    echo "usage: flow/stage.sh levels | run STAMP KEY FILE... -- COMMAND... | digest KEY FILE..." >&2
    exit 2
    ;;
esac
