# Tool commands of the flow, included by the Makefile

# Synthesis
SYNTHESIS = HINTS_DIR=$(RUN)/hints gatesyn tools/synth.tcl
REVISION_SYNTHESIS = gatesyn tools/synth_revision.tcl
SYNTHESIS_SUMMARY = grep -h -E "FLOW-04[0-2]|^fold loop"

# Layout stages and their reports
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Line of the global-route log with the overflow after each pass; the last one is the final figure
ROUTER_OVERFLOW = Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges
export ROUTER_OVERFLOW

# Cells that synthesis must not choose: no scan twin, falling edge, latches, and the kit's congested small cells
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*

# Clock gate for enables that synthesis finds
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# Most register bits behind one inferred gate. Small sets put over a thousand gates on the
# free-running tree, whose clock pins and buffers then burn power at idle.
CLOCK_GATE_BITS ?= 64

# Equivalence of a netlist with the RTL
EQUIVALENCE = tools/eqcheck.sh
