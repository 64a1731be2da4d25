# TOOLS
# The flow names only the variables below; the tools behind them are set here.
export SYNTH_THREADS := 4
export PNR_THREADS := 4

SYNTH_SCRIPTS := tools/synth.tcl
SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit -no_init
export LAYOUT_SETTINGS := tools/layout_settings.tcl

# The same synthesis with every module kept and optimized across its borders, flattened with each gate
# named by its module, for the top's cells by unit (make unit-cells).
SYNTH_UNITS_SCRIPTS := tools/synth_units.tcl
SYNTH_UNITS := gatesyn tools/synth_units.tcl

# The netlist of global placement, scan chains and port buffers included, against the RTL.
EQUIVALENCE_SCRIPTS := tools/equivalence.sh tools/drop_port.py
EQUIVALENCE := tools/equivalence.sh

# The four-state simulator for the bench (make bench-fourstate): {files}, {top} and {seed} are filled in.
FOURSTATE_SIM := poppy sim -f {files} --top {top} --seed {seed} --threads 2 --build-threads 2 --timescale 1ns/1ps

# The gate-level simulator for make scan-shift: {files} and {top} are filled in. Timing is off, so the
# routed netlists shift at zero delay.
SCAN_SIM := poppy sim -f {files} --top {top} --seed 1 --threads 2 --build-threads 2 -nospecify --timescale 1ns/1ps
