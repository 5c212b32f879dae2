#!/bin/bash
set -euo pipefail

threads=4
removed=()
constants=()
clocks=()
while [ $# -gt 0 ]; do
  case "$1" in
    --setup) setup=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --hints) hints=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    --constant) constants+=("$2"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --) shift; break ;;
    *) echo "run.sh: unknown option $1" >&2; exit 4 ;;
  esac
done
sources=("$@")
[ ${#sources[@]} -gt 0 ] || { echo "run.sh: no RTL files" >&2; exit 4; }

# The level's settings name the top, the Liberty and the macros.
read_setting() { printf 'source %s\nputs [join $%s]\n' "$setup" "$1" | tclsh; }
top=$(read_setting design)
libs=$(printf 'source %s\nputs [join [concat $libs_slow $macro_libs]]\n' "$setup" | tclsh)
boxes=$(read_setting synth_blackboxes)
macro_libs=$(read_setting macro_libs)

# eqcheck refuses paths through a link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

ref_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for box in $boxes; do ref_options+=(--blackbox "$box"); done
for lib in $macro_libs; do ref_options+=(--lib "$lib"); done
for port in "${removed[@]}"; do ref_options+=(--remove-port "$port"); done
gatesyn ref "${ref_options[@]}" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail "$work/ref.log"; exit 4; }

# A copy of the netlist without the removed outputs, each of which becomes a wire.
python3 - "$netlist" "$work/in/netlist.v" "${removed[@]}" <<'PYTHON'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(source).read()
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
kept = ",\n    ".join(port for port in ports if port not in removed)
text = text[:head.start(1)] + kept + text[head.end(1):]
for name in removed:
    text, count = re.subn(r"^(\s*)output(\s[^;]*\b%s;)" % re.escape(name), r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("no output %s in %s" % (name, source))
open(target, "w").write(text)
PYTHON

cp -r "$hints/stages" "$work/in/stages"
cp -r "$hints/hints" "$work/in/hints"

quote() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "$out"; }
constant_map=""
for pair in "${constants[@]}"; do constant_map+="${constant_map:+, }${pair%%=*}: ${pair#*=}"; done
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quote $libs)|" -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$constant_map|" -e "s|@THREADS@|$threads|" \
    "$(dirname "$0")/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
