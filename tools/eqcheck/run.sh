#!/bin/sh
# Equivalence of a layout's netlist with the RTL: tools/eqcheck/run.sh FOLDER DATABASE RTL...
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with everything it reads one level below.
#
# Environment: SLOW_LIBS, STAGES (the synthesis stages, given as hints), THREADS, and optionally
#   MIDDLE          the synthesized netlist of the same RTL. The proof then takes two steps, each of
#                   which must end with exit 0: the RTL against MIDDLE with the stages as hints
#                   (folder synthesis/), and MIDDLE against the layout's netlist, gate for gate, with
#                   no hints (folder layout/). A layout changed after synthesis by hand, as a
#                   metal-only change is, shares no net names with the stages, and eqcheck then finds
#                   no relation between the RTL's registers and the layout's in one step.
#   CANDIDATE_EDIT  a command run on the layout's netlist before the proof, to make a bad copy
#                   for a test that the check fails.
set -e
folder=$(realpath -m "$1")
database=$(realpath "$2")
shift 2
project=$(pwd)
rm -rf "$folder"
mkdir -p "$folder/inputs"

# Reference from the RTL, and the layout's netlist without taps.
gatesyn ref --top gridasm $(for library in $SLOW_LIBS; do printf -- '--lib %s ' "$library"; done) \
    --remove-port scan_out -o "$folder/inputs/reference.v" --findings "$folder/inputs/findings.txt" "$@" > "$folder/reference.log" 2>&1
NETLIST_SOURCE="$database" NETLIST_RESULT="$folder/inputs/netlist.v" \
    laypnr -exit -no_splash "$project/tools/eqcheck/write_netlist.tcl" > "$folder/netlist.log" 2>&1
if [ -n "$CANDIDATE_EDIT" ]; then
    $CANDIDATE_EDIT "$folder/inputs/netlist.v" > "$folder/edit.log" 2>&1 || { cat "$folder/edit.log"; exit 5; }
fi

libraries=$(for library in $SLOW_LIBS; do printf "'%s', " "$library"; done | sed 's/, $//')
# $1 job folder, $2 golden, $3 candidate, $4 coarse_cells, $5 hints folder or empty
run_job() {
    sed -e "s|@LIBRARIES@|$libraries|" -e "s|@THREADS@|${THREADS:-8}|" -e "s|@GOLDEN@|$2|" \
        -e "s|@CANDIDATE@|$3|" -e "s|@COARSE@|$4|" -e "s|@HINTS@|$5|" \
        "$project/tools/eqcheck/job.yaml" > "$1/job.yaml"
    [ -n "$5" ] || sed -i '/^hints:/d' "$1/job.yaml"
    (cd "$1" && eqcheck --config job.yaml > run.log 2>&1) || {
        status=$?; tail -20 "$1/run.log"; echo "proof exit $status in $1"; exit $status; }
    tail -5 "$1/run.log"
}

if [ -z "$MIDDLE" ]; then
    cp -r "$STAGES" "$folder/inputs/stages"
    run_job "$folder" inputs/reference.v inputs/netlist.v true inputs/stages
    exit 0
fi

# Two steps. The synthesized netlist loses its scan_out ports as the layout's netlist does: gatesyn
# writes them as one output declaration and the last name of the port list, which become a wire.
mkdir -p "$folder/synthesis/inputs" "$folder/layout/inputs"
cp "$folder/inputs/reference.v" "$folder/inputs/reference.v.boxes" "$folder/synthesis/inputs/"
cp -r "$STAGES" "$folder/synthesis/inputs/stages"
sed -e 's/, scan_out);$/);/' -e 's/^\( *\)output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;$/\1wire \2scan_out;/' \
    "$MIDDLE" > "$folder/synthesis/inputs/netlist.v"
if grep -q 'output.*scan_out\|, scan_out)' "$folder/synthesis/inputs/netlist.v" \
    || ! grep -q '^ *wire .*scan_out;$' "$folder/synthesis/inputs/netlist.v"; then
    echo "run.sh: scan_out was not taken off $MIDDLE"; exit 5
fi
cp "$folder/synthesis/inputs/netlist.v" "$folder/layout/inputs/golden.v"
cp "$folder/inputs/netlist.v" "$folder/inputs/reference.v.boxes" "$folder/layout/inputs/"
echo "step 1: RTL against the synthesized netlist"
run_job "$folder/synthesis" inputs/reference.v inputs/netlist.v true inputs/stages
echo "step 2: synthesized netlist against the layout's netlist"
run_job "$folder/layout" inputs/golden.v inputs/netlist.v false ""
