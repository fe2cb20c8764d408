#!/bin/sh
# ---------------------------------------------------------------
# equiv_job.sh  eqcheck job of a netlist against the RTL
# ---------------------------------------------------------------
# Words: top= netlist= work= files= stages= clocks=A,B kit= threads=
#        wall= [remove=PORT,PORT] [hold=PORT:VALUE,..] [blackbox=MODULE] [box_libs=LIB,..]
#        [include=DIR,DIR]
set -eu

remove=""
hold=""
blackbox=""
box_libs=""
include="rtl"
for word in "$@"; do
    key=${word%%=*}
    value=${word#*=}
    case $key in
        top|netlist|work|files|stages|clocks|kit|threads|wall|remove|hold|blackbox|box_libs|include) eval "$key=\$value" ;;
        *) echo "equiv_job.sh: unknown word $word" >&2; exit 2 ;;
    esac
done

root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
kit=$(realpath "$kit")
rm -rf "$work/in"
mkdir -p "$work/in"

# Libraries: the slow corner of the three flavors, then the macros
libs=""
for flavor in R L SL; do
    for group in INVBUF SIMPLE AO OA; do
        libs="$libs $(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz)"
    done
    libs="$libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib"
done
libs="$libs $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeregfile_64x64.lib"
for lib in $(echo "$box_libs" | tr , ' '); do
    libs="$libs $(realpath "$lib")"
done
for lib in $libs; do
    test -f "$lib" || { echo "equiv_job.sh: library $lib is missing" >&2; exit 2; }
done
test -f "$netlist" || { echo "equiv_job.sh: netlist $netlist is missing" >&2; exit 2; }
test -d "$stages" || { echo "equiv_job.sh: stages folder $stages is missing" >&2; exit 2; }

# Reference from the RTL, without the ports that the netlist adds
ref_words=""
for lib in $libs; do
    ref_words="$ref_words --lib $lib"
done
for port in $(echo "$remove" | tr , ' '); do
    ref_words="$ref_words --remove-port $port"
done
if [ -n "$blackbox" ]; then
    ref_words="$ref_words --blackbox $blackbox"
fi
include_words=""
for dir in $(echo "$include" | tr , ' '); do
    include_words="$include_words -I $dir"
done
gatesyn ref --top "$top" $ref_words $include_words --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $(cat "$files")

# Netlist copy without the same ports
if [ -n "$remove" ]; then
    python3 "$root/tools/remove_ports.py" "$netlist" "$work/in/net.v" "$top" $(echo "$remove" | tr , ' ')
else
    cp "$netlist" "$work/in/net.v"
fi
cp -R "$stages" "$work/in/stages"

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for lib in $libs; do
        printf "%s'%s'" "$separator" "$lib"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(echo "$clocks" | sed "s/[^,]*/'&'/g; s/,/, /g")]"
    if [ "$(echo "$clocks" | tr , '\n' | wc -l)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$hold" ]; then
        echo "constants: {$(echo "$hold" | sed 's/:/: /g; s/,/, /g')}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Run in the real folder; only exit 0 is a pass
cd "$work"
eqcheck --config job.yaml
